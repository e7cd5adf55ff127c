# ============================================================================
# parasitics.tcl : wire resistance and capacitance by layer at the top
# ============================================================================

# The kit's flow estimates Metal1 at no capacitance at all and Metal5 at
# 0.086 fF/um, and the top routes signals on both. Its global-route timing
# read -0.442 ns where the extraction of the routed top read -2.118 ns, and
# its tree, balanced on those estimates, came out 0.5 to 1 ns late in the
# north band (run top-route-6). These values replace the kit flow's for the
# top's clock tree and global route. They are a least-squares fit of the
# extracted wire capacitance and resistance of 4,583 signal nets of run
# top-route-6 (slow corner) against their routed length on each layer
# (make layer-rc-top). Resistance is the fit's, raised by a fifth for the
# vias that the fit counts apart. Units: kohm/um and pF/um.
#                          layer   resistance  capacitance
set parasitics(layer_rc) {
                           Metal1  0.86e-3     1.42e-4
                           Metal2  0.91e-3     1.67e-4
                           Metal3  0.68e-3     2.09e-4
                           Metal4  0.70e-3     1.81e-4
                           Metal5  1.02e-3     2.05e-4
}
