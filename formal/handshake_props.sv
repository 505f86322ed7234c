// ============================================================================
// handshake_props.sv : ring handshake across both clocks and resets
// ============================================================================
`ifndef REGS_MODULE
`define REGS_MODULE irc_regs
`endif

module handshake_props (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  input  logic [15:0] ring_in_data,
  input  logic        busy,
  input  logic        converged,
  input  logic        framing,
  input  logic [3:0]  flags,
  input  logic [63:0] norm,
  input  logic        pick
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic ring_sync_rst_n;
  logic handshake_rst_n;

  irc_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (1'b0),
    .sync_rst_n (ring_sync_rst_n)
  );

  irc_reset_sync u_handshake_reset (
    .clk        (clk),
    .rst_n      (ring_sync_rst_n),
    .test_mode  (1'b0),
    .sync_rst_n (handshake_rst_n)
  );

  // ==========================================================================
  // Node and register file
  // ==========================================================================
  logic        req;
  logic        req_write;
  logic [3:0]  req_index;
  logic [31:0] req_wdata;
  logic        ack;
  logic        ack_err;
  logic [31:0] ack_rdata;
  logic        core_ready;
  logic        ring_out_valid;
  logic        ring_out_sof;
  logic [15:0] ring_out_data;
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

  irc_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .req            (req),
    .req_write      (req_write),
    .req_index      (req_index),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_err        (ack_err),
    .ack_rdata      (ack_rdata),
    .core_ready     (core_ready)
  );

  `REGS_MODULE u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .handshake_rst_n (handshake_rst_n),
    .req             (req),
    .req_write       (req_write),
    .req_index       (req_index),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_err         (ack_err),
    .ack_rdata       (ack_rdata),
    .core_ready      (core_ready),
    .busy            (busy),
    .converged       (converged),
    .framing         (framing),
    .flags           (flags),
    .norm            (norm),
    .op_write        (op_write),
    .op_code         (op_code),
    .panels          (panels),
    .passes          (passes),
    .vsrc            (vsrc),
    .vbase           (vbase),
    .load_target     (load_target),
    .load_beats      (load_beats),
    .load_base       (load_base),
    .thresh          (thresh)
  );

  // ==========================================================================
  // Power-up
  // ==========================================================================
  // Only the ring reset is held at the first step. The clocks, the core reset
  // and every later ring reset are free.
  logic first_q = 1'b1;

  always_ff @(posedge ring_clk)
    first_q <= 1'b0;

  always_comb
    if (first_q)
      assume (!ring_rst_n);

  // ==========================================================================
  // Watched request
  // ==========================================================================
  // One request, picked by the free input as it is raised, is followed
  // through a copy of the core's request synchronizer, which covers every
  // request. The pick is made at each ring_clk edge that finds req low, so
  // it is fixed for the whole of a request that rises at that edge. The copy
  // holds its first stage at the edges where the synchronizer's own first
  // stage settles late.
  logic tag_q    = 1'b0;
  logic chosen_q = 1'b0;
  logic watched;

  assign watched = req && tag_q;

  always_ff @(posedge ring_clk) begin
    if (!req) begin
      tag_q <= pick && !chosen_q;
    end
    chosen_q <= chosen_q || watched;
  end

  logic watched_stage1_q = 1'b0;
  logic watched_stage2_q = 1'b0;
  logic watched_taken_q  = 1'b0;
  logic reset_after_q    = 1'b0;
  logic watched_late_q   = 1'b0;
  logic take_watched;

  assign take_watched = u_regs.access && watched_stage2_q;

  // A clk edge in the ring reset after the request was raised marks it as
  // from before that reset. The take at that same edge is still allowed,
  // because the reset asserts asynchronously just before it.
  always_ff @(posedge clk) begin
    if (!u_regs.u_req_sync.hold) begin
      watched_stage1_q <= watched;
    end
    watched_stage2_q <= watched_stage1_q;
    watched_taken_q  <= watched_taken_q || take_watched;
    reset_after_q    <= reset_after_q || (!handshake_rst_n && (chosen_q || watched));
    watched_late_q   <= watched_late_q || (watched && u_regs.u_req_sync.hold);
  end

  // The node copies the response at the ring_clk edge that finds the watched
  // request up and the synchronized acknowledge high, out of reset. The take
  // must come at an earlier clk edge, because a take at the same edge has
  // not yet written the response.
  logic response_q         = 1'b0;
  logic response_untaken_q = 1'b0;
  logic copy_watched;

  assign copy_watched = watched && u_node.ack_sync && ring_sync_rst_n;

  always_ff @(posedge ring_clk) begin
    response_q         <= response_q || copy_watched;
    response_untaken_q <= response_untaken_q || (copy_watched && !watched_taken_q);
  end

  // Second ring reset ahead of the watched request, for the cover run
  logic ring_up_q     = 1'b0;
  logic reset_again_q = 1'b0;

  always_ff @(posedge ring_clk) begin
    ring_up_q     <= ring_up_q || ring_sync_rst_n;
    reset_again_q <= reset_again_q || (ring_up_q && !ring_sync_rst_n && !chosen_q && !watched);
  end

  // ==========================================================================
  // Rules
  // ==========================================================================
  always_comb begin
    once: assert (!(take_watched && watched_taken_q));
    before_reset: assert (!(take_watched && reset_after_q));
    response_taken: assert (!response_untaken_q);
    taken: cover (take_watched);
    taken_late: cover (take_watched && watched_late_q);
    taken_in_reset: cover (take_watched && !handshake_rst_n);
    taken_after_reset: cover (take_watched && reset_again_q);
    released_late: cover (u_handshake_reset.late_q);
    answered: cover (response_q);
  end

endmodule
