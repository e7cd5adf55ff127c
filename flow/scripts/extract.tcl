# ============================================================================
# extract.tcl : parasitics of a routed database
# ============================================================================

source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/route_common.tcl

# Extraction drops the router's patches and leaves wires that the router
# can no longer read (DRT-1010), so it runs in a session of its own.
set stage $::env(STAGE)
read_db $build_dir/$stage.odb
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $route(rcx_rules)
write_spef $build_dir/$stage.spef
