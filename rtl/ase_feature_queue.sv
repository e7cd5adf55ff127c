// ============================================================================
// ase_feature_queue.sv : four-entry queue of closed events
// ============================================================================
module ase_feature_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        decision_enable,

    // push from the front end
    input  logic        evt_valid,
    input  logic [6:0]  evt_channel,
    input  logic [7:0]  evt_mean,
    input  logic [7:0]  evt_dev,
    input  logic [7:0]  evt_dwell,
    input  logic [11:0] evt_score,
    input  logic [6:0]  evt_count,
    output logic        queue_full,

    // pop to the classifier
    output logic        q_valid,
    output logic [6:0]  q_channel,
    output logic [7:0]  q_mean,
    output logic [7:0]  q_dev,
    output logic [7:0]  q_dwell,
    output logic [11:0] q_score,
    output logic [6:0]  q_count,
    input  logic        q_ready
);

  localparam int WIDTH = 50;

  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       used;
  logic             push;
  logic             pop;
  logic [WIDTH-1:0] entry [4];
  logic [WIDTH-1:0] head;

  assign queue_full = (used == 3'd4);
  assign q_valid    = (used != 3'd0);
  assign push       = evt_valid & ~queue_full;
  assign pop        = q_valid & q_ready;

  // ==========================================================================
  // Pointers
  // ==========================================================================
  // The queue is held empty while decisions are off.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      used          <= 3'd0;
    end else if (!decision_enable) begin
      read_pointer <= write_pointer;
      used         <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      case ({push, pop})
        2'b10:   used <= used + 3'd1;
        2'b01:   used <= used - 3'd1;
        default: used <= used;
      endcase
    end
  end

  // ==========================================================================
  // Storage, one clock gate per entry
  // ==========================================================================
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic entry_clk;

    ase_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push && (write_pointer == 2'(e))),
        .test_enable (test_mode),
        .gclk        (entry_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= {evt_channel, evt_mean, evt_dev, evt_dwell, evt_score, evt_count};
    end

    assign entry[e] = value;
  end

  assign head = entry[read_pointer];

  assign {q_channel, q_mean, q_dev, q_dwell, q_score, q_count} = head;

endmodule
