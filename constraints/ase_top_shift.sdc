# ============================================================================
# ase_top_shift.sdc : top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period 40.0

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_reg  -period $shift_period [get_ports clk_reg]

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
# Shift holds test_mode high, which bypasses the core reset synchronizer and
# keeps the clock gates open.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside  [at_mean_arrival clk_reg]

set tester_delay 10.0

# ----------------------------------------------------------------------------
# clk_core: samples, reject requests, records and chains 0 to 6
# ----------------------------------------------------------------------------

set core_inputs  [get_ports {smp_valid smp_slot[*] smp_data[*] rej_ready rec_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {rej_valid rej_channel[*] rej_action[*] rec_valid rec_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Action codes 2 and 3 are reserved, so each partition ties its action bit 1
# to 0 and its timing view has no arc to that pin. The constant is stated
# here so that the merge registers it carries are seen as constant.
set_case_analysis 0 [get_pins {u_part0/rej_action[1] u_part1/rej_action[1] u_part2/rej_action[1] u_part3/rej_action[1]}]

set_input_delay  {*}$core_outside -max $tester_delay $core_inputs
set_input_delay  {*}$core_outside -min 0.0           $core_inputs
set_output_delay {*}$core_outside -max $tester_delay $core_outputs
set_output_delay {*}$core_outside -min 0.0           $core_outputs

# ----------------------------------------------------------------------------
# clk_reg: register port and chain 7
# ----------------------------------------------------------------------------

set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[7]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]

set_input_delay  {*}$reg_outside -max $tester_delay $register_inputs
set_input_delay  {*}$reg_outside -min 0.0           $register_inputs
set_output_delay {*}$reg_outside -max $tester_delay $register_outputs
set_output_delay {*}$reg_outside -min 0.0           $register_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set reset_bound 7.512

# With test_mode high both resets bypass their synchronizers and reach the
# registers straight from the pins, without a clock. Each gets a zero input
# delay on its domain's clock only so that its paths are timed, and the
# bound below sets their budget: one core period, as in the functional mode.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_reg  0.0 [get_ports rst_reg_n]

# No clock edge at the pins relates them to either clock, so they are
# bounded instead of timed as synchronous.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# No clock edge at the pins defines a hold time for them. The bound above
# stays.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# ----------------------------------------------------------------------------
# clk_reg and clk_core crossings
# ----------------------------------------------------------------------------

set crossing_bound 7.512

# The synchronizer stages are plain flip-flops outside the chains, so the
# functional crossings through u_req_sync, u_ack_sync and u_ready_sync stay
# active in shift. They keep the functional bound of one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Same crossings in the other direction, with the same bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The tester's two clocks have no fixed phase, so no hold relation exists
# between them. The bound above stays.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The tester's two clocks have no fixed phase, so no hold relation exists
# between them. The bound above stays.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
