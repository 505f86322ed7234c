// ============================================================================
// irc_cluster.sv : iterative-refinement cluster top
// ============================================================================
module irc_cluster
  import irc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // Panel stream
  input  logic         pnl_valid,
  input  logic         pnl_last,
  input  logic [255:0] pnl_data,
  output logic         pnl_ready,

  // Result stream
  output logic         res_valid,
  output logic         res_last,
  output logic [127:0] res_data,
  output logic [3:0]   res_keep,
  input  logic         res_ready,

  // Configuration ring
  input  logic         ring_in_valid,
  input  logic         ring_in_sof,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_sof,
  output logic [15:0]  ring_out_data,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst_n;
  logic ring_sync_rst_n;

  irc_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  irc_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_sync_rst_n)
  );

  // ==========================================================================
  // Ring node and registers
  // ==========================================================================
  logic        busy;
  logic        converged;
  logic        framing;
  logic [3:0]  status_flags;
  logic [63:0] norm;
  logic        op_write;
  logic [2:0]  op_code;
  logic [7:0]  panels;
  logic [3:0]  passes;
  logic        vsrc;
  logic [9:0]  vbase;
  logic [1:0]  load_target;
  logic [7:0]  load_beats;
  logic [9:0]  load_base;
  logic [63:0] thresh;

  irc_ring u_ring (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .busy           (busy),
    .converged      (converged),
    .framing        (framing),
    .flags          (status_flags),
    .norm           (norm),
    .op_write       (op_write),
    .op_code        (op_code),
    .panels         (panels),
    .passes         (passes),
    .vsrc           (vsrc),
    .vbase          (vbase),
    .load_target    (load_target),
    .load_beats     (load_beats),
    .load_base      (load_base),
    .thresh         (thresh)
  );

  // ==========================================================================
  // Control
  // ==========================================================================
  logic                  op_start;
  logic [2:0]            op_active;
  logic                  panel_mode;
  logic                  resid_mode;
  logic                  cmd_valid;
  logic [1:0]            cmd_op;
  logic [7:0]            cmd_panels;
  logic [3:0]            cmd_passes;
  logic [5:0]            cmd_credits;
  logic                  framing_error;
  logic                  stream_end;
  logic                  results_done;
  logic                  update_done;
  logic [3:0]            update_flags;
  logic                  norm_valid;
  logic [62:0]           norm_max;
  logic                  norm_converged;

  logic [TILES-1:0]        tile_rs_valid;
  logic [TILES-1:0][127:0] tile_rs_data;
  logic [TILES-1:0]        tile_rs_last;
  logic [TILES-1:0]        tile_rs_vreq;
  logic [TILES-1:0][7:0]   tile_rs_vreq_tag;
  logic [TILES-1:0]        tile_rs_buf_free;
  logic [TILES-1:0]        tile_rs_done;
  logic [TILES-1:0][62:0]  tile_rs_norm;
  logic [TILES-1:0][3:0]   tile_rs_flags;
  logic [TILES-1:0]        tile_rs_credit;

  irc_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .op_write       (op_write),
    .op_code        (op_code),
    .panels         (panels),
    .passes         (passes),
    .op_start       (op_start),
    .op_active      (op_active),
    .panel_mode     (panel_mode),
    .resid_mode     (resid_mode),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_panels     (cmd_panels),
    .cmd_passes     (cmd_passes),
    .cmd_credits    (cmd_credits),
    .tile_done      (tile_rs_done),
    .tile_flags     (tile_rs_flags),
    .framing_error  (framing_error),
    .stream_end     (stream_end),
    .results_done   (results_done),
    .update_done    (update_done),
    .update_flags   (update_flags),
    .norm_valid     (norm_valid),
    .norm_max       (norm_max),
    .norm_converged (norm_converged),
    .busy           (busy),
    .converged      (converged),
    .framing        (framing),
    .flags          (status_flags),
    .norm           (norm)
  );

  // ==========================================================================
  // Panel stream input
  // ==========================================================================
  logic [TILES-1:0] pw_valid;
  logic             pw_kind;
  logic [7:0]       pw_row;
  logic [255:0]     beat_data;
  logic             store_write;
  logic             store_to_b;
  logic [7:0]       store_entry;
  logic             update_phase;
  logic             update_take;

  irc_pnl_in u_pnl_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .pnl_valid     (pnl_valid),
    .pnl_last      (pnl_last),
    .pnl_data      (pnl_data),
    .pnl_ready     (pnl_ready),
    .op_start      (op_start),
    .op_code       (op_active),
    .panels        (panels),
    .load_target   (load_target),
    .load_beats    (load_beats),
    .load_entry    (load_base[9:2]),
    .framing_error (framing_error),
    .stream_end    (stream_end),
    .update_phase  (update_phase),
    .update_take   (update_take),
    .store_write   (store_write),
    .store_to_b    (store_to_b),
    .store_entry   (store_entry),
    .pw_valid      (pw_valid),
    .pw_kind       (pw_kind),
    .pw_row        (pw_row),
    .beat_data     (beat_data),
    .buf_free      (tile_rs_buf_free)
  );

  // ==========================================================================
  // Vector store, update and broadcast
  // ==========================================================================
  logic         update_read;
  logic [7:0]   update_read_entry;
  logic         update_write;
  logic [7:0]   update_write_entry;
  logic [255:0] update_write_data;
  logic         bcast_read;
  logic         bcast_from_b;
  logic [7:0]   bcast_entry;
  logic [255:0] x_read_data;
  logic [255:0] b_read_data;

  irc_xb_store u_store (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .load_write         (store_write),
    .load_to_b          (store_to_b),
    .load_entry         (store_entry),
    .load_data          (beat_data),
    .update_read        (update_read),
    .update_read_entry  (update_read_entry),
    .update_write       (update_write),
    .update_write_entry (update_write_entry),
    .update_write_data  (update_write_data),
    .bcast_read         (bcast_read),
    .bcast_from_b       (bcast_from_b),
    .bcast_entry        (bcast_entry),
    .x_read_data        (x_read_data),
    .b_read_data        (b_read_data)
  );

  irc_update u_update (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .op_start      (op_start),
    .op_code       (op_active),
    .beats         (load_beats),
    .base_entry    (load_base[9:2]),
    .done          (update_done),
    .flags         (update_flags),
    .phase         (update_phase),
    .take          (update_take),
    .beat_data     (beat_data),
    .x_read        (update_read),
    .x_read_entry  (update_read_entry),
    .x_read_data   (x_read_data),
    .x_write       (update_write),
    .x_write_entry (update_write_entry),
    .x_write_data  (update_write_data)
  );

  logic [TILES-1:0] bc_valid;
  logic             bc_slot;
  logic [127:0]     bc_data;

  irc_bcast u_bcast (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .op_start     (op_start),
    .resid_mode   (resid_mode),
    .vsrc         (vsrc),
    .vbase_entry  (vbase[9:2]),
    .vreq         (tile_rs_vreq),
    .vreq_tag     (tile_rs_vreq_tag),
    .store_read   (bcast_read),
    .store_from_b (bcast_from_b),
    .store_entry  (bcast_entry),
    .x_read_data  (x_read_data),
    .b_read_data  (b_read_data),
    .bc_valid     (bc_valid),
    .bc_slot      (bc_slot),
    .bc_data      (bc_data)
  );

  // ==========================================================================
  // Norm and results
  // ==========================================================================
  irc_norm u_norm (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .op_start     (op_start),
    .tile_done    (tile_rs_done & {TILES{resid_mode}}),
    .tile_norm    (tile_rs_norm),
    .thresh       (thresh[62:0]),
    .max_norm     (norm_max),
    .converged    (norm_converged),
    .result_valid (norm_valid)
  );

  irc_res_out u_res_out (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .op_start     (op_start),
    .panel_mode   (panel_mode),
    .resid_mode   (resid_mode),
    .results_done (results_done),
    .rs_valid     (tile_rs_valid),
    .rs_last      (tile_rs_last),
    .rs_data      (tile_rs_data),
    .rs_credit    (tile_rs_credit),
    .res_valid    (res_valid),
    .res_last     (res_last),
    .res_data     (res_data),
    .res_keep     (res_keep),
    .res_ready    (res_ready)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================
  logic [TILES-1:0][7:0] tile_scan_out;

  irc_tile u_tile0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:0]),
    .scan_out    (tile_scan_out[0]),
    .cmd_valid   (cmd_valid),
    .cmd_op      (cmd_op),
    .cmd_panels  (cmd_panels),
    .cmd_passes  (cmd_passes),
    .cmd_credits (cmd_credits),
    .pw_valid    (pw_valid[0]),
    .pw_kind     (pw_kind),
    .pw_row      (pw_row),
    .pw_data     (beat_data),
    .bc_valid    (bc_valid[0]),
    .bc_slot     (bc_slot),
    .bc_data     (bc_data),
    .rs_credit   (tile_rs_credit[0]),
    .rs_valid    (tile_rs_valid[0]),
    .rs_data     (tile_rs_data[0]),
    .rs_last     (tile_rs_last[0]),
    .rs_vreq     (tile_rs_vreq[0]),
    .rs_vreq_tag (tile_rs_vreq_tag[0]),
    .rs_buf_free (tile_rs_buf_free[0]),
    .rs_done     (tile_rs_done[0]),
    .rs_norm     (tile_rs_norm[0]),
    .rs_flags    (tile_rs_flags[0])
  );

  irc_tile u_tile1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:8]),
    .scan_out    (tile_scan_out[1]),
    .cmd_valid   (cmd_valid),
    .cmd_op      (cmd_op),
    .cmd_panels  (cmd_panels),
    .cmd_passes  (cmd_passes),
    .cmd_credits (cmd_credits),
    .pw_valid    (pw_valid[1]),
    .pw_kind     (pw_kind),
    .pw_row      (pw_row),
    .pw_data     (beat_data),
    .bc_valid    (bc_valid[1]),
    .bc_slot     (bc_slot),
    .bc_data     (bc_data),
    .rs_credit   (tile_rs_credit[1]),
    .rs_valid    (tile_rs_valid[1]),
    .rs_data     (tile_rs_data[1]),
    .rs_last     (tile_rs_last[1]),
    .rs_vreq     (tile_rs_vreq[1]),
    .rs_vreq_tag (tile_rs_vreq_tag[1]),
    .rs_buf_free (tile_rs_buf_free[1]),
    .rs_done     (tile_rs_done[1]),
    .rs_norm     (tile_rs_norm[1]),
    .rs_flags    (tile_rs_flags[1])
  );

  irc_tile u_tile2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:16]),
    .scan_out    (tile_scan_out[2]),
    .cmd_valid   (cmd_valid),
    .cmd_op      (cmd_op),
    .cmd_panels  (cmd_panels),
    .cmd_passes  (cmd_passes),
    .cmd_credits (cmd_credits),
    .pw_valid    (pw_valid[2]),
    .pw_kind     (pw_kind),
    .pw_row      (pw_row),
    .pw_data     (beat_data),
    .bc_valid    (bc_valid[2]),
    .bc_slot     (bc_slot),
    .bc_data     (bc_data),
    .rs_credit   (tile_rs_credit[2]),
    .rs_valid    (tile_rs_valid[2]),
    .rs_data     (tile_rs_data[2]),
    .rs_last     (tile_rs_last[2]),
    .rs_vreq     (tile_rs_vreq[2]),
    .rs_vreq_tag (tile_rs_vreq_tag[2]),
    .rs_buf_free (tile_rs_buf_free[2]),
    .rs_done     (tile_rs_done[2]),
    .rs_norm     (tile_rs_norm[2]),
    .rs_flags    (tile_rs_flags[2])
  );

  irc_tile u_tile3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:24]),
    .scan_out    (tile_scan_out[3]),
    .cmd_valid   (cmd_valid),
    .cmd_op      (cmd_op),
    .cmd_panels  (cmd_panels),
    .cmd_passes  (cmd_passes),
    .cmd_credits (cmd_credits),
    .pw_valid    (pw_valid[3]),
    .pw_kind     (pw_kind),
    .pw_row      (pw_row),
    .pw_data     (beat_data),
    .bc_valid    (bc_valid[3]),
    .bc_slot     (bc_slot),
    .bc_data     (bc_data),
    .rs_credit   (tile_rs_credit[3]),
    .rs_valid    (tile_rs_valid[3]),
    .rs_data     (tile_rs_data[3]),
    .rs_last     (tile_rs_last[3]),
    .rs_vreq     (tile_rs_vreq[3]),
    .rs_vreq_tag (tile_rs_vreq_tag[3]),
    .rs_buf_free (tile_rs_buf_free[3]),
    .rs_done     (tile_rs_done[3]),
    .rs_norm     (tile_rs_norm[3]),
    .rs_flags    (tile_rs_flags[3])
  );

  // Top chains 32 to 35 are stitched by the flow
  assign scan_out = {4'd0, tile_scan_out[3], tile_scan_out[2], tile_scan_out[1], tile_scan_out[0]};

endmodule
