// ============================================================================
// ase_event_detector.sv : windowed t-test for event boundaries
// ============================================================================
module ase_event_detector (
    input  logic              clk,
    input  logic [4:0]        phase,

    input  logic [63:0]       a_rdata,
    input  logic signed [9:0] z,
    input  logic              window_full,

    input  logic [7:0]        detect_threshold,
    input  logic [15:0]       var_floor,

    output logic [3:0]        window_ptr,
    output logic              boundary
);

  localparam logic [4:0] PHASE_A_EVEN     = 5'd3;
  localparam logic [4:0] PHASE_A_ODD      = 5'd4;
  localparam logic [4:0] PHASE_PAIR_FIRST = 5'd4;
  localparam logic [4:0] PHASE_PAIR_LAST  = 5'd9;
  localparam logic [4:0] PHASE_SUM_FIRST  = 5'd5;
  localparam logic [4:0] PHASE_OLDER      = 5'd12;
  localparam logic [4:0] PHASE_NEWER      = 5'd13;
  localparam logic [4:0] PHASE_VARIANCE   = 5'd14;

  // ==========================================================================
  // Window entries, two a cycle
  // ==========================================================================
  // Entries 0 to 5 load in phase 3 and entries 6 to 11 in phase 4 while the
  // register shifts down by two, so the pair in slots 0 and 1 is always next.
  logic signed [9:0] slot [10];

  always_ff @(posedge clk) begin
    if (phase == PHASE_A_EVEN) begin
      window_ptr <= a_rdata[63:60];
    end
    for (int index = 0; index < 4; index++) begin
      slot[index] <= (phase == PHASE_A_EVEN) ? a_rdata[10*index +: 10] : slot[index + 2];
    end
    for (int index = 4; index < 6; index++) begin
      if (phase == PHASE_A_EVEN) begin
        slot[index] <= a_rdata[10*index +: 10];
      end else if (phase == PHASE_A_ODD) begin
        slot[index] <= a_rdata[10*(index - 4) +: 10];
      end else begin
        slot[index] <= slot[index + 2];
      end
    end
    for (int index = 6; index < 8; index++) begin
      slot[index] <= (phase == PHASE_A_ODD) ? a_rdata[10*(index - 4) +: 10] : slot[index + 2];
    end
    for (int index = 8; index < 10; index++) begin
      slot[index] <= a_rdata[10*(index - 4) +: 10];
    end
  end

  // ==========================================================================
  // Window membership
  // ==========================================================================
  // Entry e holds the sample k = (ptr - e) mod 12 places back. k = 0 is the
  // entry that the new sample replaces, 1 to 5 join it in the newer window,
  // and 6 to 11 form the older window.
  function automatic logic [1:0] membership(input logic [3:0] ptr, input logic [3:0] entry);
    logic [3:0] back;
    back = (ptr >= entry) ? ptr - entry : ptr + 4'd12 - entry;
    membership = {back >= 4'd6, back >= 4'd1 && back <= 4'd5};
  endfunction

  logic       pair_active;
  logic [3:0] pair_entry;
  logic [1:0] member_first;
  logic [1:0] member_second;

  assign pair_active   = (phase >= PHASE_PAIR_FIRST) && (phase <= PHASE_PAIR_LAST);
  assign pair_entry    = 4'((phase - PHASE_PAIR_FIRST) << 1);
  assign member_first  = pair_active ? membership(window_ptr, pair_entry) : 2'b00;
  assign member_second = pair_active ? membership(window_ptr, pair_entry + 4'd1) : 2'b00;

  // ==========================================================================
  // Squarers
  // ==========================================================================
  // The small squarer takes the first entry of each pair and later z. The
  // wide one takes the second entry, then S1, S2 and D in turn.
  logic signed [12:0] older_sum;
  logic signed [12:0] newer_partial;
  logic signed [12:0] newer_sum;
  logic signed [13:0] difference;

  logic signed [9:0]  square_a_in;
  logic signed [13:0] square_w_in;
  logic [18:0]        square_a;
  logic [25:0]        square_w;
  logic signed [9:0]  value_first;
  logic signed [9:0]  value_second;
  logic [1:0]         flags_first;
  logic [1:0]         flags_second;

  always_comb begin
    square_a_in = (phase > PHASE_PAIR_LAST) ? z : slot[0];
    if (phase <= PHASE_PAIR_LAST) begin
      square_w_in = 14'(slot[1]);
    end else if (phase <= PHASE_OLDER) begin
      square_w_in = 14'(older_sum);
    end else if (phase == PHASE_NEWER) begin
      square_w_in = 14'(newer_sum);
    end else begin
      square_w_in = difference;
    end
  end

  always_ff @(posedge clk) begin
    square_a     <= 19'(square_a_in) * 19'(square_a_in);
    square_w     <= 26'(square_w_in) * 26'(square_w_in);
    value_first  <= slot[0];
    value_second <= slot[1];
    flags_first  <= member_first;
    flags_second <= member_second;
  end

  // ==========================================================================
  // Window sums
  // ==========================================================================
  logic               sum_first;
  logic signed [12:0] older_add;
  logic signed [12:0] newer_add;
  logic [21:0]        squares_add;
  logic [21:0]        squares_sum;

  assign sum_first = (phase == PHASE_SUM_FIRST);

  always_comb begin
    older_add   = (flags_first[1] ? 13'(value_first) : 13'sd0)
                + (flags_second[1] ? 13'(value_second) : 13'sd0);
    newer_add   = (flags_first[0] ? 13'(value_first) : 13'sd0)
                + (flags_second[0] ? 13'(value_second) : 13'sd0);
    squares_add = ((flags_first != 2'b00) ? 22'(square_a) : 22'd0)
                + ((flags_second != 2'b00) ? 22'(square_w[18:0]) : 22'd0);
  end

  always_ff @(posedge clk) begin
    older_sum     <= (sum_first ? 13'sd0 : older_sum) + older_add;
    newer_partial <= (sum_first ? 13'sd0 : newer_partial) + newer_add;
    squares_sum   <= (sum_first ? 22'd0 : squares_sum) + squares_add;
  end

  // ==========================================================================
  // Variance and t-test
  // ==========================================================================
  // V + vfloor = 6*(Q1 + Q2) - S1^2 - S2^2 + vfloor, with the part that does
  // not depend on the new sample formed first. The partial value is kept
  // modulo 2^25, which is exact because the final sum lies in 1 to 2^25 - 1.
  logic [15:0]        floor_value;
  logic [24:0]        known;
  logic [24:0]        variance;
  logic [24:0]        variance_next;
  logic [32:0]        threshold_product;
  logic [27:0]        step_term;

  assign floor_value   = (var_floor == 16'd0) ? 16'd1 : var_floor;
  assign variance_next = known + 25'({square_a, 2'b00}) + 25'({square_a, 1'b0})
                       - 25'(square_w);
  assign step_term     = 28'({square_w, 2'b00}) + 28'({square_w, 1'b0});

  always_ff @(posedge clk) begin
    newer_sum  <= newer_partial + 13'(z);
    difference <= 14'(newer_sum) - 14'(older_sum);
    known      <= 25'({squares_sum, 2'b00}) + 25'({squares_sum, 1'b0}) - 25'(square_w)
                + 25'(floor_value);
    if (phase == PHASE_VARIANCE) begin
      variance <= variance_next;
    end
    threshold_product <= 33'(detect_threshold) * 33'(variance);
    boundary          <= window_full & (33'(step_term) >= threshold_product);
  end

endmodule
