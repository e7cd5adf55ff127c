# ============================================================================
# checks.mk : floorplan, scan and rule compliance checks
# ============================================================================

PART_ODB        ?= build/ase_part/3_place.odb
TOP_ODB         ?= build/ase_top/3_place.odb
SELFTEST_LEVELS ?= ase_part ase_top
SELFTEST_DIR    ?= build/constr/selftest

# Chains and routing are required once the flow has built them
FLOORPLAN_FLAGS  ?=
COMPLIANCE_FLAGS ?=

CHECK_OPENROAD = openroad -python -exit -no_splash -threads 1

.PHONY: check-floorplan-part check-floorplan-top compliance-part compliance-top check-selftest grid-check-top grid-selftest \
        scan-enable-check scan-enable-selftest

check-floorplan-part:
	$(CHECK_OPENROAD) scripts/check_floorplan.py ase_part $(PART_ODB) $(FLOORPLAN_FLAGS)

check-floorplan-top:
	$(CHECK_OPENROAD) scripts/check_floorplan.py ase_top $(TOP_ODB) $(FLOORPLAN_FLAGS)

compliance-part:
	$(CHECK_OPENROAD) scripts/compliance.py ase_part $(PART_ODB) $(COMPLIANCE_FLAGS)

compliance-top:
	$(CHECK_OPENROAD) scripts/compliance.py ase_top $(TOP_ODB) $(COMPLIANCE_FLAGS)

# Every own check, the stage gate included, must fail on a damaged copy of
# each level's database. Padding is measured only on legal placements, so
# the databases come from detailed placement.
check-selftest:
	python3 scripts/check_selftest.py $(SELFTEST_DIR) \
	    $(if $(filter ase_part,$(SELFTEST_LEVELS)),ase_part=$(PART_ODB)) \
	    $(if $(filter ase_top,$(SELFTEST_LEVELS)),ase_top=$(TOP_ODB))

# Drawing grid of the top's GDS, partitions included, with the kit's SRAM
# left out as a black box, as sign-off leaves it out where it is placed.
# Without the partition's own sign-off run in the same build folder,
# sign-off's DRC at the top read the SRAM inside the partition's GDS, whose
# layout has a shape off the 5 nm grid (run top-route-6).
TOP_GDS ?= build/ase_top/6_final.gds

grid-check-top:
	$(PYTHON_EXE) scripts/grid_check.py $(TOP_GDS) ase_top 0.005 RM_IHPSG13_1P_256x64_c2_bm_bist

grid-selftest:
	$(PYTHON_EXE) tests/cases/grid_selftest.py $(SELFTEST_DIR)/grid

# scan_en at the top must reach one stage flip-flop in each domain and
# nothing else. This stands in for the crossing bound that sign-off asks on
# the pairs that mix the pin's clk_core and clk_reg statements, which the
# SDC cuts. The self-test joins a register port flip-flop to the pin.
scan-enable-check:
	$(CHECK_OPENROAD) scripts/scan_enable_check.py $(TOP_ODB)

scan-enable-selftest:
	@mkdir -p $(SELFTEST_DIR)
	@$(CHECK_OPENROAD) scripts/scan_enable_check.py $(TOP_ODB) --damage > $(SELFTEST_DIR)/scan_enable.log 2>&1; \
	status=$$?; cat $(SELFTEST_DIR)/scan_enable.log; \
	if [ $$status -ne 0 ] && grep -q '^SCAN ENABLE CHECK FAIL: scan_en reaches u_regport' $(SELFTEST_DIR)/scan_enable.log; then \
	    echo "scan-enable-selftest: the damaged copy fails as it must"; \
	else echo "scan-enable-selftest: the damaged copy was not caught"; exit 1; fi
