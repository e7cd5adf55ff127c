// ============================================================================
// ase_sram.sv : 256x64 single-port SRAM wrapper with output register
// ============================================================================
module ase_sram (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [7:0]  addr,
    input  logic [63:0] din,
    input  logic [63:0] bm,
    output logic [63:0] dout
);

  logic [63:0] macro_dout;
  logic        macro_men;

  // Shift toggles every control register, so the macro is disabled while scan_en is high
  assign macro_men = men & ~scan_en;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (bm),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'd0),
      .A_BIST_DIN  (64'd0),
      .A_BIST_BM   (64'd0)
  );

  // Output register at the macro pins
  always_ff @(posedge clk) begin
    dout <= macro_dout;
  end

endmodule
