# ============================================================================
# cts.tcl : partition clock tree and post-tree repair settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clock nets run on Metal3 and Metal4 only. The macro columns block Metal1
# to Metal4, so the tree reaches zone 2 through the south and north strips.
set cts(clock_layers)     Metal3-Metal4
# Left to choose from a list, the builder took sg13g2_buf_16 for all 899
# tree cells of run part-route-2, 40,779 um2 or a tenth of the cell area,
# and packed the zones past what detailed routing could finish. With only
# the tree and leaf buffers set it still used 471, as the root of each of
# the 78 gated trees and as delay buffers. Leaves drive at most 8 sinks
# within 60 um and take sg13g2_buf_4.
set cts(root_buffer)      sg13g2_buf_8
set cts(tree_buffer)      sg13g2_buf_8
set cts(leaf_buffer)      sg13g2_buf_4
set cts(buffers)          {sg13g2_buf_4 sg13g2_buf_8}
set cts(cluster_size)     8
set cts(cluster_diameter) 60
set cts(buffer_distance)  100
set cts(max_fanout)       8

# A clock gate whose registers spread wider than the reach is copied beside
# each group of them. The setting registers' gates reached 460 um across
# the partition and their branches missed the clock slew limit.
set cts(gate_reach)       150
set cts(gate_output)      GCLK

# Each zone's sinks hang on a root buffer of their own
set cts(zone_roots)       1

# SRAM clock pins are taken off the clock net while the tree is built and
# joined to the nearest leaf net of the register tree afterwards. The tree
# builder would otherwise give them a macro tree of their own, clocked well
# ahead of the registers that feed and capture them.
set cts(macro_clock_pin)  A_CLK

# ----------------------------------------------------------------------------
# Timing repair after the tree
# ----------------------------------------------------------------------------

set cts(corners)          {slow fast}
set cts(setup_margin)     0.10
set cts(hold_margin)      0.03
set cts(max_buffer_pct)   20
set cts(report_paths)     20
