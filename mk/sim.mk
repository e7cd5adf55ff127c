# ============================================================================
# sim.mk : testbench build and runs, model self-test
# ============================================================================

SIM_DIR     := build/sim
SIM_THREADS ?= 4
PYTHON3     ?= python3

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
SIM_RTL_DIR ?= rtl
SIM_RTL     := $(sort $(wildcard $(SIM_RTL_DIR)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(SIM_RTL_DIR)/*.sv)))
SIM_BENCH   := tb/ase_gate_check.sv tb/ase_tb.sv
SIM_MODELS  := tb/sg13g2_slgcp_1_model.v $(SRAM_MODELS)
SIM_CASES   := $(wildcard tests/cases/*.hex)

# One entry per run, the same list as the bench's plusargs in design.json
SIM_RUNS := \
	"+test=workload +seed=1" \
	"+test=long +seed=2" \
	"+test=frontend +seed=3" \
	"+test=backpressure +seed=4" \
	"+test=images +seed=5" \
	"+test=resets_core +seed=6" \
	"+test=resets_reg +seed=7" \
	"+test=resets_min +seed=8 +verilator+rand+reset+2 +verilator+seed+8" \
	"+test=test_mode +seed=9" \
	"+test=arbitration +seed=10" \
	"+test=stall +seed=11" \
	"+test=decision_edge +seed=12"

SIM_PERIOD_NS ?= 7.512

.PHONY: sim sim-build sim-gate-selftest sim-x sim-x-selftest model-test cases cases-check

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

sim-build: $(SIM_DIR)/Vase_tb

# Built as sign-off builds the bench: no -O3, C++ at -O1, unique X values.
$(SIM_DIR)/Vase_tb: $(SIM_RTL) $(SIM_BENCH) $(SIM_MODELS)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j $(SIM_THREADS) \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	    --x-assign unique --x-initial unique +define+FUNCTIONAL \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    --top-module ase_tb --Mdir $(SIM_DIR)/obj -o ../Vase_tb \
	    $(SIM_BENCH) $(SIM_MODELS) $(SIM_RTL) > $(SIM_DIR)/build.log 2>&1 \
	    || { tail -40 $(SIM_DIR)/build.log; exit 1; }

# Every run is made, and the target fails afterwards if any run failed. The
# simulator's own report lines, which start with "- ", follow the verdict.
# The test mode run also fails when the bound clock gate check never
# reported, since sign-off builds the bench without it.
sim: $(SIM_DIR)/Vase_tb $(SIM_CASES)
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(SIM_RUNS); do \
	    name=$$(echo $$run | sed 's/^+//; s/ +/,/g'); \
	    log="$(SIM_DIR)/$$(echo $$name | tr '=,+' '_._').log"; \
	    start=$$(date +%s.%N); \
	    $(SIM_DIR)/Vase_tb $$run +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	    end=$$(date +%s.%N); \
	    result=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ "$$result" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then \
	        result="BENCH FAIL"; failed=$$((failed + 1)); \
	    elif echo "$$run" | grep -q 'test=test_mode' && ! grep -q '^NOTE clock gates: ' $$log; then \
	        result="NO GATES"; failed=$$((failed + 1)); \
	    fi; \
	    printf "%-60s %-10s %6.2f s\n" "$$run" "$$result" $$(echo "$$end - $$start" | bc); \
	done; \
	total_end=$$(date +%s.%N); \
	printf "all runs %.2f s\n" $$(echo "$$total_end - $$total_start" | bc); \
	test $$failed -eq 0

# The test mode run must fail on three copies of the RTL: every gate cell
# with its test enable tied low, one gate wired to 0 at its instance, and
# the core reset synchronizer without its bypass.
GATE_SELFTEST_DIR ?= $(SIM_DIR)/gate_selftest
GATE_SELFTEST_EDITS := \
	"ase_clock_gate.sv|s/\.SCE  (test_enable)/.SCE  (1'b0)/" \
	"ase_decision.sv|/u_next_gate/,/gclk/ s/(test_mode)/(1'b0)/" \
	"ase_reset_sync.sv|s/test_mode ? rst_n : synchronized_n/synchronized_n/"

sim-gate-selftest:
	@for edit in $(GATE_SELFTEST_EDITS); do \
	    file=$${edit%%|*}; \
	    dir=$(GATE_SELFTEST_DIR)/$${file%.sv}; \
	    rm -rf $$dir && mkdir -p $$dir/rtl && cp rtl/*.sv $$dir/rtl/; \
	    sed -i "$${edit#*|}" $$dir/rtl/$$file; \
	    if cmp -s rtl/$$file $$dir/rtl/$$file; then echo "$$file: edit not applied"; exit 1; fi; \
	    $(MAKE) --no-print-directory sim-build SIM_RTL_DIR=$$dir/rtl SIM_DIR=$$dir > /dev/null || exit 1; \
	    $$dir/Vase_tb +test=test_mode +seed=9 +period_ns=$(SIM_PERIOD_NS) > $$dir/run.log 2>&1; \
	    if grep -q 'BENCH FAIL' $$dir/run.log; then \
	        echo "$$file edited: test_mode run fails"; grep -m 2 '^ERROR' $$dir/run.log; \
	    else \
	        echo "$$file edited: test_mode run passes"; exit 1; \
	    fi; \
	done

# ----------------------------------------------------------------------------
# Four-state check after reset (Icarus)
# ----------------------------------------------------------------------------

X_DIR   ?= $(SIM_DIR)/x
X_RTL   ?= $(SIM_RTL)
X_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# The kit's cell models have timing paths that Icarus reports as "sorry" and
# skips; only real errors stop the build.
sim-x:
	mkdir -p $(X_DIR)
	iverilog -g2012 -DFUNCTIONAL -s ase_x_tb -o $(X_DIR)/ase_x.vvp \
	    tb/ase_x_tb.sv $(SRAM_MODELS) $(X_CELLS) $(X_RTL) > $(X_DIR)/build.log 2>&1 \
	    || { grep -v 'sorry:' $(X_DIR)/build.log | tail -20; exit 1; }
	vvp -n $(X_DIR)/ase_x.vvp > $(X_DIR)/run.log 2>&1 || true
	@grep -v '^VCD' $(X_DIR)/run.log | tail -n 4
	@grep -qx 'X CHECK PASS' $(X_DIR)/run.log

# The check must fail on a copy of the RTL with one register's reset removed.
sim-x-selftest:
	tb/sim_x_selftest.sh $(SIM_DIR)/x_selftest

# ----------------------------------------------------------------------------
# Model and cases
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON3) model/ase_model.py selftest

cases:
	cd tests/cases && $(PYTHON3) gen_cases.py

# The committed cases must be exactly what the generator writes now.
cases-check:
	rm -rf $(SIM_DIR)/cases && mkdir -p $(SIM_DIR)/cases
	cd tests/cases && $(PYTHON3) gen_cases.py --out ../../$(SIM_DIR)/cases > /dev/null
	diff -q <(cd tests/cases && ls *.hex) <(cd $(SIM_DIR)/cases && ls *.hex)
	for file in $(SIM_DIR)/cases/*.hex; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done
