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

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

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
# Scan and test ports, west edge
# ----------------------------------------------------------------------------

# Chain 7 belongs to the clk_reg domain and chains 0 to 6 to clk_core.
# scan_en and test_mode reach both domains and are timed against clk_core.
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
set_output_delay {*}$reg_outside  -max $reg_half  [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside  -min 0.0        [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set reset_inputs   [get_ports {rst_core_n rst_reg_n}]
set reset_bound    7.512

# Both resets are asserted asynchronously by the chip and rst_core_n is released through u_rst_core, so they carry no input delay. Bound every path from them to one core period instead.
set_max_delay $reset_bound -ignore_clock_latency -from $reset_inputs
# Removal is not checked on an asynchronous input, since no clock edge at the pin defines it.
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# clk_reg and clk_core crossing
# ----------------------------------------------------------------------------

set crossing_bound 7.512

# Request and acknowledge cross through ase_sync, and the held address and data are copied by the core only after the synchronized request, so these paths are bounded to one core period and not timed as synchronous.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg]  -to [get_clocks clk_core]
# Same reason, acknowledge and held read data towards the register port.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The clocks are asynchronous, so no hold relation exists between them. The bound above stays.
set_false_path -hold -from [get_clocks clk_reg]  -to [get_clocks clk_core]
# The clocks are asynchronous, so no hold relation exists between them. The bound above stays.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
