// ============================================================================
// irc_ring_node.sv : configuration ring node, ring_clk side
// ============================================================================
module irc_ring_node
  import irc_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // Ring
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,
  output logic [15:0] ring_out_data,

  // Handshake to the core register file
  output logic        req,
  output logic        req_write,
  output logic [2:0]  req_index,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_err,
  input  logic [31:0] ack_rdata,
  input  logic        core_ready
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------
  logic ack_sync;
  logic ready_sync;

  irc_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (ring_clk),
    .data_in  (ack),
    .data_out (ack_sync)
  );

  irc_sync #(.WIDTH(1)) u_ready_sync (
    .clk      (ring_clk),
    .data_in  (core_ready),
    .data_out (ready_sync)
  );

  // --------------------------------------------------------------------------
  // Frame parse
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    RX_IGNORE,
    RX_FORWARD,
    RX_CONSUME
  } rx_t;

  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_ACCESS,
    NODE_REQ,
    NODE_RESP,
    NODE_EMIT1,
    NODE_EMIT2
  } node_t;

  rx_t         rx_q;
  logic [1:0]  rx_count_q;
  node_t       node_q;

  logic        emitting;
  logic        take;
  logic        header;
  logic        header_resp;
  logic [5:0]  header_hop;
  logic        for_node;
  logic        forward;
  logic [15:0] forward_data;
  logic        complete;
  logic        overrun_set;

  assign emitting    = (node_q == NODE_EMIT1) || (node_q == NODE_EMIT2);
  assign take        = ring_in_valid && !emitting;
  assign header      = take && ring_in_sof;
  assign header_resp = ring_in_data[15];
  assign header_hop  = ring_in_data[12:7];
  assign for_node    = header && !header_resp && (header_hop == 6'd0);
  assign complete    = take && !ring_in_sof && (rx_q == RX_CONSUME) && (rx_count_q == 2'd2);

  // Requests travel on with one hop less, responses unchanged
  assign forward = take && (header ? !for_node : (rx_q == RX_FORWARD));

  always_comb begin
    forward_data = ring_in_data;
    if (header && !header_resp) begin
      forward_data[12:7] = header_hop - 6'd1;
    end
  end

  // A request while the node is busy, or any flit during its response, is
  // dropped and its frame cut.
  assign overrun_set = (for_node && node_q != NODE_IDLE) || (ring_in_valid && emitting);

  logic        command_write_q;
  logic [6:0]  command_addr_q;
  logic [31:0] command_data_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      rx_q       <= RX_IGNORE;
      rx_count_q <= 2'd0;
    end else if (ring_in_valid && emitting) begin
      rx_q <= RX_IGNORE;
    end else if (header) begin
      rx_count_q <= 2'd1;
      if (!for_node) begin
        rx_q <= RX_FORWARD;
      end else if (node_q == NODE_IDLE) begin
        rx_q <= RX_CONSUME;
      end else begin
        rx_q <= RX_IGNORE;
      end
    end else if (take && rx_q != RX_IGNORE) begin
      rx_count_q <= rx_count_q + 2'd1;
      if (rx_count_q == 2'd2) begin
        rx_q <= RX_IGNORE;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (for_node && node_q == NODE_IDLE) begin
      command_write_q <= ring_in_data[14];
      command_addr_q  <= ring_in_data[6:0];
    end
    if (take && !ring_in_sof && rx_q == RX_CONSUME) begin
      if (rx_count_q == 2'd1) begin
        command_data_q[31:16] <= ring_in_data;
      end else begin
        command_data_q[15:0] <= ring_in_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Access
  // --------------------------------------------------------------------------
  logic        overrun_q;
  logic        overrun_clear;
  logic        response_err_q;
  logic [31:0] response_data_q;
  logic        core_register;
  logic        start_response;

  assign core_register  = (command_addr_q[6:3] == REG_OP[6:3]);
  assign start_response = (node_q == NODE_RESP) && !ring_in_valid && (rx_q != RX_FORWARD);
  assign overrun_clear  = (node_q == NODE_ACCESS) && (command_addr_q == REG_RING_STATUS) &&
                          command_write_q && command_data_q[0];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      node_q <= NODE_IDLE;
      req    <= 1'b0;
    end else begin
      case (node_q)
        NODE_IDLE: begin
          if (complete) begin
            node_q <= NODE_ACCESS;
          end
        end
        NODE_ACCESS: begin
          // A core access waits for ack low, which also covers a ring reset
          // that left an earlier access in flight.
          if (!core_register || !ready_sync) begin
            node_q <= NODE_RESP;
          end else if (!ack_sync) begin
            req    <= 1'b1;
            node_q <= NODE_REQ;
          end
        end
        NODE_REQ: begin
          if (!ready_sync || ack_sync) begin
            req    <= 1'b0;
            node_q <= NODE_RESP;
          end
        end
        NODE_RESP: begin
          if (start_response) begin
            node_q <= NODE_EMIT1;
          end
        end
        NODE_EMIT1: node_q <= NODE_EMIT2;
        default:    node_q <= NODE_IDLE;
      endcase
    end
  end

  // Descriptor, held while req is high and never reset
  always_ff @(posedge ring_clk) begin
    if (node_q == NODE_ACCESS && core_register && ready_sync && !ack_sync) begin
      req_write <= command_write_q;
      req_index <= command_addr_q[2:0];
      req_wdata <= command_data_q;
    end
  end

  // Response
  always_ff @(posedge ring_clk) begin
    if (node_q == NODE_ACCESS) begin
      response_data_q <= command_write_q ? command_data_q : 32'd0;
      if (command_addr_q == REG_ID) begin
        response_err_q <= command_write_q;
        if (!command_write_q) begin
          response_data_q <= ID_VALUE;
        end
      end else if (command_addr_q == REG_RING_STATUS) begin
        response_err_q <= 1'b0;
        if (!command_write_q) begin
          response_data_q <= {30'd0, !ready_sync, overrun_q};
        end
      end else begin
        response_err_q <= !core_register || !ready_sync;
      end
    end else if (node_q == NODE_REQ) begin
      if (!ready_sync) begin
        response_err_q <= 1'b1;
      end else if (ack_sync) begin
        response_err_q <= ack_err;
        if (!command_write_q) begin
          response_data_q <= ack_rdata;
        end
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      overrun_q <= 1'b0;
    end else if (overrun_set) begin
      overrun_q <= 1'b1;
    end else if (overrun_clear) begin
      overrun_q <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sof   <= 1'b0;
      ring_out_data  <= 16'd0;
    end else if (start_response) begin
      ring_out_valid <= 1'b1;
      ring_out_sof   <= 1'b1;
      ring_out_data  <= {1'b1, command_write_q, response_err_q, 6'd0, command_addr_q};
    end else if (node_q == NODE_EMIT1) begin
      ring_out_valid <= 1'b1;
      ring_out_sof   <= 1'b0;
      ring_out_data  <= response_data_q[31:16];
    end else if (node_q == NODE_EMIT2) begin
      ring_out_valid <= 1'b1;
      ring_out_sof   <= 1'b0;
      ring_out_data  <= response_data_q[15:0];
    end else if (forward) begin
      ring_out_valid <= 1'b1;
      ring_out_sof   <= ring_in_sof;
      ring_out_data  <= forward_data;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_sof   <= 1'b0;
    end
  end

endmodule
