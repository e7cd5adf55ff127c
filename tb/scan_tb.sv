// =============================================================================
// scan_tb.sv : scan shift through every chain of a netlist
// =============================================================================
`timescale 1ns/1ps

module scan_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  MAX_CYCLES   = 8192;
  localparam int  STAGE_CYCLES = 2;
  localparam int  RANDOM_BITS  = 64;

`ifdef SCAN_TOP
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 4;
`endif

  // ===========================================================================
  // Device under test
  // ===========================================================================

  reg               clk_core   = 1'b0;
  reg               clk_reg    = 1'b0;
  reg               rst_core_n = 1'b1;
  reg               rst_reg_n  = 1'b1;
  reg               scan_en    = 1'b0;
  reg               test_mode  = 1'b1;
  reg  [CHAINS-1:0] scan_in    = {CHAINS{1'bx}};
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  wire        rej_valid;
  wire [8:0]  rej_channel;
  wire [1:0]  rej_action;
  wire        rec_valid;
  wire [63:0] rec_data;
  wire        reg_ack;
  wire [31:0] reg_rdata;

  ase_top dut (
      .clk_core    (clk_core),
      .clk_reg     (clk_reg),
      .rst_core_n  (rst_core_n),
      .rst_reg_n   (rst_reg_n),
      .smp_valid   (1'b0),
      .smp_slot    (10'd0),
      .smp_data    (12'd0),
      .rej_valid   (rej_valid),
      .rej_channel (rej_channel),
      .rej_action  (rej_action),
      .rej_ready   (1'b0),
      .rec_valid   (rec_valid),
      .rec_data    (rec_data),
      .rec_ready   (1'b0),
      .reg_req     (1'b0),
      .reg_write   (1'b0),
      .reg_addr    (16'd0),
      .reg_wdata   (32'd0),
      .reg_ack     (reg_ack),
      .reg_rdata   (reg_rdata),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (scan_in),
      .scan_out    (scan_out)
  );
`else
  wire        cfg_rvalid;
  wire [15:0] cfg_rdata;
  wire        rej_valid;
  wire [6:0]  rej_channel;
  wire [1:0]  rej_action;
  wire        rec_valid;
  wire [15:0] rec_data;

  ase_part dut (
      .clk_core    (clk_core),
      .rst_core_n  (rst_core_n),
      .smp_valid   (1'b0),
      .smp_index   (8'd0),
      .smp_data    (12'd0),
      .cfg_valid   (1'b0),
      .cfg_data    (16'd0),
      .cfg_rvalid  (cfg_rvalid),
      .cfg_rdata   (cfg_rdata),
      .rej_valid   (rej_valid),
      .rej_channel (rej_channel),
      .rej_action  (rej_action),
      .rej_ready   (1'b0),
      .rec_valid   (rec_valid),
      .rec_data    (rec_data),
      .rec_ready   (1'b0),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (scan_in),
      .scan_out    (scan_out)
  );
`endif

  // ===========================================================================
  // Chains and domains
  // ===========================================================================

  // Chain 7 of the top shifts on clk_reg, every other chain on clk_core.
  // Each domain shifts while the other clock stands still, so a flop of the
  // wrong domain on a chain holds its bit and breaks the pattern.
  function automatic bit on_reg_clock(int chain);
`ifdef SCAN_TOP
    return chain == 7;
`else
    return 1'b0;
`endif
  endfunction

  bit   pattern [CHAINS][MAX_CYCLES];
  logic seen    [CHAINS][MAX_CYCLES];
  int   cycles;
  int   seed;

  task automatic pulse(input bit core, input bit register);
    #(SHIFT_PERIOD / 2);
    clk_core = core;
    clk_reg  = register;
    #(SHIFT_PERIOD / 2);
    clk_core = 1'b0;
    clk_reg  = 1'b0;
  endtask

  // Each cycle samples the outputs before the edge, so a bit driven in
  // cycle c appears at cycle c + length.
  task automatic shift(input bit register);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_reg_clock(chain) == register) begin
          seen[chain][cycle] = scan_out[chain];
          scan_in[chain]     = pattern[chain][cycle];
        end
      end
      pulse(!register, register);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_reg_clock(chain) == register) begin
        scan_in[chain] = 1'bx;
      end
    end
  endtask

`ifdef SCAN_TOP
  // ===========================================================================
  // Capture on clk_reg alone
  // ===========================================================================

  // The simulation script traces chain 7 in the netlist and declares
  // REG_CHAIN_FLOPS with the D and Q pins of its flops, bit 0 at scan_in[7].
  `include "reg_chain.svh"

  logic [REG_CHAIN_FLOPS-1:0] reg_captured;
  int                         reg_failed;

  task automatic reg_report(input string step, input bit pin, input string expected_name, input string seen,
                            input logic [REG_CHAIN_FLOPS-1:0] expected,
                            input logic [REG_CHAIN_FLOPS-1:0] actual);
    int matched;
    int unknown;
    matched = 0;
    unknown = 0;
    for (int flop = 0; flop < REG_CHAIN_FLOPS; flop++) begin
      if (actual[flop] === expected[flop]) begin
        matched++;
      end
      if (expected[flop] !== 1'b0 && expected[flop] !== 1'b1) begin
        unknown++;
      end
    end
    $display("REG %s: scan_en %0d, expected %s, seen %s, %0d of %0d match, %0d unknown",
             step, pin, expected_name, seen, matched, REG_CHAIN_FLOPS, unknown);
    if (matched != REG_CHAIN_FLOPS || unknown != 0 || (seen != "-" && seen != expected_name)) begin
      reg_failed++;
    end
  endtask

  // The bit shifted in is the complement of the first flop's D, so a shift
  // and a capture always differ in that flop.
  task automatic reg_edge(input string step, input bit pin, input bit capture);
    logic [REG_CHAIN_FLOPS-1:0] shifted;
    logic [REG_CHAIN_FLOPS-1:0] captured;
    string seen;

    scan_en    = pin;
    scan_in[7] = reg_chain_d[0] !== 1'b1;
    #(SHIFT_PERIOD / 2);
    shifted  = {reg_chain_q[REG_CHAIN_FLOPS-2:0], scan_in[7]};
    captured = reg_chain_d;
    clk_reg  = 1'b1;
    #(SHIFT_PERIOD / 2);
    clk_reg  = 1'b0;

    if (reg_chain_q === shifted) begin
      seen = "shift";
    end else if (reg_chain_q === captured) begin
      seen = "capture";
    end else begin
      seen = "neither";
    end
    if (capture) begin
      reg_captured = captured;
      reg_report(step, pin, "capture", seen, captured, reg_chain_q);
    end else begin
      reg_report(step, pin, "shift", seen, shifted, reg_chain_q);
    end
  endtask

  // scan_en falls for one clk_reg cycle while clk_core stands still. The
  // chain must shift on the first edge after the fall, capture on the
  // second and shift from the third on, and the captured bits must leave
  // at scan_out[7].
  task automatic reg_capture_case();
    logic [REG_CHAIN_FLOPS-1:0] loaded;
    logic [REG_CHAIN_FLOPS-1:0] unloaded;

    reg_failed = 0;
    scan_en    = 1'b1;

    for (int cycle = 0; cycle < REG_CHAIN_FLOPS; cycle++) begin
      scan_in[7] = $random(seed) & 1;
      loaded     = {loaded[REG_CHAIN_FLOPS-2:0], scan_in[7]};
      pulse(1'b0, 1'b1);
    end
    reg_report("load", 1'b1, "pattern", "-", loaded, reg_chain_q);

    reg_edge("n-1", 1'b1, 1'b0);
    reg_edge("n", 1'b0, 1'b0);
    reg_edge("n+1", 1'b1, 1'b1);
    unloaded[REG_CHAIN_FLOPS-1] = scan_out[7];
    reg_edge("n+2", 1'b1, 1'b0);

    for (int flop = REG_CHAIN_FLOPS - 2; flop >= 0; flop--) begin
      unloaded[flop] = scan_out[7];
      scan_in[7]     = 1'b0;
      pulse(1'b0, 1'b1);
    end
    reg_report("unload", 1'b1, "captured", "-", reg_captured, unloaded);

    if (reg_failed == 0) begin
      $display("REG CAPTURE PASS");
    end else begin
      $display("REG CAPTURE FAIL");
    end
  endtask
`endif

  // ===========================================================================
  // Shift and check
  // ===========================================================================

  initial begin
    int failed;

    if (!$value$plusargs("cycles=%d", cycles) || cycles < 2 || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR: +cycles=N (2 to %0d) is required", MAX_CYCLES);
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // Only the first RANDOM_BITS leave the longest chain, and they are fully
    // random. Later bits change every 16 cycles on average, because every
    // change toggles each flop it passes, and a fully random pattern made the
    // top's run four times longer.
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < RANDOM_BITS) begin
          pattern[chain][cycle] = $random(seed) & 1;
        end else if (($random(seed) & 15) == 0) begin
          pattern[chain][cycle] = !pattern[chain][cycle - 1];
        end else begin
          pattern[chain][cycle] = pattern[chain][cycle - 1];
        end
      end
    end

    // scan_en reaches the chains through one register stage in each domain.
    // Unknown bits are shifted in meanwhile, so every chain holds X when the
    // pattern starts.
    scan_en = 1'b1;
    repeat (STAGE_CYCLES) pulse(1'b1, 1'b1);

    shift(1'b0);
`ifdef SCAN_TOP
    shift(1'b1);
`endif

    // The first known bit gives the length, and everything after it must be
    // the pattern.
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int mismatches;
      length = -1;
      for (int cycle = 0; cycle < cycles && length < 0; cycle++) begin
        if (seen[chain][cycle] === 1'b0 || seen[chain][cycle] === 1'b1) begin
          length = cycle;
        end
      end
      if (length <= 0) begin
        $display("CHAIN %0d no pattern at scan_out[%0d] within %0d cycles", chain, chain, cycles);
        failed++;
        continue;
      end
      mismatches = 0;
      for (int cycle = length; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== pattern[chain][cycle - length]) begin
          if (mismatches < 3) begin
            $display("CHAIN %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                     seen[chain][cycle], pattern[chain][cycle - length]);
          end
          mismatches++;
        end
      end
      $display("CHAIN %0d length %0d, %0d of %0d bits match", chain, length,
               cycles - length - mismatches, cycles - length);
      if (mismatches > 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end

`ifdef SCAN_TOP
    reg_capture_case();
`endif
    $finish;
  end

endmodule
