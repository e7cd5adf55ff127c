# ============================================================================
# level.tcl : partition views and constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Views and constraints
# ----------------------------------------------------------------------------

set level(macro_lefs) {}
set level(macro_libs) {slow {} typ {} fast {}}
set level(sdc)        constraints/ase_part_func.sdc
set level(clock_ports) {clk_core}
