// ============================================================================
// ase_feature_builder.sv : event accumulators, closed-event features, unblock
// ============================================================================
module ase_feature_builder (
    input  logic               clk,
    input  logic               gclk,
    input  logic               rst_n,
    input  logic [4:0]         phase,

    input  logic [63:0]        b_rdata,
    input  logic signed [9:0]  z,
    input  logic               boundary,
    input  logic [6:0]         channel,
    input  logic [7:0]         dwell_limit,

    // feature queue
    output logic               evt_valid,
    output logic [6:0]         evt_channel,
    output logic [7:0]         evt_mean,
    output logic [7:0]         evt_dev,
    output logic [7:0]         evt_dwell,
    output logic [11:0]        evt_score,
    output logic [6:0]         evt_count,
    input  logic               queue_full,

    output logic               unblock_valid,
    output logic [6:0]         unblock_channel,

    // accumulator write-back
    output logic signed [15:0] ev_sum_next,
    output logic [20:0]        ev_sq_next,
    output logic [7:0]         dwell_next,

    output logic               cnt_event,
    output logic               cnt_event_dropped,
    output logic               cnt_unblock
);

  localparam logic [4:0] PHASE_B_ODD       = 5'd4;
  localparam logic [4:0] PHASE_DIVIDE      = 5'd5;
  localparam logic [4:0] PHASE_MEAN_END    = 5'd8;
  localparam logic [4:0] PHASE_MEAN        = 5'd9;
  localparam logic [4:0] PHASE_SQUARES_END = 5'd9;
  localparam logic [4:0] PHASE_VARIANCE    = 5'd11;
  localparam logic [4:0] PHASE_ROOT        = 5'd12;
  localparam logic [4:0] PHASE_ROOT_END    = 5'd15;
  localparam logic [4:0] PHASE_DECIDE      = 5'd17;

  // ==========================================================================
  // Accumulators of the open event
  // ==========================================================================
  logic signed [15:0] ev_sum;
  logic [20:0]        ev_sq;
  logic [7:0]         dwell;
  logic [6:0]         count;
  logic [11:0]        score;
  logic [15:0]        sum_magnitude;
  logic [13:0]        mean_dividend;
  logic               mean_inexact;
  logic [6:0]         samples;

  assign sum_magnitude = b_rdata[15] ? 16'(-b_rdata[15:0]) : b_rdata[15:0];

  always_ff @(posedge gclk) begin
    if (phase == PHASE_B_ODD) begin
      ev_sum        <= b_rdata[15:0];
      ev_sq         <= b_rdata[36:16];
      dwell         <= b_rdata[44:37];
      count         <= b_rdata[51:45];
      score         <= b_rdata[63:52];
      mean_dividend <= sum_magnitude[15:2];
      mean_inexact  <= (sum_magnitude[1:0] != 2'b00);
    end
  end

  assign samples = (dwell >= 8'd64) ? 7'd64 : dwell[6:0];

  // ==========================================================================
  // Dividers by the sample count
  // ==========================================================================
  // Restoring division by n = min(dwell, 64). The sums bound both quotients
  // (|ev_sum| <= 512 n, ev_sq <= 16384 n), so the partial remainders start
  // from the top dividend bits and the mean never leaves -128 to 127.
  function automatic logic [6:0] divide_step(input logic [5:0] partial, input logic next_bit,
                                             input logic [6:0] divisor);
    logic [6:0] shifted;
    logic       borrow;
    logic [6:0] trial;
    shifted         = {partial, next_bit};
    {borrow, trial} = {1'b0, shifted} - {1'b0, divisor};
    divide_step     = {~borrow, 6'(borrow ? shifted : trial)};
  endfunction

  logic [5:0]  mean_remainder;
  logic [7:0]  mean_quotient;
  logic [5:0]  mean_partial [3];
  logic [1:0]  mean_bits;
  logic [1:0]  mean_digits;

  logic [5:0]  square_remainder;
  logic [14:0] square_quotient;
  logic [5:0]  square_partial [4];
  logic [2:0]  square_bits;
  logic [2:0]  square_digits;

  always_comb begin
    case (phase)
      PHASE_DIVIDE:     mean_bits = mean_dividend[7:6];
      PHASE_DIVIDE + 1: mean_bits = mean_dividend[5:4];
      PHASE_DIVIDE + 2: mean_bits = mean_dividend[3:2];
      default:          mean_bits = mean_dividend[1:0];
    endcase
    mean_partial[0] = (phase == PHASE_DIVIDE) ? mean_dividend[13:8] : mean_remainder;
    for (int step = 0; step < 2; step++) begin
      {mean_digits[1 - step], mean_partial[step + 1]} =
          divide_step(mean_partial[step], mean_bits[1 - step], samples);
    end

    case (phase)
      PHASE_DIVIDE:     square_bits = ev_sq[14:12];
      PHASE_DIVIDE + 1: square_bits = ev_sq[11:9];
      PHASE_DIVIDE + 2: square_bits = ev_sq[8:6];
      PHASE_DIVIDE + 3: square_bits = ev_sq[5:3];
      default:          square_bits = ev_sq[2:0];
    endcase
    square_partial[0] = (phase == PHASE_DIVIDE) ? ev_sq[20:15] : square_remainder;
    for (int step = 0; step < 3; step++) begin
      {square_digits[2 - step], square_partial[step + 1]} =
          divide_step(square_partial[step], square_bits[2 - step], samples);
    end
  end

  always_ff @(posedge gclk) begin
    if (phase >= PHASE_DIVIDE && phase <= PHASE_MEAN_END) begin
      mean_remainder <= mean_partial[2];
      mean_quotient  <= {mean_quotient[5:0], mean_digits};
    end
    if (phase >= PHASE_DIVIDE && phase <= PHASE_SQUARES_END) begin
      square_remainder <= square_partial[3];
      square_quotient  <= {square_quotient[11:0], square_digits};
    end
  end

  // ==========================================================================
  // Mean, rounded towards minus infinity
  // ==========================================================================
  logic signed [7:0] mean;
  logic [8:0]        mean_magnitude;

  assign mean_magnitude = {1'b0, mean_quotient}
                        + {8'd0, mean_inexact | (mean_remainder != 6'd0)};

  always_ff @(posedge gclk) begin
    if (phase == PHASE_MEAN) begin
      mean <= ev_sum[15] ? 8'(-mean_magnitude) : mean_quotient;
    end
  end

  // ==========================================================================
  // Shared squarer: mean^2, then (z >>> 2)^2 for the accumulator
  // ==========================================================================
  logic signed [7:0] square_in;
  logic [14:0]       square;

  assign square_in = (phase >= PHASE_ROOT) ? 8'(z >>> 2) : mean;

  always_ff @(posedge gclk) begin
    square <= 15'(square_in) * 15'(square_in);
  end

  // ==========================================================================
  // Variance and integer square root
  // ==========================================================================
  // The variance is below 16384, because (z >>> 2)^2 is 16384 only for z of
  // -509 or less, which also makes the mean -128. The root therefore has
  // seven bits and never reaches the clamp at 127.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] variance_diff;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] variance;

  assign variance_diff = {1'b0, square_quotient} - {1'b0, square};

  always_ff @(posedge gclk) begin
    if (phase == PHASE_VARIANCE) begin
      variance <= variance_diff[15] ? 14'd0 : variance_diff[13:0];
    end
  end

  function automatic logic [14:0] root_step(input logic [7:0] partial, input logic [6:0] root,
                                            input logic [1:0] next_bits);
    logic [9:0]  shifted;
    logic        borrow;
    logic [9:0]  result;
    shifted          = {partial, next_bits};
    {borrow, result} = {1'b0, shifted} - {2'b00, root, 2'b01};
    root_step        = {root[5:0], ~borrow, 8'(borrow ? shifted : result)};
  endfunction

  logic [7:0] root_remainder;
  logic [6:0] root;
  logic [3:0] root_bits;
  logic [7:0] root_partial_mid;
  logic [6:0] root_mid;
  logic [7:0] root_partial_out;
  logic [6:0] root_out;

  // Seven digits in four cycles: the first cycle forms one digit only
  always_comb begin
    case (phase)
      PHASE_ROOT:     root_bits = {2'b00, variance[13:12]};
      PHASE_ROOT + 1: root_bits = variance[11:8];
      PHASE_ROOT + 2: root_bits = variance[7:4];
      default:        root_bits = variance[3:0];
    endcase
    if (phase == PHASE_ROOT) begin
      {root_mid, root_partial_mid} = 15'd0;
    end else begin
      {root_mid, root_partial_mid} = root_step(root_remainder, root, root_bits[3:2]);
    end
    {root_out, root_partial_out} = root_step(root_partial_mid, root_mid, root_bits[1:0]);
  end

  always_ff @(posedge gclk) begin
    if (phase >= PHASE_ROOT && phase <= PHASE_ROOT_END) begin
      root_remainder <= root_partial_out;
      root           <= root_out;
    end
  end

  // ==========================================================================
  // Accumulator update
  // ==========================================================================
  logic               open_sum;
  logic signed [15:0] sum_added;
  logic [20:0]        squares_added;
  logic [7:0]         dwell_step;

  assign open_sum   = (dwell < 8'd64);
  assign dwell_step = (dwell == 8'd255) ? 8'd255 : dwell + 8'd1;

  always_ff @(posedge gclk) begin
    sum_added     <= open_sum ? ev_sum + 16'(z) : ev_sum;
    squares_added <= open_sum ? ev_sq + 21'(square) : ev_sq;
  end

  assign ev_sum_next = boundary ? 16'(z) : sum_added;
  assign ev_sq_next  = boundary ? 21'(square) : squares_added;
  assign dwell_next  = boundary ? 8'd1 : dwell_step;

  // ==========================================================================
  // Closed event
  // ==========================================================================
  assign evt_channel     = channel;
  assign evt_mean        = mean;
  assign evt_dev         = {1'b0, root};
  assign evt_dwell       = dwell[7] ? 8'd127 : dwell;
  assign evt_score       = score;
  assign evt_count       = (count == 7'd127) ? 7'd127 : count + 7'd1;
  assign unblock_channel = channel;

  logic decide;
  logic unblock;

  assign decide  = (phase == PHASE_DECIDE);
  assign unblock = ~boundary & (dwell_limit != 8'd0) & (dwell_limit != 8'd255)
                 & ({1'b0, dwell_step} == {1'b0, dwell_limit} + 9'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid         <= 1'b0;
      cnt_event         <= 1'b0;
      cnt_event_dropped <= 1'b0;
      unblock_valid     <= 1'b0;
      cnt_unblock       <= 1'b0;
    end else begin
      evt_valid         <= decide & boundary & ~queue_full;
      cnt_event         <= decide & boundary & ~queue_full;
      cnt_event_dropped <= decide & boundary & queue_full;
      unblock_valid     <= decide & unblock;
      cnt_unblock       <= decide & unblock;
    end
  end

endmodule
