# ============================================================================
# extract.tcl : parasitics of a routed database
# ============================================================================

source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/route_common.tcl
source $flow_dir/scripts/parasitics.tcl

# Extraction drops the router's patches and leaves wires that the router
# can no longer read (DRT-1010), so it runs in a session of its own.
set stage $::env(STAGE)
read_db $build_dir/$stage.odb
write_corner_spef $route(rcx_rules) $route(rc_scale) $build_dir/$stage 0
