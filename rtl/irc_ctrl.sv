// ============================================================================
// irc_ctrl.sv : operation sequencing, tile start and status
// ============================================================================
module irc_ctrl
  import irc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // From the register file
  input  logic                  op_write,
  input  logic [2:0]            op_code,
  input  logic [7:0]            panels,
  input  logic [3:0]            passes,

  // Operation to the units
  output logic                  op_start,
  output logic [2:0]            op_active,
  output logic                  panel_mode,
  output logic                  resid_mode,

  // Tiles
  output logic                  cmd_valid,
  output logic [1:0]            cmd_op,
  output logic [7:0]            cmd_panels,
  output logic [3:0]            cmd_passes,
  output logic [5:0]            cmd_credits,
  input  logic [TILES-1:0]      tile_done,
  input  logic [TILES-1:0][3:0] tile_flags,

  // Unit progress
  input  logic                  framing_error,
  input  logic                  stream_end,
  input  logic                  results_done,
  input  logic                  update_done,
  input  logic [3:0]            update_flags,
  input  logic                  norm_valid,
  input  logic [62:0]           norm_max,
  input  logic                  norm_converged,

  // Status
  output logic                  busy,
  output logic                  converged,
  output logic                  framing,
  output logic [3:0]            flags,
  output logic [63:0]           norm
);

  localparam int LOAD_DRAIN = 4;

  logic             start_q;
  logic [2:0]       op_q;
  logic [TILES-1:0] tiles_done_q;
  logic             results_done_q;
  logic [2:0]       drain_q;
  logic             finish;
  logic [3:0]       reported_flags;

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      op_q    <= 3'd0;
    end else begin
      start_q <= op_write;
      if (op_write) begin
        op_q <= op_code;
      end else if (finish) begin
        op_q <= 3'd0;
      end
    end
  end

  assign op_start   = start_q;
  assign op_active  = op_q;
  assign panel_mode = (op_q == OP_PANEL32);
  assign resid_mode = (op_q == OP_RESID);

  // Tile command, held for the whole operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid   <= 1'b0;
      cmd_op      <= 2'd0;
      cmd_panels  <= 8'd0;
      cmd_passes  <= 4'd0;
      cmd_credits <= 6'd0;
    end else begin
      cmd_valid <= start_q && (panel_mode || resid_mode);
      if (start_q) begin
        cmd_op      <= panel_mode ? 2'd1 : resid_mode ? 2'd2 : 2'd0;
        cmd_panels  <= panels;
        cmd_passes  <= passes;
        cmd_credits <= panel_mode ? 6'(CREDITS_PANEL32) : 6'(CREDITS_RESID);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Progress and end
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || start_q) begin
      tiles_done_q   <= '0;
      results_done_q <= 1'b0;
      drain_q        <= 3'd0;
    end else begin
      tiles_done_q   <= tiles_done_q | tile_done;
      results_done_q <= results_done_q || results_done;
      if (stream_end || drain_q != 3'd0) begin
        drain_q <= drain_q + 3'd1;
      end
    end
  end

  // A load ends a few cycles after its last beat so the store and tile
  // b-copy writes are done before the next operation starts.
  always_comb begin
    finish = 1'b0;
    if (busy && !start_q) begin
      case (op_q)
        OP_PANEL32: finish = results_done_q && (&tiles_done_q);
        OP_RESID:   finish = results_done_q && (&tiles_done_q) && norm_valid;
        OP_LOAD:    finish = (drain_q == 3'(LOAD_DRAIN));
        OP_UPDATE:  finish = update_done;
        default:    finish = 1'b1;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  always_comb begin
    reported_flags = 4'd0;
    for (int t = 0; t < TILES; t++) begin
      if (tile_done[t]) begin
        reported_flags = reported_flags | tile_flags[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      converged <= 1'b0;
      framing   <= 1'b0;
      flags     <= 4'd0;
      norm      <= 64'd0;
    end else if (op_write) begin
      busy      <= 1'b1;
      converged <= 1'b0;
      framing   <= 1'b0;
      flags     <= 4'd0;
    end else begin
      if (finish) begin
        busy <= 1'b0;
        if (op_q == OP_RESID) begin
          converged <= norm_converged;
          norm      <= {1'b0, norm_max};
        end
      end
      if (framing_error) begin
        framing <= 1'b1;
      end
      if (op_q == OP_UPDATE) begin
        flags <= flags | update_flags;
      end
      if (op_q == OP_RESID) begin
        flags <= flags | reported_flags;
      end
    end
  end

endmodule
