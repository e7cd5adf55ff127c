# ============================================================================
# ase_part_shift.sdc : partition, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 40.0 [get_ports clk_core]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds scan_en high, so every scan flop takes scan_in and the SRAM
# wrappers keep the macros disabled.
set_case_analysis 1 [get_ports scan_en]
# Shift holds test_mode high, which keeps the clock gates open.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

if {![info exists ::ase_abstract_view] || !$::ase_abstract_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# ----------------------------------------------------------------------------
# clk_core: every port at the tester's budget
# ----------------------------------------------------------------------------

# With test_mode high the top's synchronizer is bypassed and rst_core_n
# comes from the tester, which holds it steady through the shift.
set tester_inputs  [get_ports {rst_core_n smp_valid smp_index[*] smp_data[*] cfg_valid cfg_data[*] rej_ready rec_ready scan_in[*]}]
set tester_outputs [all_outputs]
set tester_delay   10.0

set_input_delay  {*}$core_outside -max $tester_delay $tester_inputs
set_input_delay  {*}$core_outside -min 0.0           $tester_inputs
set_output_delay {*}$core_outside -max $tester_delay $tester_outputs
set_output_delay {*}$core_outside -min 0.0           $tester_outputs
