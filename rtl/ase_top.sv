// ============================================================================
// ase_top.sv : adaptive-sampling engine, four partitions and top units
// ============================================================================
module ase_top (
    input  logic        clk_core,
    input  logic        clk_reg,
    input  logic        rst_core_n,
    input  logic        rst_reg_n,

    // converter samples
    input  logic        smp_valid,
    input  logic [9:0]  smp_slot,
    input  logic [11:0] smp_data,

    // reject requests
    output logic        rej_valid,
    output logic [8:0]  rej_channel,
    output logic [1:0]  rej_action,
    input  logic        rej_ready,

    // classification records
    output logic        rec_valid,
    output logic [63:0] rec_data,
    input  logic        rec_ready,

    // register port
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // scan
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================
  logic core_rst_n;
  logic reg_rst_n;

  ase_reset_sync u_rst_core (
      .clk        (clk_core),
      .rst_n      (rst_core_n),
      .test_mode  (test_mode),
      .rst_sync_n (core_rst_n)
  );

  ase_reset_sync u_rst_reg (
      .clk        (clk_reg),
      .rst_n      (rst_reg_n),
      .test_mode  (test_mode),
      .rst_sync_n (reg_rst_n)
  );

  // ==========================================================================
  // Scan enable stages
  // ==========================================================================
  // scan_en is registered once in each domain before it reaches any scan
  // flop, because the run to the farthest partition and its tree do not fit
  // in the half period that the pins leave it. Both stages take the pin, so
  // every chain sees scan_en one clock of its own domain after the pin. The
  // flow joins the top's own scan flops to scan_en_core or scan_en_reg by
  // their clock.
  logic scan_en_core;
  logic scan_en_reg;

  ase_scan_stage u_scan_core (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (scan_en),
      .q     (scan_en_core)
  );

  ase_scan_stage u_scan_reg (
      .clk   (clk_reg),
      .rst_n (reg_rst_n),
      .d     (scan_en),
      .q     (scan_en_reg)
  );

  // ==========================================================================
  // Register port and control
  // ==========================================================================
  logic             core_request;
  logic             held_write;
  logic [15:0]      held_address;
  logic [31:0]      held_write_data;
  logic             core_acknowledge;
  logic [31:0]      core_read_data;
  logic             core_not_ready;
  logic             ready;
  logic             decision_enable;
  logic             image;
  logic             loader_start;
  logic [8:0]       loader_address;
  logic [31:0]      loader_write_data;
  logic             loader_done;
  logic             loader_refused;
  logic             loader_op_start;
  logic [1:0]       loader_op_partition;
  logic [11:0]      loader_op_address;
  logic [31:0]      loader_op_write_data;
  logic             loader_op_done;
  logic             cnt_sample_dropped;
  logic             cnt_slot_out_of_range;
  logic [3:0]       part_cfg_valid;
  logic [3:0][15:0] part_cfg_data;
  logic [3:0]       part_cfg_rvalid;
  logic [3:0][15:0] part_cfg_rdata;

  ase_reg_port u_regport (
      .clk_reg          (clk_reg),
      .rst_reg_n        (reg_rst_n),
      .clk_core         (clk_core),
      .rst_core_n       (core_rst_n),
      .test_mode        (test_mode),
      .reg_req          (reg_req),
      .reg_write        (reg_write),
      .reg_addr         (reg_addr),
      .reg_wdata        (reg_wdata),
      .reg_ack          (reg_ack),
      .reg_rdata        (reg_rdata),
      .core_request     (core_request),
      .held_write       (held_write),
      .held_address     (held_address),
      .held_write_data  (held_write_data),
      .core_acknowledge (core_acknowledge),
      .core_read_data   (core_read_data),
      .core_not_ready   (core_not_ready)
  );

  ase_top_control u_control (
      .clk                   (clk_core),
      .rst_n                 (core_rst_n),
      .test_mode             (test_mode),
      .core_request          (core_request),
      .held_write            (held_write),
      .held_address          (held_address),
      .held_write_data       (held_write_data),
      .core_acknowledge      (core_acknowledge),
      .core_read_data        (core_read_data),
      .core_not_ready        (core_not_ready),
      .ready                 (ready),
      .decision_enable       (decision_enable),
      .image                 (image),
      .loader_start          (loader_start),
      .loader_address        (loader_address),
      .loader_write_data     (loader_write_data),
      .loader_done           (loader_done),
      .loader_op_start       (loader_op_start),
      .loader_op_partition   (loader_op_partition),
      .loader_op_address     (loader_op_address),
      .loader_op_write_data  (loader_op_write_data),
      .loader_op_done        (loader_op_done),
      .cnt_sample_dropped    (cnt_sample_dropped),
      .cnt_slot_out_of_range (cnt_slot_out_of_range),
      .cnt_weight_refused    (loader_refused),
      .cfg_valid             (part_cfg_valid),
      .cfg_data              (part_cfg_data),
      .cfg_rvalid            (part_cfg_rvalid),
      .cfg_rdata             (part_cfg_rdata)
  );

  ase_weight_loader u_loader (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .test_mode       (test_mode),
      .start           (loader_start),
      .address         (loader_address),
      .write_data      (loader_write_data),
      .decision_enable (decision_enable),
      .image_in_use    (image),
      .done            (loader_done),
      .refused         (loader_refused),
      .op_start        (loader_op_start),
      .op_partition    (loader_op_partition),
      .op_address      (loader_op_address),
      .op_write_data   (loader_op_write_data),
      .op_done         (loader_op_done)
  );

  // ==========================================================================
  // Sample distribution
  // ==========================================================================
  logic [3:0]       part_smp_valid;
  logic [3:0][7:0]  part_smp_index;
  logic [3:0][11:0] part_smp_data;

  ase_slot_distributor u_dist (
      .clk                   (clk_core),
      .rst_n                 (core_rst_n),
      .test_mode             (test_mode),
      .ready                 (ready),
      .smp_valid             (smp_valid),
      .smp_slot              (smp_slot),
      .smp_data              (smp_data),
      .part_smp_valid        (part_smp_valid),
      .part_smp_index        (part_smp_index),
      .part_smp_data         (part_smp_data),
      .cnt_sample_dropped    (cnt_sample_dropped),
      .cnt_slot_out_of_range (cnt_slot_out_of_range)
  );

  // ==========================================================================
  // Output merge
  // ==========================================================================
  logic [3:0]       part_rej_valid;
  logic [3:0][6:0]  part_rej_channel;
  logic [3:0][1:0]  part_rej_action;
  logic [3:0]       part_rej_ready;
  logic [3:0]       part_rec_valid;
  logic [3:0][15:0] part_rec_data;
  logic [3:0]       part_rec_ready;

  ase_merge u_merge (
      .clk              (clk_core),
      .rst_n            (core_rst_n),
      .test_mode        (test_mode),
      .decision_enable  (decision_enable),
      .part_rej_valid   (part_rej_valid),
      .part_rej_channel (part_rej_channel),
      .part_rej_action  (part_rej_action),
      .part_rej_ready   (part_rej_ready),
      .part_rec_valid   (part_rec_valid),
      .part_rec_data    (part_rec_data),
      .part_rec_ready   (part_rec_ready),
      .rej_valid        (rej_valid),
      .rej_channel      (rej_channel),
      .rej_action       (rej_action),
      .rej_ready        (rej_ready),
      .rec_valid        (rec_valid),
      .rec_data         (rec_data),
      .rec_ready        (rec_ready)
  );

  // ==========================================================================
  // Scan chain order
  // ==========================================================================
  // Chains 0 to 3 pass partitions 0 and 1. Chains 4 to 6 pass partitions 2
  // and 3, and the fourth chains of partitions 2 and 3 are appended to
  // chains 4 and 5, so that no chain carries more than three partition
  // chains. The top's own flip-flops are stitched in after synthesis, and
  // chain 7 holds the register port domain alone.
  logic [3:0][3:0] part_scan_in;
  logic [3:0][3:0] part_scan_out;

  assign part_scan_in[0] = scan_in[3:0];
  assign part_scan_in[1] = part_scan_out[0];
  assign part_scan_in[2] = {part_scan_out[3][0], scan_in[6:4]};
  assign part_scan_in[3] = {part_scan_out[3][1], part_scan_out[2][2:0]};

  assign scan_out = {1'b0, part_scan_out[3][2], part_scan_out[3][3], part_scan_out[2][3], part_scan_out[1]};

  // ==========================================================================
  // Partitions
  // ==========================================================================
  ase_part u_part0 (
      .clk_core    (clk_core),
      .rst_core_n  (core_rst_n),
      .smp_valid   (part_smp_valid[0]),
      .smp_index   (part_smp_index[0]),
      .smp_data    (part_smp_data[0]),
      .cfg_valid   (part_cfg_valid[0]),
      .cfg_data    (part_cfg_data[0]),
      .cfg_rvalid  (part_cfg_rvalid[0]),
      .cfg_rdata   (part_cfg_rdata[0]),
      .rej_valid   (part_rej_valid[0]),
      .rej_channel (part_rej_channel[0]),
      .rej_action  (part_rej_action[0]),
      .rej_ready   (part_rej_ready[0]),
      .rec_valid   (part_rec_valid[0]),
      .rec_data    (part_rec_data[0]),
      .rec_ready   (part_rec_ready[0]),
      .scan_en     (scan_en_core),
      .test_mode   (test_mode),
      .scan_in     (part_scan_in[0]),
      .scan_out    (part_scan_out[0])
  );

  ase_part u_part1 (
      .clk_core    (clk_core),
      .rst_core_n  (core_rst_n),
      .smp_valid   (part_smp_valid[1]),
      .smp_index   (part_smp_index[1]),
      .smp_data    (part_smp_data[1]),
      .cfg_valid   (part_cfg_valid[1]),
      .cfg_data    (part_cfg_data[1]),
      .cfg_rvalid  (part_cfg_rvalid[1]),
      .cfg_rdata   (part_cfg_rdata[1]),
      .rej_valid   (part_rej_valid[1]),
      .rej_channel (part_rej_channel[1]),
      .rej_action  (part_rej_action[1]),
      .rej_ready   (part_rej_ready[1]),
      .rec_valid   (part_rec_valid[1]),
      .rec_data    (part_rec_data[1]),
      .rec_ready   (part_rec_ready[1]),
      .scan_en     (scan_en_core),
      .test_mode   (test_mode),
      .scan_in     (part_scan_in[1]),
      .scan_out    (part_scan_out[1])
  );

  ase_part u_part2 (
      .clk_core    (clk_core),
      .rst_core_n  (core_rst_n),
      .smp_valid   (part_smp_valid[2]),
      .smp_index   (part_smp_index[2]),
      .smp_data    (part_smp_data[2]),
      .cfg_valid   (part_cfg_valid[2]),
      .cfg_data    (part_cfg_data[2]),
      .cfg_rvalid  (part_cfg_rvalid[2]),
      .cfg_rdata   (part_cfg_rdata[2]),
      .rej_valid   (part_rej_valid[2]),
      .rej_channel (part_rej_channel[2]),
      .rej_action  (part_rej_action[2]),
      .rej_ready   (part_rej_ready[2]),
      .rec_valid   (part_rec_valid[2]),
      .rec_data    (part_rec_data[2]),
      .rec_ready   (part_rec_ready[2]),
      .scan_en     (scan_en_core),
      .test_mode   (test_mode),
      .scan_in     (part_scan_in[2]),
      .scan_out    (part_scan_out[2])
  );

  ase_part u_part3 (
      .clk_core    (clk_core),
      .rst_core_n  (core_rst_n),
      .smp_valid   (part_smp_valid[3]),
      .smp_index   (part_smp_index[3]),
      .smp_data    (part_smp_data[3]),
      .cfg_valid   (part_cfg_valid[3]),
      .cfg_data    (part_cfg_data[3]),
      .cfg_rvalid  (part_cfg_rvalid[3]),
      .cfg_rdata   (part_cfg_rdata[3]),
      .rej_valid   (part_rej_valid[3]),
      .rej_channel (part_rej_channel[3]),
      .rej_action  (part_rej_action[3]),
      .rej_ready   (part_rej_ready[3]),
      .rec_valid   (part_rec_valid[3]),
      .rec_data    (part_rec_data[3]),
      .rec_ready   (part_rec_ready[3]),
      .scan_en     (scan_en_core),
      .test_mode   (test_mode),
      .scan_in     (part_scan_in[3]),
      .scan_out    (part_scan_out[3])
  );

endmodule
