# ============================================================================
# ci.mk : continuous-integration steps and summary
# ============================================================================

CI_DIR      := build/ci
CI_PART_ODB := build/ase_part/3_1_gpl.odb
CI_TOP_DATA := build/ase_top/1_synth.v
CI_CHECKS   := lock,design,bench,coverage,mutants
CI_JOBS     ?= 5

CI_STEPS := bench-part bench-top flow early-part synth-top early-top floorplan-part grid-selftest

.PHONY: ci ci-clean $(addprefix ci-step-,$(CI_STEPS))

# ----------------------------------------------------------------------------
# Step runner
# ----------------------------------------------------------------------------

# A step never stops make. It writes pass or fail with its time to
# build/ci/STEP.result and its output to STEP.log, so every step runs and
# the summary decides. A step that needs another step's output first asks
# whether that step passed, so it fails rather than read a stale file.
define ci_step
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	if ( $(2) ) > $(CI_DIR)/$(1).log 2>&1; then result=pass; else result=fail; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$result $$seconds" > $(CI_DIR)/$(1).result; \
	printf "ci step %-16s %-4s %5d s\n" $(1) $$result $$seconds; \
	if [ $$result = fail ]; then tail -n 30 $(CI_DIR)/$(1).log | sed 's/^/    /'; fi
endef

ci_passed = grep -qs '^pass ' $(CI_DIR)/$(1).result || { echo "step $(1) did not pass"; exit 1; }

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

ci-step-bench-part:
	$(call ci_step,bench-part,signoff run signoff/ase_part.toml --only $(CI_CHECKS) -j $(CI_JOBS) --out $(CI_DIR)/signoff_part)

ci-step-bench-top:
	$(call ci_step,bench-top,signoff run signoff/ase_top.toml --only $(CI_CHECKS) -j $(CI_JOBS) --out $(CI_DIR)/signoff_top)

ci-step-flow:
	$(call ci_step,flow,$(MAKE) --no-print-directory ci-flow THREADS=$(THREADS))

ci-step-early-part: ci-step-flow
	$(call ci_step,early-part,$(call ci_passed,flow) && signoff run signoff/ase_part.toml --early $(CI_PART_ODB) --out $(CI_DIR)/early_part)

ci-step-floorplan-part: ci-step-flow
	$(call ci_step,floorplan-part,$(call ci_passed,flow) && openroad -python -exit -no_splash -threads 1 scripts/check_floorplan.py ase_part $(CI_PART_ODB) --require-chains)

ci-step-grid-selftest:
	$(call ci_step,grid-selftest,$(MAKE) --no-print-directory grid-selftest SELFTEST_DIR=$(CI_DIR)/selftest)

ci-step-synth-top:
	$(call ci_step,synth-top,$(MAKE) --no-print-directory synth-top THREADS=$(THREADS))

# The top is not placed in CI, so its netlist is what it has.
ci-step-early-top: ci-step-synth-top
	$(call ci_step,early-top,$(call ci_passed,synth-top) && signoff run signoff/ase_top.toml --early $(CI_TOP_DATA) --out $(CI_DIR)/early_top)

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

ci-clean:
	rm -rf $(CI_DIR)

ci: ci-clean
	@$(MAKE) --no-print-directory -j3 $(addprefix ci-step-,$(CI_STEPS))
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if grep -qs '^pass ' $(CI_DIR)/$$step.result; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
