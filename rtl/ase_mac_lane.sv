// ============================================================================
// ase_mac_lane.sv : signed 8x8 multiply-accumulate lane
// ============================================================================
module ase_mac_lane #(
    parameter  int MAC_LANES = 8,
    localparam int UNITS     = 8 / MAC_LANES
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    // operands, one byte per unit of the lane
    input  logic [UNITS*8-1:0]   weight,
    input  logic [UNITS*8-1:0]   state,
    input  logic [UNITS*8-1:0]   candidate,
    input  logic [UNITS*8-1:0]   gate,
    input  logic [UNITS*8-1:0]   result,
    input  logic [7:0]           operand,

    // multiply stage
    input  logic                 mul_valid,
    input  logic                 mul_phase,
    input  logic [1:0]           mul_a_select,
    input  logic [1:0]           mul_b_select,

    // bias capture from the weight read
    input  logic                 bias_load,
    input  logic [UNITS-1:0]     bias_zero,

    // accumulate controls, given in the multiply stage
    input  logic                 mul_first,
    input  logic                 mul_init_candidate,
    input  logic                 mul_subtract,

    output logic [UNITS*24-1:0]  acc,
    output logic [UNITS*8-1:0]   sigmoid
);

  // ==========================================================================
  // Operand selects
  // ==========================================================================
  localparam logic [1:0] A_WEIGHT    = 2'd0;
  localparam logic [1:0] A_STATE     = 2'd1;
  localparam logic [1:0] A_CANDIDATE = 2'd2;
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
        .test_enable (scan_en),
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
      .test_enable (scan_en),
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
      .enable      (bias_load),
      .test_enable (scan_en),
      .gclk        (bias_clk)
  );

  for (genvar v = 0; v < UNITS; v++) begin : g_bias
    always_ff @(posedge bias_clk) begin
      bias[v] <= bias_zero[v] ? 8'd0 : weight[8*v +: 8];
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

  for (genvar v = 0; v < UNITS; v++) begin : g_acc
    logic        acc_clk;
    logic        acc_enable;
    logic [7:0]  init_byte;
    logic [23:0] acc_base;
    logic [23:0] acc_value;
    logic [13:0] sigmoid_sum;

    assign acc_enable = acc_valid & (acc_phase == 1'(v));
    assign init_byte  = acc_init_candidate ? candidate[8*v +: 8] : bias[v];
    assign acc_base   = acc_first ? {{9{init_byte[7]}}, init_byte, 7'd0} : acc_value;

    ase_clock_gate u_acc_gate (
        .clk         (clk),
        .enable      (acc_enable),
        .test_enable (scan_en),
        .gclk        (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      acc_value <= acc_base + product_term + {23'd0, acc_subtract};
    end

    assign acc[24*v +: 24] = acc_value;

    // hsig: clamp((acc >>> 7) + 64, 0, 128); the accumulator never leaves 20 bits
    assign sigmoid_sum = {acc_value[19], acc_value[19:7]} + 14'sd64;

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
