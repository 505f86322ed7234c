// ============================================================================
// reset_x_tile_tb.sv : tile control outputs known after reset
// ============================================================================
`timescale 1ns/1ps

module reset_x_tile_tb;

  localparam real CLK_PERIOD   = 0.8695;
  localparam int  RESET_CYCLES = 16;
  localparam int  RUN_CYCLES   = 200;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         cmd_valid = 1'b0;
  logic [1:0]   cmd_op = 2'd1;
  logic [7:0]   cmd_panels = 8'd0;
  logic [3:0]   cmd_passes = 4'd3;
  logic [5:0]   cmd_credits = 6'd32;
  logic         pw_valid = 1'b0;
  logic         pw_kind = 1'b0;
  logic [7:0]   pw_row = 8'd0;
  logic [255:0] pw_data = {8{32'h3F80_0000}};
  logic         bc_valid = 1'b0;
  logic         bc_slot = 1'b0;
  logic [127:0] bc_data = {4{32'h3F80_0000}};
  logic         rs_credit = 1'b0;
  logic         rs_valid;
  logic [127:0] rs_data;
  logic         rs_last;
  logic         rs_vreq;
  logic [7:0]   rs_vreq_tag;
  logic         rs_buf_free;
  logic         rs_done;
  logic [62:0]  rs_norm;
  logic [3:0]   rs_flags;

  always #(CLK_PERIOD / 2) clk = ~clk;

  irc_tile dut (.*);

  // --------------------------------------------------------------------------
  // Sampling
  // --------------------------------------------------------------------------
  int unknown_count = 0;
  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking && $isunknown({rs_valid, rs_last, rs_vreq, rs_buf_free, rs_done, scan_out})) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $display("%0t: unknown tile output rs_valid=%b rs_last=%b rs_vreq=%b rs_buf_free=%b rs_done=%b scan_out=%b",
                 $realtime, rs_valid, rs_last, rs_vreq, rs_buf_free, rs_done, scan_out);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reset and run
  // --------------------------------------------------------------------------
  initial begin
    repeat (RESET_CYCLES - 1) @(posedge clk);
    checking = 1'b1;
    @(posedge clk);
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    $display("reset_x_tile: %0d unknown samples", unknown_count);
    if (unknown_count != 0) begin
      $error("%0d samples of a control output were unknown after reset", unknown_count);
    end
    $finish;
  end

endmodule
