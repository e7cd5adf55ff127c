// ============================================================================
// ase_top_control.sv : top registers, access execution and cfg master
// ============================================================================
module ase_top_control (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,

    // register port
    input  logic             core_request,
    input  logic             held_write,
    input  logic [15:0]      held_address,
    input  logic [31:0]      held_write_data,
    output logic             core_acknowledge,
    output logic [31:0]      core_read_data,
    output logic             core_not_ready,

    // global state
    output logic             ready,
    output logic             decision_enable,
    output logic             image,

    // weight loader
    output logic             loader_start,
    output logic [8:0]       loader_address,
    output logic [31:0]      loader_write_data,
    input  logic             loader_done,
    input  logic             loader_op_start,
    input  logic [1:0]       loader_op_partition,
    input  logic [11:0]      loader_op_address,
    input  logic [31:0]      loader_op_write_data,
    output logic             loader_op_done,

    // counter pulses
    input  logic             cnt_sample_dropped,
    input  logic             cnt_slot_out_of_range,
    input  logic             cnt_weight_refused,

    // partition configuration bus
    output logic [3:0]       cfg_valid,
    output logic [3:0][15:0] cfg_data,
    input  logic [3:0]       cfg_rvalid,
    input  logic [3:0][15:0] cfg_rdata
);

  localparam logic [31:0] ID_VALUE           = 32'h4153_4531;
  localparam logic [11:0] PART_STATUS        = 12'h000;
  localparam logic [11:0] PART_IMAGE         = 12'h001;
  localparam logic [11:0] PART_CONTROL       = 12'h006;
  localparam logic [4:0]  PART_CAL_BASE      = 5'b0_0010;

  // ==========================================================================
  // Access copy
  // ==========================================================================
  typedef enum logic [3:0] {
    INIT_ISSUE,
    INIT_WAIT,
    IDLE,
    DECODE,
    OP_WAIT,
    LOADER_WAIT,
    BROADCAST_ISSUE,
    BROADCAST_WAIT,
    DONE
  } state_t;

  state_t      state;
  logic        accept;
  logic        access_clk;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;

  assign accept = (state == IDLE) & core_request;

  // The held registers are stable for as long as the synchronized request is
  // high, so they are copied through a gate opened by that request.
  ase_clock_gate u_access_gate (
      .clk         (clk),
      .enable      (accept),
      .test_enable (test_mode),
      .gclk        (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write   <= held_write;
    access_address <= held_address;
    access_data    <= held_write_data;
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================
  logic        is_top_register;
  logic        is_weight;
  logic        is_cal;
  logic        is_part;
  logic        is_part_weight;
  logic        is_broadcast;
  logic        is_image;
  logic [11:0] broadcast_address;

  assign is_top_register = access_address[15:3] == 13'd0;
  assign is_weight       = access_address[15:9] == 7'b000_1000;
  assign is_cal          = access_address[15:9] == 7'b001_0000;
  assign is_part         = access_address[15:14] == 2'b01;
  assign is_part_weight  = access_address[11:9] == 3'b100;

  // CONTROL and IMAGE writes go to the same register of every partition
  assign is_image          = access_address[1];
  assign is_broadcast      = is_top_register & access_write & (access_address[2:0] == 3'd1 | access_address[2:0] == 3'd3);
  assign broadcast_address = is_image ? PART_IMAGE : PART_CONTROL;

  // ==========================================================================
  // Counters
  // ==========================================================================
  logic [2:0]       count_pulse;
  logic [2:0][15:0] counter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_pulse <= 3'd0;
    end else begin
      count_pulse <= {cnt_weight_refused, cnt_slot_out_of_range, cnt_sample_dropped};
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_counter
    logic        count_clk;
    logic [15:0] count;

    ase_clock_gate u_gate (
        .clk         (clk),
        .enable      (count_pulse[k] & ~&count),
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
  // Top register read
  // ==========================================================================
  logic [31:0] top_read_data;

  always_comb begin
    case (access_address[2:0])
      3'd0:    top_read_data = ID_VALUE;
      3'd1:    top_read_data = {31'd0, decision_enable};
      3'd2:    top_read_data = {29'd0, image, ready, 1'b0};
      3'd3:    top_read_data = {31'd0, image};
      3'd4:    top_read_data = {16'd0, counter[0]};
      3'd5:    top_read_data = {16'd0, counter[1]};
      3'd6:    top_read_data = {16'd0, counter[2]};
      default: top_read_data = 32'd0;
    endcase
  end

  // ==========================================================================
  // Configuration access engine
  // ==========================================================================
  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_DATA_LOW,
    ENGINE_DATA_HIGH,
    ENGINE_ANSWER_LOW,
    ENGINE_ANSWER_HIGH
  } engine_t;

  engine_t     engine;
  logic        control_op_start;
  logic        op_start;
  logic        op_write;
  logic [1:0]  op_partition;
  logic [11:0] op_address;
  logic [31:0] op_write_data;
  logic        op_done;
  logic        master_valid;
  logic [1:0]  master_partition;
  logic [15:0] master_data;
  logic        answer_valid;
  logic [15:0] answer_data;
  logic [1:0]  sequence_partition;

  // Operation source
  always_comb begin
    control_op_start = 1'b0;
    op_write         = access_write;
    op_partition     = access_address[13:12];
    op_address       = access_address[11:0];
    case (state)
      INIT_ISSUE: begin
        control_op_start = 1'b1;
        op_write         = 1'b0;
        op_partition     = sequence_partition;
        op_address       = PART_STATUS;
      end
      BROADCAST_ISSUE: begin
        control_op_start = 1'b1;
        op_write         = 1'b1;
        op_partition     = sequence_partition;
        op_address       = broadcast_address;
      end
      DECODE: begin
        control_op_start = is_cal | (is_part & ~(access_write & is_part_weight));
        if (is_cal) begin
          op_partition = access_address[1:0];
          op_address   = {PART_CAL_BASE, access_address[8:2]};
        end
      end
      LOADER_WAIT: begin
        op_write     = 1'b1;
        op_partition = loader_op_partition;
        op_address   = loader_op_address;
      end
      default: ;
    endcase
  end

  assign op_start      = control_op_start | loader_op_start;
  assign op_write_data = (state == LOADER_WAIT) ? loader_op_write_data : access_data;

  // Beats: address, then two data beats for a write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine       <= ENGINE_IDLE;
      master_valid <= 1'b0;
      op_done      <= 1'b0;
    end else begin
      op_done <= 1'b0;
      case (engine)
        ENGINE_IDLE: begin
          master_valid <= op_start;
          if (op_start && op_write) begin
            engine <= ENGINE_DATA_LOW;
          end else if (op_start) begin
            engine <= ENGINE_ANSWER_LOW;
          end
        end
        ENGINE_DATA_LOW: begin
          engine <= ENGINE_DATA_HIGH;
        end
        ENGINE_DATA_HIGH: begin
          engine <= ENGINE_ANSWER_LOW;
        end
        ENGINE_ANSWER_LOW: begin
          master_valid <= 1'b0;
          if (answer_valid) begin
            engine <= ENGINE_ANSWER_HIGH;
          end
        end
        ENGINE_ANSWER_HIGH: begin
          if (answer_valid) begin
            engine  <= ENGINE_IDLE;
            op_done <= 1'b1;
          end
        end
        default: engine <= ENGINE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (engine)
      ENGINE_IDLE: begin
        if (op_start) begin
          master_partition <= op_partition;
          master_data      <= {op_write, op_partition, 1'b0, op_address};
        end
      end
      ENGINE_DATA_LOW:  master_data <= op_write_data[15:0];
      ENGINE_DATA_HIGH: master_data <= op_write_data[31:16];
      default: ;
    endcase
  end

  ase_cfg_bus u_cfg_bus (
      .clk              (clk),
      .rst_n            (rst_n),
      .master_valid     (master_valid),
      .master_partition (master_partition),
      .master_data      (master_data),
      .answer_valid     (answer_valid),
      .answer_data      (answer_data),
      .cfg_valid        (cfg_valid),
      .cfg_data         (cfg_data),
      .cfg_rvalid       (cfg_rvalid),
      .cfg_rdata        (cfg_rdata)
  );

  assign loader_op_done = op_done & (state == LOADER_WAIT);

  // ==========================================================================
  // Access sequence
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= INIT_ISSUE;
      sequence_partition <= 2'd0;
      core_not_ready     <= 1'b1;
      core_acknowledge   <= 1'b0;
      decision_enable    <= 1'b0;
      image              <= 1'b0;
      loader_start       <= 1'b0;
    end else begin
      loader_start <= 1'b0;
      case (state)
        // Each partition answers its STATUS read only once its clear is done
        INIT_ISSUE: begin
          state <= INIT_WAIT;
        end
        INIT_WAIT: begin
          if (op_done) begin
            sequence_partition <= sequence_partition + 2'd1;
            if (sequence_partition == 2'd3) begin
              core_not_ready <= 1'b0;
              state          <= IDLE;
            end else begin
              state <= INIT_ISSUE;
            end
          end
        end
        IDLE: begin
          if (accept) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (is_top_register) begin
            // The merge follows the new value before the partitions do, so
            // a clear stops the outputs at once and nothing that an enabled
            // partition sends is discarded.
            if (access_write && access_address[2:0] == 3'd1) begin
              decision_enable <= access_data[0];
            end
            if (is_broadcast) begin
              state <= BROADCAST_ISSUE;
            end else begin
              state            <= DONE;
              core_acknowledge <= 1'b1;
            end
          end else if (is_weight && access_write) begin
            loader_start <= 1'b1;
            state        <= LOADER_WAIT;
          end else if (control_op_start) begin
            state <= OP_WAIT;
          end else begin
            state            <= DONE;
            core_acknowledge <= 1'b1;
          end
        end
        OP_WAIT: begin
          if (op_done) begin
            state            <= DONE;
            core_acknowledge <= 1'b1;
          end
        end
        LOADER_WAIT: begin
          if (loader_done) begin
            state            <= DONE;
            core_acknowledge <= 1'b1;
          end
        end
        BROADCAST_ISSUE: begin
          state <= BROADCAST_WAIT;
        end
        // Partitions are written in turn, partition 0 first
        BROADCAST_WAIT: begin
          if (op_done) begin
            sequence_partition <= sequence_partition + 2'd1;
            if (sequence_partition == 2'd3) begin
              if (is_image) begin
                image <= access_data[0];
              end
              state            <= DONE;
              core_acknowledge <= 1'b1;
            end else begin
              state <= BROADCAST_ISSUE;
            end
          end
        end
        DONE: begin
          if (!core_request) begin
            core_acknowledge <= 1'b0;
            state            <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign ready             = ~core_not_ready;
  assign loader_address    = access_address[8:0];
  assign loader_write_data = access_data;

  // ==========================================================================
  // Read data, held while the acknowledge is high
  // ==========================================================================
  // No reset: a core reset can cut the acknowledge short while the register
  // port samples this data, so the data must not change with the reset.
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      core_read_data <= (access_write || !is_top_register) ? 32'd0 : top_read_data;
    end else if (engine == ENGINE_ANSWER_LOW && answer_valid) begin
      core_read_data[15:0] <= answer_data;
    end else if (engine == ENGINE_ANSWER_HIGH && answer_valid) begin
      core_read_data[31:16] <= answer_data;
    end
  end

endmodule
