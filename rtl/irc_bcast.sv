// ============================================================================
// irc_bcast.sv : vector broadcast to the tiles
// ============================================================================
module irc_bcast
  import irc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Operation
  input  logic                  op_start,
  input  logic                  resid_mode,
  input  logic                  vsrc,
  input  logic [7:0]            vbase_entry,

  // Tile requests
  input  logic [TILES-1:0]      vreq,
  input  logic [TILES-1:0][7:0] vreq_tag,

  // Store read
  output logic                  store_read,
  output logic                  store_from_b,
  output logic [7:0]            store_entry,
  input  logic [255:0]          x_read_data,
  input  logic [255:0]          b_read_data,

  // Broadcast spine register
  output logic [TILES-1:0]      bc_valid,
  output logic                  bc_slot,
  output logic [127:0]          bc_data
);

  // --------------------------------------------------------------------------
  // Request queues, two tags per tile
  // --------------------------------------------------------------------------
  logic [TILES-1:0][1:0] pending_q;
  logic [7:0]       tag_q     [TILES][2];
  logic [TILES-1:0] pending;
  logic [TILES-1:0] release_request;

  // The checks start at the edge after the first sampled reset, because the
  // state before it is random. Only the checks read this flag, so synthesis
  // removes it.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  for (genvar t = 0; t < TILES; t++) begin : g_queue
    logic [1:0] next_count;
    logic       write_slot;

    assign pending[t] = (pending_q[t] != 2'd0);
    assign next_count = pending_q[t] + {1'b0, vreq[t]} - {1'b0, release_request[t]};
    assign write_slot = pending_q[t][0] ^ release_request[t];

    always_ff @(posedge clk) begin
      if (!rst_n || op_start) begin
        pending_q[t] <= 2'd0;
      end else begin
        pending_q[t] <= next_count;
      end
    end

    always_ff @(posedge clk) begin
      if (release_request[t]) begin
        tag_q[t][0] <= tag_q[t][1];
      end
      if (vreq[t]) begin
        tag_q[t][write_slot] <= vreq_tag[t];
      end
    end

    queue_in_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !(vreq[t] && !release_request[t] && pending_q[t] == 2'd2));
  end

  // --------------------------------------------------------------------------
  // Issue, one read per beat, round robin over the tiles
  // --------------------------------------------------------------------------
  logic       serving_q;
  logic [1:0] serve_tile_q;
  logic       serve_slot_q;
  logic [1:0] priority_q;
  logic       pick_valid;
  logic [1:0] pick_tile;
  logic [7:0] serve_tag;

  always_comb begin
    pick_valid = 1'b0;
    pick_tile  = priority_q;
    for (int i = TILES - 1; i >= 0; i--) begin
      if (pending[2'(priority_q + i)]) begin
        pick_valid = 1'b1;
        pick_tile  = 2'(priority_q + i);
      end
    end
  end

  assign serve_tag = tag_q[serve_tile_q][0];

  always_comb begin
    release_request = '0;
    release_request[serve_tile_q] = serving_q && serve_slot_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || op_start) begin
      serving_q    <= 1'b0;
      serve_tile_q <= 2'd0;
      serve_slot_q <= 1'b0;
      priority_q   <= 2'd0;
    end else if (!serving_q) begin
      if (pick_valid) begin
        serving_q    <= 1'b1;
        serve_tile_q <= pick_tile;
        serve_slot_q <= 1'b0;
        priority_q   <= pick_tile + 2'd1;
      end
    end else begin
      serve_slot_q <= !serve_slot_q;
      serving_q    <= !serve_slot_q;
    end
  end

  // PANEL32 reads entries VBASE/4 + 2q + slot, RESID reads entry p twice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_read <= 1'b0;
    end else begin
      store_read <= serving_q;
    end
  end

  logic [1:0] read_tile_q;
  logic       read_slot_q;

  always_ff @(posedge clk) begin
    if (serving_q) begin
      read_tile_q  <= serve_tile_q;
      read_slot_q  <= serve_slot_q;
      store_from_b <= !resid_mode && vsrc;
      store_entry  <= resid_mode ? serve_tag : vbase_entry + {serve_tag[6:0], serve_slot_q};
    end
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------
  localparam int STAGES = 2 + CVT_LATENCY;

  logic [STAGES-1:0] stage_valid_q;
  logic [1:0]        stage_tile_q [STAGES];
  logic              stage_slot_q [STAGES];
  logic              stage_from_b_q;
  logic [255:0]      read_q;
  logic [127:0]      resid_q [CVT_LATENCY];
  logic [127:0]      converted;

  // Stage 0 has the macro output, stage 1 the read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[STAGES-2:0], store_read};
    end
  end

  always_ff @(posedge clk) begin
    stage_tile_q[0] <= read_tile_q;
    stage_slot_q[0] <= read_slot_q;
    stage_from_b_q  <= store_from_b;
    for (int s = 1; s < STAGES; s++) begin
      stage_tile_q[s] <= stage_tile_q[s-1];
      stage_slot_q[s] <= stage_slot_q[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q[0]) begin
      read_q <= stage_from_b_q ? b_read_data : x_read_data;
    end
  end

  // FP32 conversion of all four words
  for (genvar w = 0; w < 4; w++) begin : g_convert
    irc_f64_to_f32 u_cvt (
      .clk (clk),
      .in  (read_q[64*w +: 64]),
      .out (converted[32*w +: 32])
    );
  end

  // RESID words wait as long as the conversion takes
  always_ff @(posedge clk) begin
    resid_q[0] <= stage_slot_q[1] ? read_q[255:128] : read_q[127:0];
    for (int s = 1; s < CVT_LATENCY; s++) begin
      resid_q[s] <= resid_q[s-1];
    end
  end

  // --------------------------------------------------------------------------
  // Spine register, shared by the four tiles
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        bc_valid[t] <= stage_valid_q[STAGES-1] && (stage_tile_q[STAGES-1] == 2'(t));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q[STAGES-1]) begin
      bc_slot <= stage_slot_q[STAGES-1];
      bc_data <= resid_mode ? resid_q[CVT_LATENCY-1] : converted;
    end
  end

endmodule
