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
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds scan_en high, so every scan flop takes scan_in and the SRAM
# wrapper keeps the macros disabled.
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
# clk_core: every data port at the tester's budget
# ----------------------------------------------------------------------------

set data_inputs  [get_ports {smp_valid smp_index[*] smp_data[*] cfg_valid cfg_data[*] rej_ready rec_ready scan_in[*]}]
set data_outputs [all_outputs]
set tester_delay 10.0

set_input_delay  {*}$core_outside -max $tester_delay $data_inputs
set_input_delay  {*}$core_outside -min 0.0           $data_inputs
set_output_delay {*}$core_outside -max $tester_delay $data_outputs
set_output_delay {*}$core_outside -min 0.0           $data_outputs

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------

set inside_budget 3.687

# rst_core_n is asynchronous and, with test_mode high, reaches the partition
# straight from the top's pin. Bound it to the same inside share as in the
# functional mode.
set_max_delay $inside_budget -ignore_clock_latency -from [get_ports rst_core_n]
# Removal is not checked on an asynchronous input, since no clock edge at the pin defines it.
set_false_path -hold -from [get_ports rst_core_n]
