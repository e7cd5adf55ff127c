# ============================================================================
# level.tcl : top views and constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Views and constraints
# ----------------------------------------------------------------------------

# The partition views are found from the repository root, because the
# floorplan stages run from another folder.
set part_views [file normalize $flow_dir/../build/ase_part/views]
if {[info exists ::env(PART_VIEWS_DIR)]} {
    set part_views [file normalize [file join $flow_dir/.. $::env(PART_VIEWS_DIR)]]
}

set level(macro_lefs) [list $part_views/ase_part.lef]
set level(macro_libs) [list \
    slow [list $part_views/ase_part_slow.lib] \
    typ  [list $part_views/ase_part_typ.lib] \
    fast [list $part_views/ase_part_fast.lib]]
set level(sdc)        constraints/ase_top_func.sdc
set level(clock_ports) {clk_core clk_reg}
