// =============================================================================
// ase_x_tb.sv : four-state check of control outputs after reset
// =============================================================================
`timescale 1ns/1ps

module ase_x_tb;

  localparam real CORE_PERIOD    = 7.512;
  localparam real REG_PERIOD     = 20.0;
  localparam int  REG_RESET_MIN  = 1000;
  localparam int  CLEAR_CYCLES   = 300;
  localparam int  SAMPLES        = 48;
  localparam int  TAIL_CYCLES    = 600;
  localparam int  ACCESS_TIMEOUT = 400;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  reg          clk_core   = 1'b0;
  reg          clk_reg    = 1'b0;
  reg          rst_core_n = 1'b1;
  reg          rst_reg_n  = 1'b1;
  reg          smp_valid  = 1'b0;
  reg  [9:0]   smp_slot   = 10'd0;
  reg  [11:0]  smp_data   = 12'd0;
  wire         rej_valid;
  wire [8:0]   rej_channel;
  wire [1:0]   rej_action;
  reg          rej_ready  = 1'b1;
  wire         rec_valid;
  wire [63:0]  rec_data;
  reg          rec_ready  = 1'b1;
  reg          reg_req    = 1'b0;
  reg          reg_write  = 1'b0;
  reg  [15:0]  reg_addr   = 16'd0;
  reg  [31:0]  reg_wdata  = 32'd0;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [7:0]   scan_out;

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
      .scan_en     (1'b0),
      .test_mode   (1'b0),
      .scan_in     (8'd0),
      .scan_out    (scan_out)
  );

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  integer unknowns = 0;
  integer errors = 0;
  integer checked = 0;
  reg     core_checking = 1'b0;
  reg     reg_checking = 1'b0;

  task report(input [8*24-1:0] name, input value);
    begin
      if (value === 1'bx || value === 1'bz) begin
        unknowns = unknowns + 1;
        if (unknowns <= 20)
          $display("ERROR %0t ps: %0s is unknown", $time, name);
      end
    end
  endtask

  always @(posedge clk_core) begin
    if (core_checking) begin
      checked = checked + 1;
      report("rej_valid", rej_valid);
      report("rec_valid", rec_valid);
      report("u_part0.cfg_rvalid", dut.u_part0.cfg_rvalid);
      report("u_part1.cfg_rvalid", dut.u_part1.cfg_rvalid);
      report("u_part2.cfg_rvalid", dut.u_part2.cfg_rvalid);
      report("u_part3.cfg_rvalid", dut.u_part3.cfg_rvalid);
      report("u_part0.rej_valid", dut.u_part0.rej_valid);
      report("u_part1.rej_valid", dut.u_part1.rej_valid);
      report("u_part2.rej_valid", dut.u_part2.rej_valid);
      report("u_part3.rej_valid", dut.u_part3.rej_valid);
      report("u_part0.rec_valid", dut.u_part0.rec_valid);
      report("u_part1.rec_valid", dut.u_part1.rec_valid);
      report("u_part2.rec_valid", dut.u_part2.rec_valid);
      report("u_part3.rec_valid", dut.u_part3.rec_valid);
    end
  end

  always @(posedge clk_reg)
    if (reg_checking)
      report("reg_ack", reg_ack);

  // ===========================================================================
  // Host
  // ===========================================================================

  task access(input write, input [15:0] address, input [31:0] data);
    integer waited;
    begin
      @(posedge clk_reg) #5;
      reg_req   = 1'b1;
      reg_write = write;
      reg_addr  = address;
      reg_wdata = data;
      waited = 0;
      while (reg_ack !== 1'b1 && waited < ACCESS_TIMEOUT) begin
        @(posedge clk_reg) #5;
        waited = waited + 1;
      end
      if (reg_ack !== 1'b1) begin
        errors = errors + 1;
        $display("ERROR %0t ns: no reg_ack for 0x%04h", $time, address);
      end
      reg_req = 1'b0;
      waited = 0;
      while (reg_ack !== 1'b0 && waited < ACCESS_TIMEOUT) begin
        @(posedge clk_reg) #5;
        waited = waited + 1;
      end
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  integer k;

  initial begin
    // Pins high for a few cycles of each clock, then both resets. Each
    // domain's outputs must be known once its synchronized reset has reached
    // the output registers, and stay known from then on.
    repeat (4) @(posedge clk_reg);
    #5;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (5) @(posedge clk_core);
    #2 core_checking = 1'b1;
    repeat (3) @(posedge clk_core);
    #2 rst_core_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    #5 reg_checking = 1'b1;
    repeat (REG_RESET_MIN - 4) @(posedge clk_reg);
    #5 rst_reg_n = 1'b1;
    repeat (CLEAR_CYCLES) @(posedge clk_core);

    access(1'b0, 16'h0000, 32'd0);
    access(1'b1, 16'h5002, 32'h00407F10);
    access(1'b0, 16'h5002, 32'd0);
    access(1'b1, 16'h0001, 32'd0);

    for (k = 0; k < SAMPLES; k = k + 1) begin
      @(posedge clk_core) #2;
      smp_valid = 1'b1;
      smp_slot  = k[9:0];
      smp_data  = 12'd2048 + k[11:0];
      @(posedge clk_core) #2;
      smp_valid = 1'b0;
      repeat (62) @(posedge clk_core);
    end
    repeat (TAIL_CYCLES) @(posedge clk_core);

    $display("NOTE %0d core cycles checked, %0d failed accesses", checked, errors);
    if (unknowns == 0 && errors == 0)
      $display("X CHECK PASS");
    else
      $display("X CHECK FAIL: %0d unknown values", unknowns);
    $finish;
  end

endmodule
