# ============================================================================
# place.tcl : partition placement settings
# ============================================================================

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set place(signal_layers)  Metal2-Metal4
set place(clock_layers)   Metal3-Metal4
# Each unit stays in its zone region, so the density target no longer
# holds the front end out of zone 2. At 0.72 the classifier packed tight
# enough that repair at global route met GRT-0232 (run part-route-8).
set place(density)        0.62
set place(routability)    1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan(chains) 4
set scan(column) 30.0
set scan(enable) scan_en
set scan(input)  scan_in
set scan(output) scan_out

# Nets between the zones at mid-height get a buffer in a strip before
# repair, with the route stage's buffer and offset
set place(crossing_buffers) 1

# ----------------------------------------------------------------------------
# Fanout trees
# ----------------------------------------------------------------------------

# Net, masters and pins of the sinks that join the tree, and instances kept
# apart. The SRAM enables have the largest setup time on scan_en (0.52 ns),
# so their gates stay on the port net and get a direct buffered path.
set tree(nets) {
    {scan_en    {*}           {*}       {*/u_sram_?/_*}}
    {test_mode  {*}           {*}       {}}
}
set tree(fanouts)     {8 8 4}
set tree(root_buffer) sg13g2_buf_16
set tree(buffer)      sg13g2_buf_8
set tree(leaf_buffer) sg13g2_buf_4
set tree(buffer_pins) {A X}

# Sinks split by side of the B and R columns first, roots at their drivers
set tree(column_sides) 1

# The unit resets start from registers of their own, placed on the reset
# port, and each of their nets gets a tree by location. Left to the
# resizer, a unit's reset ran through seven buf_1 stages (run part-route-7).
set place(port_cells) {rst_core_n u_reset_*}
set tree(driver_nets) {
    {u_reset_* {*} {*} {}}
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

set place(max_fanout)     8

# Every port meets a buffer of its own beside its pin. An SRAM output that
# still has a load beyond the reach once its capture register stands on
# the pin gets a buffer there, because the kit's Liberty allows an SRAM
# output 64 fF.
set place(port_buffer)         sg13g2_buf_4
set place(block_output_buffer) {sg13g2_buf_4 A X}
set place(block_output_reach)  25.0
set place(setup_margin)   0.0
set place(report_paths)   20
