// ============================================================================
// ase_merge_path.sv : north band stages and record assembly of one partition
// ============================================================================
module ase_merge_path (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // partition outputs
    input  logic        rej_valid,
    input  logic [6:0]  rej_channel,
    input  logic [1:0]  rej_action,
    output logic        rej_ready,
    input  logic        rec_valid,
    input  logic [15:0] rec_data,
    output logic        rec_ready,

    // arbiter side
    input  logic        rej_pins_free,
    output logic        request_valid,
    output logic [6:0]  request_channel,
    output logic [1:0]  request_action,
    input  logic        request_pop,
    output logic        record_valid,
    output logic [63:0] record_data,
    input  logic        record_pop
);

  localparam int STAGES = 3;

  // ==========================================================================
  // Reject request stages
  // ==========================================================================
  // The partition hands on a request only while none of its own is in the
  // stages and the pins were free two cycles before, so a stall of rej_ready
  // traps at most one request of this partition here. Every later one waits
  // in the partition's queue, which keeps the newest. The ready seen by the
  // partition is a register, and it falls in the cycle after a request is
  // taken.
  logic [STAGES-1:0]      rej_stage_valid;
  logic [STAGES-1:0]      rej_stage_load;
  logic [STAGES-1:0][8:0] rej_stage;
  logic                   rej_take;

  assign rej_take = rej_valid & rej_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rej_ready <= 1'b0;
    end else begin
      rej_ready <= rej_pins_free & ~|rej_stage_valid & ~rej_take;
    end
  end

  for (genvar k = 0; k < STAGES; k++) begin : g_rej_stage
    logic       in_valid;
    logic [8:0] in_data;
    logic       unload;
    logic       stage_clk;
    logic [8:0] stage_data;

    if (k == 0) begin : g_first
      assign in_valid = rej_take;
      assign in_data  = {rej_channel, rej_action};
    end else begin : g_next
      assign in_valid = rej_stage_valid[k-1];
      assign in_data  = rej_stage[k-1];
    end

    if (k == STAGES - 1) begin : g_last
      assign unload = request_pop;
    end else begin : g_next_load
      assign unload = rej_stage_load[k+1];
    end

    assign rej_stage_load[k] = in_valid & ~rej_stage_valid[k];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rej_stage_valid[k] <= 1'b0;
      end else if (rej_stage_load[k]) begin
        rej_stage_valid[k] <= 1'b1;
      end else if (unload) begin
        rej_stage_valid[k] <= 1'b0;
      end
    end

    ase_clock_gate u_gate (
        .clk         (clk),
        .enable      (rej_stage_load[k]),
        .test_enable (test_mode),
        .gclk        (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_data <= in_data;
    end

    assign rej_stage[k] = stage_data;
  end

  assign request_valid   = rej_stage_valid[STAGES-1];
  assign request_channel = rej_stage[STAGES-1][8:2];
  assign request_action  = rej_stage[STAGES-1][1:0];

  // ==========================================================================
  // Record beat stages
  // ==========================================================================
  logic [STAGES-1:0]       rec_main_valid;
  logic [STAGES-1:0]       rec_skid_valid;
  logic [STAGES-1:0][15:0] rec_main;
  logic                    beat_ready;

  for (genvar k = 0; k < STAGES; k++) begin : g_rec_stage
    logic        in_valid;
    logic [15:0] in_data;
    logic        out_ready;
    logic        main_take;
    logic        main_load;
    logic        skid_load;
    logic        main_clk;
    logic        skid_clk;
    logic [15:0] main_data;
    logic [15:0] skid_data;

    if (k == 0) begin : g_first
      assign in_valid = rec_valid;
      assign in_data  = rec_data;
    end else begin : g_next
      assign in_valid = rec_main_valid[k-1];
      assign in_data  = rec_main[k-1];
    end

    if (k == STAGES - 1) begin : g_last
      assign out_ready = beat_ready;
    end else begin : g_next_ready
      assign out_ready = ~rec_skid_valid[k+1];
    end

    assign main_take = out_ready | ~rec_main_valid[k];
    assign main_load = main_take & (rec_skid_valid[k] | in_valid);
    assign skid_load = ~main_take & in_valid & ~rec_skid_valid[k];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rec_main_valid[k] <= 1'b0;
        rec_skid_valid[k] <= 1'b0;
      end else if (main_take) begin
        rec_main_valid[k] <= rec_skid_valid[k] | in_valid;
        rec_skid_valid[k] <= 1'b0;
      end else if (skid_load) begin
        rec_skid_valid[k] <= 1'b1;
      end
    end

    ase_clock_gate u_main_gate (
        .clk         (clk),
        .enable      (main_load),
        .test_enable (test_mode),
        .gclk        (main_clk)
    );

    ase_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (test_mode),
        .gclk        (skid_clk)
    );

    always_ff @(posedge main_clk) begin
      main_data <= rec_skid_valid[k] ? skid_data : in_data;
    end

    always_ff @(posedge skid_clk) begin
      skid_data <= in_data;
    end

    assign rec_main[k] = main_data;
  end

  assign rec_ready = ~rec_skid_valid[0];

  // ==========================================================================
  // Record assembly
  // ==========================================================================
  // The first three beats are held here, and the fourth stays in the last
  // stage until the record is taken.
  logic [1:0]       beat_count;
  logic             beat_take;
  logic [2:0][15:0] low_beats;

  assign beat_ready   = (beat_count != 2'd3) | record_pop;
  assign beat_take    = rec_main_valid[STAGES-1] & beat_ready;
  assign record_valid = rec_main_valid[STAGES-1] & (beat_count == 2'd3);
  assign record_data  = {rec_main[STAGES-1], low_beats[2], low_beats[1], low_beats[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
    end else if (beat_take) begin
      beat_count <= beat_count + 2'd1;
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_beat
    logic        beat_clk;
    logic [15:0] beat_data;

    ase_clock_gate u_gate (
        .clk         (clk),
        .enable      (beat_take & (beat_count == 2'(b))),
        .test_enable (test_mode),
        .gclk        (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_data <= rec_main[STAGES-1];
    end

    assign low_beats[b] = beat_data;
  end

endmodule
