// ============================================================================
// ase_calibration.sv : reference offset, channel offset and gain
// ============================================================================
module ase_calibration (
    input  logic               clk,
    input  logic               start,

    input  logic [11:0]        sample,
    input  logic [11:0]        ref_low,
    input  logic [11:0]        ref_high,
    input  logic [11:0]        ref_target,
    input  logic [21:0]        cal_fields,

    // multiplier
    output logic signed [13:0] difference,
    output logic [9:0]         gain,
    input  logic signed [19:0] scaled,

    output logic signed [12:0] y
);

  // ==========================================================================
  // Sample less reference offset
  // ==========================================================================
  logic [11:0]        ref_mid;
  logic signed [13:0] shifted;

  assign ref_mid = 12'(({1'b0, ref_low} + {1'b0, ref_high}) >> 1);

  always_ff @(posedge clk) begin
    if (start) begin
      shifted <= $signed({2'b00, sample}) + $signed({2'b00, ref_target})
               - $signed({2'b00, ref_mid});
    end
  end

  // ==========================================================================
  // Channel offset, taken by the multiplier when B's even word arrives
  // ==========================================================================
  assign difference = shifted - $signed({2'b00, cal_fields[11:0]});
  assign gain       = cal_fields[21:12];

  // ==========================================================================
  // Clamp of the shifted product to 13 bits
  // ==========================================================================
  always_comb begin
    if (scaled < -20'sd4096) begin
      y = -13'sd4096;
    end else if (scaled > 20'sd4095) begin
      y = 13'sd4095;
    end else begin
      y = scaled[12:0];
    end
  end

endmodule
