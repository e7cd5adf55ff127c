// ============================================================================
// ase_normalizer.sv : sign-step median and MAD, normalized sample
// ============================================================================
module ase_normalizer (
    input  logic               clk,
    input  logic [4:0]         phase,

    input  logic [28:0]        estimator_fields,
    input  logic signed [12:0] y,

    input  logic [3:0]         med_step,
    input  logic [3:0]         mad_step,
    input  logic [11:0]        mad_floor,

    output logic signed [9:0]  z,
    output logic signed [12:0] median_next,
    output logic [11:0]        mad_next,
    output logic [3:0]         fill_next,
    output logic               window_full
);

  localparam logic [4:0] PHASE_B_EVEN     = 5'd3;
  localparam logic [4:0] PHASE_DIVIDE     = 5'd7;
  localparam logic [4:0] PHASE_DIVIDE_END = 5'd10;
  localparam logic [4:0] PHASE_RESULT     = 5'd11;

  // ==========================================================================
  // Estimator state of the channel
  // ==========================================================================
  logic signed [12:0] median;
  logic [11:0]        mad;
  logic [3:0]         fill;
  logic               seed;
  logic [11:0]        floor_value;

  always_ff @(posedge clk) begin
    if (phase == PHASE_B_EVEN) begin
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
  // Deviation from the median
  // ==========================================================================
  logic signed [13:0] above;
  logic [12:0]        below;
  logic               negative;
  logic [12:0]        magnitude;
  logic               level;

  assign above = 14'(y) - 14'(median);
  assign below = 13'(median) - 13'(y);

  always_ff @(posedge clk) begin
    negative  <= above[13];
    magnitude <= above[13] ? below : above[12:0];
  end

  assign level = (magnitude == 13'd0);

  // ==========================================================================
  // Median and MAD update
  // ==========================================================================
  logic signed [13:0] median_sum;
  logic signed [13:0] mad_sum;
  logic               mad_up;
  logic               mad_down;

  always_comb begin
    if (level) begin
      median_sum = 14'(median);
    end else if (negative) begin
      median_sum = 14'(median) - 14'(med_step);
    end else begin
      median_sum = 14'(median) + 14'(med_step);
    end
  end

  always_ff @(posedge clk) begin
    if (seed) begin
      median_next <= y;
    end else if (median_sum < -14'sd4096) begin
      median_next <= -13'sd4096;
    end else if (median_sum > 14'sd4095) begin
      median_next <= 13'sd4095;
    end else begin
      median_next <= median_sum[12:0];
    end
    mad_up   <= (magnitude > {1'b0, mad});
    mad_down <= (magnitude < {1'b0, mad});
  end

  always_comb begin
    if (mad_up) begin
      mad_sum = 14'(mad) + 14'(mad_step);
    end else if (mad_down) begin
      mad_sum = 14'(mad) - 14'(mad_step);
    end else begin
      mad_sum = 14'(mad);
    end
  end

  always_ff @(posedge clk) begin
    if (seed || mad_sum < $signed({2'b00, floor_value})) begin
      mad_next <= floor_value;
    end else if (mad_sum > 14'sd4095) begin
      mad_next <= 12'd4095;
    end else begin
      mad_next <= mad_sum[11:0];
    end
  end

  // ==========================================================================
  // Division by MAD
  // ==========================================================================
  // The quotient magnitude*64/mad is formed by restoring division, two bits a
  // cycle. A magnitude of 8*mad or more saturates, so only nine quotient bits
  // are formed and the partial remainder starts as magnitude/8.
  logic        saturate;
  logic [11:0] remainder;
  logic [7:0]  quotient;
  logic [11:0] remainder_in;
  logic [1:0]  dividend_bits;
  logic [11:0] remainder_mid;
  logic [11:0] remainder_out;
  logic        bit_high;
  logic        bit_low;

  function automatic logic [12:0] divide_step(input logic [11:0] partial, input logic next_bit,
                                              input logic [11:0] divisor);
    logic [12:0] shifted;
    logic        borrow;
    logic [12:0] trial;
    shifted             = {partial, next_bit};
    {borrow, trial}     = {1'b0, shifted} - {2'b00, divisor};
    divide_step         = {~borrow, 12'(borrow ? shifted : trial)};
  endfunction

  always_comb begin
    remainder_in = (phase == PHASE_DIVIDE) ? {2'b00, magnitude[12:3]} : remainder;
    case (phase)
      PHASE_DIVIDE:     dividend_bits = magnitude[2:1];
      PHASE_DIVIDE + 1: dividend_bits = {magnitude[0], 1'b0};
      default:          dividend_bits = 2'b00;
    endcase
    {bit_high, remainder_mid} = divide_step(remainder_in, dividend_bits[1], mad);
    {bit_low, remainder_out}  = divide_step(remainder_mid, dividend_bits[0], mad);
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_DIVIDE) begin
      saturate <= ({2'b00, magnitude} >= {mad, 3'b000});
    end
    if (phase >= PHASE_DIVIDE && phase <= PHASE_DIVIDE_END) begin
      remainder <= remainder_out;
      quotient  <= {quotient[5:0], bit_high, bit_low};
    end
  end

  // ==========================================================================
  // Normalized sample
  // ==========================================================================
  logic [8:0] quotient_last;

  assign quotient_last = {quotient, bit_high};

  always_ff @(posedge clk) begin
    if (phase == PHASE_RESULT) begin
      if (seed) begin
        z <= 10'sd0;
      end else if (saturate) begin
        z <= negative ? -10'sd512 : 10'sd511;
      end else if (negative) begin
        z <= -$signed({1'b0, quotient_last});
      end else begin
        z <= $signed({1'b0, quotient_last});
      end
    end
  end

endmodule
