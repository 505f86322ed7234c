// ============================================================================
// irc_regs.sv : core register file and handshake, clk side
// ============================================================================
module irc_regs
  import irc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Handshake from the ring node, descriptor stable while req is high
  input  logic        req,
  input  logic        req_write,
  input  logic [2:0]  req_index,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic        ack_err,
  output logic [31:0] ack_rdata,
  output logic        core_ready,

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

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    FILL,
    IDLE,
    ACK
  } state_t;

  state_t     state_q;
  logic [1:0] fill_q;
  logic       req_sync;
  logic       access;

  irc_sync #(.WIDTH(1)) u_req_sync (
    .clk      (clk),
    .data_in  (req),
    .data_out (req_sync)
  );

  // After reset the synchronizer is trusted only once it has filled. A req
  // found high then is from before the reset, so it is answered with ERR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q    <= FILL;
      fill_q     <= 2'd0;
      ack        <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      case (state_q)
        FILL: begin
          fill_q <= fill_q + 2'd1;
          if (fill_q == 2'd2) begin
            core_ready <= 1'b1;
            if (req_sync) begin
              ack     <= 1'b1;
              state_q <= ACK;
            end else begin
              state_q <= IDLE;
            end
          end
        end
        IDLE: begin
          if (req_sync) begin
            ack     <= 1'b1;
            state_q <= ACK;
          end
        end
        default: begin
          if (!req_sync) begin
            ack     <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign access = (state_q == IDLE) && req_sync;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  localparam logic [2:0] INDEX_OP        = REG_OP[2:0];
  localparam logic [2:0] INDEX_STATUS    = REG_STATUS[2:0];
  localparam logic [2:0] INDEX_PANEL_CFG = REG_PANEL_CFG[2:0];
  localparam logic [2:0] INDEX_LOAD_CFG  = REG_LOAD_CFG[2:0];
  localparam logic [2:0] INDEX_THRESH_HI = REG_THRESH_HI[2:0];
  localparam logic [2:0] INDEX_THRESH_LO = REG_THRESH_LO[2:0];
  localparam logic [2:0] INDEX_NORM_HI   = REG_NORM_HI[2:0];
  localparam logic [2:0] INDEX_NORM_LO   = REG_NORM_LO[2:0];

  logic        locked;
  logic        op_known;
  logic        write_error;
  logic        write_ok;
  logic [31:0] read_value;

  assign locked   = busy || op_write;
  assign op_known = (req_wdata[2:0] == OP_PANEL32) || (req_wdata[2:0] == OP_RESID) ||
                    (req_wdata[2:0] == OP_UPDATE) ||
                    ((req_wdata[2:0] == OP_LOAD) && (load_target != 2'd3));

  always_comb begin
    case (req_index)
      INDEX_OP:        write_error = locked || !op_known;
      INDEX_PANEL_CFG,
      INDEX_LOAD_CFG,
      INDEX_THRESH_HI,
      INDEX_THRESH_LO: write_error = locked;
      default:         write_error = 1'b1;
    endcase
  end

  assign write_ok = access && req_write && !write_error;

  always_comb begin
    case (req_index)
      INDEX_OP:        read_value = {29'd0, op_code};
      INDEX_STATUS:    read_value = {24'd0, flags, 1'b0, framing, converged, busy};
      INDEX_PANEL_CFG: read_value = {6'd0, vbase, 3'd0, vsrc, passes, panels};
      INDEX_LOAD_CFG:  read_value = {6'd0, load_base, load_beats, 6'd0, load_target};
      INDEX_THRESH_HI: read_value = thresh[63:32];
      INDEX_THRESH_LO: read_value = thresh[31:0];
      INDEX_NORM_HI:   read_value = norm[63:32];
      INDEX_NORM_LO:   read_value = norm[31:0];
      default:         read_value = 32'd0;
    endcase
  end

  // Response, held while ack is high. It has no reset, so a core reset
  // cannot change it under a ring side that is still sampling it.
  always_ff @(posedge clk) begin
    if (rst_n && state_q == FILL && fill_q == 2'd2 && req_sync) begin
      ack_err   <= 1'b1;
      ack_rdata <= 32'd0;
    end else if (rst_n && access) begin
      ack_err   <= req_write && write_error;
      ack_rdata <= req_write ? 32'd0 : read_value;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_write    <= 1'b0;
      op_code     <= 3'd0;
      panels      <= 8'd0;
      passes      <= 4'd0;
      vsrc        <= 1'b0;
      vbase       <= 10'd0;
      load_target <= 2'd0;
      load_beats  <= 8'd0;
      load_base   <= 10'd0;
      thresh      <= 64'd0;
    end else begin
      op_write <= write_ok && (req_index == INDEX_OP);
      if (write_ok) begin
        case (req_index)
          INDEX_OP:        op_code <= req_wdata[2:0];
          INDEX_PANEL_CFG: begin
            panels <= req_wdata[7:0];
            passes <= req_wdata[11:8];
            vsrc   <= req_wdata[12];
            vbase  <= {req_wdata[25:19], 3'd0};
          end
          INDEX_LOAD_CFG: begin
            load_target <= req_wdata[1:0];
            load_beats  <= req_wdata[15:8];
            load_base   <= {req_wdata[25:18], 2'd0};
          end
          INDEX_THRESH_HI: thresh[63:32] <= req_wdata;
          INDEX_THRESH_LO: thresh[31:0]  <= req_wdata;
          default: ;
        endcase
      end
    end
  end

endmodule
