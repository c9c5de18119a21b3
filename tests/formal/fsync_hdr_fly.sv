// Header decoder and flywheel wired as in fsync, every other input free
module fsync_hdr_fly #(
  parameter bit SHARED_RESET = 1'b1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_other,
  input  logic        scan_en,

  input  logic        in_valid_q,
  input  logic [11:0] in_i0_q,
  input  logic [11:0] in_q0_q,
  input  logic [11:0] in_i1_q,
  input  logic [11:0] in_q1_q,
  input  logic [23:0] stream_index,
  input  logic [23:0] track_freq,
  input  logic        track_ready,

  input  logic        corr_valid,
  input  logic [23:0] corr_index,
  input  logic [1:0]  corr_pass,
  input  logic [15:0] corr_c1_l0_re,
  input  logic [15:0] corr_c1_l0_im,
  input  logic [15:0] corr_c1_l1_re,
  input  logic [15:0] corr_c1_l1_im,
  input  logic [15:0] corr_p_l0_re,
  input  logic [15:0] corr_p_l0_im,
  input  logic [15:0] corr_p_l1_re,
  input  logic [15:0] corr_p_l1_im,
  input  logic        cand_valid,
  input  logic [23:0] cand_index,
  input  logic [15:0] cand_c1_re,
  input  logic [15:0] cand_c1_im,
  input  logic [15:0] cand_p_re,
  input  logic [15:0] cand_p_im,

  input  logic [3:0]  lock_count,
  input  logic [3:0]  unlock_count,
  input  logic [8:0]  len_slots,
  input  logic [10:0] wr_addr,
  input  logic        desc_pop,
  input  logic        queue_flush,

  output logic [6:0]  len_index,
  output logic        apply,
  output logic [1:0]  wr_frame,
  output logic [1:0]  wr_pilot,
  output logic        desc_valid,
  output logic [5:0]  desc_modcod,
  output logic [1:0]  desc_type,
  output logic        desc_found,
  output logic [10:0] desc_addr,
  output logic        desc_lane,
  output logic [10:0] desc_last,
  output logic        desc_push,
  output logic [10:0] desc_push_last,
  output logic        desc_push_found,
  output logic        job_valid,
  output logic        job_push,
  output logic        job_enqueue,
  output logic        job_found,
  output logic [23:0] job_index,
  output logic [10:0] job_first,
  output logic        job_lane,
  output logic [10:0] job_last,
  output logic        job_pilots,
  output logic [15:0] job_phase,
  output logic [23:0] job_freq,
  output logic        flush_request,
  output logic [10:0] flush_addr,
  output logic        chain_restart,
  output logic        candidate_start,
  output logic [10:0] candidate_index,
  output logic        stat_locked,
  output logic        stat_pred,
  output logic [3:0]  stat_hits,
  output logic [3:0]  stat_misses,
  output logic        ev_header,
  output logic        ev_miss
);

  // In fsync both resets are copies of the same synchronizer output
  logic rst_hdr;
  logic rst_fly;

  assign rst_fly = rst;
  assign rst_hdr = SHARED_RESET ? rst : rst_other;

  logic        freeze_arm;
  logic [23:0] freeze_index;
  logic        hdr_start;
  logic [23:0] hdr_start_index;
  logic [15:0] hdr_start_c1_re;
  logic [15:0] hdr_start_c1_im;
  logic [15:0] hdr_start_p_re;
  logic [15:0] hdr_start_p_im;
  logic        hdr_start_predicted;
  logic        hdr_busy;
  logic        hdr_done;
  logic [5:0]  hdr_modcod;
  logic [1:0]  hdr_ptype;
  logic [15:0] hdr_phase;
  logic [23:0] hdr_freq;

  fsync_hdr u_hdr (
    .clk             (clk),
    .rst             (rst_hdr),
    .scan_en         (scan_en),
    .in_valid_q      (in_valid_q),
    .in_i0_q         (in_i0_q),
    .in_q0_q         (in_q0_q),
    .in_i1_q         (in_i1_q),
    .in_q1_q         (in_q1_q),
    .stream_index    (stream_index),
    .freeze_arm      (freeze_arm),
    .freeze_index    (freeze_index),
    .start           (hdr_start),
    .start_index     (hdr_start_index),
    .start_c1_re     (hdr_start_c1_re),
    .start_c1_im     (hdr_start_c1_im),
    .start_p_re      (hdr_start_p_re),
    .start_p_im      (hdr_start_p_im),
    .start_predicted (hdr_start_predicted),
    .track_freq      (track_freq),
    .track_ready     (track_ready),
    .busy            (hdr_busy),
    .done            (hdr_done),
    .modcod          (hdr_modcod),
    .ptype           (hdr_ptype),
    .hdr_phase       (hdr_phase),
    .hdr_freq        (hdr_freq)
  );

  fsync_fly u_fly (
    .clk                 (clk),
    .rst                 (rst_fly),
    .scan_en             (scan_en),
    .in_valid_q          (in_valid_q),
    .stream_index        (stream_index),
    .corr_valid          (corr_valid),
    .corr_index          (corr_index),
    .corr_pass           (corr_pass),
    .corr_c1_l0_re       (corr_c1_l0_re),
    .corr_c1_l0_im       (corr_c1_l0_im),
    .corr_c1_l1_re       (corr_c1_l1_re),
    .corr_c1_l1_im       (corr_c1_l1_im),
    .corr_p_l0_re        (corr_p_l0_re),
    .corr_p_l0_im        (corr_p_l0_im),
    .corr_p_l1_re        (corr_p_l1_re),
    .corr_p_l1_im        (corr_p_l1_im),
    .cand_valid          (cand_valid),
    .cand_index          (cand_index),
    .cand_c1_re          (cand_c1_re),
    .cand_c1_im          (cand_c1_im),
    .cand_p_re           (cand_p_re),
    .cand_p_im           (cand_p_im),
    .hdr_busy            (hdr_busy),
    .hdr_done            (hdr_done),
    .hdr_modcod          (hdr_modcod),
    .hdr_ptype           (hdr_ptype),
    .hdr_phase           (hdr_phase),
    .hdr_freq            (hdr_freq),
    .freeze_arm          (freeze_arm),
    .freeze_index        (freeze_index),
    .hdr_start           (hdr_start),
    .hdr_start_index     (hdr_start_index),
    .hdr_start_c1_re     (hdr_start_c1_re),
    .hdr_start_c1_im     (hdr_start_c1_im),
    .hdr_start_p_re      (hdr_start_p_re),
    .hdr_start_p_im      (hdr_start_p_im),
    .hdr_start_predicted (hdr_start_predicted),
    .lock_count          (lock_count),
    .unlock_count        (unlock_count),
    .len_index           (len_index),
    .len_slots           (len_slots),
    .apply               (apply),
    .wr_addr             (wr_addr),
    .wr_frame            (wr_frame),
    .wr_pilot            (wr_pilot),
    .desc_valid          (desc_valid),
    .desc_modcod         (desc_modcod),
    .desc_type           (desc_type),
    .desc_found          (desc_found),
    .desc_addr           (desc_addr),
    .desc_lane           (desc_lane),
    .desc_last           (desc_last),
    .desc_pop            (desc_pop),
    .desc_push           (desc_push),
    .desc_push_last      (desc_push_last),
    .desc_push_found     (desc_push_found),
    .job_valid           (job_valid),
    .job_push            (job_push),
    .job_enqueue         (job_enqueue),
    .job_found           (job_found),
    .job_index           (job_index),
    .job_first           (job_first),
    .job_lane            (job_lane),
    .job_last            (job_last),
    .job_pilots          (job_pilots),
    .job_phase           (job_phase),
    .job_freq            (job_freq),
    .flush_request       (flush_request),
    .flush_addr          (flush_addr),
    .queue_flush         (queue_flush),
    .chain_restart       (chain_restart),
    .stat_locked         (stat_locked),
    .stat_pred           (stat_pred),
    .stat_hits           (stat_hits),
    .stat_misses         (stat_misses),
    .ev_header           (ev_header),
    .ev_miss             (ev_miss)
  );

  assign candidate_start = hdr_start && !hdr_start_predicted;
  assign candidate_index = hdr_start_index[10:0];

endmodule
