# ============================================================================
# floorplan.tcl : partition die, macro columns and pins
# ============================================================================

# ----------------------------------------------------------------------------
# Die and macro columns
# ----------------------------------------------------------------------------

set floorplan(utilization) 0.52
set floorplan(strip)       76.0
set floorplan(height_grid) 15.12

# Macro columns west to east, each an instance pattern and an orientation.
# R90 faces the pins east and R270 west.
set floorplan(columns) {
    {*/u_sram_a/u_macro R90}
    {*/u_sram_b/u_macro R270}
    {*/u_sram_r/u_macro R90}
    {*/u_sram_w/u_macro R270}
}

# Zone widths follow the cell area of the units that each zone holds
set floorplan(zone_1_units) {u_front_end/* u_control/*}
set floorplan(zone_2_units) {u_classifier/* u_decision/* u_queue/*}

# The strips over B and R carry no rows, so that the nets between the zones
# have every Metal2 to Metal4 track there
set floorplan(wall_channel) 1

# The die width follows the cell area at floorplan(utilization), unless held
# here (0 derives it). It is held at the width of release 1.0 (1316.64 um):
# without the reset stages' bypass the netlist gives 1316.16 um, and that
# 0.48 um moved the top's north band by up to 1.44 um, where the band east of
# the merge arbiter has no routing margin (204 nets cross it at x 3150 um on
# about 200 to 230 tracks); global route then detoured clock nets of merge
# path 2 around u_part2 (run rc-2). With the width held, the top's global
# route had no detour (run part-route-9's outline trial). The held width may
# exceed the derived one by floorplan(die_width_slack) at most, so that the
# starting utilization stays at its target within 0.1 point.
set floorplan(die_width)       1316.64
set floorplan(die_width_slack) 1.44

set floorplan(back_gap)  2.88
set floorplan(halo_pin)  9.60
set floorplan(halo_back) 1.92
set floorplan(halo_end)  3.78

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set floorplan(pin_layer)  Metal4
set floorplan(pin_pitch)  1.92
set floorplan(pin_length) 0.84
set floorplan(south_pins) {smp_valid smp_index* smp_data* cfg_valid cfg_data* cfg_rvalid cfg_rdata* clk_core rst_core_n scan_en test_mode scan_in* scan_out*}
set floorplan(north_pins) {rej_* rec_*}

# ----------------------------------------------------------------------------
# Reserved Metal5 tracks
# ----------------------------------------------------------------------------

set reserved(layer)   Metal5
set reserved(pitch)   1.68
set reserved(width)   0.20
set reserved(spacing) 0.21
