// ============================================================================
// cycles_node.sv : ring node rules on CYCLES writes and ID reads
// ============================================================================
`include "revision.svh"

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

  // ==========================================================================
  // First request after a reset
  // ==========================================================================
  // A low ack seen first after a ring reset can be from before it, so the
  // node must see ack high and then low before it raises a request. The
  // check on the node's own wait flag lets the proof close by induction.
  logic ack_high_seen = 1'b0;
  logic raise_allowed_q;
  logic req_q;

  always_ff @(posedge ring_clk) begin
    ack_high_seen   <= ring_rst_n && (ack_high_seen || u_node.ack_sync);
    raise_allowed_q <= ring_rst_n && ack_high_seen && !u_node.ack_sync;
    req_q           <= req;
  end

  always_comb begin
    if (!first_q) begin
      wait_flag: assert (!u_node.ack_seen_q || ack_high_seen);
      wait_ack: assert (!(req && !req_q) || raise_allowed_q);
    end
  end

  // ==========================================================================
  // ID read response
  // ==========================================================================
  // The node's own response frame is found from its internal start of
  // response. A forwarded frame with address 0 carries another node's data.
  localparam logic [31:0] ID_EXPECTED = 32'h4952_4300 | 32'(`REVISION);

  logic id_header_q = 1'b0;
  logic id_high_q   = 1'b0;
  logic id_low_q    = 1'b0;

  always_ff @(posedge ring_clk) begin
    id_header_q <= ring_rst_n && u_node.start_response &&
                   (u_node.command_addr_q == 7'h00) && !u_node.command_write_q;
    id_high_q   <= ring_rst_n && id_header_q;
    id_low_q    <= ring_rst_n && id_high_q;
  end

  always_comb begin
    if (!first_q) begin
`ifdef CHECK_ID
      if (id_header_q) begin
        id_header: assert (ring_out_valid && ring_out_sof && ring_out_data == 16'h8000);
      end
      if (id_high_q) begin
        id_high: assert (ring_out_valid && !ring_out_sof && ring_out_data == ID_EXPECTED[31:16]);
      end
      if (id_low_q) begin
        id_low: assert (ring_out_valid && !ring_out_sof && ring_out_data == ID_EXPECTED[15:0]);
      end
`endif
      read_id: cover (id_low_q);
    end
  end

endmodule
