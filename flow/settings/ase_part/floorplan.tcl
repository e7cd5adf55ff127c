# ============================================================================
# floorplan.tcl : partition die, macro columns and pins
# ============================================================================

# ----------------------------------------------------------------------------
# Die and macro columns
# ----------------------------------------------------------------------------

set floorplan(utilization) 0.52
set floorplan(rows)        232
set floorplan(margin_y)    0.84

# Macro columns west to east, each an instance pattern and an orientation.
# R90 faces the pins east and R270 west.
set floorplan(columns) {
    {*/u_sram_a/u_macro R90}
    {*/u_sram_b/u_macro R270}
    {*/u_sram_r/u_macro R90}
    {*/u_sram_w/u_macro R270}
}
set floorplan(zone_1_share) 0.477
set floorplan(back_gap)     2.88
set floorplan(halo_pin)     9.60
set floorplan(halo_back)    1.92
set floorplan(halo_end)     3.78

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

set reserved(layer) Metal5
set reserved(pitch) 1.68
