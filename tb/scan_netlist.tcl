# ============================================================================
# scan_netlist.tcl : stitched gate netlist from a placed database
# ============================================================================

read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
