# ============================================================================
# grid.tcl : top power grid on TopMetal1 and TopMetal2
# ============================================================================

# ----------------------------------------------------------------------------
# Rails and Metal5 stubs
# ----------------------------------------------------------------------------

# A rail reaches a Metal5 stub in its nearest gap between reserved tracks
# through a via stack and a Metal4 jog. Stubs stand only under TopMetal1, so
# the other gaps stay free for signals.
set grid(rail_width)  0.44
set grid(stub_width)  0.80

# ----------------------------------------------------------------------------
# TopMetal1
# ----------------------------------------------------------------------------

# One VDD and one VSS strap in the west margin and in every channel, from
# die edge to die edge, and pairs across each band outside the partitions.
set grid(top1_width)     2.00
set grid(top1_pair)      4.00
set grid(top1_pitch)     30.24
set grid(top1_clearance) 1.64

# No band pair stands over the north band between these x (um), beside the
# merge arbiter. The via stacks and Metal5 stubs under a pair take about 4
# of the 27 horizontal tracks of a gcell, and the nets that cross the band
# there (up to 215) overflowed exactly in the gcells under the pairs (run
# rc-4). The rails there reach the pairs on either side, at most 76 um off.
set grid(top1_north_gap) {2990.0 3100.0}

# ----------------------------------------------------------------------------
# TopMetal2
# ----------------------------------------------------------------------------

# Full-length straps, alternately VDD and VSS, over bands and partitions.
# They are the block's supply pins and cross the partitions' TopMetal1 pins.
set grid(top2_width)  6.00
set grid(top2_pitch)  15.12
set grid(top2_offset) 7.56
