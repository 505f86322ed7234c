// ============================================================================
// norm_miter.sv : controller and norm against the norm mutant
// ============================================================================
module norm_miter
  import irc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   op_write,
  input  logic [2:0]             op_code,
  input  logic [7:0]             panels,
  input  logic [3:0]             passes,
  input  logic [TILES-1:0]       tile_done,
  input  logic [TILES-1:0][3:0]  tile_flags,
  input  logic [TILES-1:0][62:0] tile_norm,
  input  logic [62:0]            thresh,
  input  logic                   framing_error,
  input  logic                   stream_end,
  input  logic                   results_done,
  input  logic                   update_done,
  input  logic [3:0]             update_flags
);

  // Index 0 is the design, index 1 the mutant
  logic             op_start       [2];
  logic [2:0]       op_active      [2];
  logic             panel_mode     [2];
  logic             resid_mode     [2];
  logic             cmd_valid      [2];
  logic [1:0]       cmd_op         [2];
  logic [7:0]       cmd_panels     [2];
  logic [3:0]       cmd_passes     [2];
  logic [5:0]       cmd_credits    [2];
  logic             busy           [2];
  logic             converged      [2];
  logic             framing        [2];
  logic [3:0]       flags          [2];
  logic [63:0]      norm           [2];
  logic             norm_valid     [2];
  logic [62:0]      norm_max       [2];
  logic             norm_converged [2];
  logic [TILES-1:0] norm_done      [2];

  irc_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_write       (op_write),
    .op_code        (op_code),
    .panels         (panels),
    .passes         (passes),
    .op_start       (op_start[0]),
    .op_active      (op_active[0]),
    .panel_mode     (panel_mode[0]),
    .resid_mode     (resid_mode[0]),
    .cmd_valid      (cmd_valid[0]),
    .cmd_op         (cmd_op[0]),
    .cmd_panels     (cmd_panels[0]),
    .cmd_passes     (cmd_passes[0]),
    .cmd_credits    (cmd_credits[0]),
    .tile_done      (tile_done),
    .tile_flags     (tile_flags),
    .framing_error  (framing_error),
    .stream_end     (stream_end),
    .results_done   (results_done),
    .update_done    (update_done),
    .update_flags   (update_flags),
    .norm_valid     (norm_valid[0]),
    .norm_max       (norm_max[0]),
    .norm_converged (norm_converged[0]),
    .busy           (busy[0]),
    .converged      (converged[0]),
    .framing        (framing[0]),
    .flags          (flags[0]),
    .norm           (norm[0])
  );

  irc_ctrl u_ctrl_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_write       (op_write),
    .op_code        (op_code),
    .panels         (panels),
    .passes         (passes),
    .op_start       (op_start[1]),
    .op_active      (op_active[1]),
    .panel_mode     (panel_mode[1]),
    .resid_mode     (resid_mode[1]),
    .cmd_valid      (cmd_valid[1]),
    .cmd_op         (cmd_op[1]),
    .cmd_panels     (cmd_panels[1]),
    .cmd_passes     (cmd_passes[1]),
    .cmd_credits    (cmd_credits[1]),
    .tile_done      (tile_done),
    .tile_flags     (tile_flags),
    .framing_error  (framing_error),
    .stream_end     (stream_end),
    .results_done   (results_done),
    .update_done    (update_done),
    .update_flags   (update_flags),
    .norm_valid     (norm_valid[1]),
    .norm_max       (norm_max[1]),
    .norm_converged (norm_converged[1]),
    .busy           (busy[1]),
    .converged      (converged[1]),
    .framing        (framing[1]),
    .flags          (flags[1]),
    .norm           (norm[1])
  );

  // The top gates the tiles' done with RESID before the norm
  assign norm_done[0] = tile_done & {TILES{resid_mode[0]}};
`ifdef TILE3_DONE_UNGATED
  assign norm_done[1] = {tile_done[3], tile_done[2:0] & {3{resid_mode[1]}}};
`else
  assign norm_done[1] = tile_done & {TILES{resid_mode[1]}};
`endif

  irc_norm u_norm (
    .clk          (clk),
    .rst_n        (rst_n),
    .op_start     (op_start[0]),
    .tile_done    (norm_done[0]),
    .tile_norm    (tile_norm),
    .thresh       (thresh),
    .max_norm     (norm_max[0]),
    .converged    (norm_converged[0]),
    .result_valid (norm_valid[0])
  );

  irc_norm_mutant u_norm_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .op_start     (op_start[1]),
    .tile_done    (norm_done[1]),
    .tile_norm    (tile_norm),
    .thresh       (thresh),
    .max_norm     (norm_max[1]),
    .converged    (norm_converged[1]),
    .result_valid (norm_valid[1])
  );

  // ==========================================================================
  // Reset, then equal state and controller outputs
  // ==========================================================================
  // The state checks strengthen the induction and are proved with the rest.
  logic first_q = 1'b1;

  always_ff @(posedge clk) begin
    first_q <= 1'b0;
  end

  always_comb begin
    if (first_q) begin
      assume (!rst_n);
    end else begin
`ifndef OUTPUTS_ONLY
      // Controller state
      assert (u_ctrl.tiles_done_q == u_ctrl_mutant.tiles_done_q);
      assert (u_ctrl.results_done_q == u_ctrl_mutant.results_done_q);
      assert (u_ctrl.drain_q == u_ctrl_mutant.drain_q);

      // Norm state inside a residual pass, after its start cycle
      assert (u_norm.settle_q inside {3'b000, 3'b001, 3'b011, 3'b111});
      assert (!u_norm.settle_q[0] || (&u_norm.seen_q));
      if (resid_mode[0] && !op_start[0]) begin
        assert (u_norm.seen_q == u_norm_mutant.seen_q);
        assert (u_norm.settle_q == u_norm_mutant.settle_q);
        for (int t = 0; t < TILES; t++) begin
          assert (u_norm.norm_q[t] == u_norm_mutant.norm_q[t]);
        end
        if (u_norm.settle_q[0]) begin
          assert (u_norm.pair_q[0] == u_norm_mutant.pair_q[0]);
          assert (u_norm.pair_q[1] == u_norm_mutant.pair_q[1]);
        end
        if (u_norm.settle_q[1]) begin
          assert (u_norm.max_norm == u_norm_mutant.max_norm);
        end
        if (u_norm.settle_q[2]) begin
          assert (u_norm.converged == u_norm_mutant.converged);
        end
      end
`endif

      // Outputs
      assert (op_start[0] == op_start[1]);
      assert (op_active[0] == op_active[1]);
      assert (panel_mode[0] == panel_mode[1]);
      assert (resid_mode[0] == resid_mode[1]);
      assert (cmd_valid[0] == cmd_valid[1]);
      assert (cmd_op[0] == cmd_op[1]);
      assert (cmd_panels[0] == cmd_panels[1]);
      assert (cmd_passes[0] == cmd_passes[1]);
      assert (cmd_credits[0] == cmd_credits[1]);
      assert (busy[0] == busy[1]);
      assert (converged[0] == converged[1]);
      assert (framing[0] == framing[1]);
      assert (flags[0] == flags[1]);
      assert (norm[0] == norm[1]);
    end
  end

endmodule
