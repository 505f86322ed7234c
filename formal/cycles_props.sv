// ============================================================================
// cycles_props.sv : CYCLES counter rule on the register file
// ============================================================================
`include "revision.svh"

`ifndef REGS_MODULE
`define REGS_MODULE irc_regs
`endif

module cycles_props (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handshake_rst_n,
  input  logic        req,
  input  logic        req_write,
  input  logic [3:0]  req_index,
  input  logic [31:0] req_wdata,
  input  logic        busy,
  input  logic        converged,
  input  logic        framing,
  input  logic [3:0]  flags,
  input  logic [63:0] norm
);

  logic        ack;
  logic        ack_err;
  logic [31:0] ack_rdata;
  logic        core_ready;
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

  // The counter has no port of its own, so it is read by name.
  logic [31:0] count;

  assign count = u_regs.cycles;

  // Revision 3 stops the count at all ones, revision 2 wraps it.
  localparam int          REVISION = `REVISION;
  localparam bit          SATURATE = REVISION >= 3;
  localparam logic [31:0] FULL     = 32'hFFFF_FFFF;

  // ==========================================================================
  // Previous cycle
  // ==========================================================================
  logic        past_valid = 1'b0;
  logic        rst_n_q;
  logic        handshake_q;
  logic        handshake_qq;
  logic        busy_q;
  logic        ack_q;
  logic        req_q;
  logic        req_qq;
  logic        req_seen;
  logic        req_write_q;
  logic [3:0]  req_index_q;
  logic [31:0] count_q;

  always_ff @(posedge clk) begin
    past_valid   <= 1'b1;
    rst_n_q      <= rst_n;
    handshake_q  <= handshake_rst_n;
    handshake_qq <= handshake_q;
    busy_q       <= busy;
    ack_q        <= ack;
    req_q        <= req;
    req_qq       <= req_q;
    req_seen     <= req || req_seen;
    req_write_q  <= req_write;
    req_index_q  <= req_index;
    count_q      <= count;
  end

  // ==========================================================================
  // Accesses seen by the ring side
  // ==========================================================================
  // The ring node passes address bits 3:0 as the index.
  localparam logic [6:0] ADDR_OP     = 7'h10;
  localparam logic [6:0] ADDR_CYCLES = 7'h18;

  // The ring reset forces ack high and sets its register, and the node, in
  // reset or waiting for ack to go high and then low, never reads that as a
  // take. A take is therefore a rise of the register at an edge out of the
  // ring reset, which the port shows unless the reset has asserted since.
  logic taken;
  logic op_accepted;
  logic cycles_read;

  assign taken       = u_regs.ack_q && !ack_q && handshake_q;
  assign op_accepted = taken && !ack_err && req_write_q && (req_index_q == ADDR_OP[3:0]);
  assign cycles_read = taken && !ack_err && !req_write_q && (req_index_q == ADDR_CYCLES[3:0]);

  // The ring reset asserts just before a clk edge, at which the core can
  // still take a request with its ack register low. The node is in reset by
  // then and never sees that take, and no response is sent, so such an OP
  // write is counted apart as lost. At every later edge of the reset the
  // register is already set.
  logic lost_q;
  logic op_lost;

  always_ff @(posedge clk)
    lost_q <= u_regs.access && !handshake_rst_n && handshake_q;

  assign op_lost = lost_q && !ack_err && req_write_q && (req_index_q == ADDR_OP[3:0]);

  // ==========================================================================
  // Takes by the core
  // ==========================================================================
  // Armed once the core, out of the ring reset, has seen the request low
  // since its last take. The state before the run is unknown, so the first
  // take is allowed.
  logic take;
  logic armed = 1'b1;

  assign take = u_regs.access;

  always_ff @(posedge clk)
    armed <= handshake_rst_n && !take && (armed || !u_regs.req_sync);

  // ==========================================================================
  // Handshake assumptions
  // ==========================================================================
  // The ring side holds its request low through the handshake reset, which
  // lasts at least the two edges that the request synchronizer needs to
  // flush, so the run starts with three steps of both resets and no request.
  logic [1:0] start_steps = 2'd0;

  always_ff @(posedge clk)
    if (start_steps != 2'd3)
      start_steps <= start_steps + 2'd1;

  // Ring side after a ring reset
  logic reset_start;
  logic ring_high = 1'b0;
  logic ring_wait = 1'b1;
  logic ring_free;

  assign reset_start = !handshake_rst_n && handshake_q;
  assign ring_free   = !ring_wait || (ring_high && !ack);

  always_ff @(posedge clk) begin
    ring_high <= ack || (ring_high && !reset_start);
    ring_wait <= reset_start || !ring_free;
  end

  // The accept run starts from a core reset and a handshake reset, because
  // an arbitrary handshake state can hold ack high and hide a take from the
  // ring side. Both resets are then free, and req is held to what the node
  // does around a ring reset, at any ratio of the two clocks.
  //   The handshake reset is sampled low at least at the two clk edges after
  //   the ring side leaves reset, and the node clears req at or before that
  //   release, so req is low at those two edges and at the first one out.
  //   From the ring reset on, the node raises no request until it has seen
  //   ack high and then low. Its clock can be fast, so a high in the first
  //   step of the reset still counts, and req may rise in the step in which
  //   ack is first seen low.
  //   The first step of a ring reset leaves req free, because the reset
  //   asserts asynchronously and req can have risen just before it.
  // The node never hands a write to 0x18 to the core (cycles_node.sv). The
  // core decodes only index bits 2:0 for writes and would take it as OP.
`ifdef CHECK_ACCEPT
  always_comb begin
    if (start_steps != 2'd3) begin
      assume (!rst_n);
      assume (!handshake_rst_n);
      assume (!req);
    end else begin
      if (handshake_rst_n && !handshake_q) begin
        assume (!handshake_qq);
        assume (!req_q && !req_qq);
      end
      if (!reset_start && !ring_free && !req_q) begin
        assume (!req);
      end
    end
`ifndef FREE_DESCRIPTOR
    if (req || req_seen) begin
      assume (!(req_write && req_index[3]));
    end
`endif
  end
`endif

  // Ring reset after the start, for the cover run
  logic ring_reset_seen = 1'b0;

  always_ff @(posedge clk)
    ring_reset_seen <= ring_reset_seen || (start_steps == 2'd3 && handshake_q && !handshake_rst_n);

  // ==========================================================================
  // Counter rule
  // ==========================================================================
  // The counter rules are checked from an arbitrary state, count included. The
  // count and hold rules take the start pulse to the controller as the mark
  // of an accepted OP write, and the accept run matches the two.
  logic counting;
  logic stepping;

  assign counting = rst_n_q && !op_write;
  assign stepping = counting && busy_q && !(SATURATE && count_q == FULL);

  always_comb begin
    if (past_valid) begin
`ifdef CHECK_CLEAR
      clear: assert (!op_accepted || count == 32'd0);
      clear_start: assert (!op_write || count == 32'd0);
`endif
`ifdef CHECK_COUNT
      count_busy: assert (!stepping || count == count_q + 32'd1);
`endif
`ifdef CHECK_HOLD
      hold_idle: assert (!(counting && !busy_q) || count == count_q);
`endif
`ifdef CHECK_WRAP
      wrap: assert (!(counting && busy_q && count_q == FULL) || count == 32'd0);
`endif
`ifdef CHECK_FULL
      full_busy: assert (!(counting && busy_q && count_q == FULL) || count == FULL);
`endif
`ifdef CHECK_RESET
      reset: assert (rst_n_q || count == 32'd0);
`endif
`ifdef CHECK_READ
      read: assert (!cycles_read || ack_rdata == count_q);
`endif
`ifdef CHECK_ACCEPT
      accept: assert (op_write == (op_accepted || op_lost));
      accept_seen: cover (op_accepted);
      accept_lost: cover (op_lost);
      accept_after_reset: cover (op_accepted && ring_reset_seen);
`endif
`ifdef CHECK_ONCE
      once_request: assert (!take || armed);
      once_reset: assert (handshake_rst_n || handshake_q || !take);
`endif
`ifdef CHECK_REACH
      reach_hold: cover (counting && !busy_q && count[31]);
      reach_read: cover (cycles_read && ack_rdata[31] && ack_rdata[20]);
      if (SATURATE) begin
        reach_saturate: cover (counting && busy_q && count_q == FULL - 32'd1 && count == FULL);
        reach_full: cover (counting && busy_q && count_q == FULL && count == FULL);
        reach_clear_full: cover (op_accepted && count_q == FULL);
        reach_read_edge: cover (cycles_read && ack_rdata == FULL - 32'd1 && count == FULL);
        reach_read_full: cover (cycles_read && ack_rdata == FULL && busy_q);
      end else begin
        reach_wrap: cover (counting && busy_q && count_q == FULL && count == 32'd0);
        reach_clear: cover (op_accepted && count_q[31]);
      end
`endif
    end
  end

endmodule
