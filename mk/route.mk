# ============================================================================
# route.mk : clock tree, routing and GDS of the partition
# ============================================================================

# This file is read ahead of the Makefile's own variables, so its paths
# are written out.
# Routing results repeat exactly at a fixed thread count; the recorded
# runs used 8.
ROUTE_THREADS ?= 8
ROUTE_DIR     := build/ase_part
ROUTE_FLOW    := flow
ROUTE_RUN      = DESIGN=ase_part BUILD_DIR=$(ROUTE_DIR) FLOW_DIR=$(ROUTE_FLOW) THREADS=$(ROUTE_THREADS) \
                 openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)

# The settings of extraction and ECO (ROUTE_ECO) are read by the stages
# from extraction on only.
ROUTE_ECO    := $(ROUTE_FLOW)/settings/ase_part/eco.tcl $(ROUTE_FLOW)/scripts/parasitics.tcl
ROUTE_COMMON := $(ROUTE_FLOW)/settings/platform.tcl $(ROUTE_FLOW)/scripts/common.tcl \
                $(ROUTE_FLOW)/scripts/route_common.tcl $(ROUTE_FLOW)/scripts/padding.tcl \
                $(filter-out $(ROUTE_ECO),$(wildcard $(ROUTE_FLOW)/settings/ase_part/*.tcl)) constraints/ase_part_func.sdc

.PHONY: cts-part grt-part route-part eco-part final-part

cts-part:   $(ROUTE_DIR)/4_cts.odb
grt-part:   $(ROUTE_DIR)/5_1_grt.odb
route-part: $(ROUTE_DIR)/5_route.odb
eco-part:   $(ROUTE_DIR)/5_4_eco.odb
final-part: $(ROUTE_DIR)/6_final.odb $(ROUTE_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

$(ROUTE_DIR)/stamps/cts: FORCE
	$(call stamp,$(ROUTE_COMMON) $(ROUTE_FLOW)/scripts/cts.tcl $(ROUTE_FLOW)/scripts/gate_clones.tcl $(ROUTE_FLOW)/scripts/crossing_buffers.tcl)

$(ROUTE_DIR)/stamps/route: FORCE
	$(call stamp,$(ROUTE_COMMON) $(ROUTE_FLOW)/scripts/route.tcl $(ROUTE_FLOW)/scripts/crossing_buffers.tcl)

$(ROUTE_DIR)/stamps/droute: FORCE
	$(call stamp,$(ROUTE_COMMON) $(ROUTE_FLOW)/scripts/detail_route.tcl $(ROUTE_FLOW)/scripts/trunk_guides.tcl)

$(ROUTE_DIR)/stamps/eco: FORCE
	$(call stamp,$(ROUTE_COMMON) $(ROUTE_ECO) $(ROUTE_FLOW)/scripts/eco.tcl $(ROUTE_FLOW)/scripts/trunk_guides.tcl $(ROUTE_FLOW)/scripts/eco_sizing.tcl $(ROUTE_FLOW)/scripts/output_buffer.tcl)

$(ROUTE_DIR)/stamps/extract: FORCE
	$(call stamp,$(ROUTE_COMMON) $(ROUTE_ECO) $(ROUTE_FLOW)/scripts/extract.tcl)

$(ROUTE_DIR)/stamps/final: FORCE
	$(call stamp,$(ROUTE_COMMON) $(ROUTE_ECO) $(ROUTE_FLOW)/scripts/finish.tcl)

$(ROUTE_DIR)/stamps/gds: FORCE
	$(call stamp,$(ROUTE_FLOW)/python/gds.py)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(ROUTE_DIR)/4_cts.odb: $(ROUTE_DIR)/3_place.odb $(ROUTE_DIR)/stamps/cts
	@mkdir -p $(ROUTE_DIR)/logs $(ROUTE_DIR)/reports
	$(ROUTE_RUN) -log $(ROUTE_DIR)/logs/4_cts.log $(ROUTE_FLOW)/scripts/cts.tcl

# Global route stops on overflow or on slack short of the route settings'
# limits, and then keeps its database as 5_1_grt_unjudged.odb.
$(ROUTE_DIR)/5_1_grt.odb: $(ROUTE_DIR)/4_cts.odb $(ROUTE_DIR)/stamps/route
	$(ROUTE_RUN) -log $(ROUTE_DIR)/logs/5_1_grt.log $(ROUTE_FLOW)/scripts/route.tcl

# Detailed route stops on any router violation, and then keeps its
# database as 5_route_violations.odb.
$(ROUTE_DIR)/5_route.odb: $(ROUTE_DIR)/5_1_grt.odb $(ROUTE_DIR)/stamps/droute
	$(ROUTE_RUN) -log $(ROUTE_DIR)/logs/5_route.log $(ROUTE_FLOW)/scripts/detail_route.tcl

# Extraction follows its inputs' content through a stamp, so that a fresh
# checkout over a kept build folder does not extract and repair again.
$(ROUTE_DIR)/5_route.spef: $(ROUTE_DIR)/5_route.odb $(ROUTE_DIR)/stamps/extract
	STAGE=5_route $(ROUTE_RUN) -log $(ROUTE_DIR)/logs/5_route_extract.log $(ROUTE_FLOW)/scripts/extract.tcl

# Late fixes on the routed database
$(ROUTE_DIR)/5_2_eco.odb: $(ROUTE_DIR)/5_route.odb $(ROUTE_DIR)/5_route.spef $(ROUTE_DIR)/stamps/eco
	$(ROUTE_RUN) -log $(ROUTE_DIR)/logs/5_2_eco.log $(ROUTE_FLOW)/scripts/eco.tcl

# A second round on the first round's routes and extraction, whose
# sizing saw only the nets as they were before it routed them again
$(ROUTE_DIR)/5_2_eco.spef: $(ROUTE_DIR)/5_2_eco.odb $(ROUTE_DIR)/stamps/extract
	STAGE=5_2_eco $(ROUTE_RUN) -log $(ROUTE_DIR)/logs/5_2_eco_extract.log $(ROUTE_FLOW)/scripts/extract.tcl

$(ROUTE_DIR)/5_3_eco.odb: $(ROUTE_DIR)/5_2_eco.odb $(ROUTE_DIR)/5_2_eco.spef $(ROUTE_DIR)/stamps/eco
	ECO_IN=5_2_eco ECO_OUT=5_3_eco $(ROUTE_RUN) -log $(ROUTE_DIR)/logs/5_3_eco.log $(ROUTE_FLOW)/scripts/eco.tcl

# A third round, for a slew that the second round's routes pushed over
# the SRAM's limit after its own check (an SRAM mask net on a buf_1, run
# rc-4)
$(ROUTE_DIR)/5_3_eco.spef: $(ROUTE_DIR)/5_3_eco.odb $(ROUTE_DIR)/stamps/extract
	STAGE=5_3_eco $(ROUTE_RUN) -log $(ROUTE_DIR)/logs/5_3_eco_extract.log $(ROUTE_FLOW)/scripts/extract.tcl

$(ROUTE_DIR)/5_4_eco.odb: $(ROUTE_DIR)/5_3_eco.odb $(ROUTE_DIR)/5_3_eco.spef $(ROUTE_DIR)/stamps/eco
	ECO_IN=5_3_eco ECO_OUT=5_4_eco $(ROUTE_RUN) -log $(ROUTE_DIR)/logs/5_4_eco.log $(ROUTE_FLOW)/scripts/eco.tcl

$(ROUTE_DIR)/6_final.odb: $(ROUTE_DIR)/5_4_eco.odb $(ROUTE_DIR)/stamps/final
	$(ROUTE_RUN) -log $(ROUTE_DIR)/logs/6_final.log $(ROUTE_FLOW)/scripts/finish.tcl

$(ROUTE_DIR)/6_final.gds: $(ROUTE_DIR)/6_final.odb $(ROUTE_DIR)/stamps/gds
	$(PYTHON_EXE) $(ROUTE_FLOW)/python/gds.py ase_part $(ROUTE_DIR)/6_final.def $@ \
	  2>&1 | tee $(ROUTE_DIR)/logs/6_gds.log; exit $${PIPESTATUS[0]}
