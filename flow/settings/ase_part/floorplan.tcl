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
