// =============================================================================
// sg13g2_slgcp_1_model.v : kit clock gate for the own Verilator runs
// =============================================================================
// The kit's library model is built from a UDP and timing checks, which the
// own two-state bench cannot simulate. This model keeps the cell's latch,
// open while CLK is low, so the bench sees the same gating as sign-off.

module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
