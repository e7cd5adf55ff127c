// ============================================================================
// ase_slot_distributor.sv : sample pin register and south band stages
// ============================================================================
module ase_slot_distributor (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             ready,

    // converter pins
    input  logic             smp_valid,
    input  logic [9:0]       smp_slot,
    input  logic [11:0]      smp_data,

    // partition samples
    output logic [3:0]       part_smp_valid,
    output logic [3:0][7:0]  part_smp_index,
    output logic [3:0][11:0] part_smp_data,

    // counter pulses
    output logic             cnt_sample_dropped,
    output logic             cnt_slot_out_of_range
);

  // ==========================================================================
  // Pin register
  // ==========================================================================
  logic        pin_valid;
  logic [9:0]  pin_slot;
  logic [11:0] pin_data;
  logic        in_range;
  logic        accept;

  // The pin register has no reset, and the drop pulses pass one more stage
  // without reset. A sample in the first cycle after rst_core_n ends then
  // reaches the counters after the synchronized reset has been released,
  // two edges behind the pin, and is counted. Samples are accepted only
  // through ready, which is low throughout reset.
  always_ff @(posedge clk) begin
    pin_valid <= smp_valid;
    pin_slot  <= smp_slot;
    pin_data  <= smp_data;
  end

  // Slots 520 to 1023
  assign in_range = ~pin_slot[9] | ~|pin_slot[8:3];
  assign accept   = pin_valid & in_range & ready;

  always_ff @(posedge clk) begin
    cnt_slot_out_of_range <= pin_valid & ~in_range;
    cnt_sample_dropped    <= pin_valid & in_range & ~ready;
  end

  // ==========================================================================
  // Band stages, one at each partition
  // ==========================================================================
  logic [2:0]      pass_valid;
  logic [2:0][1:0] pass_partition;

  for (genvar p = 0; p < 4; p++) begin : g_stage
    logic        upstream_valid;
    logic [1:0]  upstream_partition;
    logic [7:0]  upstream_index;
    logic [11:0] upstream_data;
    logic        stage_clk;
    logic [7:0]  stage_index;
    logic [11:0] stage_data;

    if (p == 0) begin : g_first
      assign upstream_valid     = accept;
      assign upstream_partition = pin_slot[1:0];
      assign upstream_index     = pin_slot[9:2];
      assign upstream_data      = pin_data;
    end else begin : g_next
      assign upstream_valid     = pass_valid[p-1];
      assign upstream_partition = pass_partition[p-1];
      assign upstream_index     = part_smp_index[p-1];
      assign upstream_data      = part_smp_data[p-1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        part_smp_valid[p] <= 1'b0;
      end else begin
        part_smp_valid[p] <= upstream_valid & (upstream_partition == 2'(p));
      end
    end

    // Sample data moves only with a sample
    ase_clock_gate u_gate (
        .clk         (clk),
        .enable      (upstream_valid),
        .test_enable (test_mode),
        .gclk        (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_index <= upstream_index;
      stage_data  <= upstream_data;
    end

    assign part_smp_index[p] = stage_index;
    assign part_smp_data[p]  = stage_data;

    if (p < 3) begin : g_pass
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pass_valid[p] <= 1'b0;
        end else begin
          pass_valid[p] <= upstream_valid & (upstream_partition != 2'(p));
        end
      end

      always_ff @(posedge stage_clk) begin
        pass_partition[p] <= upstream_partition;
      end
    end
  end

endmodule
