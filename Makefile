# ============================================================================
# Makefile : synthesis and physical flow for ase_part and ase_top
# ============================================================================

-include mk/*.mk

THREADS ?= 8

FLOW_DIR  := flow
BUILD     := build
PART_RTL  ?= $(sort $(wildcard rtl/*.sv))
TOP_RTL   ?= $(sort $(wildcard rtl/*.sv))

OPENROAD    := openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PY := openroad -python -no_splash -exit -threads $(THREADS)
YOSYS       := yosys -q

CELL_LIB_SLOW := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

export FLOW_DIR THREADS

.PHONY: synth-part floorplan-part place-part views-part views-final-part synth-top floorplan-top place-top ci-flow clean-part clean-top FORCE
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

synth-part:     $(BUILD)/ase_part/1_synth.v
floorplan-part: $(BUILD)/ase_part/2_floorplan.odb
place-part:     $(BUILD)/ase_part/3_place.odb $(BUILD)/ase_part/reports/ase_part_place.png
views-part:     $(BUILD)/ase_part/views/ase_part.lef $(foreach corner,slow typ fast,$(BUILD)/ase_part/views/ase_part_$(corner).lib)
synth-top:      $(BUILD)/ase_top/1_synth.v
floorplan-top:  $(BUILD)/ase_top/2_floorplan.odb
place-top:      $(BUILD)/ase_top/3_place.odb $(BUILD)/ase_top/reports/3_place_top.txt $(BUILD)/ase_top/reports/ase_top_place.png

ci-flow: $(BUILD)/ase_part/3_1_gpl.odb

clean-part:
	rm -rf $(BUILD)/ase_part

clean-top:
	rm -rf $(BUILD)/ase_top

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates,
# because build/ is often restored into a fresh checkout. Each stamp holds
# the hashes of one stage's inputs and is rewritten only when they differ.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

COMMON_TCL := $(FLOW_DIR)/settings/platform.tcl $(FLOW_DIR)/scripts/common.tcl
COMMON_PY  := $(COMMON_TCL) $(FLOW_DIR)/python/common.py $(FLOW_DIR)/scripts/tracks.tcl
CHECK_TCL  := $(FLOW_DIR)/scripts/check_stage.tcl

# ----------------------------------------------------------------------------
# Stages of one level: $(1) design, $(2) RTL files, $(3) floorplan script,
# $(6) grid script and its arguments
# ----------------------------------------------------------------------------

define level_stages

$(BUILD)/$(1)/stamps/synth: FORCE
	$$(call stamp,$(FLOW_DIR)/synth/synth.tcl $(FLOW_DIR)/synth/abc_delay.script $(FLOW_DIR)/python/unit_report.py $(FLOW_DIR)/settings/platform.tcl $(FLOW_DIR)/settings/$(1)/synth.tcl $(2))

$(BUILD)/$(1)/stamps/netlist: FORCE
	$$(call stamp,$(COMMON_TCL) $(FLOW_DIR)/scripts/netlist.tcl $(FLOW_DIR)/settings/$(1)/level.tcl)

$(BUILD)/$(1)/stamps/floorplan: FORCE
	$$(call stamp,$(COMMON_PY) $(CHECK_TCL) $(FLOW_DIR)/python/$(3) $(FLOW_DIR)/settings/$(1)/level.tcl $(FLOW_DIR)/settings/$(1)/floorplan.tcl)

$(BUILD)/$(1)/stamps/grid: FORCE
	$$(call stamp,$(COMMON_PY) $(CHECK_TCL) $(FLOW_DIR)/python/$(firstword $(6)) $(FLOW_DIR)/settings/$(1)/floorplan.tcl $(FLOW_DIR)/settings/$(1)/grid.tcl)

$(BUILD)/$(1)/stamps/gpl: FORCE
	$$(call stamp,$(COMMON_TCL) $(CHECK_TCL) $(FLOW_DIR)/scripts/global_place.tcl $(FLOW_DIR)/scripts/macro_proxies.tcl $(FLOW_DIR)/scripts/scan_chains.tcl $(FLOW_DIR)/scripts/padding.tcl $(FLOW_DIR)/settings/$(1)/level.tcl $(FLOW_DIR)/settings/$(1)/place.tcl constraints/$(1)_func.sdc)

$(BUILD)/$(1)/stamps/place: FORCE
	$$(call stamp,$(COMMON_TCL) $(FLOW_DIR)/scripts/detail_place.tcl $(FLOW_DIR)/scripts/fanout_tree.tcl $(FLOW_DIR)/scripts/macro_drivers.tcl $(FLOW_DIR)/scripts/block_outputs.tcl $(FLOW_DIR)/scripts/output_buffer.tcl $(FLOW_DIR)/scripts/buffer_chains.tcl $(FLOW_DIR)/scripts/path_units.tcl $(FLOW_DIR)/scripts/padding.tcl $(FLOW_DIR)/scripts/crossing_buffers.tcl $(FLOW_DIR)/settings/$(1)/level.tcl $(FLOW_DIR)/settings/$(1)/place.tcl $(FLOW_DIR)/settings/$(1)/route.tcl constraints/$(1)_func.sdc)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/synth
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) RTL_FILES="$(2)" SYNTH_HIERARCHY=1 \
	  $(YOSYS) -l $(BUILD)/$(1)/logs/1_synth_units.log -c $(FLOW_DIR)/synth/synth.tcl & units=$$$$!; \
	DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) RTL_FILES="$(2)" \
	  $(YOSYS) -l $(BUILD)/$(1)/logs/1_synth.log -c $(FLOW_DIR)/synth/synth.tcl || { kill $$$$units; exit 1; }; \
	wait $$$$units
	python3 $(FLOW_DIR)/python/unit_report.py $(1) $(BUILD)/$(1)/reports/synth_units.json $(CELL_LIB_SLOW) \
	  > $(BUILD)/$(1)/reports/cells_by_unit.txt
	@cat $(BUILD)/$(1)/reports/cells_by_unit.txt

$(BUILD)/$(1)/2_0_netlist.odb: $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/stamps/netlist $(4)
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) $(OPENROAD) -log $(BUILD)/$(1)/logs/2_0_netlist.log $(FLOW_DIR)/scripts/netlist.tcl

$(BUILD)/$(1)/2_1_floorplan.odb: $(BUILD)/$(1)/2_0_netlist.odb $(BUILD)/$(1)/stamps/floorplan
	cd $(FLOW_DIR)/python && DESIGN=$(1) BUILD_DIR=$(CURDIR)/$(BUILD)/$(1) FLOW_DIR=$(CURDIR)/$(FLOW_DIR) \
	  $(OPENROAD_PY) $(3) 2>&1 | tee $(CURDIR)/$(BUILD)/$(1)/logs/2_1_floorplan.log; exit $$$${PIPESTATUS[0]}

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_1_floorplan.odb $(BUILD)/$(1)/stamps/grid
	cd $(FLOW_DIR)/python && DESIGN=$(1) BUILD_DIR=$(CURDIR)/$(BUILD)/$(1) FLOW_DIR=$(CURDIR)/$(FLOW_DIR) \
	  $(OPENROAD_PY) $(6) 2>&1 | tee $(CURDIR)/$(BUILD)/$(1)/logs/2_2_grid.log; exit $$$${PIPESTATUS[0]}

$(BUILD)/$(1)/3_1_gpl.odb: $(BUILD)/$(1)/2_floorplan.odb $(BUILD)/$(1)/stamps/gpl $(5)
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) $(OPENROAD) -log $(BUILD)/$(1)/logs/3_1_gpl.log $(FLOW_DIR)/scripts/global_place.tcl

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/3_1_gpl.odb $(BUILD)/$(1)/stamps/place
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) $(OPENROAD) -log $(BUILD)/$(1)/logs/3_place.log $(FLOW_DIR)/scripts/detail_place.tcl

endef

SHELL := /bin/bash

# The top reads the partition views from PART_VIEWS_DIR. The routed
# partition's views carry its clock insertion delay, which the top's tree
# is balanced to. The placed partition's views (views) or a stand-in
# abstract serve for trials.
PART_VIEWS_DIR ?= $(BUILD)/ase_part/views_final
export PART_VIEWS_DIR
PART_VIEWS := $(PART_VIEWS_DIR)/ase_part.lef $(foreach corner,slow typ fast,$(PART_VIEWS_DIR)/ase_part_$(corner).lib)

$(eval $(call level_stages,ase_part,$(PART_RTL),floorplan_part.py,,,grid.py))
$(eval $(call level_stages,ase_top,$(TOP_RTL),floorplan_top.py,$(PART_VIEWS_DIR)/ase_part.lef,$(PART_VIEWS),floorplan_top.py grid))

# ----------------------------------------------------------------------------
# Top placement report and picture
# ----------------------------------------------------------------------------

$(BUILD)/ase_top/reports/3_place_top.txt: $(BUILD)/ase_top/3_place.odb $(FLOW_DIR)/scripts/top_report.tcl $(FLOW_DIR)/settings/ase_top/place.tcl
	DESIGN=ase_top BUILD_DIR=$(BUILD)/ase_top $(OPENROAD) -log $(BUILD)/ase_top/logs/3_report.log $(FLOW_DIR)/scripts/top_report.tcl

# The picture needs the GUI, drawn off screen. A picture that was not
# written, or is too large for the documents, fails the target.
$(BUILD)/ase_top/reports/ase_top_place.png: $(BUILD)/ase_top/3_place.odb $(FLOW_DIR)/scripts/top_picture.tcl $(FLOW_DIR)/settings/ase_top/place.tcl
	rm -f $@
	DESIGN=ase_top BUILD_DIR=$(BUILD)/ase_top QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -threads $(THREADS) $(FLOW_DIR)/scripts/top_picture.tcl > $(BUILD)/ase_top/logs/3_picture.log 2>&1
	@test -s $@ || { echo "no picture written, see $(BUILD)/ase_top/logs/3_picture.log"; exit 1; }
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is 300 kB or more"; exit 1; }

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

# One OpenROAD session for each corner, because with several corners loaded
# every view gets the slow corner's clock-to-output.
$(BUILD)/ase_part/stamps/views: FORCE
	$(call stamp,$(COMMON_TCL) $(FLOW_DIR)/scripts/views.tcl $(FLOW_DIR)/settings/ase_part/level.tcl constraints/ase_part_func.sdc)

$(BUILD)/ase_part/stamps/abstract: FORCE
	$(call stamp,$(COMMON_PY) $(FLOW_DIR)/python/abstract_lef.py $(FLOW_DIR)/settings/ase_part/floorplan.tcl $(FLOW_DIR)/settings/ase_part/views.tcl)

$(BUILD)/ase_part/views/ase_part_%.lib: $(BUILD)/ase_part/3_place.odb $(BUILD)/ase_part/stamps/views
	@mkdir -p $(@D)
	DESIGN=ase_part BUILD_DIR=$(BUILD)/ase_part CORNER=$* $(OPENROAD) -log $(BUILD)/ase_part/logs/4_views_$*.log $(FLOW_DIR)/scripts/views.tcl

# Picture of a routed level for the records
.PHONY: picture-part picture-top
picture-part: $(BUILD)/ase_part/reports/route.png
picture-top:  $(BUILD)/ase_top/reports/route.png

$(BUILD)/%/reports/route.png: $(BUILD)/%/6_final.odb $(FLOW_DIR)/scripts/route_picture.tcl
	DESIGN=$* BUILD_DIR=$(BUILD)/$* PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -threads $(THREADS) $(FLOW_DIR)/scripts/route_picture.tcl > $(BUILD)/$*/logs/6_picture.log 2>&1
	mv $(BUILD)/$*/reports/$*_route.png $@

# Wire capacitance and resistance by layer, fitted to the routed top's
# extraction: the source of flow/settings/ase_top/parasitics.tcl
.PHONY: layer-rc-top
layer-rc-top: $(BUILD)/ase_top/6_final.odb
	DESIGN=ase_top BUILD_DIR=$(BUILD)/ase_top OUT=$(BUILD)/ase_top/reports/layer_lengths.tsv \
	  $(OPENROAD) -log $(BUILD)/ase_top/logs/layer_rc.log $(FLOW_DIR)/scripts/layer_rc_dump.tcl
	$(PYTHON_EXE) $(FLOW_DIR)/python/fit_layer_rc.py $(BUILD)/ase_top/reports/layer_lengths.tsv \
	  $(BUILD)/ase_top/6_final_slow.spef | tee $(BUILD)/ase_top/reports/layer_rc.txt

# Views of the routed partition, with its clock tree and extracted
# parasitics. The abstract does not change after placement.
views-final-part: $(BUILD)/ase_part/views_final/ase_part.lef $(foreach corner,slow typ fast,$(BUILD)/ase_part/views_final/ase_part_$(corner).lib)

$(BUILD)/ase_part/views_final/ase_part_%.lib: $(BUILD)/ase_part/6_final.odb $(BUILD)/ase_part/stamps/views
	@mkdir -p $(@D)
	DESIGN=ase_part BUILD_DIR=$(BUILD)/ase_part CORNER=$* VIEWS_STAGE=6_final VIEWS_DIR=$(@D) \
	  $(OPENROAD) -log $(BUILD)/ase_part/logs/6_views_$*.log $(FLOW_DIR)/scripts/views.tcl

$(BUILD)/ase_part/views_final/ase_part.lef: $(BUILD)/ase_part/views/ase_part.lef
	@mkdir -p $(@D)
	cp $< $@

$(BUILD)/ase_part/views/ase_part.lef: $(BUILD)/ase_part/3_place.odb $(BUILD)/ase_part/stamps/abstract
	@mkdir -p $(@D)
	cd $(FLOW_DIR)/python && DESIGN=ase_part BUILD_DIR=$(CURDIR)/$(BUILD)/ase_part FLOW_DIR=$(CURDIR)/$(FLOW_DIR) \
	  $(OPENROAD_PY) abstract_lef.py 2>&1 | tee $(CURDIR)/$(BUILD)/ase_part/logs/4_abstract.log; exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Layout picture of the placed partition
# ----------------------------------------------------------------------------

$(BUILD)/ase_part/stamps/picture: FORCE
	$(call stamp,$(FLOW_DIR)/python/common.py $(FLOW_DIR)/python/picture_boxes.py $(FLOW_DIR)/python/place_picture.py)

$(BUILD)/ase_part/reports/ase_part_place.png: $(BUILD)/ase_part/3_place.odb $(BUILD)/ase_part/stamps/picture
	cd $(FLOW_DIR)/python && DESIGN=ase_part BUILD_DIR=$(CURDIR)/$(BUILD)/ase_part FLOW_DIR=$(CURDIR)/$(FLOW_DIR) \
	  $(OPENROAD_PY) picture_boxes.py 3_place.odb $(CURDIR)/$(BUILD)/ase_part/picture_boxes.tsv
	cd $(FLOW_DIR)/python && $(PYTHON_EXE) place_picture.py $(CURDIR)/$(BUILD)/ase_part/picture_boxes.tsv $(CURDIR)/$@ 900
