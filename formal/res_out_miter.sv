// ============================================================================
// res_out_miter.sv : controller and result queue against the queue mutant
// ============================================================================
module res_out_miter
  import irc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    op_write,
  input  logic [2:0]              op_code,
  input  logic [7:0]              panels,
  input  logic [3:0]              passes,
  input  logic [TILES-1:0]        tile_done,
  input  logic [TILES-1:0][3:0]   tile_flags,
  input  logic                    framing_error,
  input  logic                    stream_end,
  input  logic                    update_done,
  input  logic [3:0]              update_flags,
  input  logic                    norm_valid,
  input  logic [62:0]             norm_max,
  input  logic                    norm_converged,
  input  logic [TILES-1:0]        rs_valid,
  input  logic [TILES-1:0]        rs_last,
  input  logic [TILES-1:0][127:0] rs_data,
  input  logic                    res_ready
);

  // Index 0 is the design, index 1 the mutant
  logic             op_start     [2];
  logic [2:0]       op_active    [2];
  logic             panel_mode   [2];
  logic             resid_mode   [2];
  logic             cmd_valid    [2];
  logic [1:0]       cmd_op       [2];
  logic [7:0]       cmd_panels   [2];
  logic [3:0]       cmd_passes   [2];
  logic [5:0]       cmd_credits  [2];
  logic             busy         [2];
  logic             converged    [2];
  logic             framing      [2];
  logic [3:0]       flags        [2];
  logic [63:0]      norm         [2];
  logic             results_done [2];
  logic [TILES-1:0] rs_credit    [2];
  logic             res_valid    [2];
  logic             res_last     [2];
  logic [127:0]     res_data     [2];
  logic [3:0]       res_keep     [2];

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
    .results_done   (results_done[0]),
    .update_done    (update_done),
    .update_flags   (update_flags),
    .norm_valid     (norm_valid),
    .norm_max       (norm_max),
    .norm_converged (norm_converged),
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
    .results_done   (results_done[1]),
    .update_done    (update_done),
    .update_flags   (update_flags),
    .norm_valid     (norm_valid),
    .norm_max       (norm_max),
    .norm_converged (norm_converged),
    .busy           (busy[1]),
    .converged      (converged[1]),
    .framing        (framing[1]),
    .flags          (flags[1]),
    .norm           (norm[1])
  );

  irc_res_out u_res_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .op_start     (op_start[0]),
    .panel_mode   (panel_mode[0]),
    .resid_mode   (resid_mode[0]),
    .results_done (results_done[0]),
    .rs_valid     (rs_valid),
    .rs_last      (rs_last),
    .rs_data      (rs_data),
    .rs_credit    (rs_credit[0]),
    .res_valid    (res_valid[0]),
    .res_last     (res_last[0]),
    .res_data     (res_data[0]),
    .res_keep     (res_keep[0]),
    .res_ready    (res_ready)
  );

  irc_res_out_mutant u_res_out_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .op_start     (op_start[1]),
    .panel_mode   (panel_mode[1]),
    .resid_mode   (resid_mode[1]),
    .results_done (results_done[1]),
    .rs_valid     (rs_valid),
    .rs_last      (rs_last),
    .rs_data      (rs_data),
    .rs_credit    (rs_credit[1]),
    .res_valid    (res_valid[1]),
    .res_last     (res_last[1]),
    .res_data     (res_data[1]),
    .res_keep     (res_keep[1]),
    .res_ready    (res_ready)
  );

  logic first_q = 1'b1;

  always_ff @(posedge clk) begin
    first_q <= 1'b0;
  end

`ifndef QUEUES_EMPTY_AT_START
  // ==========================================================================
  // Tile result rules
  // ==========================================================================
  // A tile sends results only between its command and its last result, and
  // never more than its credits ahead of the returned ones.
  logic [TILES-1:0]      running_q;
  logic [TILES-1:0][5:0] credit_q;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (!rst_n) begin
        running_q[t] <= 1'b0;
        credit_q[t]  <= '0;
      end else if (cmd_valid[0]) begin
        running_q[t] <= 1'b1;
        credit_q[t]  <= cmd_credits[0];
      end else begin
        if (rs_valid[t] && rs_last[t]) begin
          running_q[t] <= 1'b0;
        end
        credit_q[t] <= credit_q[t] - 6'(rs_valid[t]) + 6'(rs_credit[0][t]);
      end
    end
  end

  always_comb begin
    if (first_q) begin
      assume (!rst_n);
    end
    assume (!op_write || !busy[0]);
    for (int t = 0; t < TILES; t++) begin
      assume (!rs_last[t] || rs_valid[t]);
      assume (!rs_valid[t] || (rst_n && !first_q && running_q[t] && credit_q[t] != '0));
    end
  end
`else
  // ==========================================================================
  // Queues empty at a start
  // ==========================================================================
  // Tiles are left free. An operation ends only after all its results are
  // sent, so every queue is empty when the next one starts.
  always_comb begin
    if (first_q) begin
      assume (!rst_n);
    end
    if (op_start[0]) begin
      for (int t = 0; t < TILES; t++) begin
        assume (u_res_out.count_q[t] == '0);
      end
    end
  end

  // Both copies power up with the same entry contents, and the tiles are in
  // reset with them
  always_comb begin
    if (first_q) begin
      assume (rs_valid == '0);
      for (int e = 0; e < RES_DEPTH; e++) begin
        assume (u_res_out.data_q[e] == u_res_out_mutant.data_q[e]);
        assume (u_res_out.last_q[e] == u_res_out_mutant.last_q[e]);
      end
    end
  end

  // Entries of each tile's quarter written since the start
  logic [TILES-1:0][7:0] written_q;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (!rst_n || op_start[0]) begin
        written_q[t] <= '0;
      end else if (rs_valid[t] && !panel_mode[0]) begin
        written_q[t][u_res_out.write_pointer_q[t][2:0]] <= 1'b1;
      end
    end
  end

  // Induction strengthening, proved with the rest: inside RESID every entry
  // written since the start holds one last flag in all four lanes, and every
  // queued entry was written since the start.
  logic [4:0] entry;
  logic [2:0] position;

  always_comb begin
    if (!first_q) begin
      assert (u_ctrl.tiles_done_q == u_ctrl_mutant.tiles_done_q);
      assert (u_ctrl.results_done_q == u_ctrl_mutant.results_done_q);
      assert (u_ctrl.drain_q == u_ctrl_mutant.drain_q);
      assert (u_res_out.lane_finished_q == u_res_out_mutant.lane_finished_q);
      for (int t = 0; t < TILES; t++) begin
        assert (u_res_out.count_q[t] == u_res_out_mutant.count_q[t]);
        assert (u_res_out.write_pointer_q[t] == u_res_out_mutant.write_pointer_q[t]);
        assert (u_res_out.count_q[t][4:0] == 5'(u_res_out.write_pointer_q[t] - u_res_out.read_pointer_q[t]));
      end
      if (resid_mode[0] && !op_start[0]) begin
        for (int t = 0; t < TILES; t++) begin
          for (int p = 0; p < 8; p++) begin
            entry = 5'(8 * t + p);
            if (written_q[t][p]) begin
              assert (u_res_out.last_q[entry] == '0 || u_res_out.last_q[entry] == '1);
            end
          end
          for (int k = 0; k < 8; k++) begin
            position = 3'(u_res_out.read_pointer_q[t] + 5'(k));
            if (7'(k) < u_res_out.count_q[t]) begin
              assert (written_q[t][position]);
            end
          end
        end
      end
    end
  end
`endif

  // ==========================================================================
  // Equal state and outputs
  // ==========================================================================
  // The data entries are written alike in both, so without COMPARE_DATA the
  // result data agrees whenever the read state does.
  always_comb begin
    if (!first_q) begin
      assert (op_start[0] == op_start[1]);
      assert (op_active[0] == op_active[1]);
      assert (cmd_valid[0] == cmd_valid[1]);
      assert (cmd_op[0] == cmd_op[1]);
      assert (cmd_credits[0] == cmd_credits[1]);
      assert (busy[0] == busy[1]);
      assert (converged[0] == converged[1]);
      assert (framing[0] == framing[1]);
      assert (flags[0] == flags[1]);
      assert (norm[0] == norm[1]);
      assert (results_done[0] == results_done[1]);
      assert (rs_credit[0] == rs_credit[1]);
      assert (res_valid[0] == res_valid[1]);
      assert (res_last[0] == res_last[1]);
      assert (res_keep[0] == res_keep[1]);
      assert (u_res_out.current_tile_q == u_res_out_mutant.current_tile_q);
      for (int t = 0; t < TILES; t++) begin
        assert (u_res_out.read_pointer_q[t] == u_res_out_mutant.read_pointer_q[t]);
      end
`ifdef COMPARE_DATA
      if (res_valid[0]) begin
        assert (res_data[0] == res_data[1]);
      end
`ifdef QUEUES_EMPTY_AT_START
      for (int e = 0; e < RES_DEPTH; e++) begin
        assert (u_res_out.data_q[e] == u_res_out_mutant.data_q[e]);
        assert (u_res_out.last_q[e] == u_res_out_mutant.last_q[e]);
      end
`endif
`endif
    end
  end

endmodule
