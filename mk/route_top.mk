# ============================================================================
# route_top.mk : clock tree, routing and GDS of the top
# ============================================================================

# This file is read ahead of the Makefile's own variables. The top's folder
# follows a BUILD given on the command line, and every path can be set.
# Routing results repeat exactly at a fixed thread count; the recorded
# runs used 8.
TOP_ROUTE_THREADS ?= 8
TOP_ROUTE_DIR     ?= $(or $(BUILD),build)/ase_top
TOP_ROUTE_FLOW    ?= flow
TOP_PART_GDS      ?= build/ase_part/6_final.gds

# The views come from PART_VIEWS_DIR, which the Makefile exports. From the
# clock tree on they must carry the partition's own tree.
TOP_ROUTE_RUN      = DESIGN=ase_top BUILD_DIR=$(TOP_ROUTE_DIR) FLOW_DIR=$(TOP_ROUTE_FLOW) THREADS=$(TOP_ROUTE_THREADS) \
                     openroad -no_init -no_splash -exit -threads $(TOP_ROUTE_THREADS)

TOP_ROUTE_VIEW_FILES = $(PART_VIEWS_DIR)/ase_part.lef $(foreach corner,slow typ fast,$(PART_VIEWS_DIR)/ase_part_$(corner).lib)
# The ECO settings (TOP_ROUTE_ECO) are read from the ECO stage on only.
TOP_ROUTE_ECO       := $(TOP_ROUTE_FLOW)/settings/ase_top/eco.tcl
TOP_ROUTE_COMMON    := $(TOP_ROUTE_FLOW)/settings/platform.tcl $(TOP_ROUTE_FLOW)/scripts/common.tcl \
                       $(TOP_ROUTE_FLOW)/scripts/route_common.tcl $(TOP_ROUTE_FLOW)/scripts/top_common.tcl \
                       $(TOP_ROUTE_FLOW)/scripts/padding.tcl \
                       $(filter-out $(TOP_ROUTE_ECO),$(wildcard $(TOP_ROUTE_FLOW)/settings/ase_top/*.tcl)) \
                       constraints/ase_top_func.sdc

.PHONY: cts-top grt-top route-top eco-top final-top

cts-top:   $(TOP_ROUTE_DIR)/4_cts.odb
grt-top:   $(TOP_ROUTE_DIR)/5_1_grt.odb
route-top: $(TOP_ROUTE_DIR)/5_route.odb
eco-top:   $(TOP_ROUTE_DIR)/5_2_eco.odb
final-top: $(TOP_ROUTE_DIR)/6_final.odb $(TOP_ROUTE_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

# The clock tree does not read the route settings
$(TOP_ROUTE_DIR)/stamps/cts: FORCE
	@for view in $(TOP_ROUTE_VIEW_FILES); do \
	  test -f $$view || { echo "no partition view $$view: make views-final-part writes the views with its tree"; exit 1; }; \
	done
	$(call stamp,$(filter-out $(TOP_ROUTE_FLOW)/settings/ase_top/route.tcl,$(TOP_ROUTE_COMMON)) \
	  $(TOP_ROUTE_FLOW)/scripts/top_cts.tcl $(TOP_ROUTE_VIEW_FILES))

$(TOP_ROUTE_DIR)/stamps/route: FORCE
	$(call stamp,$(TOP_ROUTE_COMMON) $(TOP_ROUTE_FLOW)/scripts/top_route.tcl $(TOP_ROUTE_VIEW_FILES))

$(TOP_ROUTE_DIR)/stamps/droute: FORCE
	$(call stamp,$(TOP_ROUTE_COMMON) $(TOP_ROUTE_FLOW)/scripts/detail_route.tcl $(TOP_ROUTE_FLOW)/scripts/trunk_guides.tcl)

$(TOP_ROUTE_DIR)/stamps/extract: FORCE
	$(call stamp,$(TOP_ROUTE_COMMON) $(TOP_ROUTE_FLOW)/scripts/extract.tcl $(TOP_ROUTE_FLOW)/scripts/parasitics.tcl)

$(TOP_ROUTE_DIR)/stamps/eco: FORCE
	$(call stamp,$(TOP_ROUTE_COMMON) $(TOP_ROUTE_ECO) $(TOP_ROUTE_FLOW)/scripts/eco.tcl $(TOP_ROUTE_FLOW)/scripts/eco_sizing.tcl \
	  $(TOP_ROUTE_FLOW)/scripts/output_buffer.tcl $(TOP_ROUTE_FLOW)/scripts/trunk_guides.tcl $(TOP_ROUTE_VIEW_FILES))

$(TOP_ROUTE_DIR)/stamps/final: FORCE
	$(call stamp,$(TOP_ROUTE_COMMON) $(TOP_ROUTE_FLOW)/scripts/top_finish.tcl $(TOP_ROUTE_FLOW)/scripts/parasitics.tcl $(TOP_ROUTE_VIEW_FILES))

# The partition's GDS comes from its own final stage, which this file does
# not run, so a missing one stops here with the target that writes it.
$(TOP_ROUTE_DIR)/stamps/gds: FORCE
	@test -f $(TOP_PART_GDS) || { echo "no partition GDS $(TOP_PART_GDS): make final-part writes it"; exit 1; }
	$(call stamp,$(TOP_ROUTE_FLOW)/python/gds.py $(PART_VIEWS_DIR)/ase_part.lef $(TOP_PART_GDS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(TOP_ROUTE_DIR)/4_cts.odb: $(TOP_ROUTE_DIR)/3_place.odb $(TOP_ROUTE_DIR)/stamps/cts
	@mkdir -p $(TOP_ROUTE_DIR)/logs $(TOP_ROUTE_DIR)/reports
	$(TOP_ROUTE_RUN) -log $(TOP_ROUTE_DIR)/logs/4_cts.log $(TOP_ROUTE_FLOW)/scripts/top_cts.tcl

# Global route stops on overflow or on slack short of the route settings'
# limits, and then keeps its database as 5_1_grt_unjudged.odb.
$(TOP_ROUTE_DIR)/5_1_grt.odb: $(TOP_ROUTE_DIR)/4_cts.odb $(TOP_ROUTE_DIR)/stamps/route
	$(TOP_ROUTE_RUN) -log $(TOP_ROUTE_DIR)/logs/5_1_grt.log $(TOP_ROUTE_FLOW)/scripts/top_route.tcl

# The partition's detailed route serves the top, which it reads with the
# top's settings. It stops on any router violation, and then keeps its
# database as 5_route_violations.odb.
$(TOP_ROUTE_DIR)/5_route.odb: $(TOP_ROUTE_DIR)/5_1_grt.odb $(TOP_ROUTE_DIR)/stamps/droute
	$(TOP_ROUTE_RUN) -log $(TOP_ROUTE_DIR)/logs/5_route.log $(TOP_ROUTE_FLOW)/scripts/detail_route.tcl

# Late fixes on the routed top, on its extraction
$(TOP_ROUTE_DIR)/5_route.spef: $(TOP_ROUTE_DIR)/5_route.odb $(TOP_ROUTE_DIR)/stamps/extract
	STAGE=5_route $(TOP_ROUTE_RUN) -log $(TOP_ROUTE_DIR)/logs/5_route_extract.log $(TOP_ROUTE_FLOW)/scripts/extract.tcl

$(TOP_ROUTE_DIR)/5_2_eco.odb: $(TOP_ROUTE_DIR)/5_route.odb $(TOP_ROUTE_DIR)/5_route.spef $(TOP_ROUTE_DIR)/stamps/eco
	$(TOP_ROUTE_RUN) -log $(TOP_ROUTE_DIR)/logs/5_2_eco.log $(TOP_ROUTE_FLOW)/scripts/eco.tcl

$(TOP_ROUTE_DIR)/6_final.odb: $(TOP_ROUTE_DIR)/5_2_eco.odb $(TOP_ROUTE_DIR)/stamps/final
	$(TOP_ROUTE_RUN) -log $(TOP_ROUTE_DIR)/logs/6_final.log $(TOP_ROUTE_FLOW)/scripts/top_finish.tcl

$(TOP_ROUTE_DIR)/6_final.gds: $(TOP_ROUTE_DIR)/6_final.odb $(TOP_ROUTE_DIR)/stamps/gds
	$(PYTHON_EXE) $(TOP_ROUTE_FLOW)/python/gds.py ase_top $(TOP_ROUTE_DIR)/6_final.def $@ \
	  --block $(PART_VIEWS_DIR)/ase_part.lef $(TOP_PART_GDS) \
	  2>&1 | tee $(TOP_ROUTE_DIR)/logs/6_gds.log; exit $${PIPESTATUS[0]}
