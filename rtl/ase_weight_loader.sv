// ============================================================================
// ase_weight_loader.sv : weight word assembly and commit to partitions
// ============================================================================
module ase_weight_loader (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // access from the top control
    input  logic        start,
    input  logic [8:0]  address,
    input  logic [31:0] write_data,
    input  logic        decision_enable,
    input  logic        image_in_use,
    output logic        done,
    output logic        refused,

    // configuration writes
    output logic        op_start,
    output logic [1:0]  op_partition,
    output logic [11:0] op_address,
    output logic [31:0] op_write_data,
    input  logic        op_done
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT
  } state_t;

  state_t      state;
  logic        image;
  logic [6:0]  word;
  logic        high_half;
  logic        refuse;
  logic        hold;
  logic        hold_clk;
  logic [31:0] low_half;
  logic        commit_half;

  assign image     = address[8];
  assign word      = address[7:1];
  assign high_half = address[0];

  // Only the image that no partition uses may change while decisions leave
  assign refuse = decision_enable & (image == image_in_use);
  assign hold   = start & ~refuse & ~high_half;

  // Low half hold
  ase_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold),
      .test_enable (test_mode),
      .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    low_half <= write_data;
  end

  // Commit sequence: each partition gets the low half, then the high half.
  // The partition counter and half select wrap back to zero at the end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      op_partition <= 2'd0;
      commit_half  <= 1'b0;
      done         <= 1'b0;
      refused      <= 1'b0;
    end else begin
      done    <= 1'b0;
      refused <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            if (refuse) begin
              refused <= 1'b1;
              done    <= 1'b1;
            end else if (!high_half) begin
              done <= 1'b1;
            end else begin
              state <= ISSUE;
            end
          end
        end
        ISSUE: begin
          state <= WAIT;
        end
        WAIT: begin
          if (op_done) begin
            commit_half <= ~commit_half;
            if (commit_half) begin
              op_partition <= op_partition + 2'd1;
            end
            if (commit_half && op_partition == 2'd3) begin
              done  <= 1'b1;
              state <= IDLE;
            end else begin
              state <= ISSUE;
            end
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign op_start      = (state == ISSUE);
  assign op_address    = {1'b1, 2'b00, commit_half, image, word};
  assign op_write_data = commit_half ? write_data : low_half;

endmodule
