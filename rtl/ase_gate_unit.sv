// ============================================================================
// ase_gate_unit.sv : serial candidate and state update, one unit a cycle
// ============================================================================
module ase_gate_unit (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    input  logic         start,
    input  logic [1:0]   start_kind,

    // per-unit values of the current unit group
    input  logic [63:0]  gates,
    input  logic [95:0]  input_terms,
    input  logic [119:0] hidden_terms,
    input  logic [63:0]  candidates,
    input  logic [63:0]  states,

    output logic         write_valid,
    output logic [1:0]   write_kind,
    output logic [2:0]   write_index,
    output logic [7:0]   write_value
);

  // Kinds: n of unit group 0 or 1, and h' of unit group 0
  localparam logic [1:0] KIND_UPDATE = 2'd2;

  // ==========================================================================
  // Unit counter
  // ==========================================================================
  logic       run;
  logic [1:0] run_kind;
  logic [2:0] run_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run       <= 1'b0;
      run_kind  <= 2'd0;
      run_index <= 3'd0;
    end else if (start) begin
      run       <= 1'b1;
      run_kind  <= start_kind;
      run_index <= 3'd0;
    end else if (run) begin
      run       <= (run_index != 3'd7);
      run_index <= run_index + 3'd1;
    end
  end

  // ==========================================================================
  // Stage 1: operand select
  // ==========================================================================
  logic [7:0]  gate_value;
  logic [11:0] input_value;
  logic [14:0] hidden_value;
  logic [7:0]  candidate_value;
  logic [7:0]  state_value;
  logic [8:0]  difference;

  assign gate_value      = gates[8*run_index +: 8];
  assign input_value     = input_terms[12*run_index +: 12];
  assign hidden_value    = hidden_terms[15*run_index +: 15];
  assign candidate_value = candidates[8*run_index +: 8];
  assign state_value     = states[8*run_index +: 8];
  assign difference      = {state_value[7], state_value} - {candidate_value[7], candidate_value};

  logic        stage1_valid;
  logic [1:0]  stage1_kind;
  logic [2:0]  stage1_index;
  logic [7:0]  stage1_gate;
  logic [14:0] stage1_factor;
  logic [11:0] stage1_addend;
  logic        stage1_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= run;
    end
  end

  ase_clock_gate u_stage1_gate (
      .clk         (clk),
      .enable      (run),
      .test_enable (test_mode),
      .gclk        (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_kind  <= run_kind;
    stage1_index <= run_index;
    stage1_gate  <= gate_value;
    if (run_kind == KIND_UPDATE) begin
      stage1_factor <= {{6{difference[8]}}, difference};
      stage1_addend <= {{4{candidate_value[7]}}, candidate_value};
    end else begin
      stage1_factor <= hidden_value;
      stage1_addend <= input_value;
    end
  end

  // ==========================================================================
  // Stage 2: gate times factor
  // ==========================================================================
  logic        stage2_valid;
  logic [1:0]  stage2_kind;
  logic [2:0]  stage2_index;
  logic [15:0] product_shifted;
  logic [15:0] stage2_product;
  logic [11:0] stage2_addend;
  logic        stage2_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  ase_clock_gate u_stage2_gate (
      .clk         (clk),
      .enable      (stage1_valid),
      .test_enable (test_mode),
      .gclk        (stage2_clk)
  );

  // Only the product shifted right by 7 is kept
  assign product_shifted = 16'(23'($signed({1'b0, stage1_gate}) * $signed(stage1_factor)) >>> 7);

  always_ff @(posedge stage2_clk) begin
    stage2_kind    <= stage1_kind;
    stage2_index   <= stage1_index;
    stage2_product <= product_shifted;
    stage2_addend  <= stage1_addend;
  end

  // ==========================================================================
  // Stage 3: shift, add and clamp to [-127, 127]
  // ==========================================================================
  logic [15:0] sum;

  assign sum = {{4{stage2_addend[11]}}, stage2_addend} + stage2_product;

  always_comb begin
    if ($signed(sum) > 16'sd127) begin
      write_value = 8'sd127;
    end else if ($signed(sum) < -16'sd127) begin
      write_value = -8'sd127;
    end else begin
      write_value = sum[7:0];
    end
  end

  assign write_valid = stage2_valid;
  assign write_kind  = stage2_kind;
  assign write_index = stage2_index;

endmodule
