// ============================================================================
// ase_reset_sync.sv : reset synchronizer with test-mode bypass
// ============================================================================
module ase_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n
);

  logic released_n;

  ase_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (1'b1),
      .q     (released_n)
  );

  // Scan and test control the reset pin directly
  assign rst_sync_n = test_mode ? rst_n : released_n;

endmodule
