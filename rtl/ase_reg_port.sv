// ============================================================================
// ase_reg_port.sv : register port handshake and clock crossing
// ============================================================================
module ase_reg_port (
    input  logic        clk_reg,
    input  logic        rst_reg_n,
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        test_mode,

    // host side
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // core side
    output logic        core_request,
    output logic        held_write,
    output logic [15:0] held_address,
    output logic [31:0] held_write_data,
    input  logic        core_acknowledge,
    input  logic [31:0] core_read_data,
    input  logic        core_not_ready
);

  // ==========================================================================
  // Register port domain
  // ==========================================================================
  localparam logic [15:0] STATUS_ADDRESS = 16'h0002;

  logic request;
  logic acknowledge_sync;
  logic not_ready_sync;
  logic start;
  logic capture;
  logic held_clk;
  logic status_read;
  logic status_clear;
  logic core_reset_seen;

  ase_sync u_ack_sync (
      .clk   (clk_reg),
      .rst_n (rst_reg_n),
      .d     (core_acknowledge),
      .q     (acknowledge_sync)
  );

  ase_sync u_ready_sync (
      .clk   (clk_reg),
      .rst_n (rst_reg_n),
      .d     (core_not_ready),
      .q     (not_ready_sync)
  );

  // A new request waits until the core has dropped the previous acknowledge,
  // which also discards an acknowledge left over from before a port reset.
  assign start   = reg_req & ~request & ~acknowledge_sync;
  assign capture = reg_req & request & acknowledge_sync & ~reg_ack;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (!reg_req) begin
      request <= 1'b0;
    end
  end

  // Held address and data
  ase_clock_gate u_held_gate (
      .clk         (clk_reg),
      .enable      (start),
      .test_enable (test_mode),
      .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write      <= reg_write;
    held_address    <= reg_addr;
    held_write_data <= reg_wdata;
  end

  // Sticky core reset status
  assign status_read  = ~held_write & (held_address == STATUS_ADDRESS);
  assign status_clear = capture & held_write & (held_address == STATUS_ADDRESS) & held_write_data[0];

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      core_reset_seen <= 1'b0;
    end else if (not_ready_sync) begin
      core_reset_seen <= 1'b1;
    end else if (status_clear) begin
      core_reset_seen <= 1'b0;
    end
  end

  // Acknowledge and read data pins
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req & request & acknowledge_sync;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_rdata <= 32'd0;
    end else if (capture) begin
      reg_rdata <= {core_read_data[31:1], core_read_data[0] | (status_read & core_reset_seen)};
    end
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================
  ase_sync u_req_sync (
      .clk   (clk_core),
      .rst_n (rst_core_n),
      .d     (request),
      .q     (core_request)
  );

endmodule
