# ============================================================================
# sim.mk : testbench build and runs, model self-test
# ============================================================================

SIM_DIR     := build/sim
SIM_THREADS ?= 4
PYTHON3     ?= python3

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
SIM_RTL     := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_BENCH   := tb/ase_tb.sv
SIM_MODELS  := tb/sg13g2_slgcp_1_model.v $(SRAM_MODELS)
SIM_CASES   := $(wildcard tests/cases/*.hex)

# One entry per run, the same list as the bench's plusargs in design.json
SIM_RUNS := \
	"+test=workload +seed=1" \
	"+test=channels +seed=2" \
	"+test=saturation +seed=3" \
	"+test=frontend +seed=4" \
	"+test=backpressure +seed=5" \
	"+test=images +seed=6" \
	"+test=resets_core +seed=7" \
	"+test=resets_reg +seed=8" \
	"+test=resets_min +seed=9 +verilator+rand+reset+2 +verilator+seed+9"

SIM_PERIOD_NS ?= 7.512

.PHONY: sim sim-build model-test cases cases-check

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

sim-build: $(SIM_DIR)/Vase_tb

$(SIM_DIR)/Vase_tb: $(SIM_RTL) $(SIM_BENCH) $(SIM_MODELS)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -O3 -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --x-assign unique --x-initial unique +define+FUNCTIONAL \
	    --top-module ase_tb --Mdir $(SIM_DIR)/obj -o ../Vase_tb \
	    $(SIM_BENCH) $(SIM_MODELS) $(SIM_RTL) > $(SIM_DIR)/build.log 2>&1 \
	    || { tail -40 $(SIM_DIR)/build.log; exit 1; }

# Every run is made, and the target fails afterwards if any run failed.
sim: $(SIM_DIR)/Vase_tb $(SIM_CASES)
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(SIM_RUNS); do \
	    name=$$(echo $$run | sed 's/^+//; s/ +/,/g'); \
	    log="$(SIM_DIR)/$$(echo $$name | tr '=,+' '_._').log"; \
	    start=$$(date +%s.%N); \
	    $(SIM_DIR)/Vase_tb $$run +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	    end=$$(date +%s.%N); \
	    result=$$(tail -n 1 $$log); \
	    if [ "$$result" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then \
	        result="BENCH FAIL"; failed=$$((failed + 1)); \
	    fi; \
	    printf "%-60s %-10s %6.2f s\n" "$$run" "$$result" $$(echo "$$end - $$start" | bc); \
	done; \
	total_end=$$(date +%s.%N); \
	printf "all runs %.2f s\n" $$(echo "$$total_end - $$total_start" | bc); \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Model and cases
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON3) model/ase_model.py selftest

cases:
	cd tests/cases && $(PYTHON3) gen_cases.py

# The committed cases must match what the generator writes now.
cases-check:
	rm -rf $(SIM_DIR)/cases && mkdir -p $(SIM_DIR)/cases
	cd tests/cases && $(PYTHON3) gen_cases.py --out ../../$(SIM_DIR)/cases > /dev/null
	diff -rq --exclude='*.py' --exclude='__pycache__' --exclude='README*' tests/cases $(SIM_DIR)/cases
