// ============================================================================
// reset_x_tb.sv : cluster control outputs known after reset
// ============================================================================
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD      = 0.8695;
  localparam real RING_CLK_PERIOD = 4.0;
  localparam int  RESET_CYCLES    = 40;
  localparam int  RUN_CYCLES      = 200;
  localparam int  RING_RUN_CYCLES = 40;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         pnl_valid = 1'b0;
  logic         pnl_last = 1'b0;
  logic [255:0] pnl_data = {8{32'h3F80_0000}};
  logic         pnl_ready;
  logic         res_valid;
  logic         res_last;
  logic [127:0] res_data;
  logic [3:0]   res_keep;
  logic         res_ready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_sof = 1'b0;
  logic [15:0]  ring_in_data = 16'h0000;
  logic         ring_out_valid;
  logic         ring_out_sof;
  logic [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_CLK_PERIOD / 2) ring_clk = ~ring_clk;

  irc_cluster dut (.*);

  // --------------------------------------------------------------------------
  // Sampling
  // --------------------------------------------------------------------------
  // Outputs are sampled on the falling edge of their own clock, from the last
  // cycle of reset on.
  int  unknown_count = 0;
  bit  core_checking = 1'b0;
  bit  ring_checking = 1'b0;

  always @(negedge clk) begin
    if (core_checking && $isunknown({pnl_ready, res_valid, res_last, res_keep})) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $display("%0t: unknown core output pnl_ready=%b res_valid=%b res_last=%b res_keep=%b",
                 $realtime, pnl_ready, res_valid, res_last, res_keep);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking && $isunknown({ring_out_valid, ring_out_sof})) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $display("%0t: unknown ring output ring_out_valid=%b ring_out_sof=%b",
                 $realtime, ring_out_valid, ring_out_sof);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reset and run
  // --------------------------------------------------------------------------
  initial begin
    repeat (RESET_CYCLES - 1) @(posedge clk);
    core_checking = 1'b1;
    @(negedge ring_clk);
    ring_checking = 1'b1;

    @(posedge clk);
    rst_n = 1'b1;
    @(posedge ring_clk);
    ring_rst_n = 1'b1;

    repeat (RING_RUN_CYCLES) @(posedge ring_clk);
    repeat (RUN_CYCLES) @(posedge clk);

    $display("reset_x_cluster: %0d unknown samples", unknown_count);
    if (unknown_count != 0) begin
      $error("%0d samples of a control output were unknown after reset", unknown_count);
    end
    $finish;
  end

endmodule
