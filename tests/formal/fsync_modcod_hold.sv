// Decoder MODCOD held while the flywheel works on a decode result, checked
// on the pair from a core reset on
module fsync_modcod_hold (
  input  logic        clk,
  input  logic        rst,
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

  // Every run starts with a reset clock
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  fsync_hdr_fly u_pair (
    .rst       (rst || !started),
    .rst_other (1'b0),
    .*
  );

  // The decoder's MODCOD registers load only on search_done, which must stay
  // low from the result load to the decision. Given that, MODCOD equals the
  // loaded result while the result state is past idle.
  logic result_load;
  logic result_busy;

  assign result_load = u_pair.hdr_done && u_pair.u_fly.decoding && u_pair.u_fly.result_state == 3'd0;
  assign result_busy = u_pair.u_fly.result_state != 3'd0;

`ifdef SEARCH_QUIET
  // modcod_hold, on top of modcod_quiet
  always_comb begin
    if (started && (result_load || result_busy))
      assume (!u_pair.u_hdr.search_done);
    if (started && result_busy)
      assert (u_pair.hdr_modcod == u_pair.u_fly.result_modcod);
  end
`else
  // modcod_quiet
  always_comb begin
    if (started && (result_load || result_busy))
      assert (!u_pair.u_hdr.search_done);
  end
`endif

endmodule
