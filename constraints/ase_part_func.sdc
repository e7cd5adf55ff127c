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

# test_mode opens the clock gates for the tester. It is held at 0 in
# functional operation and changes only between test sessions, so
# functional timing is taken with it at 0.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

# Timing views are written with ase_abstract_view set, which leaves the
# driver out, because write_timing_model adds the clock port's driver delay
# to every arc of the view.
if {![info exists ::ase_abstract_view] || !$::ase_abstract_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port delays count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# ----------------------------------------------------------------------------
# Boundary budgets
# ----------------------------------------------------------------------------

# Every functional port meets a register stage of the top in the band next
# to it, so each budget shares one usable period (7.512 - 0.225 = 7.287 ns)
# between the levels. Needs are slow-corner estimates with the 5% late
# derate: clock to output 0.30, setup 0.41, recovery 0.28, a gate 0.13,
# buffered wire 0.30 per mm, and 0.30 of tree mismatch between a band
# register and the port registers. The outside delay is the top's need plus
# half of the spare, rounded down to 0.1 ns.
#
#   ports                       top need   partition need   outside
#   smp_, cfg_ inputs               0.80             1.10       3.4
#   rej_ready, rec_ready            0.80             1.55       3.2
#   cfg_rvalid, cfg_rdata           1.04             0.60       3.8
#   rej_, rec_ outputs              1.20             0.45       4.0
#   rst_core_n                      1.80             1.37       3.8
#   scan_en                         2.91             3.00       3.6
#   test_mode, scan_in              5.10             2.05       5.1
#   scan_out                        5.26             0.60       5.9
#
# The top's needs are a band register (0.30), up to 0.6 mm of band wire to
# the south pins or 0.3 mm to the north pins, the OR of the answers or the
# three gates ahead of a merge stage, and the mismatch. The reset runs about
# 4 mm from the synchronizer in the west margin to the farthest partition.
# Scan and test ports take half the period at the top's pins and the same
# 4 mm run, except scan_en, which leaves a register stage beside the top's
# pins (clock to output 0.30) and took 2.31 ns to the farthest partition's
# pin in run top-place-4. Inside, configuration beats travel 0.9 mm to the control unit in
# the north strip, the ready inputs feed the queues' pop logic (about eight
# gates), and reset and scan enable need a four-level tree.
# The partition's located scan-enable tree needed 2.6 ns for about 3,100
# sinks at global route, and the scan flop's setup adds 0.4 ns.
#
# Minimum delays are 0, which holds while the band registers are clocked no
# earlier than the port registers less their fast-corner clock to output.

set sample_inputs   [get_ports {smp_valid smp_index[*] smp_data[*] cfg_valid cfg_data[*]}]
set ready_inputs    [get_ports {rej_ready rec_ready}]
set answer_outputs  [get_ports {cfg_rvalid cfg_rdata[*]}]
set request_outputs [get_ports {rej_valid rej_channel[*] rej_action[*] rec_valid rec_data[*]}]
set scan_enable     [get_ports scan_en]
set test_inputs     [get_ports {test_mode scan_in[*]}]
set test_outputs    [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# clk_core: samples and configuration, south edge
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 3.4 $sample_inputs
set_input_delay  {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max 3.8 $answer_outputs
set_output_delay {*}$core_outside -min 0.0 $answer_outputs

# ----------------------------------------------------------------------------
# clk_core: reject requests and record beats, north edge
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 3.2 $ready_inputs
set_input_delay  {*}$core_outside -min 0.0 $ready_inputs
set_output_delay {*}$core_outside -max 4.0 $request_outputs
set_output_delay {*}$core_outside -min 0.0 $request_outputs

# ----------------------------------------------------------------------------
# clk_core: reset, south edge
# ----------------------------------------------------------------------------

# rst_core_n leaves the top's synchronizer on a clk_core edge, in assertion
# and release alike, so it is timed like any other port. Recovery and
# removal are checked at every register that it resets.
set_input_delay  {*}$core_outside -max 3.8 [get_ports rst_core_n]
set_input_delay  {*}$core_outside -min 0.0 [get_ports rst_core_n]

# ----------------------------------------------------------------------------
# clk_core: scan and test, south edge
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 3.6 $scan_enable
set_input_delay  {*}$core_outside -min 0.0 $scan_enable
set_input_delay  {*}$core_outside -max 5.1 $test_inputs
set_input_delay  {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max 5.9 $test_outputs
set_output_delay {*}$core_outside -min 0.0 $test_outputs
