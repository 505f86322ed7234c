// ============================================================================
// irc_ring.sv : ring node and core register file
// ============================================================================
module irc_ring
  import irc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // Ring
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,
  output logic [15:0] ring_out_data,

  // Status
  input  logic        busy,
  input  logic        converged,
  input  logic        framing,
  input  logic [3:0]  flags,
  input  logic [63:0] norm,

  // Configuration
  output logic        op_write,
  output logic [2:0]  op_code,
  output logic [7:0]  panels,
  output logic [3:0]  passes,
  output logic        vsrc,
  output logic [9:0]  vbase,
  output logic [1:0]  load_target,
  output logic [7:0]  load_beats,
  output logic [9:0]  load_base,
  output logic [63:0] thresh
);

  // Crossing between the two clocks
  logic        req;
  logic        req_write;
  logic [2:0]  req_index;
  logic [31:0] req_wdata;
  logic        ack;
  logic        ack_err;
  logic [31:0] ack_rdata;
  logic        core_ready;

  irc_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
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

  irc_regs u_regs (
    .clk         (clk),
    .rst_n       (rst_n),
    .req         (req),
    .req_write   (req_write),
    .req_index   (req_index),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .ack_err     (ack_err),
    .ack_rdata   (ack_rdata),
    .core_ready  (core_ready),
    .busy        (busy),
    .converged   (converged),
    .framing     (framing),
    .flags       (flags),
    .norm        (norm),
    .op_write    (op_write),
    .op_code     (op_code),
    .panels      (panels),
    .passes      (passes),
    .vsrc        (vsrc),
    .vbase       (vbase),
    .load_target (load_target),
    .load_beats  (load_beats),
    .load_base   (load_base),
    .thresh      (thresh)
  );

endmodule
