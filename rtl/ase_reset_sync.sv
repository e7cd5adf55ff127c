// ============================================================================
// ase_reset_sync.sv : reset synchronizer with test-mode bypass
// ============================================================================
module ase_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n
);

  logic synchronized_n;

  // The pin is sampled as data and the stages have no clear, so assertion
  // and release both reach the domain on a clock edge.
  ase_sync u_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (rst_n),
      .q     (synchronized_n)
  );

  // Scan and test control the reset pin directly
  assign rst_sync_n = test_mode ? rst_n : synchronized_n;

endmodule
