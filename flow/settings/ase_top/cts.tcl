# ============================================================================
# cts.tcl : top clock trunk, clock trees and post-tree repair
# ============================================================================

# ----------------------------------------------------------------------------
# clk_core trunk
# ----------------------------------------------------------------------------

# The trunk runs from the west pin to the middle of the strip along the south
# band and then splits twice, so every partition tap lies the same wire
# length and the same number of repeaters from the root.
set cts(clock_layers)     Metal3-Metal5
set cts(clock_rc_layers)  {Metal3 Metal4 Metal5}
set cts(root_buffer)      sg13g2_buf_16
set cts(trunk_buffer)     sg13g2_buf_16
set cts(trunk_pitch)      800.0
set cts(buffer_pins)      {A X}

# Each tap drives three branches: the partition's clock pin, the south band
# registers of its stretch, and the north band registers of its stretch. The
# north branch climbs the channel or margin west of the partition.
set cts(branch_buffer)    sg13g2_buf_16
set cts(part_clock_pin)   clk_core

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The bands are dense, so the trees under the branch nets take mid-sized
# buffers.
set cts(tree_root_buffer) sg13g2_buf_8
set cts(buffers)          {sg13g2_buf_4 sg13g2_buf_8}
set cts(cluster_size)     8
set cts(cluster_diameter) 60
set cts(buffer_distance)  300
set cts(max_fanout)       8
# A tree buffer further than this from the middle of its loads, in um, is
# moved there after the builder
set cts(buffer_reach)     100.0

# clk_reg reaches the register port from a root in the west margin.
set cts(reg_clock)        clk_reg

# ----------------------------------------------------------------------------
# Balance against the partitions
# ----------------------------------------------------------------------------

# Branches that arrive early at the slow corner get delay cells in front of
# their first cell until they are within the tolerance of the latest one.
# Each round takes the largest cell whose delay at the slow corner, given
# beside it, fits what is missing. Only buffers are listed, because the
# trunk rule and the tree reports trace clock nets through buffers,
# inverters and gates alone. The tolerance is half the smallest step, so a
# root ends within it on either side.
set cts(delay_cells)      {sg13g2_buf_2 0.10}
set cts(balance_corner)   slow
set cts(balance_tol)      0.050
set cts(balance_steps)    60

# ----------------------------------------------------------------------------
# Timing repair after the tree
# ----------------------------------------------------------------------------

set cts(corners)          {slow fast}
set cts(setup_margin)     0.05
set cts(hold_margin)      0.05
set cts(max_buffer_pct)   20
set cts(max_wire_length)  1500
set cts(report_paths)     20
