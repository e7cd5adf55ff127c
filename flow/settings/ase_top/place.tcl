# ============================================================================
# place.tcl : top placement settings
# ============================================================================

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set place(signal_layers)  Metal2-Metal5
set place(clock_layers)   Metal3-Metal5

# Each unit region has rows for its own cells only, at about 0.6 before
# padding, so the target density lies above that.
set place(density)        0.70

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

# Chains dealt along the whole order, each starting and ending near the west
# pins. As runs of the order, chains began or ended up to 4.4 mm from their
# ports, and scan_in and scan_out missed their functional budgets by 1 ns.
set scan(interleave) 1

# Clock port, scan enable net and chains of each domain. The clk_reg chain
# holds the register port alone. The core chains take the enable behind
# the floorplan's buffer (floorplan(scan_local)), off the net that feeds the
# partitions' repeater chain.
set scan(domains) {
    {clk_core  scan_enable_local  {0 1 2 3 4 5 6}}
    {clk_reg   u_scan_reg/stage   {7}}
}

# The north band's flip-flops take the core enable's copy that the floorplan
# carried there through the west margin
set scan(upper_enables) {scan_enable_local u_scan_core_stage_north}

# Flip-flops on each chain of a partition, as its global placement prints
# them ("Scan chains: 4, lengths ..."). The top's own segments are sized
# against these, and the top's shift simulation compares the lengths that
# the stitching prints with those it measures, so a stale entry fails it:
# the unit reset registers added five (run top-route-6), and taking them
# out of the chains again removed them (run rc-3: every top chain measured
# 2 to 4 bits shorter than stitched).
set scan(partition_lengths) {744 744 744 744}

# ----------------------------------------------------------------------------
# Fanout trees
# ----------------------------------------------------------------------------

# test_mode is held by case analysis in every mode, so the resizer never
# buffers it, and unbuffered it reached the clock gates with 5 to 30 ns of
# slew. Its south part and the north part behind the band buffers each get
# a tree by location. The top's other nets are left to the resizer.
set tree(nets) {
    {test_mode       {*} {*} {}}
    {test_mode_north {*} {*} {}}
}
# Groups of four keep each leaf near its sinks, which lie millimetres apart.
# A partition's test_mode pin loads its leaf with 1.17 pF in the views of
# run part-route-6 (the partition leaves its own fan-out unbuffered), and a
# buf_8 leaf reaching two partitions left 3.2 ns of slew at sign-off (run
# top-route-4), so the leaves are buf_16.
set tree(fanouts)     {4 4 4}
set tree(root_buffer) sg13g2_buf_16
set tree(buffer)      sg13g2_buf_8
set tree(leaf_buffer) sg13g2_buf_16
set tree(buffer_pins) {A X}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

set place(max_fanout)     8
set place(setup_margin)   0.0
set place(report_paths)   20

# Buffer at every switching port. The resizer leaves a net that a partition
# pin drives alone, and scan_out[5] stayed an unbuffered 4.4 mm wire until
# its port had a buffer to repair from.
set place(port_buffer)    sg13g2_buf_4

# Buffer, with its pins, at each partition output whose loads lie farther
# than the reach in um
set place(block_output_buffer) {sg13g2_buf_8 A X}
set place(block_output_reach)  100.0

# ----------------------------------------------------------------------------
# Global route for the placement report
# ----------------------------------------------------------------------------

# Layer adjustments as the routing stages will use them, so that overflow
# here is judged against the same resources
set place(route_adjustments) {Metal2 0.65 Metal3 0.10 Metal4 0.15 Metal5 0.10}
set place(route_iterations)  10

# ----------------------------------------------------------------------------
# Picture of the placement
# ----------------------------------------------------------------------------

set picture(units) {u_merge* u_dist* u_control* *u_cfg_bus* u_regport* u_loader* band_*}
set picture(width) 2400
