# ============================================================================
# handoff.mk : integration views, own measures and power from activity
# ============================================================================

# This file is read ahead of the Makefile's own variables, so its paths
# are written out.
HANDOFF_DIR        ?= build/handoff
HANDOFF_WORK       ?= build/handoff_work
HANDOFF_PART       := build/ase_part
HANDOFF_TOP        := build/ase_top
HANDOFF_PART_VIEWS ?= build/ase_part/views_final
HANDOFF_THREADS    ?= 2
HANDOFF_RUN         = FLOW_DIR=flow THREADS=$(HANDOFF_THREADS) PART_VIEWS_DIR=$(HANDOFF_PART_VIEWS) \
                      openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_CORNERS    := slow typ fast

.PHONY: handoff abstract-selftest utilization-part utilization-top utilization-selftest clock-report-part clock-report-top \
        clock-report-selftest activity power power-ase_top power-selftest

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Every view comes from the final databases, which the level's own rules
# bring up to date, so a level whose stamps match is not rebuilt here.
HANDOFF_FILES := \
	$(HANDOFF_DIR)/gds/ase_top.gds \
	$(HANDOFF_DIR)/gds/ase_part.gds \
	$(HANDOFF_DIR)/lef/ase_top.lef \
	$(HANDOFF_DIR)/lef/ase_part.lef \
	$(foreach level,ase_part ase_top,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(level)_$(corner).lib)) \
	$(foreach level,ase_part ase_top,$(HANDOFF_DIR)/netlist/$(level).v $(HANDOFF_DIR)/netlist/$(level)_power.v) \
	$(foreach level,ase_part ase_top,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(level)_$(corner).spef)) \
	$(foreach sdc,$(notdir $(wildcard constraints/*.sdc)),$(HANDOFF_DIR)/sdc/$(sdc))

handoff: $(HANDOFF_FILES)
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES)) > MANIFEST.sha256
	@echo "Hand-off views in $(HANDOFF_DIR), listed with their hashes in $(HANDOFF_DIR)/MANIFEST.sha256"

$(HANDOFF_DIR)/gds/ase_top.gds: $(HANDOFF_TOP)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/gds/ase_part.gds: $(HANDOFF_PART)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# The partition's abstract is the one the top was built on.
$(HANDOFF_DIR)/lef/ase_part.lef: $(HANDOFF_PART_VIEWS)/ase_part.lef $(HANDOFF_TOP)/6_final.odb flow/python/abstract_tracks.py
	@mkdir -p $(@D)
	python3 flow/python/abstract_tracks.py $<
	cp $< $@

$(HANDOFF_DIR)/lib/ase_part_%.lib: $(HANDOFF_PART_VIEWS)/ase_part_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/netlist/ase_part%: $(HANDOFF_PART)/6_final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_PART)/6_final$* $@

$(HANDOFF_DIR)/netlist/ase_top%: $(HANDOFF_TOP)/6_final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP)/6_final$* $@

# The typical corner's SPEF is the extraction as it stands, the slow and
# fast ones are scaled copies of it.
handoff_spef = $(HANDOFF_$(1))/6_final$(if $(filter typ,$(2)),,_$(2)).spef

$(HANDOFF_DIR)/spef/ase_part_%.spef: $(HANDOFF_PART)/6_final.odb
	@mkdir -p $(@D)
	cp $(call handoff_spef,PART,$*) $@

$(HANDOFF_DIR)/spef/ase_top_%.spef: $(HANDOFF_TOP)/6_final.odb
	@mkdir -p $(@D)
	cp $(call handoff_spef,TOP,$*) $@

$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The top's own views. Its Liberty is written one corner a session, like
# the partition's.
$(HANDOFF_WORK)/stamps/top_views: FORCE
	$(call stamp,flow/settings/platform.tcl flow/scripts/common.tcl flow/scripts/top_views.tcl constraints/ase_top_func.sdc)

$(HANDOFF_DIR)/lib/ase_top_%.lib: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_PART_VIEWS)/ase_part_%.lib $(HANDOFF_WORK)/stamps/top_views
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	DESIGN=ase_top BUILD_DIR=$(HANDOFF_TOP) VIEW=$* VIEWS_DIR=$(@D) \
	  $(HANDOFF_RUN) -log $(HANDOFF_WORK)/logs/lib_ase_top_$*.log flow/scripts/top_views.tcl

# The abstract must leave every reserved Metal5 track open to the chip.
$(HANDOFF_DIR)/lef/ase_top.lef: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_WORK)/stamps/top_views flow/python/abstract_tracks.py
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	DESIGN=ase_top BUILD_DIR=$(HANDOFF_TOP) VIEW=abstract VIEWS_DIR=$(@D) \
	  $(HANDOFF_RUN) -log $(HANDOFF_WORK)/logs/lef_ase_top.log flow/scripts/top_views.tcl
	python3 flow/python/abstract_tracks.py $@ || { mv $@ $@.rejected; exit 1; }

# The abstract check must pass on each abstract given, and fail on a copy
# with Metal5 closed and on one cut short.
ABSTRACT_LEFS ?= $(HANDOFF_DIR)/lef/ase_part.lef $(HANDOFF_DIR)/lef/ase_top.lef

abstract-selftest:
	python3 tests/cases/measure_selftest.py abstract build/measure/selftest \
	    $(foreach lef,$(wildcard $(ABSTRACT_LEFS)),$(basename $(notdir $(lef)))=$(lef))

# ----------------------------------------------------------------------------
# Utilization on the rows
# ----------------------------------------------------------------------------

# The databases are read, never rebuilt here. The target is the starting
# utilization, so the level's floorplan decides: a report is written for
# the database named, and the target fails when it misses 52%. The placed
# and final databases are then reported as well, since the tree, the
# repairs and the ECO add area after the start; a miss there does not
# fail the target, but a database that cannot be measured does.
UTIL_PART_ODB ?= build/ase_part/2_floorplan.odb
UTIL_TOP_ODB  ?= build/ase_top/2_floorplan.odb
UTIL_STAGES   ?= 3_place 6_final
UTIL_RUN      := openroad -python -exit -no_splash -threads 1 flow/python/utilization.py

define util_stages
	@for stage in $(UTIL_STAGES); do \
	    $(UTIL_RUN) $(1) build/$(1)/$$stage.odb build/measure/utilization_$(1)_$$stage.txt; \
	    code=$$?; \
	    if [ $$code -gt 1 ]; then echo "$(1) $$stage cannot be measured"; exit $$code; fi; \
	done
endef

utilization-part:
	$(UTIL_RUN) ase_part $(UTIL_PART_ODB) build/measure/utilization_ase_part_$(basename $(notdir $(UTIL_PART_ODB))).txt
	$(call util_stages,ase_part)

utilization-top:
	$(UTIL_RUN) ase_top $(UTIL_TOP_ODB) build/measure/utilization_ase_top_$(basename $(notdir $(UTIL_TOP_ODB))).txt
	$(call util_stages,ase_top)

# The measure must stop with an error on each damaged copy, report a miss
# on a copy with half its rows removed, and run to the end on each input.
utilization-selftest:
	python3 tests/cases/measure_selftest.py utilization build/measure/selftest \
	    $(if $(wildcard $(UTIL_PART_ODB)),ase_part=$(UTIL_PART_ODB)) $(if $(wildcard $(UTIL_TOP_ODB)),ase_top=$(UTIL_TOP_ODB))

# ----------------------------------------------------------------------------
# Clock insertion delay and skew
# ----------------------------------------------------------------------------

# Both levels at the slow and fast corners on their final extraction; the
# top on the partition views it was built on.
CLOCK_PART_ODB  ?= build/ase_part/6_final.odb
CLOCK_TOP_ODB   ?= build/ase_top/6_final.odb
CLOCK_CORNERS   ?= slow fast

clock_report = @mkdir -p build/measure/$(1)/logs; \
	DESIGN=$(1) BUILD_DIR=build/measure/$(1) CLOCK_ODB=$(2) CLOCK_SPEF=$(basename $(2)) \
	CLOCK_REPORT=build/measure/clock_$(1).txt CLOCK_CORNERS="$(CLOCK_CORNERS)" \
	  $(HANDOFF_RUN) -log build/measure/$(1)/logs/clock_report.log flow/scripts/clock_report.tcl

clock-report-part:
	$(call clock_report,ase_part,$(CLOCK_PART_ODB))

clock-report-top:
	$(call clock_report,ase_top,$(CLOCK_TOP_ODB))

clock-report-selftest:
	python3 tests/cases/measure_selftest.py clock build/measure/selftest \
	    $(if $(wildcard $(CLOCK_PART_ODB)),ase_part=$(CLOCK_PART_ODB)) $(if $(wildcard $(CLOCK_TOP_ODB)),ase_top=$(CLOCK_TOP_ODB))

# ----------------------------------------------------------------------------
# Power from the workload's activity
# ----------------------------------------------------------------------------

# The activity is the RTL's, dumped over the steady phase of the workload
# run, in which every sample closes an event at the full input rate.
POWER_DIR       ?= build/power
POWER_VCD       ?= $(POWER_DIR)/workload.vcd
POWER_PART_ODB  ?= build/ase_part/6_final.odb
POWER_TOP_ODB   ?= build/ase_top/6_final.odb
POWER_LEVELS    ?= ase_top ase_part
POWER_SRAM      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
POWER_SOURCES   := tb/ase_activity.vlt tb/ase_activity.sv tb/ase_tb.sv tb/sg13g2_slgcp_1_model.v $(POWER_SRAM) \
                   $(sort $(wildcard rtl/*.sv))

# The trace build fails inside the simulator's optimizer on this bench
# (V3Localize), so the activity bench is built at -O0.
$(POWER_DIR)/Vase_activity: $(POWER_SOURCES)
	@mkdir -p $(POWER_DIR)
	verilator --binary --timing --trace-vcd -O0 --timescale 1ns/1ps -j $(HANDOFF_THREADS) \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	    --x-assign unique --x-initial unique +define+FUNCTIONAL \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    --top-module ase_tb --Mdir $(POWER_DIR)/obj -o ../Vase_activity \
	    $(POWER_SOURCES) > $(POWER_DIR)/build.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/build.log; exit 1; }

activity: $(POWER_DIR)/activity.done

$(POWER_VCD): $(POWER_DIR)/Vase_activity tests/cases/workload.ops.hex
	rm -f $@
	$(POWER_DIR)/Vase_activity +test=workload +seed=1 +period_ns=7.512 +activity_vcd=$@ > $(POWER_DIR)/workload.log 2>&1 || true
	@grep -q '^ACTIVITY DONE' $(POWER_DIR)/workload.log || { tail -20 $(POWER_DIR)/workload.log; echo "no steady phase dumped"; rm -f $@; exit 1; }
	@if grep -q 'BENCH FAIL\|^ERROR' $(POWER_DIR)/workload.log; then grep -m 5 'BENCH FAIL\|^ERROR' $(POWER_DIR)/workload.log; rm -f $@; exit 1; fi
	@grep '^NOTE activity' $(POWER_DIR)/workload.log

# The toggle rate and duty of every RTL bit, one file a scope
$(POWER_DIR)/activity.done: $(POWER_VCD) flow/python/vcd_activity.py
	python3 flow/python/vcd_activity.py $(POWER_VCD) 7.512 $(POWER_DIR) ase_tb.dut=ase_top \
	    ase_tb.dut.u_part0=u_part0 ase_tb.dut.u_part1=u_part1 ase_tb.dut.u_part2=u_part2 ase_tb.dut.u_part3=u_part3
	touch $@

# One session for each level and, for the partition, each instance's scope.
# The partition views carry no power, so the top's figure is its own cells.
POWER_RUNS := $(if $(filter ase_top,$(POWER_LEVELS)),ase_top) \
              $(if $(filter ase_part,$(POWER_LEVELS)),u_part0 u_part1 u_part2 u_part3)

power-ase_top: $(POWER_DIR)/activity.done
	@mkdir -p $(POWER_DIR)/ase_top/logs
	DESIGN=ase_top BUILD_DIR=$(POWER_DIR)/ase_top POWER_ODB=$(POWER_TOP_ODB) POWER_VCD=$(POWER_VCD) \
	POWER_SCOPE=ase_tb/dut POWER_ACTIVITY=$(POWER_DIR)/activity_ase_top.tcl POWER_REPORT=$(POWER_DIR)/power_ase_top.txt \
	  $(HANDOFF_RUN) -log $(POWER_DIR)/ase_top/logs/power.log flow/scripts/power.tcl

power-u_part%: $(POWER_DIR)/activity.done
	@mkdir -p $(POWER_DIR)/u_part$*/logs
	DESIGN=ase_part BUILD_DIR=$(POWER_DIR)/u_part$* POWER_ODB=$(POWER_PART_ODB) POWER_VCD=$(POWER_VCD) \
	POWER_SCOPE=ase_tb/dut/u_part$* POWER_ACTIVITY=$(POWER_DIR)/activity_u_part$*.tcl POWER_REPORT=$(POWER_DIR)/power_u_part$*.txt \
	  $(HANDOFF_RUN) -log $(POWER_DIR)/u_part$*/logs/power.log flow/scripts/power.tcl

# Every session runs, and the summary fails on any that left no report.
power: $(POWER_DIR)/activity.done
	@rm -f $(POWER_DIR)/power_*.txt
	@for run in $(POWER_RUNS); do $(MAKE) --no-print-directory power-$$run || echo "power-$$run failed"; done
	python3 flow/python/power_summary.py $(POWER_DIR) $(POWER_RUNS) | tee $(POWER_DIR)/power.txt; exit $${PIPESTATUS[0]}

power-selftest:
	python3 tests/cases/measure_selftest.py power build/measure/selftest \
	    $(if $(wildcard $(POWER_PART_ODB)),ase_part=$(POWER_PART_ODB)) --vcd $(POWER_VCD)
