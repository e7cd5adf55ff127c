// ============================================================================
// ase_part.sv : 128-channel partition, front end to decision
// ============================================================================
module ase_part #(
    parameter int MAC_LANES = 4
) (
    input  logic        clk_core,
    input  logic        rst_core_n,

    // samples
    input  logic        smp_valid,
    input  logic [7:0]  smp_index,
    input  logic [11:0] smp_data,

    // configuration beats
    input  logic        cfg_valid,
    input  logic [15:0] cfg_data,
    output logic        cfg_rvalid,
    output logic [15:0] cfg_rdata,

    // reject requests
    output logic        rej_valid,
    output logic [6:0]  rej_channel,
    output logic [1:0]  rej_action,
    input  logic        rej_ready,

    // record beats
    output logic        rec_valid,
    output logic [15:0] rec_data,
    input  logic        rec_ready,

    // scan
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

  // ==========================================================================
  // Settings and control
  // ==========================================================================
  logic [7:0]  detect_threshold;
  logic [7:0]  open_level;
  logic [15:0] var_floor;
  logic [3:0]  med_step;
  logic [3:0]  mad_step;
  logic [11:0] mad_floor;
  logic [7:0]  dwell_limit;
  logic [6:0]  min_events;
  logic [11:0] eject_threshold;
  logic [11:0] ref_target;
  logic        decision_enable;
  logic        control_write;
  logic        clear_active;
  logic [7:0]  clear_addr;
  logic        cal_req;
  logic        cal_write;
  logic [6:0]  cal_channel;
  logic [11:0] cal_offset;
  logic [9:0]  cal_gain;
  logic        cal_done;
  logic [11:0] cal_rd_offset;
  logic [9:0]  cal_rd_gain;
  logic        w_req;
  logic        w_write;
  logic [8:0]  w_addr;
  logic        w_low_write;
  logic [31:0] w_wdata;
  logic        w_done;
  logic [31:0] w_rdata;
  logic        image_request;
  logic        image_active;
  logic        swap_pending;

  // ==========================================================================
  // Data path between the units
  // ==========================================================================
  logic        score_wr_valid;
  logic [6:0]  score_wr_channel;
  logic [11:0] score_wr_score;
  logic [6:0]  score_wr_count;
  logic        score_wr_ready;
  logic        evt_valid;
  logic [6:0]  evt_channel;
  logic [7:0]  evt_mean;
  logic [7:0]  evt_dev;
  logic [7:0]  evt_dwell;
  logic [11:0] evt_score;
  logic [6:0]  evt_count;
  logic        queue_full;
  logic        unblock_valid;
  logic [6:0]  unblock_channel;
  logic        unblock_waiting;
  logic        open_valid;
  logic [6:0]  open_channel;
  logic        q_valid;
  logic [6:0]  q_channel;
  logic [7:0]  q_mean;
  logic [7:0]  q_dev;
  logic [7:0]  q_dwell;
  logic [11:0] q_score;
  logic [6:0]  q_count;
  logic        q_ready;
  logic        res_valid;
  logic        res_discard;
  logic [6:0]  res_channel;
  logic        res_eject;
  logic [6:0]  res_count;
  logic [11:0] res_score;
  logic [7:0]  res_delta;
  logic [7:0]  res_mean;
  logic [7:0]  res_dev;
  logic [7:0]  res_dwell;
  logic        res_image;
  logic        decision_busy;

  // ==========================================================================
  // Counter pulses
  // ==========================================================================
  logic        cnt_sample;
  logic        cnt_sample_dropped;
  logic        cnt_event;
  logic        cnt_event_dropped;
  logic        cnt_unblock;
  logic        cnt_eject;
  logic        cnt_reject_dropped;
  logic        cnt_record_dropped;
  logic        cnt_open;

  // Chains are stitched after synthesis
  assign scan_out = 4'b0000;

  // ==========================================================================
  // Unit resets
  // ==========================================================================
  // The port drives only these registers, so the reset paths into the units
  // start from a register and get a whole cycle, in shift as well, where a
  // bypass would make the pin's path run through the top and the unit's
  // reset logic in one core period (flat timing, shift mode). The units leave
  // reset one cycle after the top's own logic.
  logic rst_front_end_n;
  logic rst_queue_n;
  logic rst_classifier_n;
  logic rst_decision_n;
  logic rst_control_n;

  ase_reset_stage u_reset_front_end (
      .clk         (clk_core),
      .rst_n       (rst_core_n),
      .rst_local_n (rst_front_end_n)
  );

  ase_reset_stage u_reset_queue (
      .clk         (clk_core),
      .rst_n       (rst_core_n),
      .rst_local_n (rst_queue_n)
  );

  ase_reset_stage u_reset_classifier (
      .clk         (clk_core),
      .rst_n       (rst_core_n),
      .rst_local_n (rst_classifier_n)
  );

  ase_reset_stage u_reset_decision (
      .clk         (clk_core),
      .rst_n       (rst_core_n),
      .rst_local_n (rst_decision_n)
  );

  ase_reset_stage u_reset_control (
      .clk         (clk_core),
      .rst_n       (rst_core_n),
      .rst_local_n (rst_control_n)
  );

  // ==========================================================================
  // Units
  // ==========================================================================
  // No partition register reports the busy flag of the front end, so it stays open
  ase_front_end u_front_end (
      .clk                  (clk_core),
      .rst_n                (rst_front_end_n),
      .scan_en              (scan_en),
      .test_mode            (test_mode),
      .smp_valid            (smp_valid),
      .smp_index            (smp_index),
      .smp_data             (smp_data),
      .detect_threshold     (detect_threshold),
      .open_level           (open_level),
      .var_floor            (var_floor),
      .med_step             (med_step),
      .mad_step             (mad_step),
      .mad_floor            (mad_floor),
      .dwell_limit          (dwell_limit),
      .ref_target           (ref_target),
      .decision_enable      (decision_enable),
      .unblock_waiting      (unblock_waiting),
      .clear_active         (clear_active),
      .clear_addr           (clear_addr),
      .cal_req              (cal_req),
      .cal_write            (cal_write),
      .cal_channel          (cal_channel),
      .cal_offset           (cal_offset),
      .cal_gain             (cal_gain),
      .cal_done             (cal_done),
      .cal_rd_offset        (cal_rd_offset),
      .cal_rd_gain          (cal_rd_gain),
      .score_wr_valid       (score_wr_valid),
      .score_wr_channel     (score_wr_channel),
      .score_wr_score       (score_wr_score),
      .score_wr_count       (score_wr_count),
      .score_wr_ready       (score_wr_ready),
      .evt_valid            (evt_valid),
      .evt_channel          (evt_channel),
      .evt_mean             (evt_mean),
      .evt_dev              (evt_dev),
      .evt_dwell            (evt_dwell),
      .evt_score            (evt_score),
      .evt_count            (evt_count),
      .queue_full           (queue_full),
      .unblock_valid        (unblock_valid),
      .unblock_channel      (unblock_channel),
      .open_valid           (open_valid),
      .open_channel         (open_channel),
      .cnt_sample           (cnt_sample),
      .cnt_sample_dropped   (cnt_sample_dropped),
      .cnt_event            (cnt_event),
      .cnt_event_dropped    (cnt_event_dropped),
      .cnt_unblock          (cnt_unblock),
      .cnt_open             (cnt_open),
      .fe_busy              ()
  );

  ase_feature_queue u_queue (
      .clk             (clk_core),
      .rst_n           (rst_queue_n),
      .test_mode       (test_mode),
      .decision_enable (decision_enable),
      .evt_valid       (evt_valid),
      .evt_channel     (evt_channel),
      .evt_mean        (evt_mean),
      .evt_dev         (evt_dev),
      .evt_dwell       (evt_dwell),
      .evt_score       (evt_score),
      .evt_count       (evt_count),
      .queue_full      (queue_full),
      .q_valid         (q_valid),
      .q_channel       (q_channel),
      .q_mean          (q_mean),
      .q_dev           (q_dev),
      .q_dwell         (q_dwell),
      .q_score         (q_score),
      .q_count         (q_count),
      .q_ready         (q_ready)
  );

  ase_classifier #(
      .MAC_LANES (MAC_LANES)
  ) u_classifier (
      .clk             (clk_core),
      .rst_n           (rst_classifier_n),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .q_valid         (q_valid),
      .q_channel       (q_channel),
      .q_mean          (q_mean),
      .q_dev           (q_dev),
      .q_dwell         (q_dwell),
      .q_score         (q_score),
      .q_count         (q_count),
      .q_ready         (q_ready),
      .min_events      (min_events),
      .eject_threshold (eject_threshold),
      .decision_enable (decision_enable),
      .control_write   (control_write),
      .open_valid      (open_valid),
      .open_channel    (open_channel),
      .unblock_valid   (unblock_valid),
      .unblock_channel (unblock_channel),
      .image_request   (image_request),
      .image_active    (image_active),
      .swap_pending    (swap_pending),
      .w_req           (w_req),
      .w_write         (w_write),
      .w_addr          (w_addr),
      .w_low_write     (w_low_write),
      .w_wdata         (w_wdata),
      .w_done          (w_done),
      .w_rdata         (w_rdata),
      .clear_active    (clear_active),
      .clear_addr      (clear_addr),
      .decision_busy   (decision_busy),
      .res_valid       (res_valid),
      .res_discard     (res_discard),
      .res_channel     (res_channel),
      .res_eject       (res_eject),
      .res_count       (res_count),
      .res_score       (res_score),
      .res_delta       (res_delta),
      .res_mean        (res_mean),
      .res_dev         (res_dev),
      .res_dwell       (res_dwell),
      .res_image       (res_image)
  );

  ase_decision u_decision (
      .clk                  (clk_core),
      .rst_n                (rst_decision_n),
      .test_mode            (test_mode),
      .res_valid            (res_valid),
      .res_discard          (res_discard),
      .res_channel          (res_channel),
      .res_eject            (res_eject),
      .res_count            (res_count),
      .res_score            (res_score),
      .res_delta            (res_delta),
      .res_mean             (res_mean),
      .res_dev              (res_dev),
      .res_dwell            (res_dwell),
      .res_image            (res_image),
      .decision_busy        (decision_busy),
      .unblock_valid        (unblock_valid),
      .unblock_channel      (unblock_channel),
      .unblock_waiting      (unblock_waiting),
      .score_wr_valid       (score_wr_valid),
      .score_wr_channel     (score_wr_channel),
      .score_wr_score       (score_wr_score),
      .score_wr_count       (score_wr_count),
      .score_wr_ready       (score_wr_ready),
      .rej_valid            (rej_valid),
      .rej_channel          (rej_channel),
      .rej_action           (rej_action),
      .rej_ready            (rej_ready),
      .rec_valid            (rec_valid),
      .rec_data             (rec_data),
      .rec_ready            (rec_ready),
      .cnt_eject            (cnt_eject),
      .cnt_reject_dropped   (cnt_reject_dropped),
      .cnt_record_dropped   (cnt_record_dropped)
  );

  ase_part_control #(
      .MAC_LANES (MAC_LANES)
  ) u_control (
      .clk                (clk_core),
      .rst_n              (rst_control_n),
      .test_mode          (test_mode),
      .cfg_valid          (cfg_valid),
      .cfg_data           (cfg_data),
      .cfg_rvalid         (cfg_rvalid),
      .cfg_rdata          (cfg_rdata),
      .detect_threshold   (detect_threshold),
      .open_level         (open_level),
      .var_floor          (var_floor),
      .med_step           (med_step),
      .mad_step           (mad_step),
      .mad_floor          (mad_floor),
      .dwell_limit        (dwell_limit),
      .min_events         (min_events),
      .eject_threshold    (eject_threshold),
      .ref_target         (ref_target),
      .decision_enable    (decision_enable),
      .control_write      (control_write),
      .clear_active       (clear_active),
      .clear_addr         (clear_addr),
      .cal_req            (cal_req),
      .cal_write          (cal_write),
      .cal_channel        (cal_channel),
      .cal_offset         (cal_offset),
      .cal_gain           (cal_gain),
      .cal_done           (cal_done),
      .cal_rd_offset      (cal_rd_offset),
      .cal_rd_gain        (cal_rd_gain),
      .w_req              (w_req),
      .w_write            (w_write),
      .w_addr             (w_addr),
      .w_low_write        (w_low_write),
      .w_wdata            (w_wdata),
      .w_done             (w_done),
      .w_rdata            (w_rdata),
      .image_request      (image_request),
      .image_active       (image_active),
      .swap_pending       (swap_pending),
      .cnt_sample         (cnt_sample),
      .cnt_sample_dropped (cnt_sample_dropped),
      .cnt_event          (cnt_event),
      .cnt_event_dropped  (cnt_event_dropped),
      .cnt_unblock        (cnt_unblock),
      .cnt_eject          (cnt_eject),
      .cnt_reject_dropped (cnt_reject_dropped),
      .cnt_record_dropped (cnt_record_dropped),
      .cnt_open           (cnt_open)
  );

endmodule
