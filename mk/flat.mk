# ============================================================================
# flat.mk : flat timing of the top with the partition netlists
# ============================================================================

# This file is read ahead of the Makefile's own variables, so its paths
# are written out. A % in an SPEF path stands for the corner, and in the
# SDC path for the mode.
FLAT_DIR          ?= build/flat
FLAT_TOP_NETLIST  ?= build/ase_top/6_final.v
FLAT_TOP_SPEF     ?= build/ase_top/6_final_%.spef
FLAT_PART_NETLIST ?= build/ase_part/6_final.v
FLAT_PART_SPEF    ?= build/ase_part/6_final_%.spef
FLAT_SDC          ?= constraints/ase_top_%.sdc
FLAT_MODES        ?= func shift
FLAT_CORNERS      ?= slow fast
FLAT_THREADS      ?= 2
FLAT_SELFTEST_DIR ?= build/flat/selftest

FLAT_STA   = sta -no_init -no_splash -exit -threads $(FLAT_THREADS)
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_ROW   = "%-6s %-6s %10s %10s %10s %10s %12s %9s %14s %12s  %s\n"

.PHONY: flat-sta flat-sta-selftest $(addprefix flat-sta-,$(FLAT_RUNS))

# ----------------------------------------------------------------------------
# One session for each mode and corner
# ----------------------------------------------------------------------------

# Several corners in one session mix their delays, so each corner has its
# own. A session never stops make. It leaves its exit code, and a row only
# when it ran to the end, so that every mode and corner is tried.
define flat_run
flat-sta-$(1)_$(2):
	@mkdir -p $(FLAT_DIR)/$(1)_$(2)
	@rm -f $(FLAT_DIR)/$(1)_$(2)/result.txt $(FLAT_DIR)/$(1)_$(2)/exit_code
	FLOW_DIR=flow DESIGN=ase_top BUILD_DIR=$(FLAT_DIR)/$(1)_$(2) THREADS=$(FLAT_THREADS) \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(subst %,$(1),$(FLAT_SDC)) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(subst %,$(2),$(FLAT_TOP_SPEF)) \
	FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_PART_SPEF=$(subst %,$(2),$(FLAT_PART_SPEF)) \
	  $(FLAT_STA) flow/scripts/flat_sta.tcl 2>&1 | tee $(FLAT_DIR)/$(1)_$(2)/flat_sta.log; \
	  echo $$$${PIPESTATUS[0]} > $(FLAT_DIR)/$(1)_$(2)/exit_code
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner)))))

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# A run passes with both slacks at 0 or above, every net annotated and
# check_setup clean. A session that stopped is listed with its first error.
flat-sta: $(addprefix flat-sta-,$(FLAT_RUNS))
	@{ echo "Flat timing of ase_top"; \
	  echo "  top       $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)"; \
	  echo "  partition $(FLAT_PART_NETLIST) $(FLAT_PART_SPEF)"; \
	  echo "  sdc       $(FLAT_SDC)"; \
	  echo ""; \
	  printf $(FLAT_ROW) mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" unannotated unloaded unconstrained check_setup result; \
	  for run in $(FLAT_RUNS); do \
	    log=$(FLAT_DIR)/$$run/flat_sta.log; \
	    if [ -s $(FLAT_DIR)/$$run/result.txt ]; then \
	      cat $(FLAT_DIR)/$$run/result.txt; \
	    else \
	      error=$$(sed -n 's/^Error: [^,]*, [0-9]* //p' $$log | head -n 1); \
	      [ -n "$$error" ] || error="exit code $$(cat $(FLAT_DIR)/$$run/exit_code 2>/dev/null), no row"; \
	      printf "%-6s %-6s error: %s, see %s\n" $${run%_*} $${run#*_} "$$error" $$log; \
	    fi; \
	  done; } > $(FLAT_DIR)/flat_sta.txt
	@cat $(FLAT_DIR)/flat_sta.txt
	@test $$(grep -c ' pass$$' $(FLAT_DIR)/flat_sta.txt) -eq $(words $(FLAT_RUNS)) || \
	  { echo "flat timing fails, see $(FLAT_DIR)/flat_sta.txt"; exit 1; }

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# The flat run must stop on each damaged input and run to the end on the
# inputs as given.
flat-sta-selftest:
	python3 tests/cases/flat_sta_selftest.py $(FLAT_SELFTEST_DIR) \
	  --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(subst %,slow,$(FLAT_TOP_SPEF)) \
	  --part-netlist $(FLAT_PART_NETLIST) --part-spef $(subst %,slow,$(FLAT_PART_SPEF)) \
	  --sdc $(subst %,func,$(FLAT_SDC))
