// ============================================================================
// ase_feature_builder.sv : event accumulators, closed-event features, unblock
// ============================================================================
module ase_feature_builder (
    input  logic               clk,
    input  logic               gclk,
    input  logic               rst_n,
    input  logic [20:0]        step,

    input  logic [63:0]        b_rdata,
    input  logic signed [9:0]  z,
    input  logic               boundary,
    input  logic [6:0]         channel,
    input  logic [7:0]         dwell_limit,
    input  logic signed [7:0]  open_level,
    input  logic               decision_enable,
    input  logic               unblock_waiting,

    // multiplier
    output logic signed [7:0]  mean,
    input  logic [15:0]        mean_square,
    input  logic [14:0]        new_square_product,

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
    output logic               open_valid,
    output logic [6:0]         open_channel,

    // accumulator write-back
    output logic signed [15:0] ev_sum_next,
    output logic [20:0]        ev_sq_next,
    output logic [7:0]         dwell_next,
    output logic               count_write,

    output logic               cnt_event,
    output logic               cnt_event_dropped,
    output logic               cnt_unblock,
    output logic               cnt_open
);

  localparam int STEP_DIVIDE_FIRST = 4;
  localparam int STEP_MEAN_LAST    = 7;
  localparam int STEP_MEAN         = 8;
  localparam int STEP_SQUARES_LAST = 11;
  localparam int STEP_VARIANCE     = 13;
  localparam int STEP_ROOT_FIRST   = 14;
  localparam int STEP_NEW_SQUARE   = 15;
  localparam int STEP_ROOT_LAST    = 17;
  localparam int STEP_DECIDE       = 20;

  // ==========================================================================
  // Open event in the B odd word
  // ==========================================================================
  // The word stays in the B output register for the whole sample, because
  // the front end reads B only in its first two steps.
  logic signed [15:0] ev_sum;
  logic [20:0]        ev_sq;
  logic [7:0]         dwell;
  logic [6:0]         count;
  logic [11:0]        score;
  logic [6:0]         samples;

  assign ev_sum  = b_rdata[15:0];
  assign ev_sq   = b_rdata[36:16];
  assign dwell   = b_rdata[44:37];
  assign count   = b_rdata[51:45];
  assign score   = b_rdata[63:52];
  assign samples = (dwell >= 8'd64) ? 7'd64 : dwell[6:0];

  // ==========================================================================
  // Dividers by the sample count
  // ==========================================================================
  // Restoring division by n = min(dwell, 64), two bits a cycle. The sums
  // bound both quotients (|ev_sum| <= 512 n, ev_sq <= 16384 n), so the
  // partial remainders start from the top dividend bits.
  function automatic logic [6:0] divide_step(input logic [5:0] partial, input logic next_bit,
                                             input logic [6:0] divisor);
    logic [6:0] shifted;
    logic       borrow;
    logic [6:0] trial;
    shifted         = {partial, next_bit};
    {borrow, trial} = {1'b0, shifted} - {1'b0, divisor};
    divide_step     = {~borrow, 6'(borrow ? shifted : trial)};
  endfunction

  logic [15:0] sum_magnitude;
  logic [1:0]  mean_bits;
  logic [5:0]  mean_partial [3];
  logic [1:0]  mean_digits;
  logic [5:0]  mean_remainder;
  logic [7:0]  mean_quotient;

  logic [1:0]  square_bits;
  logic [5:0]  square_partial [3];
  logic [1:0]  square_digits;
  logic [5:0]  square_remainder;
  logic [15:0] square_quotient;

  assign sum_magnitude = ev_sum[15] ? 16'(-ev_sum) : ev_sum;

  // Dividend bits, most significant first, two a step
  always_comb begin
    mean_bits   = 2'b00;
    square_bits = 2'b00;
    for (int index = 0; index < 4; index++) begin
      mean_bits = mean_bits | ({2{step[STEP_DIVIDE_FIRST + index]}} & sum_magnitude[9 - 2 * index -: 2]);
    end
    for (int index = 0; index < 8; index++) begin
      square_bits = square_bits | ({2{step[STEP_DIVIDE_FIRST + index]}} & ev_sq[15 - 2 * index -: 2]);
    end
  end

  always_comb begin
    mean_partial[0]   = step[STEP_DIVIDE_FIRST] ? sum_magnitude[15:10] : mean_remainder;
    square_partial[0] = step[STEP_DIVIDE_FIRST] ? {1'b0, ev_sq[20:16]} : square_remainder;
    for (int digit = 0; digit < 2; digit++) begin
      {mean_digits[1 - digit], mean_partial[digit + 1]} =
          divide_step(mean_partial[digit], mean_bits[1 - digit], samples);
      {square_digits[1 - digit], square_partial[digit + 1]} =
          divide_step(square_partial[digit], square_bits[1 - digit], samples);
    end
  end

  always_ff @(posedge gclk) begin
    if (|step[STEP_MEAN_LAST:STEP_DIVIDE_FIRST]) begin
      mean_remainder <= mean_partial[2];
      mean_quotient  <= {mean_quotient[5:0], mean_digits};
    end
    if (|step[STEP_SQUARES_LAST:STEP_DIVIDE_FIRST]) begin
      square_remainder <= square_partial[2];
      square_quotient  <= {square_quotient[13:0], square_digits};
    end
  end

  // ==========================================================================
  // Mean, rounded towards minus infinity
  // ==========================================================================
  logic [8:0] mean_magnitude;
  logic       mean_inexact;

  assign mean_inexact   = (sum_magnitude[1:0] != 2'b00) | (mean_remainder != 6'd0);
  assign mean_magnitude = {1'b0, mean_quotient} + {8'd0, mean_inexact};

  always_ff @(posedge gclk) begin
    if (step[STEP_MEAN]) begin
      mean <= ev_sum[15] ? 8'(-mean_magnitude) : mean_quotient;
    end
  end

  // ==========================================================================
  // Variance and integer square root
  // ==========================================================================
  logic [15:0] variance;
  logic [14:0] new_square;

  always_ff @(posedge gclk) begin
    if (step[STEP_VARIANCE]) begin
      if (square_quotient >= mean_square) begin
        variance <= square_quotient - mean_square;
      end else begin
        variance <= 16'd0;
      end
    end
    if (step[STEP_NEW_SQUARE]) begin
      new_square <= new_square_product;
    end
  end

  function automatic logic [17:0] root_step(input logic [9:0] partial, input logic [7:0] root,
                                            input logic [1:0] next_bits);
    logic [11:0] shifted;
    logic        borrow;
    logic [11:0] trial;
    shifted         = {partial, next_bits};
    {borrow, trial} = {1'b0, shifted} - {3'b000, root, 2'b01};
    root_step       = {root[6:0], ~borrow, 10'(borrow ? shifted : trial)};
  endfunction

  logic [3:0] root_bits;
  logic [9:0] root_partial [3];
  logic [7:0] root_value [3];
  logic [9:0] root_remainder;
  logic [7:0] root;

  always_comb begin
    root_bits = 4'd0;
    for (int index = 0; index < 4; index++) begin
      root_bits = root_bits | ({4{step[STEP_ROOT_FIRST + index]}} & variance[15 - 4 * index -: 4]);
    end
  end

  always_comb begin
    if (step[STEP_ROOT_FIRST]) begin
      root_partial[0] = 10'd0;
      root_value[0]   = 8'd0;
    end else begin
      root_partial[0] = root_remainder;
      root_value[0]   = root;
    end
    {root_value[1], root_partial[1]} = root_step(root_partial[0], root_value[0], root_bits[3:2]);
    {root_value[2], root_partial[2]} = root_step(root_partial[1], root_value[1], root_bits[1:0]);
  end

  always_ff @(posedge gclk) begin
    if (|step[STEP_ROOT_LAST:STEP_ROOT_FIRST]) begin
      root_remainder <= root_partial[2];
      root           <= root_value[2];
    end
  end

  // ==========================================================================
  // Accumulator update
  // ==========================================================================
  logic open_sum;

  assign open_sum = (dwell < 8'd64);

  always_comb begin
    if (boundary) begin
      ev_sum_next = 16'(z);
      ev_sq_next  = 21'(new_square);
      dwell_next  = 8'd1;
    end else begin
      ev_sum_next = open_sum ? ev_sum + 16'(z) : ev_sum;
      ev_sq_next  = open_sum ? ev_sq + 21'(new_square) : ev_sq;
      dwell_next  = (dwell == 8'd255) ? 8'd255 : dwell + 8'd1;
    end
  end

  // ==========================================================================
  // Closed event, open-pore event and unblock
  // ==========================================================================
  logic decide;
  logic open_pore;
  logic classified;
  logic unblock;

  assign decide     = step[STEP_DECIDE] & decision_enable;
  assign open_pore  = (mean > open_level);
  assign classified = decide & boundary & ~open_pore;
  // An open event past its limit asks again at each of its samples unless an
  // unblock of the channel still waits in the reject queue, so a request that
  // the queue dropped or that a clear decision-enable discarded is made again.
  assign unblock    = decide & ~boundary & (dwell_limit != 8'd0) & (dwell_limit != 8'd255)
                    & (dwell >= dwell_limit) & ~unblock_waiting;

  assign count_write     = classified & ~queue_full;
  assign evt_channel     = channel;
  assign evt_mean        = mean;
  assign evt_dev         = root[7] ? 8'd127 : root;
  assign evt_dwell       = dwell[7] ? 8'd127 : dwell;
  assign evt_score       = score;
  assign evt_count       = (count == 7'd127) ? 7'd127 : count + 7'd1;
  assign unblock_channel = channel;
  assign open_channel    = channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid         <= 1'b0;
      cnt_event         <= 1'b0;
      cnt_event_dropped <= 1'b0;
      unblock_valid     <= 1'b0;
      cnt_unblock       <= 1'b0;
      open_valid        <= 1'b0;
      cnt_open          <= 1'b0;
    end else begin
      evt_valid         <= classified & ~queue_full;
      cnt_event         <= classified & ~queue_full;
      cnt_event_dropped <= classified & queue_full;
      unblock_valid     <= unblock;
      cnt_unblock       <= unblock;
      open_valid        <= decide & boundary & open_pore;
      cnt_open          <= decide & boundary & open_pore;
    end
  end

endmodule
