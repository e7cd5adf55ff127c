// =============================================================================
// sg13g2_slgcp_1_model.v : simulation model of the kit clock gate
// =============================================================================
// Used by the own Verilator runs only, in place of the kit cell, whose library
// model needs primitives and timing checks that Verilator does not simulate.
// It is not a design file.
//
// The enable is captured on the falling edge instead of through a latch that
// is open while CLK is low. The two agree when GATE and SCE change only while
// CLK is high, which holds because the testbench drives its inputs a quarter
// period after the rising edge. The edge form simulates about a third faster.

module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

  reg enable_latch;

  always @(negedge CLK)
    enable_latch <= GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
