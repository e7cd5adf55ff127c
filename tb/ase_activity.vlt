// =============================================================================
// ase_activity.vlt : trace settings of the activity bench
// =============================================================================

`verilator_config

// Only the design is dumped
tracing_off -file "tb/ase_tb.sv"
tracing_off -file "tb/ase_activity.sv"
