// ============================================================================
// irc_resid_bank.sv : residual and b rows of one FP64 lane
// ============================================================================
module irc_resid_bank (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         copy_valid,
  input  logic [6:0]   copy_row,
  input  logic [255:0] copy_data,

  input  logic         read_valid,
  input  logic [6:0]   read_row,
  input  logic         read_b,
  output logic         addend_valid,
  output logic [63:0]  addend,

  input  logic         writeback_valid,
  input  logic [6:0]   writeback_row,
  input  logic [63:0]  writeback_data
);

  // --------------------------------------------------------------------------
  // b copy, second pair
  // --------------------------------------------------------------------------
  // A copy beat holds four rows, two for each macro, so the second pair is
  // written one cycle after the first.
  logic         copy_pending;
  logic [6:0]   copy_entry;
  logic [127:0] copy_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_pending <= 1'b0;
    end else begin
      copy_pending <= copy_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_valid) begin
      copy_entry <= {1'b1, copy_row[6:2], 1'b1};
      copy_hold  <= copy_data[255:128];
    end
  end

  // --------------------------------------------------------------------------
  // Write registers
  // --------------------------------------------------------------------------
  logic [1:0]  write_enable_q;
  logic [6:0]  write_entry_q [2];
  logic [63:0] write_data_q  [2];

  for (genvar m = 0; m < 2; m++) begin : g_write
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_enable_q[m] <= 1'b0;
      end else begin
        write_enable_q[m] <= copy_valid || copy_pending ||
                             (writeback_valid && writeback_row[0] == m);
      end
    end

    always_ff @(posedge clk) begin
      if (copy_valid) begin
        write_entry_q[m] <= {1'b1, copy_row[6:2], 1'b0};
        write_data_q[m]  <= copy_data[64*m +: 64];
      end else if (copy_pending) begin
        write_entry_q[m] <= copy_entry;
        write_data_q[m]  <= copy_hold[64*m +: 64];
      end else if (writeback_valid) begin
        write_entry_q[m] <= {1'b0, writeback_row[6:1]};
        write_data_q[m]  <= writeback_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read address register
  // --------------------------------------------------------------------------
  logic       read_valid_q;
  logic       read_macro_q;
  logic [6:0] read_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_macro_q <= read_row[0];
    read_entry_q <= {read_b, read_row[6:1]};
  end

  // --------------------------------------------------------------------------
  // Macros, rows alternate by row bit 0
  // --------------------------------------------------------------------------
  logic [1:0]  macro_read;
  logic [63:0] macro_data [2];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign macro_read[m] = read_valid_q && read_macro_q == m;

    irc_sram_128x64 u_sram (
      .clk     (clk),
      .ce_in   (write_enable_q[m] || macro_read[m]),
      .we_in   (write_enable_q[m]),
      .addr_in (write_enable_q[m] ? write_entry_q[m] : read_entry_q),
      .wd_in   (write_data_q[m]),
      .rd_out  (macro_data[m])
    );
  end

  // --------------------------------------------------------------------------
  // Read pipeline to the addend
  // --------------------------------------------------------------------------
  logic        access_valid;
  logic        access_macro;
  logic [1:0]  stage_valid;
  logic [63:0] stage_data [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      stage_valid  <= 2'b00;
      addend_valid <= 1'b0;
    end else begin
      access_valid <= read_valid_q;
      stage_valid  <= {stage_valid[0], access_valid};
      addend_valid <= stage_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    access_macro <= read_macro_q;
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      stage_data[0] <= access_macro ? macro_data[1] : macro_data[0];
    end
    if (stage_valid[0]) begin
      stage_data[1] <= stage_data[0];
    end
    if (stage_valid[1]) begin
      addend <= stage_data[1];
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

  a_read_write_apart : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (write_enable_q & macro_read) == 2'b00);

  a_copy_alone : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (copy_valid || copy_pending) |-> !writeback_valid && !read_valid);

  a_copy_spaced : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    copy_valid |-> !copy_pending);

endmodule
