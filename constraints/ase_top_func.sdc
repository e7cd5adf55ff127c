# ============================================================================
# ase_top_func.sdc : top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 7.512
set reg_period  20.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# test_mode selects the reset bypass and opens the clock gates for the
# tester. It is held at 0 in functional operation and changes only between
# test sessions, so functional timing is taken with it at 0.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port delays count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside  [at_mean_arrival clk_reg]

# ----------------------------------------------------------------------------
# clk_core: converter samples, south edge
# ----------------------------------------------------------------------------

set sample_inputs [get_ports {smp_valid smp_slot[*] smp_data[*]}]

set_input_delay {*}$core_outside -max 2.6 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs

# ----------------------------------------------------------------------------
# clk_core: reject requests, north edge
# ----------------------------------------------------------------------------

set reject_outputs [get_ports {rej_valid rej_channel[*] rej_action[*]}]

# Action codes 2 and 3 are reserved, so each partition ties its action bit 1
# to 0 and its timing view has no arc to that pin. The constant is stated
# here so that the merge registers it carries are seen as constant.
set_case_analysis 0 [get_pins {u_part0/rej_action[1] u_part1/rej_action[1] u_part2/rej_action[1] u_part3/rej_action[1]}]

set_input_delay  {*}$core_outside -max 3.4 [get_ports rej_ready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports rej_ready]
set_output_delay {*}$core_outside -max 3.4 $reject_outputs
set_output_delay {*}$core_outside -min 0.0 $reject_outputs

# ----------------------------------------------------------------------------
# clk_core: classification records, north edge
# ----------------------------------------------------------------------------

set record_outputs [get_ports {rec_valid rec_data[*]}]

set_input_delay  {*}$core_outside -max 3.0 [get_ports rec_ready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports rec_ready]
set_output_delay {*}$core_outside -max 3.0 $record_outputs
set_output_delay {*}$core_outside -min 0.0 $record_outputs

# ----------------------------------------------------------------------------
# clk_reg: register port, west edge
# ----------------------------------------------------------------------------

set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$reg_outside -max 10.0 $register_inputs
set_input_delay  {*}$reg_outside -min 0.0  $register_inputs
set_output_delay {*}$reg_outside -max 10.0 $register_outputs
set_output_delay {*}$reg_outside -min 0.0  $register_outputs

# ----------------------------------------------------------------------------
# Scan and test, west edge
# ----------------------------------------------------------------------------

# Chain 7 belongs to the clk_reg domain and chains 0 to 6 to clk_core.
# scan_en and test_mode reach both domains and are timed against clk_core.
# scan_en meets one stage in each domain beside the pins: u_scan_core
# against clk_core here, and u_scan_reg against clk_reg below.
set core_test_inputs  [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_half         [expr {0.5 * $core_period}]
set reg_half          [expr {0.5 * $reg_period}]

set_input_delay  {*}$core_outside -max $core_half $core_test_inputs
set_input_delay  {*}$core_outside -min 0.0        $core_test_inputs
set_output_delay {*}$core_outside -max $core_half $core_test_outputs
set_output_delay {*}$core_outside -min 0.0        $core_test_outputs

set_input_delay  {*}$reg_outside  -max $reg_half  [get_ports {scan_in[7]}]
set_input_delay  {*}$reg_outside  -min 0.0        [get_ports {scan_in[7]}]

# The tester sets scan_en within half a period of each clock's edge, as it
# sets scan_in, so the pin is also stated against clk_reg for u_scan_reg.
set_input_delay  {*}$reg_outside  -max $reg_half  -add_delay [get_ports scan_en]
set_input_delay  {*}$reg_outside  -min 0.0        -add_delay [get_ports scan_en]
# Each stage is timed against its own clock's statement of the pin. The
# pairs that mix the two statements are no path of the design: the pin has
# no clk_core timing towards u_scan_reg and no clk_reg timing towards
# u_scan_core, so they are cut rather than bounded as crossings.
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_reg]
set_false_path -from [get_clocks clk_reg]  -through [get_ports scan_en] -to [get_clocks clk_core]
set_output_delay {*}$reg_outside  -max $reg_half  [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside  -min 0.0        [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set reset_bound 7.512

# Both resets come from the chip without a clock and enter their own
# synchronizers (u_rst_core, u_rst_reg) as data. Each gets a zero input delay
# on its domain's clock only so that its paths are timed, and the bound
# below sets their budget: one core period, the test-mode bypass included.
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

# reg_req's request crosses to clk_core through u_req_sync, and the core
# copies the held address and data only on the synchronized request, at
# least one full core period after the first stage can capture it. A false
# path would leave the held bus unbounded, so it is bounded to one core
# period instead, which keeps its skew below the synchronizer's latency.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The acknowledge and not-ready flags cross back through u_ack_sync and
# u_ready_sync, and the read data is held in the core while the acknowledge
# is high. The same bound keeps the data settled before the synchronized
# acknowledge captures it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The clocks are asynchronous, so no hold relation exists between them.
# The bound above stays.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The clocks are asynchronous, so no hold relation exists between them.
# The bound above stays.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
