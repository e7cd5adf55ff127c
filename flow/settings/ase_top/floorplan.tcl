# ============================================================================
# floorplan.tcl : top die, bands, partition row and pins
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set floorplan(origin_grid) 15.12
set floorplan(channel)     9.60

# The west pins above the south band reach it through the west margin, on
# its vertical tracks, so the margin is as wide as the limit allows.
set floorplan(west_margin) 28.80

# Each band has rows only for its cells, at the region densities below,
# and the rest of the band is a routing strip with no rows. Nets that pass
# a partition without a stage in it may cross over the partitions on their
# free Metal5 tracks. Bands of 75.60 and 66.78 um give a die of 5324.16 x
# 1079.82 um (4.93:1, 5,749,135 um2), which routed globally once Metal1
# carried signals in the bands (run top-route-5).
set floorplan(south_band)  75.60
set floorplan(north_band)  66.78
# Rows of the unit regions in each band, counted from the partitions. The
# rows left over are a routing strip along the die edge.
set floorplan(band_rows)   {14 14}

# Rows stop this far from a partition, so that no rail or cell shape meets
# the partition's obstructions.
set floorplan(halo_x)      0.96
set floorplan(halo_y)      0.42

# Layer and depth of the routing obstruction outside each partition's south
# and north edge, past the partition's outer Metal1 rails
set floorplan(edge_keepout) {Metal1 0.60}

# ----------------------------------------------------------------------------
# Units and bands
# ----------------------------------------------------------------------------

# Units are matched in this order, so the configuration bus is told apart
# from the rest of the control unit. Cells of other units, and logic that
# joins units of both bands, go to the south band with the distributor, the
# configuration bus, the control unit, the loader and the register port.
#
# The register port stands at the west end of the south band and not in the
# margin. A margin row of at most 28.8 um holds one padded scan flop (17.76
# um), and the tie cell of a flop without reset, placed beside it, then splits
# the row so that no flop fits. The legalizer failed on 48 of its flops so.
set floorplan(units)       {u_dist u_control/u_cfg_bus u_control u_loader u_merge u_regport u_rst_core u_rst_reg u_scan_core u_scan_reg}
set floorplan(north_units) {u_merge}

# Cell density of the partition stage regions in the south band and of the
# merge stage regions in the north band, padding not counted. Each region
# has rows of its own only, so the densities set the top's utilization.
set floorplan(region_density) {0.59 0.59}

# Buffer and its pins for the nets between the bands, and the clock pins
# whose nets are left to the clock tree
set floorplan(band_buffer) {sg13g2_buf_8 A X}
set floorplan(clock_pins)  {CLK GCLK clk_core}

# Nets carried to the north band although they have no load there yet. The
# core scan enable reaches the merge's scan flops only when the chains are
# stitched after global placement, and its repair buffers then stood over
# the partitions.
set floorplan(band_copies) {u_scan_core/stage}

# ----------------------------------------------------------------------------
# South band west end and partition stages
# ----------------------------------------------------------------------------

# Units with pins or neighbours on the west edge are held at the west end
# of the south band, in one region for each group below, from the edge
# eastwards, each at its own cell density. The register port and its resets
# come first, beside the reg_ pins, since in one shared region its registers
# were placed 800 um east of their pins. The control unit and loader start
# east of the first partition's stage.
set floorplan(west_units) {
    {u_regport u_rst_reg u_scan_reg}
    {u_rst_core u_scan_core u_control u_loader}
}
set floorplan(west_density) {0.59 0.59}

# Registers of the distributor and configuration bus stage that serves each
# partition: name pattern, whose last group is a bit or stage index, the
# divisor from that index to the partition, and the partition pins that the
# stage is centred on. The configuration bus words are packed 16 bits a
# partition and the pass fields 2 bits a partition.
set floorplan(partition_stages) {
    {{u_control/u_cfg_bus/(cfg_data|return_data)\[(\d+)\]}                16 cfg_*}
    {{u_control/u_cfg_bus/(cfg_valid|return_valid|pass_valid)\[(\d+)\]}    1 cfg_*}
    {{u_control/u_cfg_bus/pass_partition\[(\d+)\]}                         2 cfg_*}
    {{u_dist/g_stage\[(\d+)\]\.}                                           1 smp_*}
    {{u_dist/(part_smp_valid|pass_valid)\[(\d+)\]}                         1 smp_*}
    {{u_dist/pass_partition\[(\d+)\]}                                      2 smp_*}
}

# Least width of the region that holds one partition stage
set floorplan(partition_stage_box) 40.0

# ----------------------------------------------------------------------------
# Merge stages
# ----------------------------------------------------------------------------

# Least width of the region that holds one merge stage
set floorplan(merge_stage_box)      40.0

# Instance of each side's record select and the path whose last stage holds
# it, the one nearer the arbiter on that side
set floorplan(merge_side_selects)   {u_merge/u_west_select 1; u_merge/u_east_select 2}

# ----------------------------------------------------------------------------
# Scan enable repeaters
# ----------------------------------------------------------------------------

# Repeater, its pins, pitch along the south band and width of the region
# that holds each one in global placement. An empty repeater leaves the net
# to the resizer, which legalized here only with the chain in place.
set floorplan(scan_repeater)        {sg13g2_buf_16 A X}
set floorplan(scan_repeater_net)    u_scan_core/stage
set floorplan(scan_repeater_pitch)  480.0
set floorplan(scan_repeater_box)    40.0

# Buffer, its pins and its output net, on which the stitching joins the
# top's own scan flops to the core enable (scan(domains) in place.tcl).
# The stage's net then drives the repeater chain and the north band's copy
# only.
set floorplan(scan_local)           {sg13g2_buf_8 A X scan_enable_local}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set floorplan(edge_pin_layer)  Metal4
set floorplan(edge_pin_pitch)  1.92
set floorplan(west_pin_layer)  Metal3
set floorplan(west_pin_pitch)  0.84
set floorplan(pin_length)      0.84
set floorplan(south_pins) {smp_valid smp_slot* smp_data*}
set floorplan(north_pins) {rej_* rec_*}
set floorplan(west_pins)  {clk_core rst_core_n test_mode scan_en scan_in* scan_out* clk_reg rst_reg_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}

# ----------------------------------------------------------------------------
# Reserved Metal5 tracks
# ----------------------------------------------------------------------------

set reserved(layer)   Metal5
set reserved(pitch)   1.68
set reserved(width)   0.20
set reserved(spacing) 0.21

# The obstruction on a reserved track is the wire alone. The router keeps
# the spacing from it, so each gap between reserved tracks has three free
# tracks. Obstructions of the keep-out width left one, since the spacing
# counted twice, and over a partition the global router found no Metal5
# capacity in most of its cells.
set reserved(obstruction) wire
