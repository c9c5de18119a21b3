// fsync: PL header frame synchronizer of one carrier channel
module fsync #(
  parameter int SPANS = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [11:0] in_i0,
  input  logic [11:0] in_q0,
  input  logic [11:0] in_i1,
  input  logic [11:0] in_q1,

  output logic        out_valid,
  output logic [11:0] out_i0,
  output logic [11:0] out_q0,
  output logic [11:0] out_i1,
  output logic [11:0] out_q1,
  output logic [1:0]  out_frame,
  output logic [1:0]  out_pilot,
  output logic [5:0]  out_modcod,
  output logic [1:0]  out_type,

  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [31:0] cmd_data,
  input  logic        cmd_last,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [31:0] rsp_data,
  output logic        rsp_last,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 16'b0;

  // Resets
  logic core_rst_n_sync;
  logic ctrl_rst_n_sync;
  logic rst;
  logic ctrl_rst;

  fsync_rst_sync u_core_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n_sync)
  );

  fsync_rst_sync u_ctrl_rst_sync (
    .clk        (ctrl_clk),
    .rst_n      (ctrl_rst_n),
    .rst_n_sync (ctrl_rst_n_sync)
  );

  assign ctrl_rst = ~ctrl_rst_n_sync;

  // Core reset distribution: one registered copy of the synchronized reset
  // for each unit, placed among that unit's registers, so that no net carries
  // the release across the block within one clock. Every copy is one stage
  // behind the synchronizer, so all units leave reset on the same clock. The
  // output gating below stays on the synchronizer itself, so the outputs
  // still fall as soon as rst_n falls.
  logic rst_corr;
  logic rst_hdr;
  logic rst_fly;
  logic rst_est;
  logic rst_dbuf;
  logic rst_rot;
  logic rst_cfg;

  fsync_rst_copy u_rst_top  (.clk(clk), .rst_n_sync(core_rst_n_sync), .rst(rst));
  fsync_rst_copy u_rst_corr (.clk(clk), .rst_n_sync(core_rst_n_sync), .rst(rst_corr));
  fsync_rst_copy u_rst_hdr  (.clk(clk), .rst_n_sync(core_rst_n_sync), .rst(rst_hdr));
  fsync_rst_copy u_rst_fly  (.clk(clk), .rst_n_sync(core_rst_n_sync), .rst(rst_fly));
  fsync_rst_copy u_rst_est  (.clk(clk), .rst_n_sync(core_rst_n_sync), .rst(rst_est));
  fsync_rst_copy u_rst_dbuf (.clk(clk), .rst_n_sync(core_rst_n_sync), .rst(rst_dbuf));
  fsync_rst_copy u_rst_rot  (.clk(clk), .rst_n_sync(core_rst_n_sync), .rst(rst_rot));
  fsync_rst_copy u_rst_cfg  (.clk(clk), .rst_n_sync(core_rst_n_sync), .rst(rst_cfg));

  // Input register
  logic        in_valid_q;
  logic [11:0] in_i0_q;
  logic [11:0] in_q0_q;
  logic [11:0] in_i1_q;
  logic [11:0] in_q1_q;

  always_ff @(posedge clk) begin
    if (rst)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= in_valid;
  end

  always_ff @(posedge clk) begin
    in_i0_q <= in_i0;
    in_q0_q <= in_q0;
    in_i1_q <= in_i1;
    in_q1_q <= in_q1;
  end

  // Lane-0 stream index of the pair in the input register
  logic [23:0] stream_index;

  always_ff @(posedge clk) begin
    if (rst)
      stream_index <= 24'd0;
    else if (in_valid_q)
      stream_index <= stream_index + 24'd2;
  end

  // Active settings and status
  logic [7:0]  threshold;
  logic [3:0]  window;
  logic [3:0]  lock_count;
  logic [3:0]  unlock_count;
  logic [17:0] scramble_x0;
  logic [17:0] scramble_x1;
  logic        apply;
  logic [6:0]  len_index;
  logic [8:0]  len_slots;
  logic        stat_locked;
  logic        stat_pred;
  logic [3:0]  stat_hits;
  logic [3:0]  stat_misses;
  logic [23:0] stat_freq;
  logic        ev_header;
  logic        ev_miss;
  logic        ev_tag_error;
  logic        ev_est_error;

  // Correlator
  logic        corr_valid;
  logic [23:0] corr_index;
  logic [1:0]  corr_pass;
  logic [15:0] corr_c1_l0_re;
  logic [15:0] corr_c1_l0_im;
  logic [15:0] corr_c1_l1_re;
  logic [15:0] corr_c1_l1_im;
  logic [15:0] corr_p_l0_re;
  logic [15:0] corr_p_l0_im;
  logic [15:0] corr_p_l1_re;
  logic [15:0] corr_p_l1_im;
  logic        cand_valid;
  logic [23:0] cand_index;
  logic [15:0] cand_c1_re;
  logic [15:0] cand_c1_im;
  logic [15:0] cand_p_re;
  logic [15:0] cand_p_im;

  fsync_corr #(
    .SPANS (SPANS)
  ) u_corr (
    .clk           (clk),
    .rst           (rst_corr),
    .scan_en       (scan_en),
    .in_valid_q    (in_valid_q),
    .in_i0_q       (in_i0_q),
    .in_q0_q       (in_q0_q),
    .in_i1_q       (in_i1_q),
    .in_q1_q       (in_q1_q),
    .threshold     (threshold),
    .window        (window),
    .corr_valid    (corr_valid),
    .corr_index    (corr_index),
    .corr_pass     (corr_pass),
    .corr_c1_l0_re (corr_c1_l0_re),
    .corr_c1_l0_im (corr_c1_l0_im),
    .corr_c1_l1_re (corr_c1_l1_re),
    .corr_c1_l1_im (corr_c1_l1_im),
    .corr_p_l0_re  (corr_p_l0_re),
    .corr_p_l0_im  (corr_p_l0_im),
    .corr_p_l1_re  (corr_p_l1_re),
    .corr_p_l1_im  (corr_p_l1_im),
    .cand_valid    (cand_valid),
    .cand_index    (cand_index),
    .cand_c1_re    (cand_c1_re),
    .cand_c1_im    (cand_c1_im),
    .cand_p_re     (cand_p_re),
    .cand_p_im     (cand_p_im)
  );

  // Tracked frequency, final for a predicted header once the estimator is ready
  logic [23:0] track_freq;
  logic        track_ready;

  // Header decoder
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

  // Write pipeline stage 1 (data in the buffer, flags from the flywheel)
  logic        wr_valid;
  logic [7:0]  wr_a0;
  logic [7:0]  wr_b0;
  logic [7:0]  wr_a1;
  logic [7:0]  wr_b1;
  logic [1:0]  wr_frame;
  logic [1:0]  wr_pilot;
  logic [10:0] wr_addr;

  // Flywheel
  logic        desc_valid;
  logic [5:0]  desc_modcod;
  logic [1:0]  desc_type;
  logic        desc_found;
  logic [10:0] desc_addr;
  logic        desc_lane;
  logic [10:0] desc_last;
  logic        desc_pop;
  logic        desc_push;
  logic [10:0] desc_push_last;
  logic        desc_push_found;
  logic        job_valid;
  logic        job_push;
  logic        job_enqueue;
  logic        job_found;
  logic [23:0] job_index;
  logic [10:0] job_first;
  logic        job_lane;
  logic [10:0] job_last;
  logic        job_pilots;
  logic [15:0] job_phase;
  logic [23:0] job_freq;
  logic        flush_request;
  logic [10:0] flush_addr;
  logic        queue_flush;
  logic        chain_restart;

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

  // Estimator, which starts the scrambler of a candidate's frame at once
  logic        candidate_start;
  logic        est_valid;
  logic [10:0] est_first;
  logic        est_lane;
  logic [10:0] est_last;
  logic        est_header;
  logic        est_found;
  logic [23:0] est_block_phase;
  logic [23:0] est_block_slope;
  logic [23:0] est_data_phase;
  logic        est_has_prev;
  logic [23:0] est_prev_phase;
  logic [23:0] est_prev_slope;
  logic        est_pop;
  logic        est_push;
  logic [10:0] est_push_last;
  logic        est_push_header;
  logic        est_push_found;

  assign candidate_start = hdr_start && !hdr_start_predicted;

  fsync_est u_est (
    .clk             (clk),
    .rst             (rst_est),
    .scan_en         (scan_en),
    .pair_index      (stream_index[23:1]),
    .wr_valid        (wr_valid),
    .wr_a0           (wr_a0),
    .wr_b0           (wr_b0),
    .wr_a1           (wr_a1),
    .wr_b1           (wr_b1),
    .wr_frame        (wr_frame),
    .wr_pilot        (wr_pilot),
    .wr_addr         (wr_addr),
    .scramble_x0     (scramble_x0),
    .scramble_x1     (scramble_x1),
    .candidate_start (candidate_start),
    .candidate_index (hdr_start_index[10:0]),
    .job_valid       (job_valid),
    .job_push        (job_push),
    .job_enqueue     (job_enqueue),
    .job_found       (job_found),
    .job_index       (job_index),
    .job_first       (job_first),
    .job_lane        (job_lane),
    .job_last        (job_last),
    .job_pilots      (job_pilots),
    .job_phase       (job_phase),
    .job_freq        (job_freq),
    .queue_flush     (queue_flush),
    .chain_restart   (chain_restart),
    .est_valid       (est_valid),
    .est_first       (est_first),
    .est_lane        (est_lane),
    .est_last        (est_last),
    .est_header      (est_header),
    .est_found       (est_found),
    .est_block_phase (est_block_phase),
    .est_block_slope (est_block_slope),
    .est_data_phase  (est_data_phase),
    .est_has_prev    (est_has_prev),
    .est_prev_phase  (est_prev_phase),
    .est_prev_slope  (est_prev_slope),
    .est_pop         (est_pop),
    .est_push        (est_push),
    .est_push_last   (est_push_last),
    .est_push_header (est_push_header),
    .est_push_found  (est_push_found),
    .freq            (track_freq),
    .track_ready     (track_ready)
  );

  assign stat_freq = track_freq;

  // Delay buffer
  logic        rd_valid;
  logic [11:0] rd_i0;
  logic [11:0] rd_q0;
  logic [11:0] rd_i1;
  logic [11:0] rd_q1;
  logic [1:0]  rd_frame;
  logic [1:0]  rd_pilot;
  logic [10:0] rd_addr;

  fsync_dbuf u_dbuf (
    .clk        (clk),
    .rst        (rst_dbuf),
    .scan_en    (scan_en),
    .in_valid_q (in_valid_q),
    .in_i0_q    (in_i0_q),
    .in_q0_q    (in_q0_q),
    .in_i1_q    (in_i1_q),
    .in_q1_q    (in_q1_q),
    .wr_frame   (wr_frame),
    .wr_pilot   (wr_pilot),
    .wr_valid   (wr_valid),
    .wr_a0      (wr_a0),
    .wr_b0      (wr_b0),
    .wr_a1      (wr_a1),
    .wr_b1      (wr_b1),
    .wr_addr    (wr_addr),
    .rd_valid   (rd_valid),
    .rd_i0      (rd_i0),
    .rd_q0      (rd_q0),
    .rd_i1      (rd_i1),
    .rd_q1      (rd_q1),
    .rd_frame   (rd_frame),
    .rd_pilot   (rd_pilot),
    .rd_addr    (rd_addr)
  );

  // Derotator
  logic        rot_valid;
  logic [11:0] rot_i0;
  logic [11:0] rot_q0;
  logic [11:0] rot_i1;
  logic [11:0] rot_q1;
  logic [1:0]  rot_frame;
  logic [1:0]  rot_pilot;
  logic [5:0]  rot_modcod;
  logic [1:0]  rot_type;

  fsync_rot u_rot (
    .clk             (clk),
    .rst             (rst_rot),
    .scan_en         (scan_en),
    .rd_valid        (rd_valid),
    .rd_i0           (rd_i0),
    .rd_q0           (rd_q0),
    .rd_i1           (rd_i1),
    .rd_q1           (rd_q1),
    .rd_frame        (rd_frame),
    .rd_pilot        (rd_pilot),
    .rd_addr         (rd_addr),
    .desc_valid      (desc_valid),
    .desc_modcod     (desc_modcod),
    .desc_type       (desc_type),
    .desc_found      (desc_found),
    .desc_addr       (desc_addr),
    .desc_lane       (desc_lane),
    .desc_last       (desc_last),
    .desc_push       (desc_push),
    .desc_push_last  (desc_push_last),
    .desc_push_found (desc_push_found),
    .desc_pop        (desc_pop),
    .est_valid       (est_valid),
    .est_first       (est_first),
    .est_lane        (est_lane),
    .est_last        (est_last),
    .est_header      (est_header),
    .est_found       (est_found),
    .est_block_phase (est_block_phase),
    .est_block_slope (est_block_slope),
    .est_data_phase  (est_data_phase),
    .est_has_prev    (est_has_prev),
    .est_prev_phase  (est_prev_phase),
    .est_prev_slope  (est_prev_slope),
    .est_push        (est_push),
    .est_push_last   (est_push_last),
    .est_push_header (est_push_header),
    .est_push_found  (est_push_found),
    .est_pop         (est_pop),
    .flush_request   (flush_request),
    .flush_addr      (flush_addr),
    .queue_flush     (queue_flush),
    .out_valid       (rot_valid),
    .out_i0          (rot_i0),
    .out_q0          (rot_q0),
    .out_i1          (rot_i1),
    .out_q1          (rot_q1),
    .out_frame       (rot_frame),
    .out_pilot       (rot_pilot),
    .out_modcod      (rot_modcod),
    .out_type        (rot_type),
    .ev_tag_error    (ev_tag_error),
    .ev_est_error    (ev_est_error)
  );

  // Configuration
  fsync_cfg u_cfg (
    .ctrl_clk     (ctrl_clk),
    .ctrl_rst     (ctrl_rst),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .cmd_last     (cmd_last),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_data     (rsp_data),
    .rsp_last     (rsp_last),
    .clk          (clk),
    .rst          (rst_cfg),
    .scan_en      (scan_en),
    .apply        (apply),
    .threshold    (threshold),
    .window       (window),
    .lock_count   (lock_count),
    .unlock_count (unlock_count),
    .scramble_x0  (scramble_x0),
    .scramble_x1  (scramble_x1),
    .len_index    (len_index),
    .len_slots    (len_slots),
    .stat_locked  (stat_locked),
    .stat_pred    (stat_pred),
    .stat_hits    (stat_hits),
    .stat_misses  (stat_misses),
    .stat_freq    (stat_freq),
    .ev_header    (ev_header),
    .ev_miss      (ev_miss),
    .ev_tag_error (ev_tag_error),
    .ev_est_error (ev_est_error)
  );

  // Output register
  logic        out_valid_q;
  logic [11:0] out_i0_q;
  logic [11:0] out_q0_q;
  logic [11:0] out_i1_q;
  logic [11:0] out_q1_q;
  logic [1:0]  out_frame_q;
  logic [1:0]  out_pilot_q;
  logic [5:0]  out_modcod_q;
  logic [1:0]  out_type_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_frame_q <= 2'b0;
      out_pilot_q <= 2'b0;
      out_modcod_q <= 6'd0;
      out_type_q <= 2'd0;
      out_i0_q <= 12'd0;
      out_q0_q <= 12'd0;
      out_i1_q <= 12'd0;
      out_q1_q <= 12'd0;
    end else begin
      out_valid_q <= rot_valid;
      out_frame_q <= rot_frame;
      out_pilot_q <= rot_pilot;
      out_modcod_q <= rot_modcod;
      out_type_q <= rot_type;
      out_i0_q <= rot_i0;
      out_q0_q <= rot_q0;
      out_i1_q <= rot_i1;
      out_q1_q <= rot_q1;
    end
  end

  // Valid, flags and data fall with rst_n itself, not one edge later, so
  // the data is zero whenever out_valid is 0
  assign out_valid = out_valid_q & core_rst_n_sync;
  assign out_frame = out_frame_q & {2{core_rst_n_sync}};
  assign out_pilot = out_pilot_q & {2{core_rst_n_sync}};
  assign out_i0 = out_i0_q & {12{core_rst_n_sync}};
  assign out_q0 = out_q0_q & {12{core_rst_n_sync}};
  assign out_i1 = out_i1_q & {12{core_rst_n_sync}};
  assign out_q1 = out_q1_q & {12{core_rst_n_sync}};
  // MODCOD and TYPE fall with rst_n too: their register clears one clock
  // after the synchronizer, on the unit reset copy.
  assign out_modcod = out_modcod_q & {6{core_rst_n_sync}};
  assign out_type = out_type_q & {2{core_rst_n_sync}};

endmodule
