# ============================================================================
# place.tcl : top placement settings
# ============================================================================

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set place(signal_layers)  Metal2-Metal5
set place(clock_layers)   Metal3-Metal5

# The legalizer searches only the few rows of a band, and at 0.60 and above
# it failed on cells beside the partitions' pin groups after repair.
set place(density)        0.55

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan(chains) 8
set scan(column) 30.0
set scan(input)  scan_in
set scan(output) scan_out

# Two tiers, so that the order runs east along the south band and back west
# along the north band instead of crossing the die in every column
set scan(tiers)  2

# Clock port, scan enable stage and chains of each domain. The clk_reg chain
# holds the register port alone.
set scan(domains) {
    {clk_core  u_scan_core/stage  {0 1 2 3 4 5 6}}
    {clk_reg   u_scan_reg/stage   {7}}
}

# Flip-flops on each chain of a partition, as its global placement prints
# them. The top's own segments are sized against these.
set scan(partition_lengths) {744 744 744 744}

# ----------------------------------------------------------------------------
# Fanout trees
# ----------------------------------------------------------------------------

# Trees by location would split the sinks of both bands by x alone and put
# buffers over the partitions, so the top's nets are left to the resizer.
set tree(nets)        {}
set tree(fanout)      8
set tree(root_buffer) sg13g2_buf_16
set tree(buffer)      sg13g2_buf_8
set tree(leaf_buffer) sg13g2_buf_4
set tree(buffer_pins) {A X}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

set place(max_fanout)     8
set place(setup_margin)   0.0
set place(report_paths)   20

# ----------------------------------------------------------------------------
# Global route for the placement report
# ----------------------------------------------------------------------------

# Layer adjustments as the routing stages will use them, so that overflow
# here is judged against the same resources
set place(route_adjustments) {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set place(route_iterations)  10

# ----------------------------------------------------------------------------
# Picture of the placement
# ----------------------------------------------------------------------------

set picture(units) {u_merge* u_dist* u_control* *u_cfg_bus* u_regport* u_loader* band_*}
set picture(width) 2400
