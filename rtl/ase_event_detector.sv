// ============================================================================
// ase_event_detector.sv : window t-test and the shared multiplier
// ============================================================================
module ase_event_detector (
    input  logic               clk,
    input  logic [20:0]        step,

    input  logic [63:0]        a_rdata,
    input  logic signed [9:0]  z_next,
    input  logic               window_full,

    input  logic [7:0]         detect_threshold,
    input  logic [15:0]        var_floor,

    // operands of the other units
    input  logic signed [13:0] calib_difference,
    input  logic [9:0]         calib_gain,
    input  logic signed [7:0]  mean,

    // products
    output logic signed [27:0] product,
    output logic [14:0]        second_square,

    output logic [3:0]         window_ptr,
    output logic               boundary
);

  // Operand loads. The lanes take an operand one step after its load, and
  // the product can be read two steps later.
  localparam int STEP_B_EVEN         = 3;
  localparam int STEP_PAIR_FIRST     = 4;
  localparam int STEP_PAIR_LAST      = 9;
  localparam int STEP_MEAN           = 10;
  localparam int STEP_NEW            = 12;
  localparam int STEP_TOTAL          = 13;
  localparam int STEP_DIFFERENCE     = 14;
  localparam int STEP_THRESHOLD      = 17;

  // Sums and test
  localparam int STEP_SQUARES_FIRST  = 7;
  localparam int STEP_SQUARES_LAST   = 12;
  localparam int STEP_SQUARE_NEW     = 15;
  localparam int STEP_VARIANCE       = 16;
  localparam int STEP_VARIANCE_LAST  = 17;
  localparam int STEP_TEST           = 19;

  // ==========================================================================
  // Window pairs
  // ==========================================================================
  // The A output register holds the even word until the odd read lands in
  // step 7, so the entries are taken from it two at a time, pair p in step
  // 4 + p.
  logic        pair_step;
  logic [19:0] pair_bits;
  logic [3:0]  next_entry;

  assign pair_step = |step[STEP_PAIR_LAST:STEP_PAIR_FIRST];

  always_comb begin
    pair_bits  = 20'd0;
    next_entry = 4'd0;
    for (int pair = 0; pair < 6; pair++) begin
      pair_bits  = pair_bits | ({20{step[STEP_PAIR_FIRST + pair]}} & a_rdata[20 * (pair % 3) +: 20]);
      next_entry = next_entry | ({4{step[STEP_PAIR_FIRST - 1 + pair]}} & 4'(2 * pair));
    end
  end

  always_ff @(posedge clk) begin
    if (step[STEP_B_EVEN]) begin
      window_ptr <= a_rdata[63:60];
    end
  end

  // Entry e is k = (ptr - e) mod 12 samples old. The entry that the new
  // sample replaces (k = 0) is forced to zero, k = 1 to 5 join the newer
  // window and k = 6 to 11 form the older one. The flags of a pair are
  // registered a step ahead of it.
  function automatic logic [1:0] membership(input logic [3:0] ptr, input logic [3:0] entry);
    logic [3:0] back;
    back       = (ptr >= entry) ? ptr - entry : ptr + 4'd12 - entry;
    membership = {back >= 4'd6, back != 4'd0};
  endfunction

  logic [3:0]        ptr_now;
  logic [1:0]        member_first;
  logic [1:0]        member_second;
  logic signed [9:0] entry_first;
  logic signed [9:0] entry_second;

  assign ptr_now = step[STEP_B_EVEN] ? a_rdata[63:60] : window_ptr;

  always_ff @(posedge clk) begin
    member_first  <= membership(ptr_now, next_entry);
    member_second <= membership(ptr_now, next_entry + 4'd1);
  end

  assign entry_first   = member_first[0] ? $signed(pair_bits[9:0]) : 10'sd0;
  assign entry_second  = member_second[0] ? $signed(pair_bits[19:10]) : 10'sd0;

  // ==========================================================================
  // Multiplier operands
  // ==========================================================================
  // Each lane is a 14 x 10 signed multiplier. A full product spreads one
  // 14 x 14 product over both lanes (b[6:0] and b[13:7]), a square pair
  // gives each lane one 10-bit square, and the threshold product takes W in
  // two 13-bit halves, one on each lane.
  logic signed [13:0] total;
  logic signed [13:0] difference;
  logic [25:0]        squares;
  logic [25:0]        weight_next;
  logic               full_next;
  logic signed [13:0] full_a;
  logic signed [13:0] full_b;
  logic signed [9:0]  square_first;
  logic signed [9:0]  square_second;
  logic signed [9:0]  z_quarter;
  logic signed [13:0] lane_a [2];
  logic signed [9:0]  lane_b [2];
  logic               full;

  assign full_next = step[STEP_B_EVEN] | step[STEP_TOTAL] | step[STEP_DIFFERENCE];
  assign z_quarter = z_next >>> 2;

  always_comb begin
    full_a = ({14{step[STEP_B_EVEN]}} & calib_difference)
           | ({14{step[STEP_TOTAL]}} & total)
           | ({14{step[STEP_DIFFERENCE]}} & difference);
    full_b = ({14{step[STEP_B_EVEN]}} & $signed({4'd0, calib_gain}))
           | ({14{step[STEP_TOTAL]}} & total)
           | ({14{step[STEP_DIFFERENCE]}} & difference);

    square_first  = ({10{pair_step}} & entry_first)
                  | ({10{step[STEP_MEAN]}} & 10'(mean))
                  | ({10{step[STEP_NEW]}} & z_next);
    square_second = ({10{pair_step}} & entry_second)
                  | ({10{step[STEP_NEW]}} & z_quarter);
  end

  always_ff @(posedge clk) begin
    full <= full_next;
    if (full_next) begin
      lane_a[0] <= full_a;
      lane_b[0] <= $signed({3'b000, full_b[6:0]});
      lane_a[1] <= full_a;
      lane_b[1] <= 10'($signed(full_b[13:7]));
    end else if (step[STEP_THRESHOLD]) begin
      lane_a[0] <= $signed({1'b0, weight_next[12:0]});
      lane_b[0] <= $signed({2'b00, detect_threshold});
      lane_a[1] <= $signed({1'b0, weight_next[25:13]});
      lane_b[1] <= $signed({2'b00, detect_threshold});
    end else begin
      lane_a[0] <= 14'(square_first);
      lane_b[0] <= square_first;
      lane_a[1] <= 14'(square_second);
      lane_b[1] <= square_second;
    end
  end

  // ==========================================================================
  // Multiplier lanes
  // ==========================================================================
  // Radix-4 Booth: five rows of 0, +-a or +-2a, which the synthesis maps
  // smaller and faster than the plain array of the product operator
  function automatic logic signed [23:0] booth_product(input logic signed [13:0] a,
                                                       input logic signed [9:0] b);
    logic [10:0]        digits;
    logic signed [15:0] row;
    booth_product = 24'sd0;
    digits        = {b, 1'b0};
    for (int index = 0; index < 5; index++) begin
      case (digits[2 * index +: 3])
        3'b001, 3'b010: row = 16'(a);
        3'b011:         row = 16'(a) <<< 1;
        3'b100:         row = -(16'(a) <<< 1);
        3'b101, 3'b110: row = -16'(a);
        default:        row = 16'sd0;
      endcase
      booth_product = booth_product + (24'(row) <<< (2 * index));
    end
  endfunction

  logic signed [23:0] lane_product [2];
  logic signed [19:0] square_high;
  logic               full_q;

  always_ff @(posedge clk) begin
    full_q          <= full;
    lane_product[0] <= booth_product(lane_a[0], lane_b[0]);
    lane_product[1] <= booth_product(lane_a[1], lane_b[1]);
  end

  always_ff @(posedge clk) begin
    if (full_q) begin
      product <= 28'(lane_product[0]) + (28'(lane_product[1]) <<< 7);
    end else begin
      product <= 28'(lane_product[0]);
    end
    square_high <= lane_product[1][19:0];
  end

  assign second_square = square_high[14:0];

  // ==========================================================================
  // Window sums
  // ==========================================================================
  // T = S1 + S2 and D = S2 - S1 over the twelve samples, Q = sum of squares.
  // The register of Q goes on to hold W.
  logic signed [13:0] total_add;
  logic signed [13:0] difference_add;
  logic [15:0]        floor_value;

  assign floor_value = (var_floor == 16'd0) ? 16'd1 : var_floor;

  always_comb begin
    total_add      = 14'(square_first) + 14'(square_second);
    difference_add = (member_first[1] ? -14'(entry_first) : 14'(entry_first))
                   + (member_second[1] ? -14'(entry_second) : 14'(entry_second));
  end

  always_ff @(posedge clk) begin
    if (step[STEP_PAIR_FIRST]) begin
      total      <= total_add;
      difference <= difference_add;
    end else if (pair_step) begin
      total      <= total + total_add;
      difference <= difference + difference_add;
    end else if (step[STEP_NEW]) begin
      total      <= total + 14'(z_next);
      difference <= difference + 14'(z_next);
    end
  end

  // Selects of the Q register, registered a step ahead to keep the step
  // decode out of its adder
  logic squares_first;
  logic squares_pair;
  logic squares_new;
  logic squares_weight;

  always_ff @(posedge clk) begin
    squares_first  <= step[STEP_SQUARES_FIRST - 1];
    squares_pair   <= |step[STEP_SQUARES_LAST - 1:STEP_SQUARES_FIRST];
    squares_new    <= step[STEP_SQUARE_NEW - 1];
    squares_weight <= step[STEP_VARIANCE - 1];
  end

  always_ff @(posedge clk) begin
    if (squares_first) begin
      squares <= 26'(product[19:0]) + 26'(square_high);
    end else if (squares_pair) begin
      squares <= squares + 26'(product[19:0]) + 26'(square_high);
    end else if (squares_new) begin
      squares <= squares + 26'(product[19:0]);
    end else if (squares_weight) begin
      squares <= 26'({squares, 3'b000}) + 26'({squares, 2'b00}) + 26'({floor_value, 1'b0})
               - 26'(product);
    end
  end

  // ==========================================================================
  // Variance and t-test
  // ==========================================================================
  // With W = 12 Q - T^2 - D^2 + 2 vfloor = 2 (V + vfloor), the test
  // 6 D^2 >= thr (V + vfloor) becomes 12 D^2 >= thr W. W lies in 2 to
  // 2^26 - 1, so it is kept modulo 2^26. The lanes give thr W as
  // low + (high << 13), and the test reads them before the final adder.
  logic [28:0]        margin;
  logic signed [29:0] margin_low;
  logic signed [16:0] margin_high;

  assign margin_low  = $signed({1'b0, margin}) - 30'(lane_product[0]);
  assign margin_high = 17'(margin_low >>> 13);

  assign weight_next = squares - 26'(product);

  always_ff @(posedge clk) begin
    if (step[STEP_VARIANCE_LAST]) begin
      margin <= 29'({product[25:0], 3'b000}) + 29'({product[25:0], 2'b00});
    end
  end

  always_ff @(posedge clk) begin
    if (step[STEP_TEST]) begin
      boundary <= window_full & (24'(margin_high) >= lane_product[1]);
    end
  end

endmodule
