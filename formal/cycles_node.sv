// ============================================================================
// cycles_node.sv : ring node never passes a CYCLES write
// ============================================================================
`ifndef NODE_MODULE
`define NODE_MODULE irc_ring_node
`endif

module cycles_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  input  logic [15:0] ring_in_data,
  input  logic        ack,
  input  logic        ack_err,
  input  logic [31:0] ack_rdata,
  input  logic        core_ready
);

  logic        ring_out_valid;
  logic        ring_out_sof;
  logic [15:0] ring_out_data;
  logic        req;
  logic        req_write;
  logic [3:0]  req_index;
  logic [31:0] req_wdata;

  `NODE_MODULE u_node (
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

  // ==========================================================================
  // Reset, then the descriptor once a request was raised
  // ==========================================================================
  // The descriptor has no reset, so it is checked only after the first
  // request has loaded it.
  logic first_q = 1'b1;
  logic req_seen = 1'b0;

  always_ff @(posedge ring_clk) begin
    first_q  <= 1'b0;
    req_seen <= !first_q && (req || req_seen);
  end

  always_comb begin
    if (first_q) begin
      assume (!ring_rst_n);
    end else begin
      if (req || req_seen) begin
        write_index: assert (!(req_write && req_index[3]));
      end
      read_cycles: cover (req && !req_write && req_index == 4'h8);
      write_op: cover (req && req_write && req_index == 4'h0);
    end
  end

endmodule
