// ============================================================================
// ase_decision.sv : reject and record queues, score write-back
// ============================================================================
module ase_decision (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // classified event
    input  logic        res_valid,
    input  logic        res_discard,
    input  logic [6:0]  res_channel,
    input  logic        res_eject,
    input  logic [6:0]  res_count,
    input  logic [11:0] res_score,
    input  logic [7:0]  res_delta,
    input  logic [7:0]  res_mean,
    input  logic [7:0]  res_dev,
    input  logic [7:0]  res_dwell,
    input  logic        res_image,
    output logic        decision_busy,

    // unblock requests from the front end
    input  logic        unblock_valid,
    input  logic [6:0]  unblock_channel,
    output logic        unblock_waiting,

    // score write to B through the front end
    output logic        score_wr_valid,
    output logic [6:0]  score_wr_channel,
    output logic [11:0] score_wr_score,
    output logic [6:0]  score_wr_count,
    input  logic        score_wr_ready,

    // reject requests
    output logic        rej_valid,
    output logic [6:0]  rej_channel,
    output logic [1:0]  rej_action,
    input  logic        rej_ready,

    // record beats
    output logic        rec_valid,
    output logic [15:0] rec_data,
    input  logic        rec_ready,

    // counter pulses
    output logic        cnt_eject,
    output logic        cnt_reject_dropped,
    output logic        cnt_record_dropped
);

  localparam logic ACTION_EJECT   = 1'b0;
  localparam logic ACTION_UNBLOCK = 1'b1;

  // ==========================================================================
  // Score write-back
  // ==========================================================================
  logic result;

  // A step discarded by decision_enable writes no score, request or record
  assign result = res_valid & ~res_discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_wr_valid <= 1'b0;
    end else if (result) begin
      score_wr_valid <= 1'b1;
    end else if (score_wr_ready) begin
      score_wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result) begin
      score_wr_channel <= res_channel;
      score_wr_score   <= res_eject ? 12'd0 : res_score;
      score_wr_count   <= res_eject ? 7'd0 : res_count;
    end
  end

  // The classifier starts no step while a score write is still offered
  assign decision_busy = score_wr_valid;

  assign cnt_eject = result & res_eject;

  // ==========================================================================
  // Reject queue, oldest dropped when full
  // ==========================================================================
  // An unblock that meets an eject in the same cycle is held for one cycle.
  // Ejects are a step apart and unblocks a sample apart, so the hold is free
  // again before either can return.
  logic       unblock_held;
  logic [6:0] unblock_held_channel;
  logic       push_eject;
  logic       push_unblock;
  logic       reject_push;
  logic [7:0] reject_entry;
  logic       reject_pop;
  logic       reject_full;
  logic       reject_shift;
  logic [2:0] reject_used;
  logic [2:0] reject_slot;
  logic [7:0] reject_data  [4];
  logic       reject_valid [4];

  assign push_eject   = result & res_eject;
  assign push_unblock = ~push_eject & (unblock_valid | unblock_held);
  assign reject_push  = push_eject | push_unblock;

  always_comb begin
    if (push_eject) begin
      reject_entry = {res_channel, ACTION_EJECT};
    end else if (unblock_held) begin
      reject_entry = {unblock_held_channel, ACTION_UNBLOCK};
    end else begin
      reject_entry = {unblock_channel, ACTION_UNBLOCK};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unblock_held <= 1'b0;
    end else begin
      unblock_held <= push_eject & unblock_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (push_eject && unblock_valid) begin
      unblock_held_channel <= unblock_channel;
    end
  end

  assign reject_used  = 3'(reject_valid[0]) + 3'(reject_valid[1])
                      + 3'(reject_valid[2]) + 3'(reject_valid[3]);
  assign reject_full  = reject_valid[3];
  assign reject_pop   = reject_valid[0] & rej_ready;
  assign reject_shift = reject_pop | (reject_push & reject_full);
  assign reject_slot  = reject_used - 3'(reject_shift);

  assign cnt_reject_dropped = reject_push & reject_full & ~reject_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        reject_valid[i] <= 1'b0;
        reject_data[i]  <= 8'd0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (reject_push && (reject_slot == 3'(i))) begin
          reject_valid[i] <= 1'b1;
          reject_data[i]  <= reject_entry;
        end else if (reject_shift) begin
          reject_valid[i] <= (i < 3) ? reject_valid[(i + 1) % 4] : 1'b0;
          reject_data[i]  <= reject_data[(i + 1) % 4];
        end
      end
    end
  end

  // An unblock of the front end's current channel that still waits here,
  // queued or held, stops the front end from asking for it again
  always_comb begin
    unblock_waiting = unblock_held & (unblock_held_channel == unblock_channel);
    for (int i = 0; i < 4; i++) begin
      unblock_waiting = unblock_waiting
                      | (reject_valid[i] & (reject_data[i] == {unblock_channel, ACTION_UNBLOCK}));
    end
  end

  assign rej_valid   = reject_valid[0];
  assign rej_channel = reject_data[0][7:1];
  assign rej_action  = {1'b0, reject_data[0][0]};

  // ==========================================================================
  // Record queue, new records dropped when full
  // ==========================================================================
  localparam int RECORD_BITS = 60;

  logic [RECORD_BITS-1:0] record_new;
  logic [RECORD_BITS-1:0] record_head;
  logic [RECORD_BITS-1:0] record_next;
  logic [63:0]            record_word;
  logic [1:0]             record_used;
  logic [1:0]             beat;
  logic                   beat_load;
  logic                   head_pop;
  logic                   record_push;
  logic                   head_write;
  logic                   next_write;
  logic                   head_clk;
  logic                   next_clk;

  assign record_new = {res_channel, res_eject, res_count, res_score, res_delta,
                       res_mean, res_dev, res_dwell, res_image};

  assign beat_load   = (record_used != 2'd0) & (~rec_valid | rec_ready);
  assign head_pop    = beat_load & (beat == 2'd3);
  assign record_push = result & ((record_used != 2'd2) | head_pop);

  assign cnt_record_dropped = result & ~record_push;

  // Push lands in the first free entry after a possible pop
  assign head_write = head_pop | (record_push & (record_used == 2'd0));
  assign next_write = record_push & (head_pop ? (record_used == 2'd2) : (record_used == 2'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_used <= 2'd0;
      beat        <= 2'd0;
    end else begin
      record_used <= record_used + 2'(record_push) - 2'(head_pop);
      if (beat_load) begin
        beat <= beat + 2'd1;
      end
    end
  end

  ase_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_write),
      .test_enable (test_mode),
      .gclk        (head_clk)
  );

  ase_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (next_write),
      .test_enable (test_mode),
      .gclk        (next_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_pop && (record_used == 2'd2)) begin
      record_head <= record_next;
    end else begin
      record_head <= record_new;
    end
  end

  always_ff @(posedge next_clk) begin
    record_next <= record_new;
  end

  // Channel in 63:57, partition bits 56:55 left at zero for the merge
  assign record_word = {record_head[59:53], 2'b00, record_head[52:1], record_head[0], 2'b00};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_data  <= 16'd0;
    end else if (beat_load) begin
      rec_valid <= 1'b1;
      rec_data  <= record_word[16*beat +: 16];
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

endmodule
