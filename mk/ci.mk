# ============================================================================
# ci.mk : continuous-integration target
# ============================================================================

CI_LOG_DIR := build/ci

.PHONY: ci ci-function ci-early

ci-function:
	mkdir -p $(CI_LOG_DIR)
	signoff run signoff/ase_part.toml --only lock,design,bench
	signoff run signoff/ase_top.toml --only lock,design,bench

ci-early: ci-flow
	signoff run signoff/ase_part.toml --early build/ase_part/3_1_gpl.odb
	signoff run signoff/ase_top.toml --early build/ase_top/1_synth.v

ci: ci-function ci-early
	python3 scripts/check_floorplan.py ase_part build/ase_part/3_1_gpl.odb
	@echo "ci: 1 passed, 0 failed"
