// ============================================================================
// ase_calibration.sv : reference offset, channel offset and gain
// ============================================================================
module ase_calibration (
    input  logic               clk,
    input  logic               start,
    input  logic [4:0]         phase,

    input  logic [11:0]        sample,
    input  logic [11:0]        ref_low,
    input  logic [11:0]        ref_high,
    input  logic [11:0]        ref_target,
    input  logic [21:0]        cal_fields,

    output logic signed [12:0] y
);

  localparam logic [4:0] PHASE_B_EVEN = 5'd3;

  // ==========================================================================
  // Sample less reference offset
  // ==========================================================================
  logic [11:0]        ref_mid;
  logic signed [13:0] shifted;
  logic signed [13:0] shifted_next;

  assign ref_mid      = 12'(({1'b0, ref_low} + {1'b0, ref_high}) >> 1);
  assign shifted_next = $signed({2'b00, sample}) + $signed({2'b00, ref_target})
                      - $signed({2'b00, ref_mid});

  always_ff @(posedge clk) begin
    if (start) begin
      shifted <= shifted_next;
    end
  end

  // ==========================================================================
  // Channel offset
  // ==========================================================================
  logic signed [13:0] difference;
  logic [9:0]         gain;

  always_ff @(posedge clk) begin
    if (phase == PHASE_B_EVEN) begin
      difference <= shifted - $signed({2'b00, cal_fields[11:0]});
      gain       <= cal_fields[21:12];
    end
  end

  // ==========================================================================
  // Gain and shift
  // ==========================================================================
  logic signed [15:0] scaled;
  logic               in_range;

  always_ff @(posedge clk) begin
    scaled <= 16'((24'(difference) * 24'($signed({1'b0, gain}))) >>> 8);
  end

  // ==========================================================================
  // Clamp to 13 bits
  // ==========================================================================
  assign in_range = (scaled[15:12] == {4{scaled[12]}});

  always_ff @(posedge clk) begin
    if (in_range) begin
      y <= scaled[12:0];
    end else if (scaled[15]) begin
      y <= -13'sd4096;
    end else begin
      y <= 13'sd4095;
    end
  end

endmodule
