// ============================================================================
// ase_top.sv : adaptive-sampling engine, four partitions and top units
// ============================================================================
module ase_top (
    input  logic        clk_core,
    input  logic        clk_reg,
    input  logic        rst_core_n,
    input  logic        rst_reg_n,

    // converter samples
    input  logic        smp_valid,
    input  logic [9:0]  smp_slot,
    input  logic [11:0] smp_data,

    // reject requests
    output logic        rej_valid,
    output logic [8:0]  rej_channel,
    output logic [1:0]  rej_action,
    input  logic        rej_ready,

    // classification records
    output logic        rec_valid,
    output logic [63:0] rec_data,
    input  logic        rec_ready,

    // register port
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // scan
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

endmodule
