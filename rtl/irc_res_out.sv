// ============================================================================
// irc_res_out.sv : result FIFO and result stream output
// ============================================================================
module irc_res_out
  import irc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Operation
  input  logic                    op_start,
  input  logic                    panel_mode,
  input  logic                    resid_mode,
  output logic                    results_done,

  // Tile results and credits
  input  logic [TILES-1:0]        rs_valid,
  input  logic [TILES-1:0]        rs_last,
  input  logic [TILES-1:0][127:0] rs_data,
  output logic [TILES-1:0]        rs_credit,

  // Result stream
  output logic                    res_valid,
  output logic                    res_last,
  output logic [127:0]            res_data,
  output logic [3:0]              res_keep,
  input  logic                    res_ready
);

  localparam int RESID_ENTRIES = RES_DEPTH / TILES;
  localparam int RESID_BITS    = $clog2(RESID_ENTRIES);
  localparam int DEPTH_BITS    = $clog2(RES_DEPTH);

  // --------------------------------------------------------------------------
  // In PANEL32 each tile owns one 32-bit lane of every entry. In RESID each
  // tile owns a quarter of the entries at full width.
  // --------------------------------------------------------------------------
  logic [TILES-1:0][31:0] data_q [RES_DEPTH];
  logic [TILES-1:0]       last_q [RES_DEPTH];

  logic [DEPTH_BITS-1:0]  write_pointer_q [TILES];
  logic [DEPTH_BITS-1:0]  read_pointer_q  [TILES];
  logic [TILES-1:0][DEPTH_BITS:0] count_q;
  logic [TILES-1:0]       pop;

  // Writes
  always_ff @(posedge clk) begin
    for (int e = 0; e < RES_DEPTH; e++) begin
      for (int l = 0; l < TILES; l++) begin
        if (panel_mode) begin
          if (rs_valid[l] && write_pointer_q[l] == DEPTH_BITS'(e)) begin
            data_q[e][l] <= rs_data[l][31:0];
            last_q[e][l] <= rs_last[l];
          end
        end else begin
          if (rs_valid[e / RESID_ENTRIES] &&
              write_pointer_q[e / RESID_ENTRIES][RESID_BITS-1:0] == RESID_BITS'(e % RESID_ENTRIES)) begin
            data_q[e][l] <= rs_data[e / RESID_ENTRIES][32*l +: 32];
            last_q[e][l] <= rs_last[e / RESID_ENTRIES];
          end
        end
      end
    end
  end

  // The checks start at the edge after the first sampled reset, because the
  // state before it is random. Only the checks read this flag, so synthesis
  // removes it.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // Pointers and counts per tile
  for (genvar t = 0; t < TILES; t++) begin : g_queue
    always_ff @(posedge clk) begin
      if (!rst_n || op_start) begin
        write_pointer_q[t] <= '0;
        read_pointer_q[t]  <= '0;
        count_q[t]         <= '0;
      end else begin
        write_pointer_q[t] <= write_pointer_q[t] + DEPTH_BITS'(rs_valid[t]);
        read_pointer_q[t]  <= read_pointer_q[t] + DEPTH_BITS'(pop[t]);
        count_q[t]         <= count_q[t] + (DEPTH_BITS+1)'(rs_valid[t]) - (DEPTH_BITS+1)'(pop[t]);
      end
    end

    queue_not_full : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !rs_valid[t] || (count_q[t] < (DEPTH_BITS+1)'(panel_mode ? RES_DEPTH : RESID_ENTRIES)));
  end

  // --------------------------------------------------------------------------
  // Head of each lane
  // --------------------------------------------------------------------------
  logic [1:0]            current_tile_q;
  logic [TILES-1:0]      lane_finished_q;
  logic [DEPTH_BITS-1:0] head_entry [TILES];
  logic [TILES-1:0]      head_valid;
  logic [TILES-1:0]      head_last;
  logic [TILES-1:0]      available;
  logic [127:0]          head_data;

  always_comb begin
    for (int l = 0; l < TILES; l++) begin
      if (resid_mode) begin
        head_entry[l] = {current_tile_q, read_pointer_q[current_tile_q][RESID_BITS-1:0]};
      end else begin
        head_entry[l] = read_pointer_q[l];
      end
      head_valid[l]        = (count_q[l] != '0);
      head_last[l]         = last_q[head_entry[l]][l];
      head_data[32*l +: 32] = data_q[head_entry[l]][l];
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  logic       output_free;
  logic       load;
  logic [3:0] keep;
  logic       beat_last;
  logic       resid_head_last;

  assign output_free     = !res_valid || res_ready;
  assign resid_head_last = head_last[current_tile_q];

  always_comb begin
    available = '0;
    keep      = '0;
    beat_last = 1'b0;
    if (panel_mode) begin
      available = head_valid;
      keep      = head_valid;
      beat_last = 1'b1;
      for (int l = 0; l < TILES; l++) begin
        beat_last = beat_last && (lane_finished_q[l] || (head_valid[l] && head_last[l]));
      end
    end else if (resid_mode) begin
      available[current_tile_q] = head_valid[current_tile_q];
      keep                      = 4'b1111;
      beat_last                 = resid_head_last && (current_tile_q == 2'(TILES - 1));
    end
  end

  assign load = output_free && (available != '0);
  assign pop  = load ? available : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
      res_keep  <= 4'd0;
    end else if (load) begin
      res_valid <= 1'b1;
      res_last  <= beat_last;
      res_keep  <= keep;
    end else if (res_ready) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
      res_keep  <= 4'd0;
    end
  end

  // Lanes without a result carry zero
  always_ff @(posedge clk) begin
    if (load) begin
      for (int l = 0; l < TILES; l++) begin
        res_data[32*l +: 32] <= keep[l] ? head_data[32*l +: 32] : 32'd0;
      end
    end
  end

  // Operation progress
  always_ff @(posedge clk) begin
    if (!rst_n || op_start) begin
      current_tile_q  <= 2'd0;
      lane_finished_q <= '0;
    end else if (load) begin
      if (resid_mode && resid_head_last) begin
        current_tile_q <= current_tile_q + 2'd1;
      end
      lane_finished_q <= lane_finished_q | (pop & head_last);
    end
  end

  // A credit goes back as soon as an entry moves to the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_credit    <= '0;
      results_done <= 1'b0;
    end else begin
      rs_credit    <= pop;
      results_done <= res_valid && res_ready && res_last;
    end
  end

endmodule
