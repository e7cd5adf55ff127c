// ============================================================================
// ase_reset_stage.sv : local core reset register of one unit
// ============================================================================
module ase_reset_stage (
    input  logic clk,
    input  logic rst_n,
    output logic rst_local_n
);

  // Every unit keeps its own stage, so that its reset tree starts from a
  // register beside the port and synthesis must not merge the copies.
  // The stage is a plain flip-flop outside the scan chains and has no
  // test-mode bypass: in shift it passes on the pin, which the tester holds
  // high, so the units' asynchronous clears stay off while the chains shift,
  // and the reset paths into the units start from this register in every
  // mode. In test mode the units follow the pin one cycle late.
  (* keep *) logic stage;

  always_ff @(posedge clk) begin
    stage <= rst_n;
  end

  assign rst_local_n = stage;

endmodule
