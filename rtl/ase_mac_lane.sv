// ============================================================================
// ase_mac_lane.sv : signed 8x8 multiply-accumulate lane
// ============================================================================
module ase_mac_lane #(
    parameter  int MAC_LANES = 8,
    localparam int UNITS     = 8 / MAC_LANES
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_mode,

    // operands, one byte per unit of the lane
    input  logic [UNITS*8-1:0]   weight,
    input  logic [UNITS*8-1:0]   state,
    input  logic [UNITS*8-1:0]   candidate,
    input  logic [UNITS*8-1:0]   gate,
    input  logic [UNITS*8-1:0]   result,
    input  logic [7:0]           operand,

    // operation controls, one cycle ahead of the multiply stage
    input  logic                 op_valid,
    input  logic                 op_phase,
    input  logic [1:0]           op_a_select,
    input  logic [1:0]           op_b_select,
    input  logic                 op_first,
    input  logic                 op_init_candidate,
    input  logic                 op_subtract,

    // bias capture from the weight read, one cycle ahead
    input  logic                 bias_load,
    input  logic [UNITS-1:0]     bias_zero,

    output logic [UNITS*24-1:0]  acc,
    output logic [UNITS*8-1:0]   sigmoid
);

  // ==========================================================================
  // Multiply stage controls
  // ==========================================================================
  // Every lane keeps its own copy, so that the shared controls cross the
  // classifier's zone with a whole cycle to spare. The copies are kept apart
  // in synthesis, which would otherwise merge them into one register, and the
  // selects are kept out of FSM extraction, which Yosys aborts on kept
  // registers.
  logic             mul_valid;
  logic             mul_phase;
  (* fsm_encoding = "none" *)
  logic [1:0]       mul_a_select;
  (* fsm_encoding = "none" *)
  logic [1:0]       mul_b_select;
  logic             mul_first;
  logic             mul_init_candidate;
  logic             mul_subtract;
  logic             mul_bias_load;
  logic [UNITS-1:0] mul_bias_zero;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid          <= 1'b0;
      mul_phase          <= 1'b0;
      mul_a_select       <= 2'd0;
      mul_b_select       <= 2'd0;
      mul_first          <= 1'b0;
      mul_init_candidate <= 1'b0;
      mul_subtract       <= 1'b0;
      mul_bias_load      <= 1'b0;
    end else begin
      mul_valid          <= op_valid;
      mul_phase          <= op_phase;
      mul_a_select       <= op_a_select;
      mul_b_select       <= op_b_select;
      mul_first          <= op_first;
      mul_init_candidate <= op_init_candidate;
      mul_subtract       <= op_subtract;
      mul_bias_load      <= bias_load;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_bias_zero <= '0;
    end else begin
      mul_bias_zero <= bias_zero;
    end
  end

  // ==========================================================================
  // Operand selects
  // ==========================================================================
  localparam logic [1:0] A_WEIGHT    = 2'd0;
  localparam logic [1:0] A_STATE     = 2'd1;
  localparam logic [1:0] A_CANDIDATE = 2'd2;
  localparam logic [1:0] A_ZERO      = 2'd3;
  localparam logic [1:0] B_GATE      = 2'd1;
  localparam logic [1:0] B_RESULT    = 2'd2;

  logic [7:0] weight_byte;
  logic [7:0] state_byte;
  logic [7:0] candidate_byte;
  logic [7:0] gate_byte;
  logic [7:0] result_byte;
  logic [7:0] mul_a;
  logic [7:0] mul_b;
  logic       mul_scale;
  logic [15:0] product_next;
  logic [15:0] product;

  // Unit select for the multiply stage
  if (UNITS == 1) begin : g_one_unit
    assign weight_byte    = weight;
    assign state_byte     = state;
    assign candidate_byte = candidate;
    assign gate_byte      = gate;
    assign result_byte    = result;
  end else begin : g_two_units
    logic [7:0] weight_hold;
    logic       hold_clk;
    logic       hold_load;

    // Second weight byte kept for the odd phase, so W can read a bias word in between
    assign hold_load = mul_valid & ~mul_phase & (mul_a_select == A_WEIGHT);

    ase_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold_load),
        .test_enable (test_mode),
        .gclk        (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      weight_hold <= weight[15:8];
    end

    assign weight_byte    = mul_phase ? weight_hold      : weight[7:0];
    assign state_byte     = mul_phase ? state[15:8]      : state[7:0];
    assign candidate_byte = mul_phase ? candidate[15:8]  : candidate[7:0];
    assign gate_byte      = mul_phase ? gate[15:8]       : gate[7:0];
    assign result_byte    = mul_phase ? result[15:8]     : result[7:0];
  end

  always_comb begin
    case (mul_a_select)
      A_STATE:     mul_a = state_byte;
      A_CANDIDATE: mul_a = candidate_byte;
      A_ZERO:      mul_a = 8'd0;
      default:     mul_a = weight_byte;
    endcase
  end

  always_comb begin
    case (mul_b_select)
      B_GATE:   mul_b = gate_byte;
      B_RESULT: mul_b = result_byte;
      default:  mul_b = operand;
    endcase
  end

  // A gate of 128 (1.0) does not fit the signed multiplier and becomes a shift
  assign mul_scale = (mul_b_select == B_GATE) & gate_byte[7];

  // ==========================================================================
  // Multiply stage
  // ==========================================================================
  logic product_clk;

  always_comb begin
    if (mul_scale) begin
      product_next = {mul_a[7], mul_a, 7'd0};
    end else begin
      product_next = 16'($signed(mul_a) * $signed(mul_b));
    end
  end

  ase_clock_gate u_product_gate (
      .clk         (clk),
      .enable      (mul_valid),
      .test_enable (test_mode),
      .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= product_next;
  end

  // ==========================================================================
  // Bias registers
  // ==========================================================================
  logic       bias_clk;
  logic [7:0] bias [UNITS];

  ase_clock_gate u_bias_gate (
      .clk         (clk),
      .enable      (mul_bias_load),
      .test_enable (test_mode),
      .gclk        (bias_clk)
  );

  for (genvar v = 0; v < UNITS; v++) begin : g_bias
    always_ff @(posedge bias_clk) begin
      bias[v] <= mul_bias_zero[v] ? 8'd0 : weight[8*v +: 8];
    end
  end

  // ==========================================================================
  // Accumulate stage
  // ==========================================================================
  // Each lane keeps its own copy of the controls, so no decode or long net
  // sits in front of the 24-bit adder.
  logic        acc_valid;
  logic        acc_phase;
  logic        acc_first;
  logic        acc_init_candidate;
  logic        acc_subtract;
  logic [23:0] product_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= mul_valid;
    end
  end

  always_ff @(posedge product_clk) begin
    acc_phase          <= mul_phase;
    acc_first          <= mul_first;
    acc_init_candidate <= mul_init_candidate;
    acc_subtract       <= mul_subtract;
  end

  // Subtraction adds the one's complement and a carry in
  assign product_term = {{8{product[15]}}, product} ^ {24{acc_subtract}};

  // One adder serves the units of the lane, which accumulate in turn
  logic [23:0] acc_current;
  logic [7:0]  init_candidate;
  logic [7:0]  init_bias;
  logic [7:0]  init_byte;
  logic [23:0] acc_base;
  logic [23:0] acc_sum;

  if (UNITS == 1) begin : g_one_acc
    assign acc_current    = acc;
    assign init_candidate = candidate;
    assign init_bias      = bias[0];
  end else begin : g_two_accs
    assign acc_current    = acc_phase ? acc[47:24]      : acc[23:0];
    assign init_candidate = acc_phase ? candidate[15:8] : candidate[7:0];
    assign init_bias      = acc_phase ? bias[1]         : bias[0];
  end

  assign init_byte = acc_init_candidate ? init_candidate : init_bias;
  assign acc_base  = acc_first ? {{9{init_byte[7]}}, init_byte, 7'd0} : acc_current;
  assign acc_sum   = acc_base + product_term + {23'd0, acc_subtract};

  for (genvar v = 0; v < UNITS; v++) begin : g_acc
    logic        acc_clk;
    logic [23:0] value;
    logic [13:0] sigmoid_sum;

    ase_clock_gate u_acc_gate (
        .clk         (clk),
        .enable      (acc_valid & (acc_phase == 1'(v))),
        .test_enable (test_mode),
        .gclk        (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      value <= acc_sum;
    end

    assign acc[24*v +: 24] = value;

    // hsig: clamp((acc >>> 7) + 64, 0, 128); the accumulator never leaves 20 bits
    assign sigmoid_sum = {value[19], value[19:7]} + 14'sd64;

    always_comb begin
      if (sigmoid_sum[13]) begin
        sigmoid[8*v +: 8] = 8'd0;
      end else if (sigmoid_sum[12:0] > 13'd128) begin
        sigmoid[8*v +: 8] = 8'd128;
      end else begin
        sigmoid[8*v +: 8] = sigmoid_sum[7:0];
      end
    end
  end

endmodule
