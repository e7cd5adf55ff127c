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
set grid(strap_width)     0.80
set grid(jog_pitch)       20.16
set grid(macro_clearance) 0.96
set grid(top_layer)       TopMetal1
set grid(top_width)       2.20
set grid(top_pitch)       37.80
set grid(top_offset)      9.45
set grid(pin_keepout)     0.60
