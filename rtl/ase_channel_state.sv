// ============================================================================
// ase_channel_state.sv : channel state memories A and B, access sequencer
// ============================================================================
module ase_channel_state (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // sample sequence
    input  logic        start,
    input  logic [6:0]  start_channel,
    input  logic [6:0]  channel,
    output logic [20:0] step,
    output logic        busy,
    output logic [63:0] a_rdata,
    output logic [63:0] b_rdata,

    // window write-back
    input  logic [3:0]  window_ptr,
    input  logic [9:0]  z,

    // estimator write-back
    input  logic [12:0] median,
    input  logic [11:0] mad,
    input  logic [3:0]  fill,

    // accumulator write-back
    input  logic [15:0] ev_sum,
    input  logic [20:0] ev_sq,
    input  logic [7:0]  dwell,
    input  logic [6:0]  count,
    input  logic        count_write,

    // clear after reset
    input  logic        clear_active,
    input  logic [7:0]  clear_addr,

    // host calibration access
    input  logic        cal_req,
    input  logic        cal_write,
    input  logic [6:0]  cal_channel,
    input  logic [11:0] cal_offset,
    input  logic [9:0]  cal_gain,
    output logic        cal_done,
    output logic [11:0] cal_rd_offset,
    output logic [9:0]  cal_rd_gain,

    // score write
    input  logic        score_wr_valid,
    input  logic [6:0]  score_wr_channel,
    input  logic [11:0] score_wr_score,
    input  logic [6:0]  score_wr_count,
    output logic        score_wr_ready
);

  // Step in which each access of a sample is placed in the control registers
  localparam int STEP_B_READ_ODD = 1;
  localparam int STEP_A_READ_ODD = 4;
  localparam int STEP_B_EVEN     = 10;
  localparam int STEP_A_EVEN     = 13;
  localparam int STEP_A_ODD      = 14;
  localparam int STEP_LAST       = 20;

  // ==========================================================================
  // Sample steps
  // ==========================================================================
  // One bit a step, so every unit takes its strobes straight from a register
  logic [20:1] step_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= 20'd0;
    end else begin
      step_q <= {step_q[19:1], start};
    end
  end

  assign step = {step_q, start};
  assign busy = |step_q;

  // ==========================================================================
  // Memory A: sample window
  // ==========================================================================
  logic       a_read_odd;
  logic       a_write_even;
  logic       a_write_odd;
  logic [3:0] ptr_next;

  logic       a_men;
  logic       a_wen;
  logic       a_ren;
  logic [7:0] a_addr;
  logic [3:0] a_din_ptr;
  logic [9:0] a_din_entry;
  logic       a_bm_ptr;
  logic [5:0] a_bm_entry;

  logic [63:0] a_din;
  logic [63:0] a_bm;

  assign a_read_odd   = step[STEP_A_READ_ODD];
  assign a_write_even = step[STEP_A_EVEN];
  assign a_write_odd  = step[STEP_A_ODD] & (window_ptr >= 4'd6);
  assign ptr_next     = (window_ptr == 4'd11) ? 4'd0 : window_ptr + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_men       <= 1'b0;
      a_wen       <= 1'b0;
      a_ren       <= 1'b0;
      a_addr      <= 8'd0;
      a_din_ptr   <= 4'd0;
      a_din_entry <= 10'd0;
      a_bm_ptr    <= 1'b0;
      a_bm_entry  <= 6'd0;
    end else begin
      a_men       <= clear_active | start | a_read_odd | a_write_even | a_write_odd;
      a_wen       <= clear_active | a_write_even | a_write_odd;
      a_ren       <= start | a_read_odd;
      a_din_ptr   <= clear_active ? 4'd0 : ptr_next;
      a_din_entry <= clear_active ? 10'd0 : z;
      a_bm_ptr    <= clear_active | a_write_even;
      if (clear_active) begin
        a_addr <= clear_addr;
      end else if (start) begin
        a_addr <= {start_channel, 1'b0};
      end else begin
        a_addr <= {channel, a_read_odd | a_write_odd};
      end
      for (int entry = 0; entry < 6; entry++) begin
        a_bm_entry[entry] <= clear_active
                           | (a_write_even & (window_ptr == 4'(entry)))
                           | (a_write_odd & (window_ptr == 4'(entry + 6)));
      end
    end
  end

  // The new sample is replicated into every entry slot and the mask picks one
  always_comb begin
    a_din[63:60] = a_din_ptr;
    a_bm[63:60]  = {4{a_bm_ptr}};
    for (int entry = 0; entry < 6; entry++) begin
      a_din[10*entry +: 10] = a_din_entry;
      a_bm[10*entry +: 10]  = {10{a_bm_entry[entry]}};
    end
  end

  ase_sram u_sram_a (
      .clk     (clk),
      .scan_en (scan_en),
      .men     (a_men),
      .wen     (a_wen),
      .ren     (a_ren),
      .addr    (a_addr),
      .din     (a_din),
      .bm      (a_bm),
      .dout    (a_rdata)
  );

  // ==========================================================================
  // Memory B: calibration, estimators, accumulators, score
  // ==========================================================================
  logic b_read_odd;
  logic b_write_even;
  logic b_write_odd;
  logic b_sample;
  logic score_take;
  logic host_start;
  logic host_write;
  logic host_read;

  assign b_read_odd   = step[STEP_B_READ_ODD];
  assign b_write_even = step[STEP_B_EVEN];
  assign b_write_odd  = step[STEP_LAST];
  assign b_sample     = start | b_read_odd | b_write_even | b_write_odd;

  // Arbitration: clear, then the sample, then score writes, then the host
  assign score_wr_ready = ~clear_active & ~b_sample;
  assign score_take     = score_wr_valid & score_wr_ready;

  logic cal_hold;

  // The host waits for the whole sample, from the read of B to the last
  // write-back. A write-back made from words read before a calibration
  // write would otherwise undo its cleared fill count.
  assign host_start = cal_req & ~cal_hold & ~clear_active & ~busy & ~start & ~score_take;
  assign host_write = host_start & cal_write;
  assign host_read  = host_start & ~cal_write;

  // Word images of each writer
  logic [63:0] even_word;
  logic [63:0] odd_word;
  logic [63:0] score_word;
  logic [63:0] host_word;
  logic [63:0] b_din_next;

  always_comb begin
    even_word        = 64'd0;
    even_word[34:22] = median;
    even_word[46:35] = mad;
    even_word[50:47] = fill;

    odd_word         = 64'd0;
    odd_word[15:0]   = ev_sum;
    odd_word[36:16]  = ev_sq;
    odd_word[44:37]  = dwell;
    odd_word[51:45]  = count;

    score_word        = 64'd0;
    score_word[51:45] = score_wr_count;
    score_word[63:52] = score_wr_score;

    host_word        = 64'd0;
    host_word[11:0]  = cal_offset;
    host_word[21:12] = cal_gain;

    b_din_next = ({64{b_write_even}} & even_word)
               | ({64{b_write_odd}} & odd_word)
               | ({64{score_take}} & score_word)
               | ({64{host_write}} & host_word);
  end

  // Mask groups: [21:0], [44:22], [46:45], [50:47], [51], [63:52]
  logic       b_men;
  logic       b_wen;
  logic       b_ren;
  logic [7:0] b_addr;
  logic [63:0] b_din;
  logic [5:0] b_bm_group;
  logic [63:0] b_bm;
  logic       count_odd;

  assign count_odd = b_write_odd & count_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_men      <= 1'b0;
      b_wen      <= 1'b0;
      b_ren      <= 1'b0;
      b_addr     <= 8'd0;
      b_din      <= 64'd0;
      b_bm_group <= 6'd0;
    end else begin
      b_men         <= clear_active | b_sample | score_take | host_start;
      b_wen         <= clear_active | b_write_even | b_write_odd | score_take | host_write;
      b_ren         <= start | b_read_odd | host_read;
      b_din         <= b_din_next;
      b_bm_group[0] <= clear_active | b_write_odd | host_write;
      b_bm_group[1] <= clear_active | b_write_even | b_write_odd;
      b_bm_group[2] <= clear_active | b_write_even | count_odd | score_take;
      b_bm_group[3] <= clear_active | b_write_even | count_odd | score_take | host_write;
      b_bm_group[4] <= clear_active | count_odd | score_take;
      b_bm_group[5] <= clear_active | score_take;
      if (clear_active) begin
        b_addr <= clear_addr;
      end else if (start) begin
        b_addr <= {start_channel, 1'b0};
      end else if (b_sample) begin
        b_addr <= {channel, b_read_odd | b_write_odd};
      end else if (score_take) begin
        b_addr <= {score_wr_channel, 1'b1};
      end else begin
        b_addr <= {cal_channel, 1'b0};
      end
    end
  end

  assign b_bm = {{12{b_bm_group[5]}},
                 b_bm_group[4],
                 {4{b_bm_group[3]}},
                 {2{b_bm_group[2]}},
                 {23{b_bm_group[1]}},
                 {22{b_bm_group[0]}}};

  ase_sram u_sram_b (
      .clk     (clk),
      .scan_en (scan_en),
      .men     (b_men),
      .wen     (b_wen),
      .ren     (b_ren),
      .addr    (b_addr),
      .din     (b_din),
      .bm      (b_bm),
      .dout    (b_rdata)
  );

  // ==========================================================================
  // Host calibration access
  // ==========================================================================
  logic [1:0] host_read_delay;

  // A new access starts only after cal_req has dropped, since the request is
  // still high in the cycle that follows cal_done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_hold        <= 1'b0;
      host_read_delay <= 2'b00;
      cal_done        <= 1'b0;
    end else begin
      if (host_start) begin
        cal_hold <= 1'b1;
      end else if (!cal_req) begin
        cal_hold <= 1'b0;
      end
      host_read_delay <= {host_read_delay[0], host_read};
      cal_done        <= host_write | host_read_delay[1];
    end
  end

  assign cal_rd_offset = b_rdata[11:0];
  assign cal_rd_gain   = b_rdata[21:12];

endmodule
