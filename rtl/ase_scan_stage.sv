// ============================================================================
// ase_scan_stage.sv : scan enable pipeline stage
// ============================================================================
module ase_scan_stage (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

  // A plain flip-flop outside every chain, since a shift must not change it
  (* keep *) logic stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= 1'b0;
    end else begin
      stage <= d;
    end
  end

  assign q = stage;

endmodule
