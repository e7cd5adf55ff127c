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

# The top's flip-flops are scan flops from the netlist stage on. Its eight
# chains pass through the partitions' own chains and are stitched once the
# partition views carry their scan paths, so none is stitched here.
set scan(chains) 0
set scan(column) 30.0
set scan(enable) scan_en
set scan(input)  scan_in
set scan(output) scan_out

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
