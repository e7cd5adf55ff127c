// ============================================================================
// ase_intake.sv : sample port register, acceptance and reference capture
// ============================================================================
module ase_intake (
    input  logic        clk,
    input  logic        rst_n,

    // partition sample pins
    input  logic        smp_valid,
    input  logic [7:0]  smp_index,
    input  logic [11:0] smp_data,

    input  logic        clear_active,
    input  logic        busy,

    // accepted channel sample
    output logic        start,
    output logic [6:0]  start_channel,
    output logic [11:0] sample,
    output logic [6:0]  channel,

    // calibration references
    output logic [11:0] ref_low,
    output logic [11:0] ref_high,

    output logic        cnt_sample,
    output logic        cnt_sample_dropped
);

  localparam logic [7:0]  INDEX_REF_LOW  = 8'd128;
  localparam logic [7:0]  INDEX_REF_HIGH = 8'd129;
  localparam logic [11:0] REF_RESET      = 12'd2048;

  logic       valid_q;
  logic [7:0] index_q;
  logic       accept;

  // ==========================================================================
  // Port register
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    index_q <= smp_index;
    sample  <= smp_data;
  end

  // ==========================================================================
  // Acceptance
  // ==========================================================================
  assign accept        = valid_q & ~busy & ~clear_active;
  assign start         = accept & ~index_q[7];
  assign start_channel = index_q[6:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel <= 7'd0;
    end else if (start) begin
      channel <= index_q[6:0];
    end
  end

  // ==========================================================================
  // Reference capture
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_low  <= REF_RESET;
      ref_high <= REF_RESET;
    end else if (accept) begin
      if (index_q == INDEX_REF_LOW) begin
        ref_low <= sample;
      end
      if (index_q == INDEX_REF_HIGH) begin
        ref_high <= sample;
      end
    end
  end

  // ==========================================================================
  // Counter pulses
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_sample         <= 1'b0;
      cnt_sample_dropped <= 1'b0;
    end else begin
      cnt_sample         <= accept;
      cnt_sample_dropped <= valid_q & ~accept;
    end
  end

endmodule
