# ============================================================================
# grid.tcl : partition power grid
# ============================================================================

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Metal5 straps stand in the gaps between reserved tracks. Each Metal1 rail
# reaches a strap of its own net through a via stack and a short Metal4 jog.
set grid(style)           straps
set grid(rail_width)      0.44
set grid(strap_width)     1.00
set grid(jog_pitch)       20.16
set grid(macro_clearance) 0.96
set grid(top_layer)       TopMetal1
set grid(top_width)       2.20
set grid(top_pitch)       37.80
set grid(top_offset)      9.45
set grid(pin_keepout)     0.60

# In each 15.12 um of height, 4 of the 9 gaps are reached by rails. Of the
# other 5, the second and fourth are left free of straps for the top's
# signals (6 tracks), which leaves Metal5 at about 37% density with
# straps of 1.00 um, which keep 0.24 um from a reserved track's wire.
set grid(free_gap_period)    15.12
set grid(free_gap_positions) {1 3}
