# ============================================================================
# ase_part_func.sdc : partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set core_period 7.512

create_clock -name clk_core -period $core_period [get_ports clk_core]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

# Abstract views are written with ase_abstract_view set, which leaves the
# driver out, because write_timing_model would add the clock port's driver
# delay to every arc of the view.
if {![info exists ::ase_abstract_view] || !$::ase_abstract_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port delays count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# ----------------------------------------------------------------------------
# Boundary budget
# ----------------------------------------------------------------------------

# Every functional port is registered on both sides, by the top's band
# register next to the partition and by the partition's own port register,
# so one period less the setup uncertainty is split between the levels.
#
#   usable period                7.512 - 0.225                    7.287 ns
#   top needs                    clock to output 0.5, ORed
#                                cfg_rdata along the strip 2.0,
#                                tree mismatch 0.3                2.8 ns
#   partition needs              input buffer and wire 0.3,
#                                setup 0.2                        0.5 ns
#   outside (port delay)         7.287 / 2, rounded down          3.6 ns
#   inside                       7.287 - 3.6                      3.687 ns
#
# The release of rst_core_n comes from the top's reset synchronizer on
# clk_core and gets the same inside share.
set outside_budget 3.6
set inside_budget  [expr {$core_period - 0.225 - $outside_budget}]

# ----------------------------------------------------------------------------
# clk_core: samples and configuration, south edge
# ----------------------------------------------------------------------------

set south_inputs  [get_ports {smp_valid smp_index[*] smp_data[*] cfg_valid cfg_data[*]}]
set south_outputs [get_ports {cfg_rvalid cfg_rdata[*]}]

set_input_delay  {*}$core_outside -max $outside_budget $south_inputs
set_input_delay  {*}$core_outside -min 0.0             $south_inputs
set_output_delay {*}$core_outside -max $outside_budget $south_outputs
set_output_delay {*}$core_outside -min 0.0             $south_outputs

# ----------------------------------------------------------------------------
# clk_core: reject requests and record beats, north edge
# ----------------------------------------------------------------------------

set north_inputs  [get_ports {rej_ready rec_ready}]
set north_outputs [get_ports {rej_valid rej_channel[*] rej_action[*] rec_valid rec_data[*]}]

set_input_delay  {*}$core_outside -max $outside_budget $north_inputs
set_input_delay  {*}$core_outside -min 0.0             $north_inputs
set_output_delay {*}$core_outside -max $outside_budget $north_outputs
set_output_delay {*}$core_outside -min 0.0             $north_outputs

# ----------------------------------------------------------------------------
# Scan and test ports, south edge
# ----------------------------------------------------------------------------

set test_inputs  [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set core_half    [expr {0.5 * $core_period}]

set_input_delay  {*}$core_outside -max $core_half $test_inputs
set_input_delay  {*}$core_outside -min 0.0        $test_inputs
set_output_delay {*}$core_outside -max $core_half $test_outputs
set_output_delay {*}$core_outside -min 0.0        $test_outputs

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------

# rst_core_n is asserted asynchronously and carries no input delay. Bound
# every path from the pin to the inside share, which leaves the outside share
# for the top's synchronizer and the wire along the strip.
set_max_delay $inside_budget -ignore_clock_latency -from [get_ports rst_core_n]
# Removal is not checked on an asynchronous input, since no clock edge at the pin defines it.
set_false_path -hold -from [get_ports rst_core_n]
