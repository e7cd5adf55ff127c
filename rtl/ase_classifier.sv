// ============================================================================
// ase_classifier.sv : gated recurrent event classifier on MAC lanes
// ============================================================================
module ase_classifier #(
    parameter int MAC_LANES = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,

    // feature queue
    input  logic        q_valid,
    input  logic [6:0]  q_channel,
    input  logic [7:0]  q_mean,
    input  logic [7:0]  q_dev,
    input  logic [7:0]  q_dwell,
    input  logic [11:0] q_score,
    input  logic [6:0]  q_count,
    output logic        q_ready,

    // decision settings
    input  logic [6:0]  min_events,
    input  logic [11:0] eject_threshold,
    input  logic        decision_enable,
    input  logic        control_write,

    // molecule ends reported by the front end
    input  logic        open_valid,
    input  logic [6:0]  open_channel,
    input  logic        unblock_valid,
    input  logic [6:0]  unblock_channel,

    // weight image
    input  logic        image_request,
    output logic        image_active,
    output logic        swap_pending,

    // host access to W
    input  logic        w_req,
    input  logic        w_write,
    input  logic [8:0]  w_addr,
    input  logic        w_low_write,
    input  logic [31:0] w_wdata,
    output logic        w_done,
    output logic [31:0] w_rdata,

    // clear after reset
    input  logic        clear_active,
    input  logic [7:0]  clear_addr,

    // classified event to the decision
    input  logic        decision_busy,
    output logic        res_valid,
    output logic        res_discard,
    output logic [6:0]  res_channel,
    output logic        res_eject,
    output logic [6:0]  res_count,
    output logic [11:0] res_score,
    output logic [7:0]  res_delta,
    output logic [7:0]  res_mean,
    output logic [7:0]  res_dev,
    output logic [7:0]  res_dwell,
    output logic        res_image
);

  localparam int         UNITS      = 8 / MAC_LANES;
  localparam logic       LAST_PHASE = 1'(UNITS - 1);

  // Group order of a step; group 8 is the tail (h' of group 1 and the output)
  localparam logic [3:0] GROUP_TAIL = 4'd8;

  // Gate kinds, also the bias vector index v
  localparam logic [1:0] KIND_RESET  = 2'd0;
  localparam logic [1:0] KIND_UPDATE = 2'd1;
  localparam logic [1:0] KIND_INPUT  = 2'd2;
  localparam logic [1:0] KIND_HIDDEN = 2'd3;

  // Lane operations
  localparam logic [2:0] OP_MAC          = 3'd0;
  localparam logic [2:0] OP_MAC_FIRST    = 3'd1;
  localparam logic [2:0] OP_STATE        = 3'd2;
  localparam logic [2:0] OP_CANDIDATE    = 3'd3;
  localparam logic [2:0] OP_OUTPUT_FIRST = 3'd4;
  localparam logic [2:0] OP_OUTPUT       = 3'd5;

  // Captures after the last accumulate of a group
  localparam logic [3:0] CAP_NONE    = 4'd0;
  localparam logic [3:0] CAP_RESET   = 4'd1;
  localparam logic [3:0] CAP_INPUT   = 4'd2;
  localparam logic [3:0] CAP_HIDDEN0 = 4'd3;
  localparam logic [3:0] CAP_HIDDEN1 = 4'd4;
  localparam logic [3:0] CAP_UPDATE0 = 4'd5;
  localparam logic [3:0] CAP_UPDATE1 = 4'd6;
  localparam logic [3:0] CAP_RESULT  = 4'd7;
  localparam logic [3:0] CAP_OUTPUT  = 4'd8;

  // Gate unit kinds
  localparam logic [1:0] SERIAL_N0 = 2'd0;
  localparam logic [1:0] SERIAL_N1 = 2'd1;
  localparam logic [1:0] SERIAL_H0 = 2'd2;

  // Lane operand selects
  localparam logic [1:0] A_WEIGHT    = 2'd0;
  localparam logic [1:0] A_STATE     = 2'd1;
  localparam logic [1:0] A_CANDIDATE = 2'd2;
  localparam logic [1:0] A_ZERO      = 2'd3;
  localparam logic [1:0] B_OPERAND   = 2'd0;
  localparam logic [1:0] B_GATE      = 2'd1;
  localparam logic [1:0] B_RESULT    = 2'd2;

  function automatic logic [1:0] group_kind(input logic [3:0] group);
    case (group)
      4'd0, 4'd3: group_kind = KIND_RESET;
      4'd1, 4'd4: group_kind = KIND_INPUT;
      4'd6, 4'd7: group_kind = KIND_UPDATE;
      default:    group_kind = KIND_HIDDEN;
    endcase
  endfunction

  function automatic logic group_unit(input logic [3:0] group);
    group_unit = (group == 4'd3) || (group == 4'd4) || (group == 4'd5) || (group == 4'd7);
  endfunction

  function automatic logic [6:0] bias_word(input logic [3:0] group);
    if (group == GROUP_TAIL) begin
      bias_word = 7'd124;
    end else begin
      bias_word = 7'd114 + {4'd0, group_kind(group), group_unit(group)};
    end
  endfunction

  // ==========================================================================
  // Control state
  // ==========================================================================
  typedef enum logic [1:0] {
    S_IDLE,
    S_HOST,
    S_STEP,
    S_FINISH
  } state_t;

  state_t      state;
  logic [3:0]  group;
  logic [4:0]  word;
  logic        phase;
  logic        bias_slot;
  logic [1:0]  host_count;
  logic        host_served;
  logic        start_step;
  logic        start_host;
  logic        apply_swap;
  logic        host_pending;
  logic        finish_done;

  logic [6:0]  channel;
  logic [7:0]  feature [3];
  logic [11:0] score;
  logic [6:0]  count;
  logic        fresh_now;
  logic        fresh_step;
  logic        step_discard;

  assign swap_pending = (image_request != image_active);
  assign host_pending = w_req & ~host_served;

  assign apply_swap   = (state == S_IDLE) & swap_pending;
  assign start_host   = (state == S_IDLE) & ~swap_pending & host_pending & ~clear_active;
  assign start_step   = (state == S_IDLE) & ~swap_pending & ~host_pending & ~clear_active
                      & ~decision_busy & decision_enable & q_valid;
  assign q_ready      = start_step;

  assign w_done  = (state == S_HOST) && (host_count == 2'd2);

  // ==========================================================================
  // Read and operation sequence
  // ==========================================================================
  logic [1:0]  kind;
  logic        unit;
  logic [4:0]  last_word;
  logic        last_phase;
  logic        has_weights;
  logic        state_word;
  logic [3:0]  state_index;
  logic [3:0]  bias_group;
  logic        bias_issue;

  logic        issue_w_read;
  logic [6:0]  issue_w_word;
  logic        issue_bias;
  logic        issue_bias_output;
  logic        issue_r_read;
  logic        issue_r_high;
  logic        issue_operand;
  logic        issue_operand_state;
  logic [2:0]  issue_operand_index;
  logic        issue_op;
  logic [2:0]  issue_op_code;
  logic [3:0]  issue_capture;

  assign kind        = group_kind(group);
  assign unit        = group_unit(group);
  assign has_weights = (kind != KIND_HIDDEN);
  assign last_phase  = (phase == LAST_PHASE);
  assign state_word  = !has_weights || (word >= 5'd3);
  assign state_index = has_weights ? 4'(word - 5'd3) : word[3:0];

  always_comb begin
    case (kind)
      KIND_INPUT:  last_word = 5'd2;
      KIND_HIDDEN: last_word = 5'd15;
      default:     last_word = 5'd18;
    endcase
  end

  // Bias reads: at 8 lanes a cycle of their own, at 4 lanes in the odd phase of the previous slot
  always_comb begin
    bias_issue = 1'b0;
    bias_group = group;
    if (start_step) begin
      bias_issue = 1'b1;
      bias_group = 4'd0;
    end else if (state == S_STEP) begin
      if (bias_slot) begin
        bias_issue = 1'b1;
      end else if ((UNITS == 2) && (group != GROUP_TAIL) && last_phase && (word == last_word)) begin
        bias_issue = 1'b1;
        bias_group = group + 4'd1;
      end
    end
  end

  always_comb begin
    issue_w_read        = 1'b0;
    issue_w_word        = 7'd0;
    issue_bias          = 1'b0;
    issue_bias_output   = 1'b0;
    issue_r_read        = 1'b0;
    issue_r_high        = 1'b0;
    issue_operand       = 1'b0;
    issue_operand_state = 1'b0;
    issue_operand_index = 3'd0;
    issue_op            = 1'b0;
    issue_op_code       = OP_MAC;
    issue_capture       = CAP_NONE;

    if (bias_issue) begin
      issue_w_read      = 1'b1;
      issue_w_word      = bias_word(bias_group);
      issue_bias        = 1'b1;
      issue_bias_output = (bias_group == GROUP_TAIL);
      issue_r_read      = (bias_group != GROUP_TAIL) && (group_kind(bias_group) != KIND_INPUT);
    end

    if ((state == S_STEP) && !bias_slot && (group != GROUP_TAIL)) begin
      // Weight word of a gate group
      issue_op      = 1'b1;
      issue_op_code = (word == 5'd0) ? OP_MAC_FIRST : OP_MAC;
      if (!phase) begin
        issue_w_read        = 1'b1;
        issue_operand       = 1'b1;
        issue_operand_state = state_word;
        issue_operand_index = state_word ? state_index[2:0] : word[2:0];
        issue_r_read        = state_word && (state_index == 4'd7);
        issue_r_high        = 1'b1;
        if (state_word) begin
          case (kind)
            KIND_RESET:  issue_w_word = 7'd18 + {2'd0, unit, state_index};
            KIND_UPDATE: issue_w_word = 7'd50 + {2'd0, unit, state_index};
            default:     issue_w_word = 7'd82 + {2'd0, unit, state_index};
          endcase
        end else begin
          issue_w_word = 7'(6 * kind) + (unit ? 7'd3 : 7'd0) + {5'd0, word[1:0]};
        end
      end
      if (word == last_word) begin
        case (group)
          4'd0, 4'd3: issue_capture = CAP_RESET;
          4'd1, 4'd4: issue_capture = CAP_INPUT;
          4'd2:       issue_capture = CAP_HIDDEN0;
          4'd5:       issue_capture = CAP_HIDDEN1;
          4'd6:       issue_capture = CAP_UPDATE0;
          default:    issue_capture = CAP_UPDATE1;
        endcase
      end
    end

    if ((state == S_STEP) && !bias_slot && (group == GROUP_TAIL)) begin
      // Tail: gap, z*h, -z*n, w_o*h' of group 0, gap, w_o*h' of group 1
      case (word[2:0])
        3'd1: begin
          issue_op      = 1'b1;
          issue_op_code = OP_STATE;
        end
        3'd2: begin
          issue_op      = 1'b1;
          issue_op_code = OP_CANDIDATE;
          issue_capture = CAP_RESULT;
        end
        3'd3: begin
          issue_op      = 1'b1;
          issue_op_code = OP_OUTPUT_FIRST;
          issue_w_read  = !phase;
          issue_w_word  = 7'd122;
        end
        3'd5: begin
          issue_op      = 1'b1;
          issue_op_code = OP_OUTPUT;
          issue_w_read  = !phase;
          issue_w_word  = 7'd123;
          issue_capture = CAP_OUTPUT;
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Control state update
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= S_IDLE;
      group        <= 4'd0;
      word         <= 5'd0;
      phase        <= 1'b0;
      bias_slot    <= 1'b0;
      host_count   <= 2'd0;
      host_served  <= 1'b0;
      image_active <= 1'b0;
    end else begin
      if (!w_req) begin
        host_served <= 1'b0;
      end else if (w_done) begin
        host_served <= 1'b1;
      end

      if (apply_swap) begin
        image_active <= image_request;
      end

      case (state)
        S_IDLE: begin
          if (start_host) begin
            state      <= S_HOST;
            host_count <= 2'd0;
          end else if (start_step) begin
            state     <= S_STEP;
            group     <= 4'd0;
            word      <= 5'd0;
            phase     <= 1'b0;
            bias_slot <= 1'b0;
          end
        end

        S_HOST: begin
          host_count <= host_count + 2'd1;
          if (w_done) begin
            state <= S_IDLE;
          end
        end

        S_STEP: begin
          if (bias_slot) begin
            bias_slot <= 1'b0;
          end else if (!last_phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (group == GROUP_TAIL) begin
              if (word == 5'd5) begin
                state <= S_FINISH;
              end else begin
                word <= word + 5'd1;
              end
            end else if (word == last_word) begin
              group     <= group + 4'd1;
              word      <= 5'd0;
              bias_slot <= (UNITS == 1);
            end else begin
              word <= word + 5'd1;
            end
          end
        end

        default: begin
          if (finish_done) begin
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Pipeline of issued controls
  // ==========================================================================
  // Stage 2 loads the broadcast operand, stage 3 multiplies and catches the
  // bias word, stage 4 accumulates and stage 5 captures the group result.
  // The lanes register their own stage 3 controls from the stage 2 values.
  logic        operand_valid  [1:2];
  logic        operand_state  [1:2];
  logic [2:0]  operand_index  [1:2];
  logic        bias_valid     [1:2];
  logic        bias_output    [1:2];
  logic        op_valid       [1:2];
  logic [2:0]  op_code        [1:2];
  logic        op_phase       [1:5];
  logic [3:0]  op_capture     [1:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 2; s++) begin
        operand_valid[s] <= 1'b0;
        operand_state[s] <= 1'b0;
        operand_index[s] <= 3'd0;
      end
      for (int s = 1; s <= 2; s++) begin
        bias_valid[s]  <= 1'b0;
        bias_output[s] <= 1'b0;
      end
      for (int s = 1; s <= 2; s++) begin
        op_valid[s] <= 1'b0;
        op_code[s]  <= OP_MAC;
      end
      for (int s = 1; s <= 5; s++) begin
        op_phase[s]   <= 1'b0;
        op_capture[s] <= CAP_NONE;
      end
    end else begin
      operand_valid[1] <= issue_operand;
      operand_state[1] <= issue_operand_state;
      operand_index[1] <= issue_operand_index;
      operand_valid[2] <= operand_valid[1];
      operand_state[2] <= operand_state[1];
      operand_index[2] <= operand_index[1];

      bias_valid[1]  <= issue_bias;
      bias_output[1] <= issue_bias_output;
      bias_valid[2]  <= bias_valid[1];
      bias_output[2] <= bias_output[1];

      op_valid[1]   <= issue_op;
      op_code[1]    <= issue_op_code;
      op_phase[1]   <= phase;
      op_capture[1] <= issue_op ? issue_capture : CAP_NONE;
      op_valid[2] <= op_valid[1];
      op_code[2]  <= op_code[1];

      for (int s = 2; s <= 5; s++) begin
        op_phase[s]   <= op_phase[s-1];
        op_capture[s] <= op_capture[s-1];
      end
    end
  end

  // Lane operation decode
  logic [1:0] lane_a_select;
  logic [1:0] lane_b_select;
  logic       lane_first;
  logic       lane_init_candidate;
  logic       lane_subtract;

  always_comb begin
    case (op_code[2])
      OP_STATE:     lane_a_select = fresh_step ? A_ZERO : A_STATE;
      OP_CANDIDATE: lane_a_select = A_CANDIDATE;
      default:      lane_a_select = A_WEIGHT;
    endcase
    case (op_code[2])
      OP_STATE, OP_CANDIDATE:     lane_b_select = B_GATE;
      OP_OUTPUT_FIRST, OP_OUTPUT: lane_b_select = B_RESULT;
      default:                    lane_b_select = B_OPERAND;
    endcase
  end

  assign lane_first          = (op_code[2] == OP_MAC_FIRST) || (op_code[2] == OP_STATE)
                             || (op_code[2] == OP_OUTPUT_FIRST);
  assign lane_init_candidate = (op_code[2] == OP_STATE);
  assign lane_subtract       = (op_code[2] == OP_CANDIDATE);

  // ==========================================================================
  // Event registers
  // ==========================================================================
  logic event_clk;

  ase_clock_gate u_event_gate (
      .clk         (clk),
      .enable      (start_step),
      .test_enable (test_mode),
      .gclk        (event_clk)
  );

  always_ff @(posedge event_clk) begin
    channel    <= q_channel;
    feature[0] <= q_mean;
    feature[1] <= q_dev;
    feature[2] <= q_dwell;
    fresh_step <= fresh_now;
    score      <= fresh_now ? 12'd0 : q_score;
    count      <= fresh_now ? 7'd1 : q_count;
  end

  // ==========================================================================
  // Fresh bits
  // ==========================================================================
  // Each bit is kept inverted (started = not fresh), so that reset clears it.
  // A set by the front end wins over the clear of a starting step.
  logic [127:0] started;
  logic         fresh_all;

  assign fresh_all = ~decision_enable | control_write | apply_swap;
  assign fresh_now = ~started[q_channel];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= '0;
    end else begin
      for (int c = 0; c < 128; c++) begin
        if (fresh_all) begin
          started[c] <= 1'b0;
        end else if (open_valid && (open_channel == 7'(c))) begin
          started[c] <= 1'b0;
        end else if (unblock_valid && (unblock_channel == 7'(c))) begin
          started[c] <= 1'b0;
        end else if (start_step && (q_channel == 7'(c))) begin
          started[c] <= 1'b1;
        end
      end
    end
  end

  // A step that runs while decisions are switched off leaves no request or record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_discard <= 1'b0;
    end else if (start_step) begin
      step_discard <= 1'b0;
    end else if (!decision_enable) begin
      step_discard <= 1'b1;
    end
  end

  // ==========================================================================
  // Weight and state memories
  // ==========================================================================
  logic        w_men;
  logic        w_wen;
  logic        w_ren;
  logic [7:0]  w_address;
  logic [63:0] w_dout;
  logic        r_men;
  logic        r_wen;
  logic        r_ren;
  logic [7:0]  r_address;
  logic [63:0] r_dout;
  logic [63:0] din;

  logic        update_write_pending;
  logic        update_write;
  logic        final_write;
  logic        erase_write;
  logic [6:0]  channel_now;

  assign channel_now  = (state == S_IDLE) ? q_channel : channel;
  assign update_write = update_write_pending & ~issue_r_read;
  assign final_write  = res_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_men     <= 1'b0;
      w_wen     <= 1'b0;
      w_ren     <= 1'b0;
      w_address <= 8'd0;
    end else begin
      w_men <= issue_w_read | start_host;
      w_wen <= start_host & w_write;
      w_ren <= issue_w_read | (start_host & ~w_write);
      if (issue_w_read) begin
        w_address <= {image_active, issue_w_word};
      end else if (start_host) begin
        w_address <= w_addr[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_men     <= 1'b0;
      r_wen     <= 1'b0;
      r_ren     <= 1'b0;
      r_address <= 8'd0;
    end else begin
      r_men <= clear_active | issue_r_read | update_write | final_write | erase_write;
      r_wen <= clear_active | update_write | final_write | erase_write;
      r_ren <= ~clear_active & issue_r_read;
      if (clear_active) begin
        r_address <= clear_addr;
      end else if (issue_r_read) begin
        r_address <= {channel_now, issue_r_high};
      end else if (update_write || erase_write) begin
        r_address <= {channel, 1'b0};
      end else if (final_write) begin
        r_address <= {channel, 1'b1};
      end
    end
  end

  ase_sram u_sram_w (
      .clk     (clk),
      .scan_en (scan_en),
      .men     (w_men),
      .wen     (w_wen),
      .ren     (w_ren),
      .addr    (w_address),
      .din     (din),
      .bm      ({64{1'b1}}),
      .dout    (w_dout)
  );

  ase_sram u_sram_r (
      .clk     (clk),
      .scan_en (scan_en),
      .men     (r_men),
      .wen     (r_wen),
      .ren     (r_ren),
      .addr    (r_address),
      .din     (din),
      .bm      ({64{1'b1}}),
      .dout    (r_dout)
  );

  // Host word halves, joined and selected here so that only 32 bits cross
  // the macro columns to the control unit
  logic        low_half_clk;
  logic [31:0] low_half;
  logic [63:0] host_word;

  ase_clock_gate u_low_half_gate (
      .clk         (clk),
      .enable      (w_low_write),
      .test_enable (test_mode),
      .gclk        (low_half_clk)
  );

  always_ff @(posedge low_half_clk) begin
    low_half <= w_wdata;
  end

  assign host_word = {w_wdata, low_half};
  assign w_rdata   = w_addr[8] ? w_dout[63:32] : w_dout[31:0];

  // A fresh channel starts from h = 0 whatever R holds. The lanes see h only
  // in the tail, where a fresh step selects a zero operand in its place, so
  // the mask stays off the multiply path.
  logic [63:0] r_state;

  assign r_state = fresh_step ? 64'd0 : r_dout;

  // ==========================================================================
  // Broadcast operand
  // ==========================================================================
  logic [7:0] operand;

  always_ff @(posedge clk) begin
    if (operand_valid[2]) begin
      if (operand_state[2]) begin
        operand <= r_state[8*operand_index[2] +: 8];
      end else begin
        operand <= feature[operand_index[2][1:0]];
      end
    end
  end

  // ==========================================================================
  // MAC lanes
  // ==========================================================================
  logic [23:0] unit_acc     [8];
  logic [7:0]  unit_sigmoid [8];
  logic [7:0]  reset_gate   [8];
  logic [11:0] input_term   [8];
  logic [14:0] hidden_term  [8];
  logic [7:0]  candidate0   [8];
  logic [7:0]  candidate1   [8];

  for (genvar l = 0; l < MAC_LANES; l++) begin : u_lane
    logic [UNITS*8-1:0]  weight;
    logic [UNITS*8-1:0]  state_bytes;
    logic [UNITS*8-1:0]  candidate;
    logic [UNITS*8-1:0]  gate;
    logic [UNITS*8-1:0]  result;
    logic [UNITS-1:0]    bias_zero;
    logic [UNITS*24-1:0] acc;
    logic [UNITS*8-1:0]  sigmoid;

    for (genvar v = 0; v < UNITS; v++) begin : g_unit
      localparam int B = l + MAC_LANES * v;

      assign weight[8*v +: 8]      = w_dout[8*B +: 8];
      assign state_bytes[8*v +: 8] = r_dout[8*B +: 8];
      assign candidate[8*v +: 8]   = candidate1[B];
      assign gate[8*v +: 8]        = reset_gate[B];
      assign result[8*v +: 8]      = din[8*B +: 8];
      // Only unit 0 takes the output bias from word 124
      assign bias_zero[v]          = bias_output[2] && (B != 0);
      assign unit_acc[B]           = acc[24*v +: 24];
      assign unit_sigmoid[B]       = sigmoid[8*v +: 8];
    end

    ase_mac_lane #(
        .MAC_LANES (MAC_LANES)
    ) u_mac (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .weight             (weight),
        .state              (state_bytes),
        .candidate          (candidate),
        .gate               (gate),
        .result             (result),
        .operand            (operand),
        .op_valid           (op_valid[2]),
        .op_phase           (op_phase[2]),
        .op_a_select        (lane_a_select),
        .op_b_select        (lane_b_select),
        .op_first           (lane_first),
        .op_init_candidate  (lane_init_candidate),
        .op_subtract        (lane_subtract),
        .bias_load          (bias_valid[2]),
        .bias_zero          (bias_zero),
        .acc                (acc),
        .sigmoid            (sigmoid)
    );
  end

  // ==========================================================================
  // Group results
  // ==========================================================================
  logic [3:0] capture;
  logic       capture_last;

  assign capture      = op_capture[5];
  assign capture_last = (op_phase[5] == LAST_PHASE);

  for (genvar p = 0; p < UNITS; p++) begin : g_capture
    logic gate_clk;
    logic input_clk;
    logic hidden_clk;
    logic phase_match;

    assign phase_match = (op_phase[5] == 1'(p));

    ase_clock_gate u_gate_gate (
        .clk         (clk),
        .enable      (phase_match && ((capture == CAP_RESET) || (capture == CAP_UPDATE0)
                                   || (capture == CAP_UPDATE1))),
        .test_enable (test_mode),
        .gclk        (gate_clk)
    );

    ase_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (phase_match && (capture == CAP_INPUT)),
        .test_enable (test_mode),
        .gclk        (input_clk)
    );

    ase_clock_gate u_hidden_gate (
        .clk         (clk),
        .enable      (phase_match && ((capture == CAP_HIDDEN0) || (capture == CAP_HIDDEN1))),
        .test_enable (test_mode),
        .gclk        (hidden_clk)
    );

    for (genvar l = 0; l < MAC_LANES; l++) begin : g_unit
      localparam int B = l + MAC_LANES * p;

      logic [7:0]  gate_value;
      logic [11:0] input_value;
      logic [14:0] hidden_value;

      always_ff @(posedge gate_clk) begin
        gate_value <= unit_sigmoid[B];
      end

      always_ff @(posedge input_clk) begin
        input_value <= unit_acc[B][16:5];
      end

      always_ff @(posedge hidden_clk) begin
        hidden_value <= unit_acc[B][19:5];
      end

      assign reset_gate[B]  = gate_value;
      assign input_term[B]  = input_value;
      assign hidden_term[B] = hidden_value;
    end
  end

  // ==========================================================================
  // Candidate gate and update of unit group 0
  // ==========================================================================
  logic        serial_start;
  logic [1:0]  serial_kind;
  logic        serial_valid;
  logic [1:0]  serial_write_kind;
  logic [2:0]  serial_index;
  logic [7:0]  serial_value;
  logic [63:0] gates_flat;
  logic [95:0] inputs_flat;
  logic [119:0] hiddens_flat;
  logic [63:0] candidates_flat;

  assign serial_start = capture_last && ((capture == CAP_HIDDEN0) || (capture == CAP_HIDDEN1)
                                      || (capture == CAP_UPDATE0));

  always_comb begin
    case (capture)
      CAP_HIDDEN0: serial_kind = SERIAL_N0;
      CAP_HIDDEN1: serial_kind = SERIAL_N1;
      default:     serial_kind = SERIAL_H0;
    endcase
  end

  for (genvar b = 0; b < 8; b++) begin : g_flat
    assign gates_flat[8*b +: 8]        = reset_gate[b];
    assign inputs_flat[12*b +: 12]     = input_term[b];
    assign hiddens_flat[15*b +: 15]    = hidden_term[b];
    assign candidates_flat[8*b +: 8]   = candidate0[b];
  end

  ase_gate_unit u_gate_unit (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .start        (serial_start),
      .start_kind   (serial_kind),
      .gates        (gates_flat),
      .input_terms  (inputs_flat),
      .hidden_terms (hiddens_flat),
      .candidates   (candidates_flat),
      .states       (r_state),
      .write_valid  (serial_valid),
      .write_kind   (serial_write_kind),
      .write_index  (serial_index),
      .write_value  (serial_value)
  );

  for (genvar b = 0; b < 8; b++) begin : g_candidate
    logic candidate0_clk;
    logic candidate1_clk;

    ase_clock_gate u_candidate0_gate (
        .clk         (clk),
        .enable      (serial_valid && (serial_write_kind == SERIAL_N0) && (serial_index == 3'(b))),
        .test_enable (test_mode),
        .gclk        (candidate0_clk)
    );

    ase_clock_gate u_candidate1_gate (
        .clk         (clk),
        .enable      (serial_valid && (serial_write_kind == SERIAL_N1) && (serial_index == 3'(b))),
        .test_enable (test_mode),
        .gclk        (candidate1_clk)
    );

    logic [7:0] value0;
    logic [7:0] value1;

    always_ff @(posedge candidate0_clk) begin
      value0 <= serial_value;
    end

    always_ff @(posedge candidate1_clk) begin
      value1 <= serial_value;
    end

    assign candidate0[b] = value0;
    assign candidate1[b] = value1;
  end

  // h' of group 0 goes to R as soon as it is complete
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_write_pending <= 1'b0;
    end else if (serial_valid && (serial_write_kind == SERIAL_H0) && (serial_index == 3'd7)) begin
      update_write_pending <= 1'b1;
    end else if (update_write) begin
      update_write_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Shared write data of R and W
  // ==========================================================================
  logic erase_data;

  assign erase_data = clear_active || (final_write && res_eject);

  for (genvar b = 0; b < 8; b++) begin : g_din
    logic din_clk;
    logic serial_byte;
    logic result_byte;

    assign serial_byte = serial_valid && (serial_write_kind == SERIAL_H0) && (serial_index == 3'(b));
    assign result_byte = (capture == CAP_RESULT) && (op_phase[5] == 1'(b / MAC_LANES));

    ase_clock_gate u_din_gate (
        .clk         (clk),
        .enable      (!rst_n || erase_data || start_host || serial_byte || result_byte),
        .test_enable (test_mode),
        .gclk        (din_clk)
    );

    logic [7:0] value;

    always_ff @(posedge din_clk) begin
      if (!rst_n || erase_data) begin
        value <= 8'd0;
      end else if (start_host) begin
        value <= host_word[8*b +: 8];
      end else if (serial_byte) begin
        value <= serial_value;
      end else begin
        value <= unit_acc[b][14:7];
      end
    end

    assign din[8*b +: 8] = value;
  end

  // ==========================================================================
  // Output unit, score and eject decision
  // ==========================================================================
  logic               output_start;
  logic               total_valid;
  logic               delta_valid;
  logic               result_clk;
  logic signed [18:0] sum_low;
  logic signed [18:0] sum_high;
  logic signed [19:0] total;
  logic signed [10:0] total_scaled;
  logic signed [7:0]  delta;
  logic signed [12:0] score_sum;
  logic signed [11:0] score_next;
  logic signed [11:0] score_new;
  logic               eject;

  function automatic logic signed [18:0] output_term(input logic [16:0] value);
    output_term = 19'($signed(value));
  endfunction

  assign output_start = capture_last && (capture == CAP_OUTPUT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      delta_valid <= 1'b0;
      res_valid   <= 1'b0;
      erase_write <= 1'b0;
    end else begin
      total_valid <= output_start;
      delta_valid <= total_valid;
      res_valid   <= delta_valid;
      erase_write <= res_valid && eject;
    end
  end

  assign finish_done = (res_valid && !eject) || erase_write;

  ase_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (output_start || total_valid || delta_valid),
      .test_enable (test_mode),
      .gclk        (result_clk)
  );

  assign total        = 20'(sum_low) + 20'(sum_high);
  assign total_scaled = 11'(total >>> 9);
  assign score_sum    = 13'($signed(score)) + 13'(delta);

  always_comb begin
    if (score_sum > 13'sd2047) begin
      score_next = 12'sd2047;
    end else if (score_sum < -13'sd2048) begin
      score_next = -12'sd2048;
    end else begin
      score_next = 12'(score_sum);
    end
  end

  always_ff @(posedge result_clk) begin
    if (output_start) begin
      sum_low  <= (output_term(unit_acc[0][16:0]) + output_term(unit_acc[1][16:0]))
                + (output_term(unit_acc[2][16:0]) + output_term(unit_acc[3][16:0]));
      sum_high <= (output_term(unit_acc[4][16:0]) + output_term(unit_acc[5][16:0]))
                + (output_term(unit_acc[6][16:0]) + output_term(unit_acc[7][16:0]));
    end
    if (total_valid) begin
      if (total_scaled > 11'sd127) begin
        delta <= 8'sd127;
      end else if (total_scaled < -11'sd128) begin
        delta <= -8'sd128;
      end else begin
        delta <= 8'(total_scaled);
      end
    end
    if (delta_valid) begin
      score_new <= score_next;
      eject     <= (count >= min_events) && (score_next <= $signed(eject_threshold));
    end
  end

  assign res_discard = step_discard | ~decision_enable;
  assign res_channel = channel;
  assign res_eject   = eject;
  assign res_count   = count;
  assign res_score   = score_new;
  assign res_delta   = delta;
  assign res_mean    = feature[0];
  assign res_dev     = feature[1];
  assign res_dwell   = feature[2];
  assign res_image   = image_active;

endmodule
