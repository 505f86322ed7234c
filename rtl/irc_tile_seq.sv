// ============================================================================
// irc_tile_seq.sv : tile pass, column and row sequencer
// ============================================================================
module irc_tile_seq
  import irc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              cmd_valid,
  input  logic              fp64_mode,
  input  logic [7:0]        panels_m1,
  input  logic [3:0]        passes_m1,
  input  logic [5:0]        cmd_credits,
  input  logic              credit_return,
  input  logic              done,

  input  logic              panel_write,
  input  logic              copy_write,
  input  logic [7:0]        write_row,
  output logic              fill_buffer,

  input  logic [1:0]        vector_ready,
  output logic              vector_release,
  output logic              vector_release_entry,

  output logic [SLICES-1:0] bank_read_enable,
  output logic [SLICES-1:0] bank_read_valid,
  output logic              bank_read_buffer,
  output logic [6:0]        bank_read_entry,

  output logic              xbar_half,
  output logic [1:0]        xbar_column,
  output logic              xbar_vector,

  output logic              resid_read_valid,
  output logic [6:0]        resid_read_row,
  output logic              resid_read_b,

  output logic              writeback_valid,
  output logic [6:0]        writeback_row,

  output logic              result_valid,
  output logic              result_last,
  output logic              fp32_expected,
  output logic              fp64_expected,

  output logic              fp32_units_on,
  output logic              fp64_units_on,
  output logic              rows_in_flight,

  output logic              rs_vreq,
  output logic [7:0]        rs_vreq_tag,
  output logic              rs_buf_free
);

  // Pipeline taps, in cycles after the bank address register. A tap feeds
  // registers of the next cycle, so the residual address register is cycle 2.
  localparam int RESID_TAP   = 1;
  localparam int XBAR_TAP    = 2;
  localparam int RELEASE_TAP = 3;
  localparam int FP32_TAP    = 6 + DOT32_LATENCY;
  localparam int FP64_TAP    = 6 + FMA64_LATENCY;
  localparam int DEPTH       = FP64_TAP + 1;

  typedef struct packed {
    logic [7:0] row;
    logic [1:0] column;
    logic       vector;
    logic       first_column;
    logic       write_back;
    logic       send;
    logic       last;
    logic       new_vector;
  } row_info_t;

  // --------------------------------------------------------------------------
  // Operation state
  // --------------------------------------------------------------------------
  logic op_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_active     <= 1'b0;
      fp32_units_on <= 1'b0;
      fp64_units_on <= 1'b0;
    end else if (cmd_valid) begin
      op_active     <= 1'b1;
      fp32_units_on <= !fp64_mode;
      fp64_units_on <= fp64_mode;
    end else if (done) begin
      op_active     <= 1'b0;
      fp32_units_on <= 1'b0;
      fp64_units_on <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Panel buffers
  // --------------------------------------------------------------------------
  logic [1:0] resident;
  logic       read_buffer;
  logic       fill_end;
  logic       issue;
  logic       panel_end;

  assign fill_end = panel_write && write_row == 8'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_buffer <= 1'b0;
    end else if (fill_end) begin
      fill_buffer <= ~fill_buffer;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_resident
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        resident[b] <= 1'b0;
      end else if (fill_end && fill_buffer == b) begin
        resident[b] <= 1'b1;
      end else if (issue && panel_end && read_buffer == b) begin
        resident[b] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row pipeline
  // --------------------------------------------------------------------------
  logic [DEPTH-1:0] pipe_valid;
  row_info_t        pipe_info [DEPTH];
  logic [DEPTH-1:0] pipe_write_back;
  row_info_t        issue_info;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[DEPTH-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    pipe_info[0] <= issue_info;
    for (int n = 1; n < DEPTH; n++) begin
      pipe_info[n] <= pipe_info[n-1];
    end
  end

  always_comb begin
    for (int n = 0; n < DEPTH; n++) begin
      pipe_write_back[n] = pipe_valid[n] && pipe_info[n].write_back;
    end
  end

  assign rows_in_flight = fp64_mode ? |pipe_valid[FP64_TAP:0] : |pipe_valid[FP32_TAP:0];

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------
  logic       issue_done;
  logic [7:0] row;
  logic [1:0] column;
  logic [3:0] pass;
  logic [7:0] panel;
  logic       vector_entry;
  logic [5:0] credits;

  logic       last_panel;
  logic       last_column;
  logic       result_row;
  logic       row_zero;
  logic       row_end;
  logic       vector_end;
  logic       op_end;
  logic       drained;
  logic       order_ok;
  logic       read_ready;

  assign last_panel  = panel == panels_m1;
  assign last_column = fp64_mode && last_panel && column == 2'd3;
  assign result_row  = !fp64_mode || last_column;
  assign row_zero    = row == 8'd0;
  assign row_end     = fp64_mode ? row[6:0] == 7'd127 : row == 8'd255;
  assign vector_end  = row_end && (!fp64_mode || column == 2'd3);
  assign panel_end   = fp64_mode ? vector_end : row_end && pass == passes_m1;
  assign op_end      = panel_end && last_panel;
  assign drained     = ~|pipe_write_back;
  assign read_ready  = op_active && !issue_done && resident[read_buffer];

  // An FP64 row is read and written back L = 13 cycles apart on macros of
  // opposite parity. That holds only while issue runs without a pause, so a
  // run starts on a drained lane, and so does the last column, whose credit
  // stalls would otherwise meet write-backs.
  assign order_ok = !fp64_mode || drained ||
                    (pipe_valid[0] && !(last_column && row_zero));

  assign issue = read_ready && vector_ready[vector_entry] &&
                 (!result_row || credits != 6'd0) && order_ok;

  always_comb begin
    issue_info.row          = row;
    issue_info.column       = column;
    issue_info.vector       = vector_entry;
    issue_info.first_column = fp64_mode && panel == 8'd0 && column == 2'd0;
    issue_info.write_back   = fp64_mode && !last_column;
    issue_info.send         = result_row;
    issue_info.last         = op_end;
    issue_info.new_vector   = row_zero && (fp64_mode ? column == 2'd0 && panel != 8'd0
                                                     : panel != 8'd0 || pass != 4'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_done   <= 1'b0;
      row          <= '0;
      column       <= '0;
      pass         <= '0;
      panel        <= '0;
      vector_entry <= 1'b0;
      read_buffer  <= 1'b0;
    end else if (cmd_valid) begin
      issue_done   <= 1'b0;
      row          <= '0;
      column       <= '0;
      pass         <= '0;
      panel        <= '0;
      vector_entry <= 1'b0;
    end else if (issue) begin
      row <= row_end ? 8'd0 : row + 8'd1;
      if (row_end && fp64_mode) begin
        column <= column + 2'd1;
      end
      if (row_end && !fp64_mode) begin
        pass <= (pass == passes_m1) ? 4'd0 : pass + 4'd1;
      end
      if (panel_end) begin
        panel       <= panel + 8'd1;
        read_buffer <= ~read_buffer;
      end
      if (vector_end && !op_end) begin
        vector_entry <= ~vector_entry;
      end
      if (op_end) begin
        issue_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result credits
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else if (cmd_valid) begin
      credits <= cmd_credits;
    end else begin
      credits <= credits + {5'd0, credit_return} - {5'd0, issue && result_row};
    end
  end

  // --------------------------------------------------------------------------
  // Bank reads
  // --------------------------------------------------------------------------
  // Between issues the address registers keep the next row and its macros
  // stay enabled; nothing downstream uses those reads.
  for (genvar k = 0; k < SLICES; k++) begin : g_read
    logic column_match;

    assign column_match        = !fp64_mode || column == 2'(k / 2);
    assign bank_read_enable[k] = read_ready && column_match;
    assign bank_read_valid[k]  = issue && column_match;
  end

  assign bank_read_buffer = read_buffer;
  assign bank_read_entry  = fp64_mode ? row[6:0] : row[7:1];

  // --------------------------------------------------------------------------
  // Taps
  // --------------------------------------------------------------------------
  assign resid_read_valid = pipe_valid[RESID_TAP] && fp64_mode;
  assign resid_read_row   = pipe_info[RESID_TAP].row[6:0];
  assign resid_read_b     = pipe_info[RESID_TAP].first_column;

  assign xbar_half   = pipe_info[XBAR_TAP].row[0];
  assign xbar_column = pipe_info[XBAR_TAP].column;
  assign xbar_vector = pipe_info[XBAR_TAP].vector;

  assign writeback_valid = pipe_write_back[FP64_TAP];
  assign writeback_row   = pipe_info[FP64_TAP].row[6:0];

  assign fp32_expected = pipe_valid[FP32_TAP] && !fp64_mode;
  assign fp64_expected = pipe_valid[FP64_TAP] && fp64_mode;
  assign result_valid  = fp64_mode ? fp64_expected && pipe_info[FP64_TAP].send : fp32_expected;
  assign result_last   = fp64_mode ? pipe_info[FP64_TAP].last : pipe_info[FP32_TAP].last;

  // --------------------------------------------------------------------------
  // Vector release and requests
  // --------------------------------------------------------------------------
  // The old vector is released once the first row of the next one reaches
  // the crossbar input, after the old vector's last row has taken its
  // operands, so its refill can never overwrite a vector still in use.
  assign vector_release       = pipe_valid[RELEASE_TAP] && pipe_info[RELEASE_TAP].new_vector;
  assign vector_release_entry = ~pipe_info[RELEASE_TAP].vector;

  logic [1:0] request_count;
  logic [3:0] request_pass;
  logic [8:0] request_panel;
  logic       request_more;
  logic       request_emit;

  assign request_more = request_panel <= {1'b0, panels_m1};
  assign request_emit = request_count != 2'd0 && request_more;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_count <= '0;
      request_pass  <= '0;
      request_panel <= '0;
    end else if (cmd_valid) begin
      request_count <= 2'd2;
      request_pass  <= '0;
      request_panel <= '0;
    end else begin
      request_count <= request_count - {1'b0, request_count != 2'd0} + {1'b0, vector_release};
      if (request_emit) begin
        if (fp64_mode || request_pass == passes_m1) begin
          request_pass  <= '0;
          request_panel <= request_panel + 9'd1;
        end else begin
          request_pass <= request_pass + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_vreq <= 1'b0;
    end else begin
      rs_vreq <= request_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (request_emit) begin
      rs_vreq_tag <= fp64_mode ? request_panel[7:0] : {4'd0, request_pass};
    end
  end

  // --------------------------------------------------------------------------
  // Buffer release
  // --------------------------------------------------------------------------
  // The pulse leaves one cycle after the last address register load, once the
  // macro has taken that read.
  logic buffer_released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_released <= 1'b0;
      rs_buf_free     <= 1'b0;
    end else begin
      buffer_released <= issue && panel_end;
      rs_buf_free     <= buffer_released;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The checks start at the edge after the first sampled reset, because the
  // state before it is random. Only the checks read this flag, so synthesis
  // removes it.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  a_fill_shadow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    panel_write |-> !resident[fill_buffer]);

  a_copy_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    copy_write |-> !op_active);

  a_start_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    cmd_valid |-> !op_active && resident == 2'b00 && fill_buffer == read_buffer);

  a_request_count : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    request_count <= 2'd2);

  a_credit_return : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(credits == 6'd63 && credit_return));

endmodule
