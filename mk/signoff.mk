# ============================================================================
# signoff.mk : every level to GDS, sign-off and the project's own checks
# ============================================================================

# This file is read ahead of the Makefile's own variables, so its paths
# are written out.
SIGNOFF_JOBS ?= 4
SIGNOFF_LOGS := build/signoff_logs

.PHONY: signoff signoff-part signoff-top signoff-checks release

# Every step runs even when an earlier one fails, so that each check gets
# a figure, and the target fails at the end if any step failed.
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=0; \
	for step in signoff-part signoff-top signoff-checks; do \
	    if $(MAKE) --no-print-directory $$step; then echo "$$step pass"; else echo "$$step FAIL"; failed=1; fi; \
	done; \
	exit $$failed

signoff-part: final-part views-final-part
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/ase_part.toml --record -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_LOGS)/ase_part.log; exit $${PIPESTATUS[0]}

signoff-top: final-top
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/ase_top.toml --record -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_LOGS)/ase_top.log; exit $${PIPESTATUS[0]}

# The project's own checks on the final databases
signoff-checks: final-part final-top
	@failed=0; \
	for check in sim-x scan-sim-part scan-sim-top flat-sta \
	             "compliance-part PART_ODB=build/ase_part/6_final.odb COMPLIANCE_FLAGS=--require-routing" \
	             "compliance-top TOP_ODB=build/ase_top/6_final.odb COMPLIANCE_FLAGS=--require-routing" \
	             grid-check-top "scan-enable-check TOP_ODB=build/ase_top/6_final.odb"; do \
	    if $(MAKE) --no-print-directory $$check; then echo "$$check pass"; else echo "$$check FAIL"; failed=1; fi; \
	done; \
	exit $$failed

# Sign-off, then the hand-off views and the measures for integration on
# the same databases, each step run even when an earlier one fails
release:
	@failed=0; \
	for step in signoff handoff utilization-part utilization-top clock-report-part clock-report-top power; do \
	    if $(MAKE) --no-print-directory $$step; then echo "$$step pass"; else echo "$$step FAIL"; failed=1; fi; \
	done; \
	exit $$failed
