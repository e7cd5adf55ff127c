// =============================================================================
// ase_tb.sv : self-checking testbench of ase_top
// =============================================================================
`timescale 1ns/1ps

module ase_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int MAX_OPS      = 16384;
  localparam int MAX_RECORDS  = 8192;
  localparam int MAX_REJECTS  = 4096;
  localparam int MAX_SAMPLES  = 16384;
  localparam int MAX_TABLES   = 8;

  // operation codes, as written by tests/cases/stimulus.py
  localparam logic [7:0] OP_END          = 8'h00;
  localparam logic [7:0] OP_SAMPLE       = 8'h01;
  localparam logic [7:0] OP_IDLE         = 8'h02;
  localparam logic [7:0] OP_WRITE        = 8'h03;
  localparam logic [7:0] OP_READ         = 8'h04;
  localparam logic [7:0] OP_SYNC         = 8'h05;
  localparam logic [7:0] OP_READY        = 8'h06;
  localparam logic [7:0] OP_CORE_RESET   = 8'h07;
  localparam logic [7:0] OP_REG_RESET    = 8'h08;
  localparam logic [7:0] OP_MARK         = 8'h09;
  localparam logic [7:0] OP_DRAIN        = 8'h0A;
  localparam logic [7:0] OP_CHECK_DROPS  = 8'h0B;
  localparam logic [7:0] OP_FIGURE       = 8'h0C;
  localparam logic [7:0] OP_REG_SWEEP    = 8'h0D;
  localparam logic [7:0] OP_WEIGHT_SWEEP = 8'h0E;
  localparam logic [7:0] OP_READ_RANGE   = 8'h0F;
  localparam logic [7:0] OP_RANDOM_START = 8'h10;
  localparam logic [7:0] OP_WEIGHT_CHECK = 8'h11;
  localparam logic [7:0] OP_WRITE_AT     = 8'h12;
  localparam logic [7:0] OP_CORE_RESET_AT = 8'h13;
  localparam logic [7:0] OP_WEIGHT_STEPPING = 8'h14;
  localparam logic [7:0] OP_CHECK_EVENT_DROPS = 8'h15;
  localparam logic [7:0] OP_CHECK_ORDER   = 8'h16;
  localparam logic [7:0] OP_STALL_BEGIN   = 8'h17;
  localparam logic [7:0] OP_STALL_EXPECT  = 8'h18;
  localparam logic [7:0] OP_STALL_RELEASE = 8'h19;
  localparam logic [7:0] OP_DECISION_EDGE = 8'h1A;

  localparam int MARK_STEADY_START = 1;
  localparam int MARK_STEADY_END   = 2;
  localparam int MARK_BURST_START  = 3;
  localparam int MARK_BURST_END    = 4;
  localparam int MARK_QUIET_ON     = 5;
  localparam int MARK_QUIET_OFF    = 6;

  localparam int FIGURE_MAC_LANES = 1;
  localparam int FIGURE_OVERRUNS  = 2;
  localparam int FIGURE_FINAL     = 3;

  localparam logic [7:0] FLAG_OPTIONAL    = 8'h01;
  localparam logic [7:0] FLAG_ALTERNATIVE = 8'h02;
  localparam logic [7:0] FLAG_STALL       = 8'h04;
  localparam logic [7:0] FLAG_BURST       = 8'h08;

  localparam logic [1:0] ACTION_UNBLOCK   = 2'd1;

  // register map
  localparam logic [15:0] REG_ID              = 16'h0000;
  localparam logic [15:0] REG_STATUS          = 16'h0002;
  localparam logic [15:0] REG_CONTROL         = 16'h0001;
  localparam logic [15:0] REG_COUNTERS        = 16'h0004;
  localparam logic [15:0] REG_WEIGHT          = 16'h1000;
  localparam logic [15:0] REG_PART            = 16'h4000;
  localparam logic [11:0] PREG_STATUS          = 12'h000;
  localparam logic [11:0] PREG_SAMPLES         = 12'h010;
  localparam logic [11:0] PREG_SAMPLES_DROPPED = 12'h011;
  localparam logic [11:0] PREG_EVENTS          = 12'h012;
  localparam logic [11:0] PREG_EVENTS_DROPPED  = 12'h013;
  localparam logic [11:0] PREG_EJECTS          = 12'h014;
  localparam logic [11:0] PREG_REJECTS_DROPPED = 12'h016;
  localparam logic [11:0] PREG_RECORDS_DROPPED = 12'h017;
  localparam logic [11:0] PREG_OPEN_EVENTS     = 12'h018;
  localparam logic [11:0] PREG_WEIGHT          = 12'h800;

  // output checking modes
  localparam int OUT_IGNORE = 0;
  localparam int OUT_FORBID = 1;
  localparam int OUT_CHECK  = 2;

  // spec limits and bench timeouts
  localparam int CORE_RESET_MIN      = 4;
  localparam int REG_RESET_MIN       = 1000;
  localparam int ACCESS_TIMEOUT      = 4000;
  localparam int DRAIN_TIMEOUT       = 30000;
  localparam int UNCONTENDED_GAP     = 12;
  localparam int RESET_OUTPUT_CYCLES = 4;
  localparam int STEP_WAIT_MARGIN    = 10;
  localparam int STEP_ATTEMPTS       = 8;
  localparam int TEST_IDLE_CYCLES    = 400;
  localparam int TEST_TRAFFIC_CYCLES = 600;
  localparam int TEST_RESETS         = 4;
  localparam logic [31:0] ID_VALUE   = 32'h41534531;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic        clk_core   = 1'b0;
  logic        clk_reg    = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n  = 1'b1;

  logic        smp_valid  = 1'b0;
  logic [9:0]  smp_slot   = '0;
  logic [11:0] smp_data   = '0;

  logic        rej_valid;
  logic [8:0]  rej_channel;
  logic [1:0]  rej_action;
  logic        rej_ready  = 1'b1;

  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_ready  = 1'b1;

  logic        reg_req    = 1'b0;
  logic        reg_write  = 1'b0;
  logic [15:0] reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;

  ase_top dut (
      .clk_core    (clk_core),
      .clk_reg     (clk_reg),
      .rst_core_n  (rst_core_n),
      .rst_reg_n   (rst_reg_n),
      .smp_valid   (smp_valid),
      .smp_slot    (smp_slot),
      .smp_data    (smp_data),
      .rej_valid   (rej_valid),
      .rej_channel (rej_channel),
      .rej_action  (rej_action),
      .rej_ready   (rej_ready),
      .rec_valid   (rec_valid),
      .rec_data    (rec_data),
      .rec_ready   (rec_ready),
      .reg_req     (reg_req),
      .reg_write   (reg_write),
      .reg_addr    (reg_addr),
      .reg_wdata   (reg_wdata),
      .reg_ack     (reg_ack),
      .reg_rdata   (reg_rdata),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (scan_in),
      .scan_out    (scan_out)
  );

  // ===========================================================================
  // Run settings and clocks
  // ===========================================================================

  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 7.512;
  real    reg_phase_ns;
  longint max_cycles = 1500000;
  int     max_errors = 40;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    // a phase that is not a multiple of 8 ps keeps the two clocks' edges apart
    reg_phase_ns = 1.003 + 0.008 * (seed % 500);
  end

  initial begin
    #0.001;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.001;
    #(reg_phase_ns);
    forever #10.0 clk_reg = ~clk_reg;
  end

  // ===========================================================================
  // Expected data
  // ===========================================================================

  logic [95:0] ops           [MAX_OPS];
  logic [95:0] rec_expected  [MAX_RECORDS];
  logic [63:0] rej_expected  [MAX_REJECTS];
  logic [63:0] weight_table  [MAX_TABLES * 256];
  int          rec_count;
  int          rej_count;

  int          rec_queue [512][$];
  int          rej_queue [512][$];

  longint      sample_cycle       [MAX_SAMPLES];
  logic [9:0]  sample_slot_of     [MAX_SAMPLES];
  bit          closes_event       [MAX_SAMPLES];
  longint      previous_close     [MAX_SAMPLES];
  longint      last_close_cycle   [4];
  longint      partition_sample   [4][2];
  longint      reject_cycle       [int];
  longint      record_cycle       [int];
  int          samples_sent;

  // ===========================================================================
  // Bookkeeping
  // ===========================================================================

  longint cycle;
  longint reg_cycle;
  int     error_count;
  int     output_mode;
  int     records_seen;
  int     rejects_seen;
  int     skipped_stall_rec [4];
  int     skipped_stall_rej [4];
  int     skipped_burst [4];
  int     skipped_other;

  // figures
  int     mac_lanes;
  int     max_latency;
  int     uncontended_rejects;
  longint last_rej_ready_low;
  longint last_rej_transfer;
  bit     steady_active;
  int     steady_first;
  int     steady_end;
  int     steady_samples;
  int     steady_records;
  bit     burst_active;
  int     burst_partition;
  int     burst_first;
  longint burst_last_record;
  int     max_step;
  int     overruns_figure;

  int     rej_ready_mode;
  int     rej_ready_percent;
  int     rec_ready_mode;
  int     rec_ready_percent;
  bit     reg_checks_on;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= max_errors)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count == max_errors)
      $display("ERROR further errors not printed");
  endtask

  function automatic string describe_record(input logic [63:0] record);
    return $sformatf("ch=%0d eject=%0d count=%0d score=%0d delta=%0d mean=%0d dev=%0d dwell=%0d image=%0d low=%0d",
                     record[63:55], record[54], record[53:47], $signed(record[46:35]),
                     $signed(record[34:27]), $signed(record[26:19]), record[18:11], record[10:3],
                     record[2], record[1:0]);
  endfunction

  // ===========================================================================
  // Output monitor
  // ===========================================================================

  task automatic note_latency(input int sample_index);
    longint latency;
    int     partition;
    int     window;
    bit     uncontended;
    partition = int'(sample_slot_of[sample_index][1:0]);
    latency = cycle - sample_cycle[sample_index];
    // a step still running ahead of this one makes the request contended
    window = (mac_lanes == 8) ? 190 : 310;
    uncontended = (last_rej_ready_low < sample_cycle[sample_index])
                  && (cycle - last_rej_transfer > UNCONTENDED_GAP)
                  && (sample_cycle[sample_index] - previous_close[sample_index] > window);
    if (uncontended) begin
      uncontended_rejects++;
      if (latency > max_latency)
        max_latency = int'(latency);
    end
  endtask

  task automatic take_reject(input logic [8:0] channel, input logic [1:0] action);
    int index;
    logic [7:0] flags;
    int sample_index;
    rejects_seen++;
    forever begin
      if (rej_queue[channel].size() == 0) begin
        fail($sformatf("unexpected request channel %0d action %0d", channel, action));
        return;
      end
      index = rej_queue[channel][0];
      flags = rej_expected[index][63:56];
      sample_index = int'(rej_expected[index][55:32]);
      if (sample_index >= samples_sent) begin
        fail($sformatf("request channel %0d action %0d before its sample %0d", channel, action, sample_index));
        return;
      end
      if (rej_expected[index][1:0] == action) begin
        void'(rej_queue[channel].pop_front());
        reject_cycle[sample_index] = cycle;
        if (action == 2'd0)
          note_latency(sample_index);
        return;
      end
      if ((flags & FLAG_OPTIONAL) != 0) begin
        void'(rej_queue[channel].pop_front());
        if ((flags & FLAG_STALL) != 0)
          skipped_stall_rej[channel[1:0]]++;
        else
          skipped_other++;
        continue;
      end
      fail($sformatf("request channel %0d: action %0d, expected %0d for sample %0d",
                     channel, action, rej_expected[index][1:0], sample_index));
      void'(rej_queue[channel].pop_front());
      return;
    end
  endtask

  task automatic take_record(input logic [63:0] record);
    int index;
    logic [7:0] flags;
    int sample_index;
    int channel;
    records_seen++;
    channel = int'(record[63:55]);
    forever begin
      if (rec_queue[channel].size() == 0) begin
        fail($sformatf("unexpected record %016h (%s)", record, describe_record(record)));
        return;
      end
      index = rec_queue[channel][0];
      flags = rec_expected[index][95:88];
      sample_index = int'(rec_expected[index][87:64]);
      if (sample_index >= samples_sent) begin
        fail($sformatf("record before its sample %0d: %s", sample_index, describe_record(record)));
        return;
      end
      if ((flags & FLAG_ALTERNATIVE) != 0) begin
        void'(rec_queue[channel].pop_front());
        void'(rec_queue[channel].pop_front());
        if (record != rec_expected[index][63:0] && record != rec_expected[index + 1][63:0])
          fail($sformatf("record for sample %0d matches neither image\n  got      %s\n  image %0d  %s\n  image %0d  %s",
                         sample_index, describe_record(record), rec_expected[index][2],
                         describe_record(rec_expected[index][63:0]), rec_expected[index + 1][2],
                         describe_record(rec_expected[index + 1][63:0])));
        break;
      end
      if (record == rec_expected[index][63:0]) begin
        void'(rec_queue[channel].pop_front());
        record_cycle[sample_index] = cycle;
        break;
      end
      if ((flags & FLAG_OPTIONAL) != 0) begin
        void'(rec_queue[channel].pop_front());
        if ((flags & FLAG_STALL) != 0)
          skipped_stall_rec[channel % 4]++;
        else if ((flags & FLAG_BURST) != 0)
          skipped_burst[channel % 4]++;
        else
          skipped_other++;
        continue;
      end
      fail($sformatf("record for sample %0d\n  got      %s\n  expected %s", sample_index,
                     describe_record(record), describe_record(rec_expected[index][63:0])));
      void'(rec_queue[channel].pop_front());
      break;
    end

    // figures
    if (sample_index >= steady_first && sample_index < steady_end)
      steady_records++;
    if (burst_active && (channel % 4) == burst_partition && sample_index >= burst_first) begin
      if (burst_last_record >= 0 && cycle - burst_last_record > max_step)
        max_step = int'(cycle - burst_last_record);
      burst_last_record = cycle;
    end
  endtask

  bit trace;
  initial trace = $test$plusargs("trace");

  // Output data holds while valid is low. The check waits a few cycles
  // after each core reset, whose synchronizer delays the clearing edge, and
  // is off in test mode, where the clock gates are open.
  logic [10:0] last_rej_data;
  logic [63:0] last_rec_data;
  int          hold_guard = 1000;

  always @(posedge clk_core) begin
    if (!rst_core_n || test_mode) begin
      hold_guard <= 8;
    end else if (hold_guard > 0) begin
      hold_guard <= hold_guard - 1;
    end else begin
      if (!rej_valid && {rej_channel, rej_action} !== last_rej_data)
        fail($sformatf("rej_channel or rej_action changed while rej_valid is low (%0d to %0d)",
                       last_rej_data[10:2], rej_channel));
      if (!rec_valid && rec_data !== last_rec_data)
        fail("rec_data changed while rec_valid is low");
    end
    last_rej_data <= {rej_channel, rej_action};
    last_rec_data <= rec_data;
  end

  // Reject offers as the pins show them, for the tests that time a clear
  // of decision-enable: the first cycle of each offer, and the first cycle
  // with rej_valid low after a stalled cycle.
  longint     rej_offer_cycle = -1;
  logic [8:0] rej_offer_channel;
  longint     rej_withdraw_cycle = -1;
  bit         rej_was_valid;
  bit         rej_was_stalled;

  // first request offered while rej_ready is held low
  bit         held_window;
  int         held_first_sample;
  bit         held_offer_seen;
  logic [8:0] held_offer_channel;
  logic [1:0] held_offer_action;

  // requests held by a stall, checked when it ends
  bit         stall_capture;
  logic [8:0] stall_channel [$];
  logic [1:0] stall_action [$];

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (!rej_ready)
      last_rej_ready_low = cycle;
    if (rej_valid && (!rej_was_valid || !rej_was_stalled)) begin
      rej_offer_cycle = cycle;
      rej_offer_channel = rej_channel;
    end
    if (!rej_valid && rej_was_stalled)
      rej_withdraw_cycle = cycle;
    rej_was_valid = rej_valid;
    rej_was_stalled = rej_valid && !rej_ready;
    if (held_window && !held_offer_seen && rej_valid && !rej_ready) begin
      held_offer_seen = 1'b1;
      held_offer_channel = rej_channel;
      held_offer_action = rej_action;
    end
    if (trace && rej_valid && rej_ready)
      $display("TRACE cycle %0d: request channel %0d action %0d", cycle, rej_channel, rej_action);
    if (trace && rec_valid && rec_ready)
      $display("TRACE cycle %0d: record %s", cycle, describe_record(rec_data));
    case (output_mode)
      OUT_CHECK: begin
        if (rej_valid && rej_ready && stall_capture) begin
          stall_channel.push_back(rej_channel);
          stall_action.push_back(rej_action);
          last_rej_transfer = cycle;
        end else if (rej_valid && rej_ready) begin
          take_reject(rej_channel, rej_action);
          last_rej_transfer = cycle;
        end
        if (rec_valid && rec_ready)
          take_record(rec_data);
      end
      OUT_FORBID: begin
        if (rej_valid)
          fail($sformatf("rej_valid while decisions are off (channel %0d)", rej_channel));
        if (rec_valid)
          fail($sformatf("rec_valid while decisions are off (%s)", describe_record(rec_data)));
      end
      default: ;
    endcase
    if (rej_ready_mode == 2)
      rej_ready <= ($urandom_range(99) < rej_ready_percent);
    if (rec_ready_mode == 2)
      rec_ready <= ($urandom_range(99) < rec_ready_percent);
    if (cycle > max_cycles) begin
      fail("watchdog: cycle limit reached");
      finish_run();
    end
  end


  // register port protocol
  logic reg_req_seen;
  logic reg_ack_seen;
  int   reg_reset_edges;

  always @(posedge clk_reg) begin
    reg_cycle = reg_cycle + 1;
    if (!rst_reg_n)
      reg_reset_edges++;
    else
      reg_reset_edges = 0;
    if (reg_checks_on) begin
      if (reg_ack && !reg_ack_seen && !reg_req_seen)
        fail("reg_ack rose without a request");
      if (reg_ack && reg_reset_edges >= 2)
        fail("reg_ack high during rst_reg_n");
    end
    reg_req_seen = reg_req;
    reg_ack_seen = reg_ack;
  end

  // ===========================================================================
  // Drive points
  // ===========================================================================
  // Inputs change a quarter period after a rising edge, away from both
  // clocks' edges, so a wait of whole periods needs no edge event.

  task automatic core_tick();
    @(posedge clk_core);
    #(period_ns / 4.0);
  endtask

  task automatic reg_tick();
    @(posedge clk_reg);
    #5.0;
  endtask

  task automatic core_wait(input longint cycles);
    if (cycles > 0)
      #(real'(cycles) * period_ns);
  endtask

  // ===========================================================================
  // Register port host
  // ===========================================================================

  typedef struct packed {
    logic [7:0]  code;
    logic        immediate;
    logic [63:0] start;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
  } host_op_t;

  host_op_t host_queue [$];
  bit       next_immediate;
  event     transfer_started;
  event     host_kick;
  event     host_done;

  longint access_start;
  longint access_cycles;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            input bit immediate, output logic [31:0] rdata, output bit completed);
    int waited;
    completed = 1'b0;
    rdata = '0;
    if (!immediate)
      reg_tick();
    while (!rst_reg_n)
      reg_tick();
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    access_start = cycle;
    ->transfer_started;

    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (!reg_ack && rst_reg_n && waited < ACCESS_TIMEOUT);
    if (!rst_reg_n) begin
      reg_req = 1'b0;
      return;
    end
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for %s of 0x%04h", write ? "write" : "read", address));
      reg_req = 1'b0;
      return;
    end
    access_cycles = cycle - access_start;
    rdata = reg_rdata;

    reg_tick();
    reg_req = 1'b0;
    reg_write = 1'(($urandom));
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack && rst_reg_n && waited < ACCESS_TIMEOUT);
    if (reg_ack && rst_reg_n)
      fail($sformatf("reg_ack stays high after 0x%04h", address));
    completed = 1'b1;
  endtask

  task automatic reg_write_checked(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    reg_access(1'b1, address, data, 1'b0, unused, completed);
  endtask

  task automatic reg_read_value(input logic [15:0] address, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, address, '0, 1'b0, data, completed);
  endtask

  task automatic reg_read_expect(input logic [15:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask);
    logic [31:0] data;
    reg_read_value(address, data);
    if ((data & mask) != expected)
      fail($sformatf("read 0x%04h: 0x%08h, expected 0x%08h (mask 0x%08h)", address, data & mask,
                     expected, mask));
  endtask

  function automatic logic [15:0] partition_address(input int partition, input logic [11:0] address);
    return REG_PART + 16'(partition * 16'h1000) + 16'(address);
  endfunction

  function automatic logic [15:0] weight_address(input int partition, input int image, input int word,
                                                 input int half);
    return partition_address(partition, PREG_WEIGHT + 12'(256 * half + 128 * image + word));
  endfunction

  // rst_reg_n asserted in each cycle of a write, then a read in the first cycle after
  task automatic register_sweep(input logic [15:0] address, input logic [31:0] base);
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit completed;
    int length;
    int step;
    int phase;
    longint start;

    start = reg_cycle;
    reg_write_checked(address, base);
    length = int'(reg_cycle - start) + 1;
    $display("NOTE register transfer takes %0d clk_reg cycles, sweeping %0d points", length, length + 1);

    for (int point = 0; point <= length; point++) begin
      old_value = base + 32'(2 * point + 2);
      new_value = base + 32'(2 * point + 3);
      reg_write_checked(address, old_value);

      // write cut by rst_reg_n after point clk_reg cycles
      reg_tick();
      phase = 0;
      for (step = 0; step <= point; step++) begin
        if (step == point) begin
          rst_reg_n = 1'b0;
          reg_req = 1'b0;
          break;
        end
        case (phase)
          0: begin
            reg_req = 1'b1;
            reg_write = 1'b1;
            reg_addr = address;
            reg_wdata = new_value;
            phase = 1;
          end
          1: if (reg_ack) begin
            reg_req = 1'b0;
            phase = 2;
          end
          default: ;
        endcase
        reg_tick();
      end
      #(20.0 * REG_RESET_MIN);
      rst_reg_n = 1'b1;

      reg_access(1'b0, address, '0, 1'b1, data, completed);
      if (!completed || (data != old_value && data != new_value))
        fail($sformatf("after rst_reg_n at point %0d: read 0x%08h, expected 0x%08h or 0x%08h",
                       point, data, old_value, new_value));
      reg_read_expect(REG_STATUS, 32'h0, 32'h1);
      reg_read_expect(REG_ID, 32'h41534531, 32'hFFFF_FFFF);
    end
  endtask

  // ===========================================================================
  // Weight words
  // ===========================================================================

  function automatic logic [63:0] table_word(input int table_index, input int image, input int word);
    return weight_table[256 * table_index + 128 * image + word];
  endfunction

  task automatic write_word(input int image, input int word, input logic [63:0] value);
    reg_write_checked(REG_WEIGHT + 16'(256 * image + 2 * word), value[31:0]);
    reg_write_checked(REG_WEIGHT + 16'(256 * image + 2 * word + 1), value[63:32]);
  endtask

  task automatic check_word(input int partition, input int image, input int word,
                            input logic [63:0] expected, input string context_text);
    logic [31:0] low;
    logic [31:0] high;
    reg_read_value(weight_address(partition, image, word, 0), low);
    reg_read_value(weight_address(partition, image, word, 1), high);
    if ({high, low} != expected)
      fail($sformatf("%s: partition %0d image %0d word %0d is %016h, expected %016h", context_text,
                     partition, image, word, {high, low}, expected));
  endtask

  // rst_core_n asserted in each core cycle of a weight-word write, one word a point
  task automatic weight_sweep(input int words, input int image, input int first, input int table_index);
    longint start;
    int length;
    int points;
    int offset;
    int word;
    int partition;
    int low_lost;
    logic [63:0] value;
    logic [31:0] low;
    logic [31:0] high;

    output_mode = OUT_FORBID;
    start = cycle;
    write_word(image, first, table_word(table_index, image, first));
    length = int'(cycle - start);
    points = (length > words) ? length : words;
    $display("NOTE weight-word write takes %0d clk_core cycles, sweeping %0d points", length, points);
    low_lost = 0;

    for (int point = 0; point < points; point++) begin
      word = first + point % words;
      value = table_word(table_index, image, word);
      offset = point * length / points;
      partition = point % 4;
      fork
        write_word(image, word, value);
        begin
          @(transfer_started);
          core_tick();
          core_wait(offset);
          rst_core_n = 1'b0;
          core_wait(CORE_RESET_MIN);
          rst_core_n = 1'b1;
        end
      join

      // the high half is committed or repeated, the held low half may be lost
      reg_read_value(weight_address(partition, image, word, 0), low);
      reg_read_value(weight_address(partition, image, word, 1), high);
      if (high != value[63:32])
        fail($sformatf("core reset at cycle %0d of the write: word %0d high half 0x%08h, expected 0x%08h",
                       offset, word, high, value[63:32]));
      if (low != value[31:0]) begin
        low_lost++;
        write_word(image, word, value);
        check_word(partition, image, word, value, "rewrite after core reset");
      end
    end
    $display("NOTE core reset during a weight write: low half lost in %0d of %0d points", low_lost, points);
    skipped_stall_rec = '{default: 0};
    skipped_burst = '{default: 0};
    skipped_stall_rej = '{default: 0};
  endtask

  task automatic weight_check(input int partition, input int image, input int table_index);
    for (int word = 0; word < 128; word++)
      check_word(partition, image, word, table_word(table_index, image, word), "image check");
  endtask

  // Each word's high half is issued so that it reaches the partition during a
  // step. A write that waited for a step takes longer than the shortest one,
  // and the wait locates the step's end, so later words are aimed 70 cycles
  // before it.
  task automatic weight_stepping(input int words, input int image, input int table_index, input int partition);
    longint start;
    longint period;
    longint base_cycles;
    longint next_sample;
    longint waited;
    int target_phase;
    int phase;
    int attempts;
    int confirmed;
    bit known;
    bit met;
    logic [63:0] value;
    logic [31:0] unused;
    bit completed;

    start = cycle;
    while (partition_sample[partition][1] <= start)
      core_wait(16);
    base_cycles = 1 << 30;
    known = 1'b0;
    target_phase = 0;
    attempts = 0;
    confirmed = 0;
    for (int word = 0; word < words; word++) begin
      value = table_word(table_index, image, word);
      reg_write_checked(REG_WEIGHT + 16'(256 * image + 2 * word), value[31:0]);
      met = 1'b0;
      for (int attempt = 0; attempt < STEP_ATTEMPTS && !met; attempt++) begin
        attempts++;
        period = partition_sample[partition][0] - partition_sample[partition][1];
        if (period < 256 || period > 4096)
          period = 256;
        phase = known ? target_phase : int'((attempt * 97 + word * 53) % period);
        next_sample = partition_sample[partition][0];
        while (next_sample + phase <= cycle + 4)
          next_sample += period;
        core_wait(next_sample + phase - cycle - 3);
        reg_access(1'b1, REG_WEIGHT + 16'(256 * image + 2 * word + 1), value[63:32], 1'b0, unused, completed);
        if (access_cycles < base_cycles)
          base_cycles = access_cycles;
        waited = access_cycles - base_cycles;
        if (waited >= STEP_WAIT_MARGIN) begin
          met = 1'b1;
          confirmed++;
          target_phase = int'((access_start + waited - 70 - partition_sample[partition][0]) % period);
          if (target_phase < 0)
            target_phase += int'(period);
          known = 1'b1;
        end
      end
      if (!met)
        fail($sformatf("weight word %0d never reached partition %0d during a step", word, partition));
    end
    $display("NOTE %0d of %0d weight words met a step in partition %0d, %0d writes of the high half",
             confirmed, words, partition, attempts);
  endtask

  task automatic register_reset(input int length, input bit host_after);
    reg_tick();
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    #(20.0 * length);
    rst_reg_n = 1'b1;
    next_immediate = host_after;
  endtask

  task automatic run_host_op(input host_op_t op);
    logic [31:0] data;
    bit completed;
    bit immediate;
    immediate = op.immediate | next_immediate;
    next_immediate = 1'b0;
    if (longint'(op.start) > cycle)
      core_wait(longint'(op.start) - cycle);
    case (op.code)
      OP_WRITE: begin
        reg_access(1'b1, op.b[15:0], op.c, immediate, data, completed);
        if (trace)
          $display("TRACE cycle %0d: write 0x%04h acknowledged after %0d cycles", cycle, op.b[15:0], access_cycles);
      end
      OP_READ: begin
        reg_access(1'b0, op.a[15:0], '0, immediate, data, completed);
        if (completed && (data & op.c) != op.b)
          fail($sformatf("read 0x%04h: 0x%08h, expected 0x%08h (mask 0x%08h)", op.a[15:0], data & op.c,
                         op.b, op.c));
      end
      OP_READ_RANGE: begin
        reg_access(1'b0, op.a[15:0], '0, immediate, data, completed);
        if (completed && (data < op.b || data > op.c))
          fail($sformatf("read 0x%04h: %0d, expected %0d to %0d", op.a[15:0], data, op.b, op.c));
      end
      OP_REG_RESET: register_reset(int'(op.a), op.b[0]);
      OP_REG_SWEEP: register_sweep(op.b[15:0], op.c);
      OP_WEIGHT_SWEEP: weight_sweep(int'(op.a), int'(op.b[31:16]), int'(op.b[15:0]), int'(op.c));
      OP_WEIGHT_CHECK: weight_check(int'(op.a), int'(op.b), int'(op.c));
      OP_WEIGHT_STEPPING: weight_stepping(int'(op.a), int'(op.b[31:16]), int'(op.c[15:8]), int'(op.c[7:0]));
      default: fail($sformatf("host operation 0x%02h unknown", op.code));
    endcase
  endtask

  initial begin
    forever begin
      while (host_queue.size() == 0)
        @(host_kick);
      run_host_op(host_queue[0]);
      void'(host_queue.pop_front());
      ->host_done;
    end
  end

  task automatic host_push(input host_op_t op);
    host_queue.push_back(op);
    ->host_kick;
  endtask

  // returns at a core drive point
  task automatic host_sync(input int pending);
    while (host_queue.size() > pending)
      @(host_done);
    core_tick();
  endtask

  // ===========================================================================
  // Sample stream and operations
  // ===========================================================================

  longint last_capture;

  task automatic drive_sample(input logic [9:0] slot, input logic [11:0] data);
    smp_valid = 1'b1;
    smp_slot = slot;
    smp_data = data;
    core_wait(1);
    smp_valid = 1'b0;
    smp_slot = 10'($urandom);
    smp_data = 12'($urandom);
  endtask

  task automatic send_sample(input int gap, input logic [9:0] slot, input logic [11:0] data);
    int sample_index;
    int partition;
    core_wait(last_capture + gap - (cycle + 1));
    sample_index = samples_sent;
    partition = int'(slot[1:0]);
    sample_cycle[sample_index] = cycle + 1;
    sample_slot_of[sample_index] = slot;
    previous_close[sample_index] = last_close_cycle[partition];
    if (slot < 10'd520) begin
      partition_sample[partition][1] = partition_sample[partition][0];
      partition_sample[partition][0] = cycle + 1;
    end
    if (closes_event[sample_index] && slot < 10'd512)
      last_close_cycle[partition] = cycle + 1;
    if (steady_active && slot < 10'd512)
      steady_samples++;
    last_capture = cycle + 1;
    samples_sent++;
    if (trace)
      $display("TRACE cycle %0d: sample %0d slot %0d", cycle + 1, sample_index, slot);
    drive_sample(slot, data);
  endtask

  function automatic bit mandatory_due();
    int index;
    for (int channel = 0; channel < 512; channel++) begin
      foreach (rec_queue[channel][i]) begin
        index = rec_queue[channel][i];
        if (int'(rec_expected[index][87:64]) < samples_sent && (rec_expected[index][88] == 1'b0))
          return 1'b1;
      end
      foreach (rej_queue[channel][i]) begin
        index = rej_queue[channel][i];
        if (int'(rej_expected[index][55:32]) < samples_sent && (rej_expected[index][56] == 1'b0))
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic report_missing();
    int index;
    int shown;
    shown = 0;
    for (int channel = 0; channel < 512; channel++) begin
      foreach (rec_queue[channel][i]) begin
        index = rec_queue[channel][i];
        if (int'(rec_expected[index][87:64]) < samples_sent && rec_expected[index][88] == 1'b0 && shown < 8) begin
          fail($sformatf("missing record for sample %0d: %s", rec_expected[index][87:64],
                         describe_record(rec_expected[index][63:0])));
          shown++;
        end
      end
      foreach (rej_queue[channel][i]) begin
        index = rej_queue[channel][i];
        if (int'(rej_expected[index][55:32]) < samples_sent && rej_expected[index][56] == 1'b0 && shown < 8) begin
          fail($sformatf("missing request channel %0d action %0d for sample %0d", channel,
                         rej_expected[index][1:0], rej_expected[index][55:32]));
          shown++;
        end
      end
    end
  endtask

  // drop what is still due and optional, counting stall drops per partition;
  // after a time-out the missing mandatory outputs go too, so the run goes on
  task automatic skip_due_optional(input bit everything = 1'b0);
    int index;
    int remaining [$];
    for (int channel = 0; channel < 512; channel++) begin
      remaining = {};
      foreach (rec_queue[channel][i]) begin
        index = rec_queue[channel][i];
        if (int'(rec_expected[index][87:64]) < samples_sent && (rec_expected[index][88] == 1'b1 || everything)) begin
          if ((rec_expected[index][95:88] & FLAG_STALL) != 0)
            skipped_stall_rec[channel % 4]++;
          else if ((rec_expected[index][95:88] & FLAG_BURST) != 0)
            skipped_burst[channel % 4]++;
          else
            skipped_other++;
        end else
          remaining.push_back(index);
      end
      rec_queue[channel] = remaining;
      remaining = {};
      foreach (rej_queue[channel][i]) begin
        index = rej_queue[channel][i];
        if (int'(rej_expected[index][55:32]) < samples_sent && (rej_expected[index][56] == 1'b1 || everything)) begin
          if ((rej_expected[index][63:56] & FLAG_STALL) != 0)
            skipped_stall_rej[channel % 4]++;
          else
            skipped_other++;
        end else
          remaining.push_back(index);
      end
      rej_queue[channel] = remaining;
    end
  endtask

  task automatic drain(input int quiet);
    int waited;
    waited = 0;
    while (mandatory_due()) begin
      core_wait(64);
      waited += 64;
      if (waited > DRAIN_TIMEOUT) begin
        report_missing();
        fail("outputs still missing after the drain time-out");
        skip_due_optional(1'b1);
        return;
      end
    end
    core_wait(quiet);
    skip_due_optional();
  endtask

  task automatic check_drops();
    logic [31:0] data;
    host_sync(0);
    for (int partition = 0; partition < 4; partition++) begin
      reg_read_value(partition_address(partition, PREG_REJECTS_DROPPED), data);
      if (data[15:0] != 16'(skipped_stall_rej[partition]))
        fail($sformatf("partition %0d REJECTS_DROPPED %0d, requests missing at the pins %0d", partition,
                       data[15:0], skipped_stall_rej[partition]));
      reg_read_value(partition_address(partition, PREG_RECORDS_DROPPED), data);
      if (data[15:0] != 16'(skipped_stall_rec[partition]))
        fail($sformatf("partition %0d RECORDS_DROPPED %0d, records missing at the pins %0d", partition,
                       data[15:0], skipped_stall_rec[partition]));
      $display("NOTE partition %0d dropped %0d requests and %0d records", partition,
               skipped_stall_rej[partition], skipped_stall_rec[partition]);
    end
  endtask

  // ===========================================================================
  // Requests held by rej_ready
  // ===========================================================================
  // The model has no queue timing, so every request made while rej_ready is
  // low comes as optional, and they are settled here when it rises. The
  // first one waits at the pins. Each later one goes to its partition's
  // queue, which keeps the four newest, and an unblock is not made while one
  // of its own channel is queued. The cases make no second request within
  // two cycles of the first stalled one, so none enters a merge path.

  function automatic bit reject_pending(input int index);
    int channel;
    channel = int'(rej_expected[index][24:16]);
    foreach (rej_queue[channel][i]) begin
      if (rej_queue[channel][i] == index)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic remove_reject(input int index);
    int channel;
    channel = int'(rej_expected[index][24:16]);
    foreach (rej_queue[channel][i]) begin
      if (rej_queue[channel][i] == index) begin
        rej_queue[channel].delete(i);
        return;
      end
    end
  endtask

  task automatic settle_held_requests();
    int         queued [4][$];
    int         listed;
    int         kept;
    int         dropped;
    int         left_out;
    bit         offer_found;
    bit         waiting;
    logic [8:0] channel;
    logic [1:0] action;
    int         partition;

    listed = 0;
    kept = 0;
    dropped = 0;
    left_out = 0;
    offer_found = 1'b0;
    for (int index = 0; index < rej_count; index++) begin
      if ((rej_expected[index][63:56] & FLAG_STALL) == 0 || int'(rej_expected[index][55:32]) < held_first_sample
          || int'(rej_expected[index][55:32]) >= samples_sent || !reject_pending(index))
        continue;
      listed++;
      channel = rej_expected[index][24:16];
      action = rej_expected[index][1:0];
      partition = int'(channel[1:0]);

      if (held_offer_seen && !offer_found && channel == held_offer_channel && action == held_offer_action) begin
        offer_found = 1'b1;
        rej_expected[index][56] = 1'b0;
        kept++;
        continue;
      end

      waiting = 1'b0;
      foreach (queued[partition][k]) begin
        if (action == ACTION_UNBLOCK && rej_expected[queued[partition][k]][24:16] == channel
            && rej_expected[queued[partition][k]][1:0] == ACTION_UNBLOCK)
          waiting = 1'b1;
      end
      if (waiting) begin
        remove_reject(index);
        left_out++;
        continue;
      end

      if (queued[partition].size() == 4) begin
        remove_reject(queued[partition].pop_front());
        skipped_stall_rej[partition]++;
        dropped++;
      end
      queued[partition].push_back(index);
    end

    for (int p = 0; p < 4; p++) begin
      foreach (queued[p][k]) begin
        rej_expected[queued[p][k]][56] = 1'b0;
        kept++;
      end
    end
    if (listed > 0 && !held_offer_seen)
      fail($sformatf("rej_ready low: no request reached the pins, %0d were expected", listed));
    else if (listed > 0 && !offer_found)
      fail($sformatf("rej_ready low: the first request at the pins, channel %0d action %0d, was not expected",
                     held_offer_channel, held_offer_action));
    $display("NOTE rej_ready low: %0d requests kept, %0d dropped, %0d unblocks not made while one of their channel was queued",
             kept, dropped, left_out);
    held_window = 1'b0;
  endtask

  // events of the model, the dropped ones among them seen as missing records
  task automatic check_event_drops(input int model_events [4]);
    logic [31:0] data;
    host_sync(0);
    for (int partition = 0; partition < 4; partition++) begin
      reg_read_value(partition_address(partition, PREG_EVENTS_DROPPED), data);
      if (data[15:0] != 16'(skipped_burst[partition]))
        fail($sformatf("partition %0d EVENTS_DROPPED %0d, burst records missing at the pins %0d", partition,
                       data[15:0], skipped_burst[partition]));
      reg_read_value(partition_address(partition, PREG_EVENTS), data);
      if (int'(data[15:0]) != model_events[partition] - skipped_burst[partition])
        fail($sformatf("partition %0d EVENTS %0d, expected %0d less %0d dropped", partition, data[15:0],
                       model_events[partition], skipped_burst[partition]));
      $display("NOTE partition %0d dropped %0d events of its burst", partition, skipped_burst[partition]);
    end
  endtask

  task automatic core_reset(input int length, input logic [31:0] flags, input logic [31:0] packed_sample,
                            input int op_index);
    host_op_t op;
    if (length == 0)
      length = CORE_RESET_MIN + int'($urandom_range(8));
    // outputs already on their way may still leave in the cycles before the
    // synchronized reset reaches the output registers, and are checked
    rst_core_n = 1'b0;
    core_wait(RESET_OUTPUT_CYCLES);
    output_mode = OUT_FORBID;
    skip_due_optional();
    core_wait(length - RESET_OUTPUT_CYCLES);
    rst_core_n = 1'b1;
    if (flags[1]) begin
      op.code = ops[op_index + 1][95:88];
      op.immediate = 1'b1;
      op.start = '0;
      op.a = ops[op_index + 1][87:64];
      op.b = ops[op_index + 1][63:32];
      op.c = ops[op_index + 1][31:0];
      host_push(op);
    end
    // A sample in the first cycle after the pin rises still meets the
    // synchronized reset, the second one meets the clear and is counted.
    if (flags[0]) begin
      repeat (2) begin
        smp_valid = 1'b1;
        smp_slot = packed_sample[9:0];
        smp_data = packed_sample[27:16];
        core_wait(1);
        smp_valid = 1'b0;
        core_wait(23);
      end
    end
    skipped_stall_rec = '{default: 0};
    skipped_burst = '{default: 0};
    skipped_stall_rej = '{default: 0};
  endtask

  // rst_core_n timed against the target's request, by the reference's latency
  task automatic core_reset_at(input int offset, input int reference, input int target);
    longint latency;
    longint when;
    host_op_t op;
    if (!reject_cycle.exists(reference)) begin
      fail($sformatf("no request seen for reference sample %0d", reference));
      latency = 180;
    end else
      latency = reject_cycle[reference] - sample_cycle[reference];
    when = sample_cycle[target] + latency + offset;
    if (when <= cycle + 1)
      fail($sformatf("reset point %0d cycles after the request is already past", offset));
    else
      core_wait(when - 1 - cycle);
    $display("NOTE core reset %0d cycles from the request of sample %0d (request latency %0d, record latency %0d)",
             offset, target, latency, record_cycle.exists(reference) ? record_cycle[reference] - sample_cycle[reference] : -1);
    core_reset(CORE_RESET_MIN, '0, '0, 0);
  endtask

  task automatic random_start(input int cycles);
    real delay;
    output_mode = OUT_IGNORE;
    reg_checks_on = 1'b0;
    repeat (cycles) begin
      core_tick();
      smp_valid = 1'($urandom);
      smp_slot = 10'($urandom);
      smp_data = 12'($urandom);
      rej_ready = 1'($urandom);
      rec_ready = 1'($urandom);
    end
    smp_valid = 1'b0;
    rej_ready = 1'b1;
    rec_ready = 1'b1;

    // both resets together at their minimum lengths, asserted at a random time
    delay = period_ns * real'($urandom_range(999)) / 1000.0;
    #(delay);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      begin
        core_tick();
        core_wait(CORE_RESET_MIN);
        rst_core_n = 1'b1;
      end
      begin
        reg_tick();
        #(20.0 * REG_RESET_MIN);
        rst_reg_n = 1'b1;
      end
      begin
        core_tick();
        core_wait(3);
        output_mode = OUT_FORBID;
      end
    join
    reg_checks_on = 1'b1;
    core_tick();
  endtask

  task automatic print_figures();
    real ratio;
    if (max_step > 0)
      $display("FIGURE event_step_cycles %0d", max_step);
    else
      fail("no event step measured");
    if (uncontended_rejects > 0)
      $display("FIGURE reject_latency_cycles %0d", max_latency);
    else
      fail("no uncontended reject");
    if (steady_samples > 0) begin
      ratio = real'(steady_records) / real'(steady_samples);
      $display("FIGURE events_per_sample %0.3f", ratio);
    end else
      fail("no steady phase");
    $display("NOTE %0d uncontended rejects, %0d records over %0d samples in the steady phase",
             uncontended_rejects, steady_records, steady_samples);
  endtask

  task automatic figure(input int kind);
    logic [31:0] data;
    int lanes;
    host_sync(0);
    case (kind)
      FIGURE_MAC_LANES: begin
        for (int partition = 0; partition < 4; partition++) begin
          reg_read_value(partition_address(partition, PREG_STATUS), data);
          lanes = int'(data[7:4]);
          if (partition == 0)
            mac_lanes = lanes;
          else if (lanes != mac_lanes)
            fail($sformatf("partition %0d has %0d MAC lanes, partition 0 has %0d", partition, lanes, mac_lanes));
        end
        if (mac_lanes != 4 && mac_lanes != 8)
          fail($sformatf("STATUS reports %0d MAC lanes", mac_lanes));
        $display("FIGURE mac_lanes %0d", mac_lanes);
      end
      FIGURE_OVERRUNS: begin
        overruns_figure = 0;
        for (int partition = 0; partition < 4; partition++) begin
          reg_read_value(partition_address(partition, PREG_SAMPLES_DROPPED), data);
          overruns_figure += int'(data[15:0]);
        end
        $display("FIGURE sample_overruns %0d", overruns_figure);
        if (overruns_figure != 0)
          fail("samples dropped during the workload");
      end
      FIGURE_FINAL: print_figures();
      default: fail($sformatf("figure %0d unknown", kind));
    endcase
  endtask

  // ===========================================================================
  // Arbitration order
  // ===========================================================================
  // Outputs offered to the arbiter in one cycle leave back to back, in the
  // rotating order after the last grant.

  task automatic check_order(input int output_kind, input int first, input int second);
    string  kind;
    longint first_cycle;
    longint second_cycle;
    kind = (output_kind == 0) ? "request" : "record";
    if (output_kind == 0 && reject_cycle.exists(first) && reject_cycle.exists(second)) begin
      first_cycle = reject_cycle[first];
      second_cycle = reject_cycle[second];
    end else if (output_kind == 1 && record_cycle.exists(first) && record_cycle.exists(second)) begin
      first_cycle = record_cycle[first];
      second_cycle = record_cycle[second];
    end else begin
      fail($sformatf("order of samples %0d and %0d: a %s was not seen", first, second, kind));
      return;
    end
    if (second_cycle - first_cycle != 1)
      fail($sformatf("%s of sample %0d in cycle %0d and of sample %0d in cycle %0d, expected one cycle after it",
                     kind, second, second_cycle, first, first_cycle));
  endtask

  // ===========================================================================
  // Long reject stall
  // ===========================================================================
  // Expected requests come in three groups: the one at the pins, one of each
  // partition in the merge in ranked order, and each partition's four
  // newest, which keep their own order but may interleave.

  localparam int STALL_PINS   = 0;
  localparam int STALL_MERGE  = 1;
  localparam int STALL_QUEUED = 2;

  int         stall_group [$];
  int         stall_partition [$];
  logic [8:0] stall_expected_channel [$];
  logic [1:0] stall_expected_action [$];

  task automatic stall_begin();
    host_sync(0);
    stall_group = {};
    stall_partition = {};
    stall_expected_channel = {};
    stall_expected_action = {};
    stall_channel = {};
    stall_action = {};
    stall_capture = 1'b1;
    rej_ready = 1'b0;
  endtask

  task automatic stall_release(input int count, input logic [31:0] dropped);
    int waited;
    int queued [4][$];
    host_sync(0);
    for (int p = 0; p < 4; p++)
      skipped_stall_rej[p] += int'(dropped[8 * p +: 8]);
    if (count != stall_group.size())
      fail($sformatf("stall: %0d requests expected, %0d listed", count, stall_group.size()));
    if (!rej_valid)
      fail("stall: no request offered at the pins at the end of the stall");
    rej_ready = 1'b1;
    waited = 0;
    while (stall_channel.size() < count && waited < DRAIN_TIMEOUT) begin
      core_wait(16);
      waited += 16;
    end
    core_wait(400);
    stall_capture = 1'b0;

    if (stall_channel.size() != count)
      fail($sformatf("stall: %0d requests left after it, expected %0d", stall_channel.size(), count));

    // pins and merge groups in order, then each partition's own order
    foreach (stall_group[i]) begin
      if (stall_group[i] == STALL_QUEUED)
        queued[stall_partition[i]].push_back(i);
    end
    foreach (stall_channel[k]) begin
      int index;
      int partition;
      string place;
      partition = int'(stall_channel[k][1:0]);
      if (k < stall_group.size() && stall_group[k] != STALL_QUEUED) begin
        index = k;
      end else if (queued[partition].size() > 0) begin
        index = queued[partition].pop_front();
      end else begin
        fail($sformatf("stall: request %0d after it is channel %0d action %0d, which was dropped or sent already",
                       k, stall_channel[k], stall_action[k]));
        continue;
      end
      case (stall_group[index])
        STALL_PINS:  place = "at the pins";
        STALL_MERGE: place = "in the merge";
        default:     place = "queued";
      endcase
      if (stall_channel[k] != stall_expected_channel[index] || stall_action[k] != stall_expected_action[index])
        fail($sformatf("stall: request %0d after it is channel %0d action %0d, expected channel %0d action %0d (%s)",
                       k, stall_channel[k], stall_action[k], stall_expected_channel[index],
                       stall_expected_action[index], place));
    end
    $display("NOTE stall: %0d requests left after the stall, %0d expected", stall_channel.size(), count);
    stall_channel = {};
    stall_action = {};
  endtask

  // ===========================================================================
  // Decision enable cleared against the end of a step
  // ===========================================================================
  // A clear of CONTROL is seen at the pins in cycle F, when a stalled request
  // of partition stall is withdrawn. The target partition's own bit clears in
  // F + K(target), and a step that finishes in R >= F + K(target) is
  // discarded without an EJECTS count. R is the cycle of the step's request
  // at the pins less 5, measured with decisions on. The bench moves the
  // target's sample until R - F - K has been both 0 and -1.

  localparam int K_PARTITION [4] = '{5, 18, 33, 50};
  localparam int EDGE_REG_TICKS  = 200;
  localparam int EDGE_STALL_LEAD = 128;
  localparam int EDGE_LOCALS     = 8;

  // clk_core edges up to a time, which is the value of cycle then
  function automatic longint core_edges_until(input realtime when);
    return longint'($floor((when - 0.001 - period_ns / 2.0) / period_ns)) + 1;
  endfunction

  // from a core drive point, a sample on the pins in cycle at
  task automatic sample_in_cycle(input longint at, input logic [9:0] slot);
    if (at <= cycle) begin
      fail($sformatf("sample for cycle %0d is already past", at));
      return;
    end
    core_wait(at - 1 - cycle);
    drive_sample(slot, 12'($urandom));
  endtask

  task automatic read_ejects(input int partition, output int value);
    logic [31:0] data;
    reg_read_value(partition_address(partition, PREG_EJECTS), data);
    value = int'(data[15:0]);
  endtask

  task automatic decision_edge(input int target, input int stall, input int attempts);
    longint latency;
    longint sample_cycle_at;
    longint raise_cycle;
    longint target_at;
    longint stall_at;
    longint edge_cycle;
    longint finish;
    int     settle;
    int     want;
    int     margin;
    int     local_channel;
    int     target_ejects;
    int     stall_ejects;
    int     value;
    bit     counted;
    bit     hit_zero;
    bit     hit_before;
    bit     completed;
    logic [31:0] unused;
    realtime raise_time;
    logic [9:0] target_slot;
    logic [9:0] stall_slot;

    host_sync(0);
    output_mode = OUT_IGNORE;
    rej_ready = 1'b1;

    // latency of an uncontended eject of the target partition
    target_slot = 10'(target);
    core_wait(1);
    sample_cycle_at = cycle + 1;
    drive_sample(target_slot, 12'($urandom));
    while (!(rej_offer_cycle > sample_cycle_at && rej_offer_channel == 9'(target_slot))
           && cycle < sample_cycle_at + 1000)
      core_tick();
    if (rej_offer_cycle <= sample_cycle_at) begin
      fail($sformatf("decision edge: no request from partition %0d", target));
      return;
    end
    latency = rej_offer_cycle - sample_cycle_at;
    $display("NOTE decision edge: partition %0d request %0d cycles after its sample", target, latency);
    core_wait(400);
    read_ejects(target, target_ejects);
    read_ejects(stall, stall_ejects);

    settle = 30;
    hit_zero = 1'b0;
    hit_before = 1'b0;
    for (int attempt = 0; attempt < attempts && !(hit_zero && hit_before); attempt++) begin
      local_channel = 1 + attempt % (EDGE_LOCALS - 1);
      target_slot = 10'(4 * local_channel + target);
      stall_slot = 10'(4 * local_channel + stall);
      want = hit_zero ? -1 : 0;

      // the clear is raised on a clk_reg drive point chosen now, and the
      // samples are placed so that R - F - K comes out as wanted
      host_sync(0);
      output_mode = OUT_IGNORE;
      rej_ready = 1'b0;
      reg_tick();
      raise_time = $realtime + 20.0 * EDGE_REG_TICKS;
      raise_cycle = core_edges_until(raise_time);
      target_at = raise_cycle + settle + K_PARTITION[target] + want - (latency - 5);
      stall_at = target_at - EDGE_STALL_LEAD;
      edge_cycle = rej_withdraw_cycle;
      fork
        begin
          core_tick();
          sample_in_cycle(stall_at, stall_slot);
          sample_in_cycle(target_at, target_slot);
        end
        begin
          repeat (EDGE_REG_TICKS - 1) reg_tick();
          reg_access(1'b1, REG_CONTROL, 32'd0, 1'b0, unused, completed);
        end
        begin
          core_tick();
          while (rej_withdraw_cycle == edge_cycle && cycle < raise_cycle + 2000)
            core_tick();
          output_mode = OUT_FORBID;
          rej_ready = 1'b1;
        end
      join
      if (access_start != raise_cycle)
        fail($sformatf("decision edge: clear raised in cycle %0d, planned for %0d", access_start, raise_cycle));
      if (rej_withdraw_cycle == edge_cycle) begin
        fail("decision edge: no stalled request was withdrawn by the clear");
        reg_write_checked(REG_CONTROL, 32'd1);
        break;
      end
      if (rej_offer_channel != 9'(stall_slot) || rej_offer_cycle >= rej_withdraw_cycle)
        fail($sformatf("decision edge: the stalled request was channel %0d from cycle %0d, expected channel %0d",
                       rej_offer_channel, rej_offer_cycle, stall_slot));

      finish = target_at + latency - 5;
      margin = int'(finish - rej_withdraw_cycle - K_PARTITION[target]);
      settle = int'(rej_withdraw_cycle - raise_cycle);
      counted = (margin < 0);
      if (margin == 0)
        hit_zero = 1'b1;
      if (margin == -1)
        hit_before = 1'b1;

      // EJECTS counts the result only when it finished before the bit cleared
      read_ejects(target, value);
      if (value != target_ejects + int'(counted))
        fail($sformatf("decision edge: partition %0d step finishing in F + %0d: EJECTS %0d, expected %0d",
                       target, margin + K_PARTITION[target], value, target_ejects + int'(counted)));
      target_ejects = value;
      read_ejects(stall, value);
      if (value != stall_ejects + 1)
        fail($sformatf("decision edge: partition %0d EJECTS %0d, expected %0d", stall, value, stall_ejects + 1));
      stall_ejects = value;
      $display("NOTE decision edge: partition %0d, step finishing in F + %0d, %0s",
               target, margin + K_PARTITION[target], counted ? "counted" : "discarded");

      // nothing of either step may leave once decisions are on again
      reg_write_checked(REG_CONTROL, 32'd1);
      core_wait(300);
    end
    if (!hit_zero)
      fail($sformatf("decision edge: partition %0d never finished a step in F + K", target));
    if (!hit_before)
      fail($sformatf("decision edge: partition %0d never finished a step in F + K - 1", target));
    output_mode = OUT_IGNORE;
  endtask

  // ===========================================================================
  // Test mode
  // ===========================================================================
  // At the pins the reset bypass and the event counters are checked.
  // Registers behind the open clock gates load in every cycle, so the other
  // outputs in test mode are not compared. The gates themselves are checked
  // by ase_gate_check where it is bound.

  int test_offered;

  task automatic test_traffic(input int cycles);
    repeat (cycles) begin
      core_tick();
      smp_valid = ($urandom_range(3) == 0);
      smp_slot = 10'($urandom_range(523));
      smp_data = 12'($urandom);
      rej_ready = 1'($urandom);
      rec_ready = 1'($urandom);
    end
    core_tick();
    smp_valid = 1'b0;
  endtask

  // The bypass hands the pin straight to the core, so the output registers,
  // which reset synchronously, are low from the first edge in reset.
  task automatic test_core_reset();
    int offered;
    offered = 0;
    rej_ready = 1'b0;
    rec_ready = 1'b0;
    core_tick();
    if (rej_valid || rec_valid)
      offered = 1;
    rst_core_n = 1'b0;
    repeat (CORE_RESET_MIN) begin
      core_tick();
      if (rej_valid)
        fail("rej_valid after a clock edge with rst_core_n low in test mode");
      if (rec_valid)
        fail("rec_valid after a clock edge with rst_core_n low in test mode");
    end
    rst_core_n = 1'b1;
    rej_ready = 1'b1;
    rec_ready = 1'b1;
    test_offered += offered;
  endtask

  // The same for reg_ack, held high by a request that the host keeps up
  int test_acks;

  task automatic test_register_reset();
    int waited;
    reg_tick();
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = REG_ID;
    waited = 0;
    while (!reg_ack && waited < 200) begin
      reg_tick();
      waited++;
    end
    if (reg_ack)
      test_acks++;
    rst_reg_n = 1'b0;
    repeat (4) begin
      reg_tick();
      if (reg_ack)
        fail("reg_ack after a clock edge with rst_reg_n low in test mode");
    end
    reg_req = 1'b0;
    #(20.0 * REG_RESET_MIN);
    rst_reg_n = 1'b1;
    core_tick();
  endtask

  // Every event counter advances on every clk_core edge in test mode, so two
  // reads differ by the cycles between their executions. Each execution lies
  // between its request's rise and its acknowledge, which bounds the
  // difference from both sides.
  task automatic test_counter_pair(input logic [15:0] address);
    logic [31:0] first;
    logic [31:0] second;
    longint first_raise;
    longint first_ack;
    longint lowest;
    longint highest;
    longint difference;
    reg_read_value(address, first);
    first_raise = access_start;
    first_ack = access_start + access_cycles;
    reg_read_value(address, second);
    lowest = access_start - first_ack - 1;
    highest = access_start + access_cycles - first_raise + 1;
    difference = longint'(16'(second[15:0] - first[15:0]));
    if (difference < lowest || difference > highest || first[31:16] != 0 || second[31:16] != 0)
      fail($sformatf("test mode: counter 0x%04h read 0x%08h then 0x%08h, expected %0d to %0d counts apart",
                     address, first, second, lowest, highest));
  endtask

  // After rst_core_n a counter restarts from 0, so it holds about the cycles
  // since the reset ended.
  task automatic test_counter_restart(input logic [15:0] address);
    logic [31:0] data;
    longint released;
    longint lowest;
    longint highest;
    core_tick();
    rst_core_n = 1'b0;
    core_wait(CORE_RESET_MIN);
    rst_core_n = 1'b1;
    released = cycle + 1;
    reg_read_value(address, data);
    lowest = access_start - released - 2;
    highest = access_start + access_cycles - released + 2;
    if (longint'(data) < lowest || longint'(data) > highest)
      fail($sformatf("test mode: counter 0x%04h read %0d after a core reset, expected %0d to %0d",
                     address, data, lowest, highest));
  endtask

  task automatic test_counters();
    int pairs;
    pairs = 0;
    for (int index = 0; index < 3; index++) begin
      test_counter_pair(REG_COUNTERS + 16'(index));
      pairs++;
    end
    for (int partition = 0; partition < 4; partition++) begin
      for (int index = 0; index <= int'(PREG_OPEN_EVENTS - PREG_SAMPLES); index++) begin
        test_counter_pair(partition_address(partition, PREG_SAMPLES + 12'(index)));
        pairs++;
      end
    end
    test_counter_restart(REG_COUNTERS);
    test_counter_restart(partition_address(3, PREG_OPEN_EVENTS));
    $display("NOTE test mode: %0d counters read twice, 2 read after a core reset", pairs);
  endtask

  task automatic test_session();
    test_offered = 0;

    // decisions on, so that the outputs can be offered
    reg_read_expect(REG_ID, ID_VALUE, '1);
    reg_write_checked(REG_CONTROL, 32'd1);
    output_mode = OUT_IGNORE;
    reg_checks_on = 1'b0;

    // idle, then traffic
    core_tick();
    scan_en = 1'b0;
    test_mode = 1'b1;
    core_wait(TEST_IDLE_CYCLES);
    test_traffic(TEST_TRAFFIC_CYCLES);

    // core resets through the bypass
    repeat (TEST_RESETS) begin
      test_traffic(TEST_TRAFFIC_CYCLES / TEST_RESETS);
      test_core_reset();
    end
    test_traffic(TEST_TRAFFIC_CYCLES / TEST_RESETS);
    test_counters();
    test_acks = 0;
    repeat (2) test_register_reset();
    $display("NOTE test mode: %0d of %0d core resets met an offered output, %0d of 2 register resets met reg_ack",
             test_offered, TEST_RESETS, test_acks);
    if (test_acks == 0)
      fail("no register reset in test mode met reg_ack high, so the bypass was not seen");

    // back to functional mode through both resets
    test_mode = 1'b0;
    core_tick();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    core_wait(RESET_OUTPUT_CYCLES);
    output_mode = OUT_FORBID;
    core_wait(16);
    rst_core_n = 1'b1;
    reg_tick();
    #(20.0 * REG_RESET_MIN);
    rst_reg_n = 1'b1;
    reg_checks_on = 1'b1;
    reg_read_expect(REG_ID, ID_VALUE, '1);
    reg_read_expect(REG_CONTROL, 32'd0, 32'd1);
    core_wait(200);
  endtask

  task automatic finish_run();
    $display("NOTE %s: %0d records and %0d requests checked, %0d optional outputs absent, %0d cycles",
             test_name, records_seen, rejects_seen, skipped_other, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("ERROR %0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic load_case();
    string base;
    base = {"tests/cases/", test_name};
    foreach (ops[i]) ops[i] = '1;
    foreach (rec_expected[i]) rec_expected[i] = '1;
    foreach (rej_expected[i]) rej_expected[i] = '1;
    foreach (weight_table[i]) weight_table[i] = '0;
    $readmemh({base, ".ops.hex"}, ops);
    $readmemh({base, ".rec.hex"}, rec_expected);
    $readmemh({base, ".rej.hex"}, rej_expected);
    $readmemh({base, ".w.hex"}, weight_table);
    if (ops[0] === '1 || ops[0] === 'x) begin
      fail($sformatf("no operations in %s.ops.hex", base));
      finish_run();
    end

    rec_count = 0;
    while (rec_count < MAX_RECORDS && rec_expected[rec_count] !== '1) begin
      rec_queue[rec_expected[rec_count][63:55]].push_back(rec_count);
      closes_event[rec_expected[rec_count][87:64]] = 1'b1;
      if ((rec_expected[rec_count][95:88] & FLAG_ALTERNATIVE) != 0) begin
        rec_count++;
        rec_queue[rec_expected[rec_count][63:55]].push_back(rec_count);
      end
      rec_count++;
    end
    rej_count = 0;
    while (rej_count < MAX_REJECTS && rej_expected[rej_count] !== '1) begin
      rej_queue[rej_expected[rej_count][24:16]].push_back(rej_count);
      rej_count++;
    end
    $display("NOTE %s: %0d expected records, %0d expected requests, seed %0d, clk_core %0.3f ns",
             test_name, rec_count, rej_count, seed, period_ns);
  endtask

  initial begin : main
    logic [7:0] code;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    host_op_t op;
    int index;

    cycle = 0;
    reg_cycle = 0;
    error_count = 0;
    output_mode = OUT_IGNORE;
    max_latency = 0;
    max_step = 0;
    mac_lanes = 0;
    last_rej_ready_low = -1000000;
    last_rej_transfer = -1000000;
    burst_last_record = -1;
    last_close_cycle = '{default: -1000000};
    foreach (partition_sample[p, k]) partition_sample[p][k] = -1000000;
    rej_ready_mode = 1;
    rec_ready_mode = 1;
    reg_checks_on = 1'b0;
    next_immediate = 1'b0;
    last_capture = -1000000;
    steady_first = 1 << 30;
    steady_end = 1 << 30;
    #0.002;
    if (test_name != "test_mode")
      load_case();

    // Power-up resets, unless the case starts from a random state. The pins
    // are high for a few cycles of each clock first, because the reset
    // synchronizers need clock edges to pass the assertion on.
    if (test_name == "test_mode" || ops[0][95:88] != OP_RANDOM_START) begin
      repeat (4) reg_tick();
      rst_core_n = 1'b0;
      rst_reg_n = 1'b0;
      core_tick();
      core_wait(RESET_OUTPUT_CYCLES);
      output_mode = OUT_FORBID;
      core_wait(16);
      rst_core_n = 1'b1;
      reg_checks_on = 1'b1;
      reg_tick();
      #(20.0 * REG_RESET_MIN);
      rst_reg_n = 1'b1;
    end
    core_tick();

    if (test_name == "test_mode") begin
      test_session();
      finish_run();
    end

    index = 0;
    forever begin
      code = ops[index][95:88];
      a = ops[index][87:64];
      b = ops[index][63:32];
      c = ops[index][31:0];
      case (code)
        OP_END: break;
        OP_SAMPLE: send_sample(int'(a), b[9:0], c[11:0]);
        OP_IDLE: core_wait(longint'(a));
        OP_WRITE, OP_READ, OP_READ_RANGE, OP_REG_RESET, OP_REG_SWEEP, OP_WEIGHT_SWEEP, OP_WEIGHT_CHECK,
        OP_WEIGHT_STEPPING: begin
          op.code = code;
          op.immediate = 1'b0;
          op.start = '0;
          op.a = a;
          op.b = b;
          op.c = c;
          host_push(op);
        end
        OP_WRITE_AT: begin
          op.code = OP_WRITE;
          op.immediate = 1'b0;
          op.start = 64'(last_capture + longint'(a));
          op.a = '0;
          op.b = b;
          op.c = c;
          host_push(op);
        end
        OP_CORE_RESET_AT: core_reset_at(int'($signed(a)), int'(b), int'(c));
        OP_SYNC: host_sync(int'(a));
        OP_READY: begin
          if (a == 0 && b == 0 && !held_window) begin
            held_window = 1'b1;
            held_first_sample = samples_sent;
            held_offer_seen = 1'b0;
          end else if (a == 0 && b != 0 && held_window) begin
            settle_held_requests();
          end
          if (a == 0) begin
            rej_ready_mode = int'(b);
            rej_ready_percent = int'(c);
            if (b < 2) rej_ready = b[0];
          end else begin
            rec_ready_mode = int'(b);
            rec_ready_percent = int'(c);
            if (b < 2) rec_ready = b[0];
          end
        end
        OP_CORE_RESET: begin
          host_sync(0);
          core_reset(int'(a), b, c, index);
          if (b[1]) index++;
        end
        OP_MARK: begin
          case (int'(a))
            MARK_STEADY_START: begin
              steady_active = 1'b1;
              steady_first = samples_sent;
            end
            MARK_STEADY_END: begin
              steady_active = 1'b0;
              steady_end = samples_sent;
            end
            MARK_BURST_START: begin
              burst_active = 1'b1;
              burst_partition = int'(b);
              burst_first = samples_sent;
              burst_last_record = -1;
            end
            MARK_BURST_END: burst_active = 1'b0;
            MARK_QUIET_ON: output_mode = OUT_FORBID;
            MARK_QUIET_OFF: output_mode = OUT_CHECK;
            default: fail($sformatf("mark %0d unknown", a));
          endcase
        end
        OP_DRAIN: drain(int'(a));
        OP_CHECK_DROPS: begin
          check_drops();
          core_tick();
        end
        OP_CHECK_EVENT_DROPS: begin
          check_event_drops('{int'(a), int'(b[15:0]), int'(b[31:16]), int'(c)});
          core_tick();
        end
        OP_FIGURE: begin
          figure(int'(a));
          core_tick();
        end
        OP_RANDOM_START: random_start(int'(a));
        OP_CHECK_ORDER: check_order(int'(a), int'(b), int'(c));
        OP_STALL_BEGIN: stall_begin();
        OP_STALL_EXPECT: begin
          stall_group.push_back(int'(a[15:8]));
          stall_partition.push_back(int'(a[7:0]));
          stall_expected_channel.push_back(b[8:0]);
          stall_expected_action.push_back(c[1:0]);
        end
        OP_STALL_RELEASE: stall_release(int'(a), b);
        OP_DECISION_EDGE: decision_edge(int'(a), int'(b), int'(c));
        default: begin
          fail($sformatf("operation %0d: code 0x%02h unknown", index, code));
          break;
        end
      endcase
      index++;
    end

    host_sync(0);
    drain(1000);
    for (int channel = 0; channel < 512; channel++) begin
      if (rec_queue[channel].size() != 0)
        fail($sformatf("%0d records of channel %0d never became due", rec_queue[channel].size(), channel));
      if (rej_queue[channel].size() != 0)
        fail($sformatf("%0d requests of channel %0d never became due", rej_queue[channel].size(), channel));
    end
    finish_run();
  end

endmodule
