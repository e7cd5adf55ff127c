// ============================================================================
// ase_reset_stage.sv : local core reset register of one unit
// ============================================================================
module ase_reset_stage (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_local_n
);

  // Every unit keeps its own stage, so that its reset tree starts from a
  // register beside the port and synthesis must not merge the copies.
  (* keep *) logic stage;

  always_ff @(posedge clk) begin
    stage <= rst_n;
  end

  // Scan and test control the reset pin directly
  assign rst_local_n = test_mode ? rst_n : stage;

endmodule
