// ============================================================================
// ase_part_control.sv : partition registers, counters and clear sequence
// ============================================================================
module ase_part_control #(
    parameter int MAC_LANES = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // configuration beats
    input  logic        cfg_valid,
    input  logic [15:0] cfg_data,
    output logic        cfg_rvalid,
    output logic [15:0] cfg_rdata,

    // settings
    output logic [7:0]  detect_threshold,
    output logic [7:0]  open_level,
    output logic [15:0] var_floor,
    output logic [3:0]  med_step,
    output logic [3:0]  mad_step,
    output logic [11:0] mad_floor,
    output logic [7:0]  dwell_limit,
    output logic [6:0]  min_events,
    output logic [11:0] eject_threshold,
    output logic [11:0] ref_target,
    output logic        decision_enable,
    output logic        control_write,

    // clear after reset
    output logic        clear_active,
    output logic [7:0]  clear_addr,

    // calibration access
    output logic        cal_req,
    output logic        cal_write,
    output logic [6:0]  cal_channel,
    output logic [11:0] cal_offset,
    output logic [9:0]  cal_gain,
    input  logic        cal_done,
    input  logic [11:0] cal_rd_offset,
    input  logic [9:0]  cal_rd_gain,

    // weight access
    output logic        w_req,
    output logic        w_write,
    output logic [8:0]  w_addr,
    output logic        w_low_write,
    output logic [31:0] w_wdata,
    input  logic        w_done,
    input  logic [31:0] w_rdata,

    // image select
    output logic        image_request,
    input  logic        image_active,
    input  logic        swap_pending,

    // counter pulses
    input  logic        cnt_sample,
    input  logic        cnt_sample_dropped,
    input  logic        cnt_event,
    input  logic        cnt_event_dropped,
    input  logic        cnt_unblock,
    input  logic        cnt_eject,
    input  logic        cnt_reject_dropped,
    input  logic        cnt_record_dropped,
    input  logic        cnt_open
);

  // ==========================================================================
  // Clear sequence
  // ==========================================================================
  logic [8:0] clear_count;
  logic       clear_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= 9'd0;
    end else if (!clear_count[8]) begin
      clear_count <= clear_count + 9'd1;
    end
  end

  assign clear_active = ~clear_count[8];
  assign clear_addr   = clear_count[7:0];
  assign clear_done   = clear_count[8];

  // ==========================================================================
  // Beat input register
  // ==========================================================================
  logic        beat_valid;
  logic [15:0] beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= cfg_data;
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================
  typedef enum logic [3:0] {
    IDLE,
    DATA_LOW,
    DATA_HIGH,
    EXECUTE,
    CAL_WAIT,
    WEIGHT_WAIT,
    IMAGE_WAIT,
    ANSWER_LOW,
    ANSWER_HIGH
  } state_t;

  state_t      state;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] data;
  logic        execute;
  logic        is_register;
  logic        is_cal;
  logic        is_weight;
  logic        register_write;
  logic        low_half_write;
  logic [31:0] register_read_data;
  logic [31:0] next_data;

  // Accesses wait for the clear so that none of them is overwritten by it
  assign execute        = (state == EXECUTE) & clear_done;
  assign is_register    = access_address[11:5] == 7'd0;
  assign is_cal         = access_address[11:7] == 5'b0_0010;
  assign is_weight      = access_address[11:9] == 3'b100;
  assign register_write = execute & access_write & is_register;
  assign low_half_write = execute & access_write & is_weight & ~access_address[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      access_write   <= 1'b0;
      access_address <= 12'd0;
      image_request  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (beat_valid) begin
            access_write   <= beat_data[15];
            access_address <= beat_data[11:0];
            if (beat_data[15]) begin
              state <= DATA_LOW;
            end else begin
              state <= EXECUTE;
            end
          end
        end
        DATA_LOW: begin
          if (beat_valid) begin
            state <= DATA_HIGH;
          end
        end
        DATA_HIGH: begin
          if (beat_valid) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (clear_done) begin
            if (is_cal) begin
              state <= CAL_WAIT;
            end else if (is_weight && !low_half_write) begin
              state <= WEIGHT_WAIT;
            end else if (register_write && access_address[4:0] == 5'h01) begin
              image_request <= data[0];
              state         <= IMAGE_WAIT;
            end else begin
              state <= ANSWER_LOW;
            end
          end
        end
        CAL_WAIT: begin
          if (cal_done) begin
            state <= ANSWER_LOW;
          end
        end
        WEIGHT_WAIT: begin
          if (w_done) begin
            state <= ANSWER_LOW;
          end
        end
        // The classifier applies a new image only between steps
        IMAGE_WAIT: begin
          if (image_active == image_request) begin
            state <= ANSWER_LOW;
          end
        end
        ANSWER_LOW: begin
          state <= ANSWER_HIGH;
        end
        ANSWER_HIGH: begin
          state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Data register: write data in, read data out
  // ==========================================================================
  logic [15:0] data_low;
  logic [15:0] data_high;
  logic        data_low_load;
  logic        data_high_load;
  logic        data_complete;
  logic        data_low_clk;
  logic        data_high_clk;

  always_comb begin
    if (access_write) begin
      next_data = 32'd0;
    end else if (state == CAL_WAIT) begin
      next_data = {6'd0, cal_rd_gain, 4'd0, cal_rd_offset};
    end else if (state == WEIGHT_WAIT) begin
      next_data = w_rdata;
    end else if (is_register) begin
      next_data = register_read_data;
    end else begin
      next_data = 32'd0;
    end
  end

  // Register accesses and unlisted addresses complete in EXECUTE, the others
  // when their unit answers.
  assign data_complete  = (execute & ~is_cal & ~(is_weight & ~low_half_write))
                        | ((state == CAL_WAIT) & cal_done)
                        | ((state == WEIGHT_WAIT) & w_done);
  assign data_low_load  = ((state == DATA_LOW) & beat_valid) | data_complete;
  assign data_high_load = ((state == DATA_HIGH) & beat_valid) | data_complete;

  ase_clock_gate u_data_low_gate (
      .clk         (clk),
      .enable      (data_low_load),
      .test_enable (test_mode),
      .gclk        (data_low_clk)
  );

  ase_clock_gate u_data_high_gate (
      .clk         (clk),
      .enable      (data_high_load),
      .test_enable (test_mode),
      .gclk        (data_high_clk)
  );

  always_ff @(posedge data_low_clk) begin
    data_low <= (state == DATA_LOW) ? beat_data : next_data[15:0];
  end

  always_ff @(posedge data_high_clk) begin
    data_high <= (state == DATA_HIGH) ? beat_data : next_data[31:16];
  end

  assign data = {data_high, data_low};

  // Answer beats, zero between answers so that the band can OR them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= 16'd0;
    end else begin
      cfg_rvalid <= (state == ANSWER_LOW) | (state == ANSWER_HIGH);
      case (state)
        ANSWER_LOW:  cfg_rdata <= data[15:0];
        ANSWER_HIGH: cfg_rdata <= data[31:16];
        default:     cfg_rdata <= 16'd0;
      endcase
    end
  end

  // ==========================================================================
  // Settings
  // ==========================================================================
  logic [4:0] setting_load;
  logic [4:0] setting_clk;

  // The gates also open during reset, so that the reset value is loaded on a
  // clock edge as well as by the reset pin.
  for (genvar k = 0; k < 5; k++) begin : g_setting_gate
    assign setting_load[k] = register_write & (access_address[4:0] == 5'(k + 2));

    ase_clock_gate u_gate (
        .clk         (clk),
        .enable      (setting_load[k] | ~rst_n),
        .test_enable (test_mode),
        .gclk        (setting_clk[k])
    );
  end

  // DETECT
  always_ff @(posedge setting_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      detect_threshold <= 8'd16;
      open_level       <= 8'd127;
      var_floor        <= 16'd64;
    end else begin
      detect_threshold <= data[7:0];
      open_level       <= data[15:8];
      var_floor        <= data[31:16];
    end
  end

  // ESTIMATOR
  always_ff @(posedge setting_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      med_step  <= 4'd1;
      mad_step  <= 4'd1;
      mad_floor <= 12'd16;
    end else begin
      med_step  <= data[3:0];
      mad_step  <= data[7:4];
      mad_floor <= data[27:16];
    end
  end

  // DECISION
  always_ff @(posedge setting_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      dwell_limit     <= 8'd0;
      min_events      <= 7'd4;
      eject_threshold <= 12'hF00;
    end else begin
      dwell_limit     <= data[7:0];
      min_events      <= data[14:8];
      eject_threshold <= data[27:16];
    end
  end

  // REFERENCE
  always_ff @(posedge setting_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      ref_target <= 12'd2048;
    end else begin
      ref_target <= data[11:0];
    end
  end

  // CONTROL
  always_ff @(posedge setting_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      decision_enable <= 1'b0;
    end else begin
      decision_enable <= data[0];
    end
  end

  assign control_write = setting_load[4];

  // ==========================================================================
  // Event counters
  // ==========================================================================
  logic [8:0]       count_pulse;
  logic [8:0][15:0] counter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_pulse <= 9'd0;
    end else begin
      count_pulse <= {cnt_open, cnt_record_dropped, cnt_reject_dropped, cnt_unblock, cnt_eject,
                      cnt_event_dropped, cnt_event, cnt_sample_dropped, cnt_sample};
    end
  end

  for (genvar k = 0; k < 9; k++) begin : g_counter
    logic        count_clk;
    logic [15:0] count;

    ase_clock_gate u_gate (
        .clk         (clk),
        .enable      ((count_pulse[k] & ~&count) | ~rst_n),
        .test_enable (test_mode),
        .gclk        (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 16'd0;
      end else begin
        count <= count + 16'd1;
      end
    end

    assign counter[k] = count;
  end

  // ==========================================================================
  // Register read
  // ==========================================================================
  always_comb begin
    case (access_address[4:0])
      5'h00:   register_read_data = {24'd0, 4'(MAC_LANES), 1'b0, swap_pending, image_active, clear_done};
      5'h01:   register_read_data = {31'd0, image_request};
      5'h02:   register_read_data = {var_floor, open_level, detect_threshold};
      5'h03:   register_read_data = {4'd0, mad_floor, 8'd0, mad_step, med_step};
      5'h04:   register_read_data = {4'd0, eject_threshold, 1'b0, min_events, dwell_limit};
      5'h05:   register_read_data = {20'd0, ref_target};
      5'h06:   register_read_data = {31'd0, decision_enable};
      5'h10, 5'h11, 5'h12, 5'h13, 5'h14, 5'h15, 5'h16, 5'h17:
               register_read_data = {16'd0, counter[access_address[2:0]]};
      5'h18:   register_read_data = {16'd0, counter[8]};
      default: register_read_data = 32'd0;
    endcase
  end

  // ==========================================================================
  // Calibration and weight access
  // ==========================================================================
  assign cal_req     = (state == CAL_WAIT);
  assign cal_write   = access_write;
  assign cal_channel = access_address[6:0];
  assign cal_offset  = data[11:0];
  assign cal_gain    = data[25:16];

  assign w_req       = (state == WEIGHT_WAIT);
  assign w_write     = access_write;
  assign w_addr      = access_address[8:0];
  assign w_low_write = low_half_write;
  assign w_wdata     = data;

endmodule
