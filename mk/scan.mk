# ============================================================================
# scan.mk : scan shift simulation of the stitched netlists
# ============================================================================

# This file is read ahead of the Makefile's own variables, so its paths
# are written out.
SCAN_DIR        ?= build/scan
SCAN_PART_DIR   ?= build/ase_part
SCAN_TOP_DIR    ?= build/ase_top
SCAN_STAGE      ?= 6_final
SCAN_SELFTEST   ?= ase_part ase_top
SCAN_NETLISTS   := $(SCAN_DIR)/netlists
SCAN_OPENROAD   := openroad -no_init -no_splash -exit -threads 1

.PHONY: scan-sim-part scan-sim-top scan-sim-selftest scan-netlist-part scan-netlist-top

# The databases are read, never rebuilt here, so they are checked for
# rather than made prerequisites. The final databases hold the hold
# buffers that repair put into the chains.
define scan_netlist
	@test -f $(1) || { echo "SCAN SIM ERROR: no $(1), the level has not reached $(SCAN_STAGE)"; exit 1; }
	@mkdir -p $(SCAN_NETLISTS)
	SCAN_ODB=$(1) SCAN_NETLIST=$(2) $(SCAN_OPENROAD) -log $(2:.v=.log) tb/scan_netlist.tcl > /dev/null
endef

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

scan-netlist-part:
	$(call scan_netlist,$(SCAN_PART_DIR)/$(SCAN_STAGE).odb,$(SCAN_NETLISTS)/ase_part.v)

scan-netlist-top: scan-netlist-part
	$(call scan_netlist,$(SCAN_TOP_DIR)/$(SCAN_STAGE).odb,$(SCAN_NETLISTS)/ase_top.v)

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------

# Each run compares the measured lengths with those printed by the
# stitching in the level's global placement log.
scan-sim-part: scan-netlist-part
	python3 tb/scan_sim.py run ase_part $(SCAN_DIR)/part $(SCAN_PART_DIR)/logs/3_1_gpl.log \
	    $(SCAN_NETLISTS)/ase_part.v

scan-sim-top: scan-netlist-top
	python3 tb/scan_sim.py run ase_top $(SCAN_DIR)/top $(SCAN_TOP_DIR)/logs/3_1_gpl.log \
	    $(SCAN_NETLISTS)/ase_top.v $(SCAN_NETLISTS)/ase_part.v

# The check must fail on a copy of each level's netlist with one scan input
# opened. The top's capture case must also fail on a copy in which
# u_scan_reg takes the output of u_scan_core instead of the scan_en pin.
scan-sim-selftest: $(if $(filter ase_top,$(SCAN_SELFTEST)),scan-netlist-top,scan-netlist-part)
	@failed=0; \
	if [ -n "$(filter ase_part,$(SCAN_SELFTEST))" ]; then \
	    python3 tb/scan_sim.py selftest ase_part $(SCAN_DIR)/selftest_part $(SCAN_PART_DIR)/logs/3_1_gpl.log \
	        $(SCAN_NETLISTS)/ase_part.v || failed=1; \
	fi; \
	if [ -n "$(filter ase_top,$(SCAN_SELFTEST))" ]; then \
	    python3 tb/scan_sim.py selftest ase_top $(SCAN_DIR)/selftest_top $(SCAN_TOP_DIR)/logs/3_1_gpl.log \
	        $(SCAN_NETLISTS)/ase_top.v $(SCAN_NETLISTS)/ase_part.v || failed=1; \
	fi; \
	test $$failed -eq 0
