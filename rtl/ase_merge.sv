// ============================================================================
// ase_merge.sv : north band merge, arbiters and output pin registers
// ============================================================================
module ase_merge (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             decision_enable,

    // partition outputs
    input  logic [3:0]       part_rej_valid,
    input  logic [3:0][6:0]  part_rej_channel,
    input  logic [3:0][1:0]  part_rej_action,
    output logic [3:0]       part_rej_ready,
    input  logic [3:0]       part_rec_valid,
    input  logic [3:0][15:0] part_rec_data,
    output logic [3:0]       part_rec_ready,

    // north pins
    output logic             rej_valid,
    output logic [8:0]       rej_channel,
    output logic [1:0]       rej_action,
    input  logic             rej_ready,
    output logic             rec_valid,
    output logic [63:0]      rec_data,
    input  logic             rec_ready
);

  // ==========================================================================
  // Decision enable copy
  // ==========================================================================
  // The control unit's bit is copied into the north band, so the arbiters
  // see a change one cycle late. That cycle is harmless because the control
  // unit writes the partitions' own copies over the configuration bus, which
  // takes several cycles more. A clear therefore still stops the outputs
  // before any partition stops, and after a set no partition sends anything
  // before the arbiters accept it.
  logic merge_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_enable <= 1'b0;
    end else begin
      merge_enable <= decision_enable;
    end
  end

  // ==========================================================================
  // Partition paths
  // ==========================================================================
  logic [3:0]       request_valid;
  logic [3:0][6:0]  request_channel;
  logic [3:0][1:0]  request_action;
  logic [3:0]       request_pop;
  logic [3:0]       record_valid;
  logic [3:0][63:0] record_data;
  logic [3:0]       record_pop;
  logic             rej_pins_free;

  for (genvar p = 0; p < 4; p++) begin : g_path
    ase_merge_path u_path (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .rej_valid       (part_rej_valid[p]),
        .rej_channel     (part_rej_channel[p]),
        .rej_action      (part_rej_action[p]),
        .rej_ready       (part_rej_ready[p]),
        .rec_valid       (part_rec_valid[p]),
        .rec_data        (part_rec_data[p]),
        .rec_ready       (part_rec_ready[p]),
        .rej_pins_free   (rej_pins_free),
        .request_valid   (request_valid[p]),
        .request_channel (request_channel[p]),
        .request_action  (request_action[p]),
        .request_pop     (request_pop[p]),
        .record_valid    (record_valid[p]),
        .record_data     (record_data[p]),
        .record_pop      (record_pop[p])
    );
  end

  // Round-robin choice, starting after the last grant
  function automatic logic [1:0] next_grant(input logic [3:0] valid, input logic [1:0] last);
    logic [1:0] choice;
    logic [1:0] index;
    choice = last;
    for (int i = 4; i >= 1; i--) begin
      index = last + 2'(i);
      if (valid[index]) begin
        choice = index;
      end
    end
    return choice;
  endfunction

  // ==========================================================================
  // Reject request arbiter and pin register
  // ==========================================================================
  logic       rej_free;
  logic       rej_any;
  logic [1:0] rej_grant;
  logic [1:0] rej_last;

  assign rej_free  = ~rej_valid | rej_ready;
  assign rej_any   = |request_valid;
  assign rej_grant = next_grant(request_valid, rej_last);

  // While decisions are disabled every request is taken and discarded
  always_comb begin
    if (!merge_enable) begin
      request_pop = request_valid;
    end else if (rej_free && rej_any) begin
      request_pop = 4'b0001 << rej_grant;
    end else begin
      request_pop = 4'b0000;
    end
  end

  // A stalled request at the pins stops the partitions from handing on more
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rej_pins_free <= 1'b1;
    end else begin
      rej_pins_free <= rej_free;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rej_last <= 2'd0;
    end else if (merge_enable && rej_free && rej_any) begin
      rej_last <= rej_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rej_valid   <= 1'b0;
      rej_channel <= 9'd0;
      rej_action  <= 2'd0;
    end else if (!merge_enable) begin
      rej_valid <= 1'b0;
    end else if (rej_free) begin
      rej_valid <= rej_any;
      if (rej_any) begin
        rej_channel <= {request_channel[rej_grant], rej_grant};
        rej_action  <= request_action[rej_grant];
      end
    end
  end

  // ==========================================================================
  // Record arbiter and pin register
  // ==========================================================================
  // The grant is chosen one cycle ahead and held in rec_select, so the 64-bit
  // record mux is steered by a register. While a choice is held, the next one
  // is made among the other waiting paths, which keeps back-to-back records
  // and the round-robin order. rec_select keeps the last grant while empty.
  logic        rec_free;
  logic        rec_selected;
  logic [1:0]  rec_select;
  logic [3:0]  rec_taken;
  logic [3:0]  rec_waiting;
  logic        rec_advance;
  logic        rec_load;
  logic        rec_clk;
  logic [63:0] selected_record;

  // Each side's two paths are selected on their own side first, so that one
  // record and not two crosses to the pin register from each side. The
  // north band has about 225 horizontal tracks beside the arbiter, and two
  // records a side with their requests and clocks came to about 210 nets.
  // Each side's select is a module of its own, which synthesis maps apart,
  // since a kept net alone let it rebuild the final select from the records.
  logic [63:0] west_record;
  logic [63:0] east_record;

  assign rec_free        = ~rec_valid | rec_ready;
  assign rec_taken       = rec_selected ? 4'b0001 << rec_select : 4'b0000;
  assign rec_waiting     = record_valid & ~rec_taken;
  assign rec_advance     = ~rec_selected | rec_free;
  assign rec_load        = merge_enable & rec_selected & rec_free;
  assign selected_record = rec_select[1] ? east_record : west_record;

  ase_record_select u_west_select (
      .select (rec_select[0]),
      .first  (record_data[0]),
      .second (record_data[1]),
      .record (west_record)
  );

  ase_record_select u_east_select (
      .select (rec_select[0]),
      .first  (record_data[2]),
      .second (record_data[3]),
      .record (east_record)
  );

  always_comb begin
    if (!merge_enable) begin
      record_pop = record_valid;
    end else if (rec_load) begin
      record_pop = rec_taken;
    end else begin
      record_pop = 4'b0000;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_selected <= 1'b0;
      rec_select   <= 2'd0;
    end else if (!merge_enable) begin
      rec_selected <= 1'b0;
    end else if (rec_advance) begin
      rec_selected <= |rec_waiting;
      if (|rec_waiting) begin
        rec_select <= next_grant(rec_waiting, rec_select);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (!merge_enable) begin
      rec_valid <= 1'b0;
    end else if (rec_free) begin
      rec_valid <= rec_selected;
    end
  end

  // The gate stays open during reset so that the synchronous reset lands
  ase_clock_gate u_rec_gate (
      .clk         (clk),
      .enable      (rec_load | ~rst_n),
      .test_enable (test_mode),
      .gclk        (rec_clk)
  );

  // Channel is {local, partition}, so the partition goes into bits 56:55
  always_ff @(posedge rec_clk) begin
    if (!rst_n) begin
      rec_data <= 64'd0;
    end else begin
      rec_data <= {selected_record[63:57], rec_select, selected_record[54:0]};
    end
  end

endmodule
