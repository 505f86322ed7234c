// ============================================================================
// irc_pnl_in.sv : panel stream input and panel bus
// ============================================================================
module irc_pnl_in
  import irc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Panel stream
  input  logic                  pnl_valid,
  input  logic                  pnl_last,
  input  logic [255:0]          pnl_data,
  output logic                  pnl_ready,

  // Operation
  input  logic                  op_start,
  input  logic [2:0]            op_code,
  input  logic [7:0]            panels,
  input  logic [1:0]            load_target,
  input  logic [7:0]            load_beats,
  input  logic [7:0]            load_entry,
  output logic                  framing_error,
  output logic                  stream_end,

  // Update unit
  input  logic                  update_phase,
  output logic                  update_take,

  // Store write, data on beat_data
  output logic                  store_write,
  output logic                  store_to_b,
  output logic [7:0]            store_entry,

  // Panel bus
  output logic [TILES-1:0]      pw_valid,
  output logic                  pw_kind,
  output logic [7:0]            pw_row,
  output logic [255:0]          beat_data,
  input  logic [TILES-1:0]      buf_free
);

  // --------------------------------------------------------------------------
  // Operation state
  // --------------------------------------------------------------------------
  logic        active_q;
  logic        panel_mode_q;
  logic        load_mode_q;
  logic        update_mode_q;
  logic [1:0]  target_q;
  logic [17:0] final_beat_q;
  logic        op_panels;

  assign op_panels = (op_code == OP_PANEL32) || (op_code == OP_RESID);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      panel_mode_q  <= 1'b0;
      load_mode_q   <= 1'b0;
      update_mode_q <= 1'b0;
      target_q      <= 2'd0;
      final_beat_q  <= '0;
    end else if (op_start) begin
      panel_mode_q  <= op_panels;
      load_mode_q   <= (op_code == OP_LOAD);
      update_mode_q <= (op_code == OP_UPDATE);
      target_q      <= load_target;
      // Panels go in fill order, tile in bits 9:8 and row in bits 7:0
      final_beat_q  <= op_panels ? {panels, 2'b11, 8'hff} : {10'd0, load_beats};
    end
  end

  // --------------------------------------------------------------------------
  // Accept side and framing
  // --------------------------------------------------------------------------
  logic        pnl_ready_q;
  logic        accept;
  logic        accept_final;
  logic [17:0] accept_count_q;
  logic        accept_done_q;
  logic        accept_done_next;

  assign accept       = pnl_valid && pnl_ready_q;
  assign accept_final = (accept_count_q == final_beat_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_count_q <= '0;
      accept_done_q  <= 1'b1;
    end else if (op_start) begin
      accept_count_q <= '0;
      accept_done_q  <= !(op_panels || op_code == OP_LOAD || op_code == OP_UPDATE);
    end else if (accept) begin
      accept_count_q <= accept_count_q + 18'd1;
      accept_done_q  <= accept_done_next;
    end
  end

  assign accept_done_next = accept_done_q || (accept && accept_final);

  // The beat count alone decides the end, pnl_last only flags a mismatch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= accept && (pnl_last != accept_final);
    end
  end

  // --------------------------------------------------------------------------
  // Skid buffer, two entries
  // --------------------------------------------------------------------------
  logic [255:0] entry_q [2];
  logic         write_slot_q;
  logic         read_slot_q;
  logic [1:0]   count_q;
  logic [1:0]   count_next;
  logic         head_valid;
  logic [255:0] head_data;
  logic         pop;

  assign head_valid = (count_q != 2'd0);
  assign head_data  = entry_q[read_slot_q];
  assign count_next = count_q + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_q[write_slot_q] <= pnl_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= 1'b0;
      read_slot_q  <= 1'b0;
      count_q      <= 2'd0;
    end else begin
      write_slot_q <= write_slot_q ^ accept;
      read_slot_q  <= read_slot_q ^ pop;
      count_q      <= count_next;
    end
  end

  // Ready comes from a register, so it counts the beat that may still arrive
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pnl_ready_q <= 1'b0;
    end else begin
      pnl_ready_q <= active_q && !op_start && !accept_done_next && (count_next != 2'd2);
    end
  end

  assign pnl_ready = pnl_ready_q;

  // --------------------------------------------------------------------------
  // Routing position
  // --------------------------------------------------------------------------
  logic [17:0] route_count_q;
  logic [7:0]  row;
  logic [1:0]  tile;
  logic [7:0]  entry;
  logic [1:0]  copy_tile;
  logic [7:0]  copy_row;
  logic        copy_gap_q;
  logic        can_route;
  logic [TILES-1:0][1:0] buffers_q;

  assign row       = route_count_q[7:0];
  assign tile      = route_count_q[9:8];
  assign entry     = load_entry + route_count_q[7:0];
  assign copy_tile = entry[7:6];
  assign copy_row  = {entry[5:0], 2'b00};

  always_comb begin
    can_route = 1'b0;
    if (panel_mode_q) begin
      can_route = (row != 8'd0) || (buffers_q[tile] != 2'd2);
    end else if (load_mode_q) begin
      can_route = (target_q != 2'd2) || !copy_gap_q;
    end else if (update_mode_q) begin
      can_route = !update_phase;
    end
  end

  assign pop         = active_q && head_valid && can_route;
  assign update_take = pop && update_mode_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q      <= 1'b0;
      route_count_q <= '0;
      copy_gap_q    <= 1'b0;
      stream_end    <= 1'b0;
    end else begin
      stream_end <= pop && (route_count_q == final_beat_q);
      copy_gap_q <= pop && load_mode_q && (target_q == 2'd2);
      if (op_start) begin
        active_q      <= op_panels || (op_code == OP_LOAD) || (op_code == OP_UPDATE);
        route_count_q <= '0;
      end else if (pop) begin
        active_q      <= (route_count_q != final_beat_q);
        route_count_q <= route_count_q + 18'd1;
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

  // Buffers in use per tile, one taken at row 0 and one freed by the tile
  for (genvar t = 0; t < TILES; t++) begin : g_buffers
    logic take;

    assign take = pop && panel_mode_q && (tile == t) && (row == 8'd0);

    always_ff @(posedge clk) begin
      if (!rst_n || op_start) begin
        buffers_q[t] <= 2'd0;
      end else begin
        buffers_q[t] <= buffers_q[t] + {1'b0, take} - {1'b0, buf_free[t]};
      end
    end

    buffers_in_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      (buffers_q[t] <= 2'd2) && !(buf_free[t] && buffers_q[t] == 2'd0 && !take));
  end

  // --------------------------------------------------------------------------
  // Panel bus and store write registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pw_valid    <= '0;
      store_write <= 1'b0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        pw_valid[t] <= pop && ((panel_mode_q && tile == 2'(t)) ||
                               (load_mode_q && target_q == 2'd2 && copy_tile == 2'(t)));
      end
      store_write <= pop && load_mode_q;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      beat_data   <= head_data;
      pw_kind     <= load_mode_q;
      pw_row      <= load_mode_q ? copy_row : row;
      store_to_b  <= (target_q != 2'd0);
      store_entry <= entry;
    end
  end

  no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(count_q == 2'd2 && accept && !pop));

endmodule
