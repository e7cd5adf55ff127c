// ============================================================================
// ase_part.sv : 128-channel partition, front end to decision
// ============================================================================
module ase_part #(
    parameter int MAC_LANES = 8
) (
    input  logic        clk_core,
    input  logic        rst_core_n,

    // samples
    input  logic        smp_valid,
    input  logic [7:0]  smp_index,
    input  logic [11:0] smp_data,

    // configuration beats
    input  logic        cfg_valid,
    input  logic [15:0] cfg_data,
    output logic        cfg_rvalid,
    output logic [15:0] cfg_rdata,

    // reject requests
    output logic        rej_valid,
    output logic [6:0]  rej_channel,
    output logic [1:0]  rej_action,
    input  logic        rej_ready,

    // record beats
    output logic        rec_valid,
    output logic [15:0] rec_data,
    input  logic        rec_ready,

    // scan
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 4'b0000;

endmodule
