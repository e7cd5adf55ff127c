// ============================================================================
// ase_cfg_bus.sv : partition configuration bus stages in the south band
// ============================================================================
module ase_cfg_bus (
    input  logic             clk,
    input  logic             rst_n,

    // master side
    input  logic             master_valid,
    input  logic [1:0]       master_partition,
    input  logic [15:0]      master_data,
    output logic             answer_valid,
    output logic [15:0]      answer_data,

    // partition side
    output logic [3:0]       cfg_valid,
    output logic [3:0][15:0] cfg_data,
    input  logic [3:0]       cfg_rvalid,
    input  logic [3:0][15:0] cfg_rdata
);

  // ==========================================================================
  // Beat stages, west to east
  // ==========================================================================
  logic [2:0]      pass_valid;
  logic [2:0][1:0] pass_partition;

  for (genvar p = 0; p < 4; p++) begin : g_stage
    logic        upstream_valid;
    logic [1:0]  upstream_partition;
    logic [15:0] upstream_data;

    if (p == 0) begin : g_first
      assign upstream_valid     = master_valid;
      assign upstream_partition = master_partition;
      assign upstream_data      = master_data;
    end else begin : g_next
      assign upstream_valid     = pass_valid[p-1];
      assign upstream_partition = pass_partition[p-1];
      assign upstream_data      = cfg_data[p-1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_valid[p] <= 1'b0;
      end else begin
        cfg_valid[p] <= upstream_valid & (upstream_partition == 2'(p));
      end
    end

    always_ff @(posedge clk) begin
      cfg_data[p] <= upstream_data;
    end

    if (p < 3) begin : g_pass
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pass_valid[p] <= 1'b0;
        end else begin
          pass_valid[p] <= upstream_valid & (upstream_partition != 2'(p));
        end
      end

      always_ff @(posedge clk) begin
        pass_partition[p] <= upstream_partition;
      end
    end
  end

  // ==========================================================================
  // Answer stages, east to west
  // ==========================================================================
  // Only the addressed partition answers and idle partitions drive zeros, so
  // the answers are merged by OR.
  logic [3:0]       return_valid;
  logic [3:0][15:0] return_data;

  for (genvar p = 0; p < 4; p++) begin : g_return
    logic        downstream_valid;
    logic [15:0] downstream_data;

    if (p == 3) begin : g_last
      assign downstream_valid = 1'b0;
      assign downstream_data  = 16'd0;
    end else begin : g_next
      assign downstream_valid = return_valid[p+1];
      assign downstream_data  = return_data[p+1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        return_valid[p] <= 1'b0;
        return_data[p]  <= 16'd0;
      end else begin
        return_valid[p] <= cfg_rvalid[p] | downstream_valid;
        return_data[p]  <= cfg_rdata[p] | downstream_data;
      end
    end
  end

  assign answer_valid = return_valid[0];
  assign answer_data  = return_data[0];

endmodule
