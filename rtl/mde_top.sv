// Cliffrose-MDE top level

module mde_top
  import mde_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ref_valid,
  input  logic         ref_first,
  input  logic [3:0]   ref_tag,
  input  logic [255:0] ref_data,
  output logic         ref_ready,
  input  logic         mb_valid,
  input  logic         mb_first,
  input  logic [63:0]  mb_data,
  output logic         mb_ready,
  output logic         dec_valid,
  output logic         dec_first,
  output logic [127:0] dec_data,
  input  logic         dec_ready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         cfg_in,
  input  logic         cfg_shift,
  input  logic         cfg_update,
  output logic         cfg_out,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Resets
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  mde_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  mde_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_rst_sync_n)
  );

  // Input side
  logic         patch_row_valid;
  logic [0:0]   patch_row_bank;
  logic [5:0]   patch_row_addr;
  logic [191:0] patch_row_pix;
  logic         beat_valid;
  logic [6:0]   beat_addr;
  logic [63:0]  beat_data;
  logic         beat_ready;
  logic         pair_valid;
  logic [0:0]   pair_bank;
  logic [1:0]   pair_slot;
  logic         pair_take;
  logic         bank_release;
  logic [0:0]   release_bank;
  logic         slot_release;
  logic [1:0]   release_slot;

  mde_in u_in (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .ref_valid    (ref_valid),
    .ref_first    (ref_first),
    .ref_tag      (ref_tag),
    .ref_data     (ref_data),
    .ref_ready    (ref_ready),
    .mb_valid     (mb_valid),
    .mb_first     (mb_first),
    .mb_data      (mb_data),
    .mb_ready     (mb_ready),
    .row_valid    (patch_row_valid),
    .row_bank     (patch_row_bank),
    .row_addr     (patch_row_addr),
    .row_pix      (patch_row_pix),
    .beat_valid   (beat_valid),
    .beat_addr    (beat_addr),
    .beat_data    (beat_data),
    .beat_ready   (beat_ready),
    .pair_valid   (pair_valid),
    .pair_bank    (pair_bank),
    .pair_slot    (pair_slot),
    .pair_take    (pair_take),
    .bank_release (bank_release),
    .release_bank (release_bank),
    .slot_release (slot_release),
    .release_slot (release_slot)
  );

  // Sequencer
  logic                  header_req;
  logic [1:0]            header_slot;
  logic                  header_done;
  logic [63:0]           header0;
  logic [63:0]           header1;
  logic                  load_req;
  logic [7:0]            load_mb_x;
  logic                  load_above;
  logic                  load_above_right;
  logic                  load_left;
  logic                  load_done;
  nbr_word_t             word_above;
  nbr_word_t             word_above_right;
  nbr_word_t             word_above_left;
  logic                  set_ready;
  logic [1:0]            set_block;
  logic [63:0]           pending_table;
  logic                  pending_valid;
  logic                  pending_take;
  logic [2:0]            out_free;
  logic                  ctx_load;
  logic [1:0]            ctx_id;
  mb_ctx_t               ctx;
  logic                  round_push;
  round_t                round;
  logic [1:0]            info_id;
  logic                  info_valid;
  logic                  skip_test;
  logic                  skip_cand;
  logic [4:0]            skip_dx;
  logic [4:0]            skip_dy;
  logic [1:0]            best_valid;
  logic [1:0][4:0]       best_dx;
  logic [1:0][4:0]       best_dy;
  logic                  intra_known;
  logic                  intra_run;
  logic                  skip_known;
  logic                  decided;
  logic                  push;
  logic [255:0]          push_data;
  logic                  stall_term;
  logic                  hold;
  logic                  row_read;
  logic [0:0]            row_bank;
  logic [5:0]            row_addr;
  logic                  orig_read;
  logic [6:0]            orig_addr;
  logic                  orig_half;
  logic                  orig_step;
  logic                  orig_capture;
  logic [2:0]            orig_row;
  logic [3:0]            intra_step;
  logic [3:0][2:0]       intra_y;
  logic [3:0]            intra_half;
  logic [2:0]            intra_next_y;
  logic                  intra_next_half;
  logic [5:0]            lane_row_write;
  lane_step_t            lane_step;
  lane_job_t [LANES-1:0] lane_jobs;

  mde_ctrl u_ctrl (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .scan_en               (scan_en),
    .pair_valid            (pair_valid),
    .pair_bank             (pair_bank),
    .pair_slot             (pair_slot),
    .pair_take             (pair_take),
    .header_req            (header_req),
    .header_slot           (header_slot),
    .header_done           (header_done),
    .header0               (header0),
    .header1               (header1),
    .load_req              (load_req),
    .load_mb_x             (load_mb_x),
    .load_above            (load_above),
    .load_above_right      (load_above_right),
    .load_left             (load_left),
    .load_done             (load_done),
    .load_word_above       (word_above),
    .load_word_above_right (word_above_right),
    .load_word_above_left  (word_above_left),
    .set_ready             (set_ready),
    .set_block             (set_block),
    .pending_table         (pending_table),
    .pending_valid         (pending_valid),
    .pending_take          (pending_take),
    .out_free              (out_free),
    .ctx_load              (ctx_load),
    .ctx_id                (ctx_id),
    .ctx                   (ctx),
    .round_push            (round_push),
    .round_out             (round),
    .info_id               (info_id),
    .info_valid            (info_valid),
    .skip_test             (skip_test),
    .skip_cand             (skip_cand),
    .skip_dx               (skip_dx),
    .skip_dy               (skip_dy),
    .best_valid            (best_valid),
    .best_dx               (best_dx),
    .best_dy               (best_dy),
    .intra_known           (intra_known),
    .intra_run             (intra_run),
    .skip_known            (skip_known),
    .decided               (decided),
    .push                  (push),
    .stall_term            (stall_term),
    .hold                  (hold),
    .row_read              (row_read),
    .row_bank              (row_bank),
    .row_addr              (row_addr),
    .orig_read             (orig_read),
    .orig_addr             (orig_addr),
    .orig_half             (orig_half),
    .orig_step             (orig_step),
    .orig_capture          (orig_capture),
    .orig_row              (orig_row),
    .intra_step            (intra_step),
    .intra_y               (intra_y),
    .intra_half            (intra_half),
    .intra_next_y          (intra_next_y),
    .intra_next_half       (intra_next_half),
    .lane_row_write        (lane_row_write),
    .lane_step             (lane_step),
    .lane_jobs             (lane_jobs)
  );

  // Patch banks
  logic [159:0] intra_pix;
  logic [191:0] lane_row_pix;
  logic [0:0]   recon_bank;
  logic         recon_patch;
  logic         patch_req_valid;
  logic         patch_req_ready;
  logic [4:0]   patch_req_row;
  logic         patch_rsp_valid;
  logic [191:0] patch_rsp_pix;

  mde_refbuf u_refbuf (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .hold            (hold),
    .write_valid     (patch_row_valid),
    .write_bank      (patch_row_bank),
    .write_addr      (patch_row_addr),
    .write_pix       (patch_row_pix),
    .round_read      (row_read),
    .round_bank      (row_bank),
    .round_addr      (row_addr),
    .intra_step      (intra_step),
    .intra_pix       (intra_pix),
    .lane_row_pix    (lane_row_pix),
    .recon_bank      (recon_bank),
    .recon_patch     (recon_patch),
    .patch_req_valid (patch_req_valid),
    .patch_req_ready (patch_req_ready),
    .patch_req_row   (patch_req_row),
    .patch_rsp_valid (patch_rsp_valid),
    .patch_rsp_pix   (patch_rsp_pix)
  );

  // Original pixels
  logic [31:0] lane_orig;
  logic        orig_wr_valid;
  logic [2:0]  orig_wr_row;
  logic [1:0]  orig_wr_mask;
  logic [63:0] orig_wr_pix;
  logic        copy_req;
  logic [1:0]  copy_slot;
  logic [1:0]  copy_block;
  logic        copy_done;

  mde_origbuf u_origbuf (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .hold          (hold),
    .step_read     (orig_read),
    .step_emit     (orig_step),
    .step_addr     (orig_addr),
    .step_half     (orig_half),
    .step_capture  (orig_capture),
    .step_row      (orig_row),
    .lane_orig     (lane_orig),
    .orig_wr_valid (orig_wr_valid),
    .orig_wr_row   (orig_wr_row),
    .orig_wr_mask  (orig_wr_mask),
    .orig_wr_pix   (orig_wr_pix),
    .copy_req      (copy_req),
    .copy_slot     (copy_slot),
    .copy_block    (copy_block),
    .copy_done     (copy_done),
    .header_req    (header_req),
    .header_slot   (header_slot),
    .header_done   (header_done),
    .header0       (header0),
    .header1       (header1),
    .beat_valid    (beat_valid),
    .beat_addr     (beat_addr),
    .beat_data     (beat_data),
    .beat_ready    (beat_ready)
  );

  // Lanes
  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0][71:0] result_sums;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    mde_lane u_lane (
      .clk          (core_clk),
      .rst_n        (core_rst_sync_n),
      .scan_en      (scan_en),
      .stall        (stall_term),
      .row_write    (lane_row_write),
      .row_pix      (lane_row_pix),
      .step         (lane_step),
      .orig_pix     (lane_orig),
      .job          (lane_jobs[i]),
      .result_valid (result_valid[i]),
      .result_sums  (result_sums[i])
    );
  end

  // Neighbor stores and the intra loop
  logic         choice_valid;
  logic [1:0]   choice_block;
  logic [2:0]   choice_mode;
  logic [5:0]   choice_qp;
  logic         decision_valid;
  decision_t    decision;
  logic         job_valid;
  logic [7:0]   job_valid_row;
  logic         job_ready;
  logic [1:0]   job_kind;
  logic [1:0]   job_block;
  logic [5:0]   job_qp;
  logic [2:0]   job_mode;
  logic [127:0] job_above;
  logic [63:0]  job_left;
  logic [63:0]  job_lower_left;
  logic [7:0]   job_corner;
  logic         job_corner_avail;
  logic         job_above_avail;
  logic         job_left_avail;
  logic [4:0]   job_dx;
  logic [4:0]   job_dy;
  logic         rec_valid;
  logic [1:0]   rec_block;
  logic [63:0]  rec_right;
  logic [63:0]  rec_bottom;

  mde_intra u_intra (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .load_req         (load_req),
    .load_mb_x        (load_mb_x),
    .load_above       (load_above),
    .load_above_right (load_above_right),
    .load_left        (load_left),
    .load_done        (load_done),
    .word_above       (word_above),
    .word_above_right (word_above_right),
    .word_above_left  (word_above_left),
    .set_ready        (set_ready),
    .set_block        (set_block),
    .intra_y          (intra_y),
    .intra_half       (intra_half),
    .intra_next_y     (intra_next_y),
    .intra_next_half  (intra_next_half),
    .hold             (hold),
    .intra_pix        (intra_pix),
    .choice_valid     (choice_valid),
    .choice_block     (choice_block),
    .choice_mode      (choice_mode),
    .choice_qp        (choice_qp),
    .decision_valid   (decision_valid),
    .decision         (decision),
    .copy_req         (copy_req),
    .copy_slot        (copy_slot),
    .copy_block       (copy_block),
    .copy_done        (copy_done),
    .job_valid        (job_valid),
    .job_valid_row    (job_valid_row),
    .job_ready        (job_ready),
    .job_kind         (job_kind),
    .job_block        (job_block),
    .job_qp           (job_qp),
    .job_mode         (job_mode),
    .job_above        (job_above),
    .job_left         (job_left),
    .job_lower_left   (job_lower_left),
    .job_corner       (job_corner),
    .job_corner_avail (job_corner_avail),
    .job_above_avail  (job_above_avail),
    .job_left_avail   (job_left_avail),
    .job_dx           (job_dx),
    .job_dy           (job_dy),
    .recon_bank       (recon_bank),
    .recon_patch      (recon_patch),
    .patch_rsp_valid  (patch_rsp_valid),
    .rec_valid        (rec_valid),
    .rec_block        (rec_block),
    .rec_right        (rec_right),
    .rec_bottom       (rec_bottom),
    .bank_release     (bank_release),
    .release_bank     (release_bank),
    .slot_release     (slot_release),
    .release_slot     (release_slot)
  );

  // Reconstruction
  mde_recon u_recon (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .orig_wr_valid   (orig_wr_valid),
    .orig_wr_row     (orig_wr_row),
    .orig_wr_mask    (orig_wr_mask),
    .orig_wr_pix     (orig_wr_pix),
    .job_valid       (job_valid),
    .job_valid_row   (job_valid_row),
    .job_ready       (job_ready),
    .job_kind        (job_kind),
    .job_block       (job_block),
    .job_qp          (job_qp),
    .job_mode        (job_mode),
    .job_above       (job_above),
    .job_left        (job_left),
    .job_lower_left  (job_lower_left),
    .job_corner      (job_corner),
    .job_corner_avail (job_corner_avail),
    .job_above_avail (job_above_avail),
    .job_left_avail  (job_left_avail),
    .job_dx          (job_dx),
    .job_dy          (job_dy),
    .patch_req_valid (patch_req_valid),
    .patch_req_ready (patch_req_ready),
    .patch_req_row   (patch_req_row),
    .patch_rsp_valid (patch_rsp_valid),
    .patch_rsp_pix   (patch_rsp_pix),
    .rec_valid       (rec_valid),
    .rec_block       (rec_block),
    .rec_right       (rec_right),
    .rec_bottom      (rec_bottom)
  );

  // Costs and decisions
  mde_cost u_cost (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .hold           (hold),
    .ctx_load       (ctx_load),
    .ctx_id         (ctx_id),
    .ctx_in         (ctx),
    .round_push     (round_push),
    .round_in       (round),
    .result_valid   (result_valid[0]),
    .result_sums    (result_sums),
    .info_id        (info_id),
    .info_valid     (info_valid),
    .skip_test      (skip_test),
    .skip_cand      (skip_cand),
    .skip_dx        (skip_dx),
    .skip_dy        (skip_dy),
    .best_valid     (best_valid),
    .best_dx        (best_dx),
    .best_dy        (best_dy),
    .intra_known    (intra_known),
    .intra_run      (intra_run),
    .skip_known     (skip_known),
    .decided        (decided),
    .choice_valid   (choice_valid),
    .choice_block   (choice_block),
    .choice_mode    (choice_mode),
    .choice_qp      (choice_qp),
    .decision_valid (decision_valid),
    .decision       (decision),
    .push           (push),
    .push_data      (push_data)
  );

  // Decision output
  mde_out u_out (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .free      (out_free),
    .dec_valid (dec_valid),
    .dec_first (dec_first),
    .dec_data  (dec_data),
    .dec_ready (dec_ready)
  );

  // Register ring
  mde_ring u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_sync_n),
    .cfg_in        (cfg_in),
    .cfg_shift     (cfg_shift),
    .cfg_update    (cfg_update),
    .cfg_out       (cfg_out),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .pending_table (pending_table),
    .pending_valid (pending_valid),
    .pending_take  (pending_take)
  );

endmodule
