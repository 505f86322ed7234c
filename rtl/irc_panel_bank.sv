// ============================================================================
// irc_panel_bank.sv : double-buffered panel bank, two 128x64 macros
// ============================================================================
module irc_panel_bank (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic        write_fp64,
  input  logic        write_buffer,
  input  logic [7:0]  write_row,
  input  logic [63:0] write_word,

  input  logic        read_enable,
  input  logic        read_valid,
  input  logic        read_buffer,
  input  logic [6:0]  read_entry,

  output logic        address_valid,
  output logic        data_valid,
  output logic [63:0] data
);

  // --------------------------------------------------------------------------
  // Write register
  // --------------------------------------------------------------------------
  // FP32 rows are paired in one entry: the even row waits here and both
  // halves are written with the odd row.
  logic [31:0] even_word;
  logic        write_enable_q;
  logic        write_buffer_q;
  logic [6:0]  write_entry_q;
  logic [63:0] write_data_q;

  always_ff @(posedge clk) begin
    if (write_valid && !write_fp64 && !write_row[0]) begin
      even_word <= write_word[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= write_valid && (write_fp64 || write_row[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_buffer_q <= write_buffer;
      write_entry_q  <= write_fp64 ? write_row[6:0] : write_row[7:1];
      write_data_q   <= write_fp64 ? write_word : {write_word[31:0], even_word};
    end
  end

  // --------------------------------------------------------------------------
  // Address register, cycle 0
  // --------------------------------------------------------------------------
  logic       read_enable_q;
  logic       read_buffer_q;
  logic [6:0] read_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      address_valid <= 1'b0;
    end else begin
      read_enable_q <= read_enable;
      address_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_buffer_q <= read_buffer;
    read_entry_q  <= read_entry;
  end

  // --------------------------------------------------------------------------
  // Macros, buffer 0 low and buffer 1 high
  // --------------------------------------------------------------------------
  logic [1:0]  macro_write;
  logic [1:0]  macro_read;
  logic [63:0] macro_data [2];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign macro_write[m] = write_enable_q && write_buffer_q == m;
    assign macro_read[m]  = read_enable_q && read_buffer_q == m;

    irc_sram_128x64 u_sram (
      .clk     (clk),
      .ce_in   (macro_write[m] || macro_read[m]),
      .we_in   (macro_write[m]),
      .addr_in (macro_write[m] ? write_entry_q : read_entry_q),
      .wd_in   (write_data_q),
      .rd_out  (macro_data[m])
    );
  end

  // --------------------------------------------------------------------------
  // Macro access, cycle 1
  // --------------------------------------------------------------------------
  logic access_valid;
  logic access_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_buffer <= read_buffer_q;
  end

  // --------------------------------------------------------------------------
  // Read register, cycle 2
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      data <= access_buffer ? macro_data[1] : macro_data[0];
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
    (macro_write & macro_read) == 2'b00);

  a_valid_enabled : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    address_valid |-> read_enable_q);

endmodule
