// ============================================================================
// ase_normalizer.sv : sign-step median and MAD, normalized sample
// ============================================================================
module ase_normalizer (
    input  logic               clk,
    input  logic [20:0]        step,

    input  logic [28:0]        estimator_fields,
    input  logic signed [12:0] y,

    input  logic [3:0]         med_step,
    input  logic [3:0]         mad_step,
    input  logic [11:0]        mad_floor,

    output logic signed [9:0]  z_next,
    output logic signed [9:0]  z,
    output logic signed [12:0] median_next,
    output logic [11:0]        mad_next,
    output logic [3:0]         fill_next,
    output logic               window_full
);

  localparam int STEP_B_EVEN       = 3;
  localparam int STEP_DEVIATION    = 6;
  localparam int STEP_UPDATE       = 7;
  localparam int STEP_DIVIDE_FIRST = 7;
  localparam int STEP_DIVIDE_LAST  = 11;
  localparam int STEP_RESULT       = 12;

  // ==========================================================================
  // Estimator state of the channel
  // ==========================================================================
  logic signed [12:0] median;
  logic [11:0]        mad;
  logic [3:0]         fill;
  logic               seed;
  logic [11:0]        floor_value;

  always_ff @(posedge clk) begin
    if (step[STEP_B_EVEN]) begin
      median <= estimator_fields[12:0];
      mad    <= estimator_fields[24:13];
      fill   <= estimator_fields[28:25];
    end
  end

  assign seed        = (fill == 4'd0);
  assign floor_value = (mad_floor == 12'd0) ? 12'd1 : mad_floor;
  assign fill_next   = (fill >= 4'd12) ? 4'd12 : fill + 4'd1;
  assign window_full = (fill >= 4'd11);

  // ==========================================================================
  // Deviation and median update
  // ==========================================================================
  // The seed takes y in the step in which it is valid, and the sign step
  // follows a step later from the registered deviation.
  logic signed [13:0] deviation;
  logic [12:0]        deviation_magnitude;
  logic signed [13:0] median_sum;
  logic               negative;
  logic [12:0]        magnitude;

  assign deviation           = 14'(y) - 14'(median);
  assign deviation_magnitude = deviation[13] ? 13'(-deviation) : 13'(deviation);

  always_comb begin
    if (magnitude == 13'd0) begin
      median_sum = 14'(median);
    end else if (negative) begin
      median_sum = 14'(median) - $signed({10'd0, med_step});
    end else begin
      median_sum = 14'(median) + $signed({10'd0, med_step});
    end
  end

  always_ff @(posedge clk) begin
    if (step[STEP_DEVIATION]) begin
      negative  <= deviation[13];
      magnitude <= deviation_magnitude;
      if (seed) begin
        median_next <= y;
      end
    end
    if (step[STEP_UPDATE] && !seed) begin
      if (median_sum < -14'sd4096) begin
        median_next <= -13'sd4096;
      end else if (median_sum > 14'sd4095) begin
        median_next <= 13'sd4095;
      end else begin
        median_next <= median_sum[12:0];
      end
    end
  end

  // ==========================================================================
  // MAD update
  // ==========================================================================
  logic [13:0] mad_sum;

  always_comb begin
    if (magnitude > {1'b0, mad}) begin
      mad_sum = {2'b00, mad} + {10'd0, mad_step};
    end else if (magnitude < {1'b0, mad}) begin
      mad_sum = {2'b00, mad} - {10'd0, mad_step};
    end else begin
      mad_sum = {2'b00, mad};
    end
  end

  // mad_sum wraps to a large value when it goes below zero
  always_ff @(posedge clk) begin
    if (step[STEP_UPDATE]) begin
      if (seed || mad_sum < {2'b00, floor_value} || mad_sum[13]) begin
        mad_next <= floor_value;
      end else if (mad_sum > 14'd4095) begin
        mad_next <= 12'd4095;
      end else begin
        mad_next <= mad_sum[11:0];
      end
    end
  end

  // ==========================================================================
  // Division by MAD
  // ==========================================================================
  // The quotient magnitude * 128 / mad is formed by restoring division, two
  // bits a cycle, and halved. A magnitude of 8 * mad or more saturates, so the
  // partial remainder starts as magnitude / 8 and ten quotient bits suffice.
  function automatic logic [12:0] divide_step(input logic [11:0] partial, input logic next_bit,
                                              input logic [11:0] divisor);
    logic [12:0] shifted;
    logic        borrow;
    logic [12:0] trial;
    shifted         = {partial, next_bit};
    {borrow, trial} = {1'b0, shifted} - {2'b00, divisor};
    divide_step     = {~borrow, 12'(borrow ? shifted : trial)};
  endfunction

  logic        saturate;
  logic [11:0] remainder;
  logic [2:0]  dividend_low;
  logic [9:0]  quotient;
  logic [11:0] partial [3];
  logic [1:0]  digits;

  // The first partial remainder is loaded with the magnitude, so the
  // subtractors start straight from registers.
  always_comb begin
    partial[0] = remainder;
    {digits[1], partial[1]} = divide_step(partial[0], dividend_low[2], mad);
    {digits[0], partial[2]} = divide_step(partial[1], dividend_low[1], mad);
  end

  always_ff @(posedge clk) begin
    if (step[STEP_DEVIATION]) begin
      remainder    <= {2'b00, deviation_magnitude[12:3]};
      dividend_low <= deviation_magnitude[2:0];
    end else if (|step[STEP_DIVIDE_LAST:STEP_DIVIDE_FIRST]) begin
      remainder    <= partial[2];
      dividend_low <= {dividend_low[0], 2'b00};
    end
    if (step[STEP_DIVIDE_FIRST]) begin
      saturate <= ({3'b000, magnitude} >= {1'b0, mad, 3'b000});
    end
    if (|step[STEP_DIVIDE_LAST:STEP_DIVIDE_FIRST]) begin
      quotient <= {quotient[7:0], digits};
    end
  end

  always_comb begin
    if (seed) begin
      z_next = 10'sd0;
    end else if (saturate) begin
      z_next = negative ? -10'sd512 : 10'sd511;
    end else if (negative) begin
      z_next = -$signed({1'b0, quotient[9:1]});
    end else begin
      z_next = $signed({1'b0, quotient[9:1]});
    end
  end

  always_ff @(posedge clk) begin
    if (step[STEP_RESULT]) begin
      z <= z_next;
    end
  end

endmodule
