// ============================================================================
// ase_front_end.sv : partition front end from sample pins to events
// ============================================================================
module ase_front_end (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,

    // samples
    input  logic        smp_valid,
    input  logic [7:0]  smp_index,
    input  logic [11:0] smp_data,

    // settings
    input  logic [7:0]  detect_threshold,
    input  logic [15:0] var_floor,
    input  logic [3:0]  med_step,
    input  logic [3:0]  mad_step,
    input  logic [11:0] mad_floor,
    input  logic [7:0]  dwell_limit,
    input  logic [11:0] ref_target,
    input  logic [7:0]  open_level,
    input  logic        decision_enable,
    input  logic        unblock_waiting,

    // clear after reset
    input  logic        clear_active,
    input  logic [7:0]  clear_addr,

    // host calibration access
    input  logic        cal_req,
    input  logic        cal_write,
    input  logic [6:0]  cal_channel,
    input  logic [11:0] cal_offset,
    input  logic [9:0]  cal_gain,
    output logic        cal_done,
    output logic [11:0] cal_rd_offset,
    output logic [9:0]  cal_rd_gain,

    // score write
    input  logic        score_wr_valid,
    input  logic [6:0]  score_wr_channel,
    input  logic [11:0] score_wr_score,
    input  logic [6:0]  score_wr_count,
    output logic        score_wr_ready,

    // events
    output logic        evt_valid,
    output logic [6:0]  evt_channel,
    output logic [7:0]  evt_mean,
    output logic [7:0]  evt_dev,
    output logic [7:0]  evt_dwell,
    output logic [11:0] evt_score,
    output logic [6:0]  evt_count,
    input  logic        queue_full,

    output logic        unblock_valid,
    output logic [6:0]  unblock_channel,
    output logic        open_valid,
    output logic [6:0]  open_channel,

    // counter pulses
    output logic        cnt_sample,
    output logic        cnt_sample_dropped,
    output logic        cnt_event,
    output logic        cnt_event_dropped,
    output logic        cnt_unblock,
    output logic        cnt_open,

    output logic        fe_busy
);

  logic               start;
  logic [6:0]         start_channel;
  logic [11:0]        sample;
  logic [6:0]         channel;
  logic [11:0]        ref_low;
  logic [11:0]        ref_high;
  logic [20:0]        step;
  logic               busy;
  logic [63:0]        a_rdata;
  logic [63:0]        b_rdata;
  logic signed [12:0] y;
  logic signed [9:0]  z;
  logic signed [9:0]  z_next;
  logic signed [12:0] median_next;
  logic [11:0]        mad_next;
  logic [3:0]         fill_next;
  logic               window_full;
  logic [3:0]         window_ptr;
  logic               boundary;
  logic signed [15:0] ev_sum_next;
  logic [20:0]        ev_sq_next;
  logic [7:0]         dwell_next;
  logic               count_write;
  logic signed [13:0] calib_difference;
  logic [9:0]         calib_gain;
  logic signed [7:0]  mean;
  logic signed [27:0] product;
  logic [14:0]        second_square;
  logic               gclk;

  assign fe_busy = busy;

  // ==========================================================================
  // Data path clock, running only while a sample is in flight
  // ==========================================================================
  ase_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (start | busy),
      .test_enable (test_mode),
      .gclk        (gclk)
  );

  // ==========================================================================
  // Units
  // ==========================================================================
  ase_intake u_intake (
      .clk                (clk),
      .rst_n              (rst_n),
      .smp_valid          (smp_valid),
      .smp_index          (smp_index),
      .smp_data           (smp_data),
      .clear_active       (clear_active),
      .busy               (busy),
      .start              (start),
      .start_channel      (start_channel),
      .sample             (sample),
      .channel            (channel),
      .ref_low            (ref_low),
      .ref_high           (ref_high),
      .cnt_sample         (cnt_sample),
      .cnt_sample_dropped (cnt_sample_dropped)
  );

  ase_channel_state u_state (
      .clk                  (clk),
      .rst_n                (rst_n),
      .scan_en              (scan_en),
      .start                (start),
      .start_channel        (start_channel),
      .channel              (channel),
      .step                 (step),
      .busy                 (busy),
      .a_rdata              (a_rdata),
      .b_rdata              (b_rdata),
      .window_ptr           (window_ptr),
      .z                    (z),
      .median               (median_next),
      .mad                  (mad_next),
      .fill                 (fill_next),
      .ev_sum               (ev_sum_next),
      .ev_sq                (ev_sq_next),
      .dwell                (dwell_next),
      .count                (evt_count),
      .count_write          (count_write),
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
      .score_wr_ready       (score_wr_ready)
  );

  ase_calibration u_calib (
      .clk        (gclk),
      .start      (start),
      .sample     (sample),
      .ref_low    (ref_low),
      .ref_high   (ref_high),
      .ref_target (ref_target),
      .cal_fields (b_rdata[21:0]),
      .difference (calib_difference),
      .gain       (calib_gain),
      .scaled     (product[27:8]),
      .y          (y)
  );

  ase_normalizer u_norm (
      .clk              (gclk),
      .step             (step),
      .estimator_fields (b_rdata[50:22]),
      .y                (y),
      .med_step         (med_step),
      .mad_step         (mad_step),
      .mad_floor        (mad_floor),
      .z_next           (z_next),
      .z                (z),
      .median_next      (median_next),
      .mad_next         (mad_next),
      .fill_next        (fill_next),
      .window_full      (window_full)
  );

  ase_event_detector u_detect (
      .clk              (gclk),
      .step             (step),
      .a_rdata          (a_rdata),
      .z_next           (z_next),
      .window_full      (window_full),
      .detect_threshold (detect_threshold),
      .var_floor        (var_floor),
      .calib_difference (calib_difference),
      .calib_gain       (calib_gain),
      .mean             (mean),
      .product          (product),
      .second_square    (second_square),
      .window_ptr       (window_ptr),
      .boundary         (boundary)
  );

  ase_feature_builder u_feature (
      .clk                (clk),
      .gclk               (gclk),
      .rst_n              (rst_n),
      .step               (step),
      .b_rdata            (b_rdata),
      .z                  (z),
      .boundary           (boundary),
      .channel            (channel),
      .dwell_limit        (dwell_limit),
      .open_level         (open_level),
      .decision_enable    (decision_enable),
      .unblock_waiting    (unblock_waiting),
      .mean               (mean),
      .mean_square        (product[15:0]),
      .new_square_product (second_square),
      .evt_valid          (evt_valid),
      .evt_channel        (evt_channel),
      .evt_mean           (evt_mean),
      .evt_dev            (evt_dev),
      .evt_dwell          (evt_dwell),
      .evt_score          (evt_score),
      .evt_count          (evt_count),
      .queue_full         (queue_full),
      .unblock_valid      (unblock_valid),
      .unblock_channel    (unblock_channel),
      .open_valid         (open_valid),
      .open_channel       (open_channel),
      .ev_sum_next        (ev_sum_next),
      .ev_sq_next         (ev_sq_next),
      .dwell_next         (dwell_next),
      .count_write        (count_write),
      .cnt_event          (cnt_event),
      .cnt_event_dropped  (cnt_event_dropped),
      .cnt_unblock        (cnt_unblock),
      .cnt_open           (cnt_open)
  );

endmodule
