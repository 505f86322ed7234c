// ============================================================================
// tb_top_smoke.sv : cluster top smoke test over ring and streams
// ============================================================================
`timescale 1ps / 1ps

module tb_top_smoke;

  import irc_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks and DUT
  // --------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         pnl_valid = 1'b0;
  logic         pnl_last = 1'b0;
  logic [255:0] pnl_data = '0;
  logic         pnl_ready;
  logic         res_valid;
  logic         res_last;
  logic [127:0] res_data;
  logic [3:0]   res_keep;
  logic         res_ready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_sof = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_sof;
  logic [15:0]  ring_out_data;
  logic [35:0]  scan_out;

  always #435 clk = !clk;
  always #2000 ring_clk = !ring_clk;

  irc_cluster u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pnl_valid      (pnl_valid),
    .pnl_last       (pnl_last),
    .pnl_data       (pnl_data),
    .pnl_ready      (pnl_ready),
    .res_valid      (res_valid),
    .res_last       (res_last),
    .res_data       (res_data),
    .res_keep       (res_keep),
    .res_ready      (res_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (36'd0),
    .scan_out       (scan_out)
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("FAIL %s", what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Ring access
  // --------------------------------------------------------------------------
  int ring_cycles;

  // Inputs change and outputs are sampled at the falling edges
  task automatic ring_send(input logic [15:0] flit, input logic sof);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_sof   = sof;
    ring_in_data  = flit;
  endtask

  task automatic ring_idle();
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_sof   = 1'b0;
  endtask

  task automatic ring_access(input logic write, input logic [6:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output logic err);
    logic [15:0] flits [3];
    int          count;
    ring_send({1'b0, write, 1'b0, 6'd0, addr}, 1'b1);
    ring_send(wdata[31:16], 1'b0);
    ring_send(wdata[15:0], 1'b0);
    ring_idle();
    count = 0;
    ring_cycles = 0;
    while (count < 3) begin
      @(negedge ring_clk);
      ring_cycles++;
      if (ring_cycles > 200) begin
        $fatal(1, "no ring response for address %h", addr);
      end
      if (ring_out_valid) begin
        check(ring_out_sof == (count == 0), "response sof");
        flits[count] = ring_out_data;
        count++;
      end
    end
    check(flits[0][15] && flits[0][14] == write && flits[0][12:0] == {6'd0, addr}, "response header");
    err   = flits[0][13];
    rdata = {flits[1], flits[2]};
  endtask

  task automatic reg_write(input logic [6:0] addr, input logic [31:0] wdata, input logic expect_err);
    logic [31:0] rdata;
    logic        err;
    ring_access(1'b1, addr, wdata, rdata, err);
    check(err == expect_err, $sformatf("write %h err %0d", addr, err));
    check(rdata == wdata, "write response data");
  endtask

  task automatic reg_read(input logic [6:0] addr, output logic [31:0] rdata);
    logic err;
    ring_access(1'b0, addr, 32'd0, rdata, err);
    check(!err, $sformatf("read %h err", addr));
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > 400) begin
        $fatal(1, "operation never ended");
      end
    end while (status[0]);
  endtask

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------
  task automatic send_beat(input logic [255:0] data, input logic last);
    @(negedge clk);
    pnl_valid = 1'b1;
    pnl_data  = data;
    pnl_last  = last;
    while (!pnl_ready) begin
      @(negedge clk);
    end
  endtask

  task automatic stream_idle();
    @(negedge clk);
    pnl_valid = 1'b0;
    pnl_last  = 1'b0;
  endtask

  function automatic logic [63:0] x_value(input int g);
    return $realtobits(1.0 + 0.25 * g);
  endfunction

  function automatic logic [31:0] to_f32(input logic [63:0] d);
    return {d[63], 8'(d[62:52] - 11'd896), d[51:29]};
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic [31:0] value;
  logic        err;
  logic [63:0] x_now [16];
  int          lane_count [4];
  int          first_forward;

  initial begin
    repeat (4) @(negedge ring_clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    check(!pnl_ready && !res_valid, "stream ports idle after reset");

    // Register path
    reg_read(REG_ID, value);
    check(value == ID_VALUE, "ID");
    reg_write(REG_PANEL_CFG, 32'hffff_ffff, 1'b0);
    reg_read(REG_PANEL_CFG, value);
    $display("core register access: %0d ring_clk cycles from last request flit to last response flit", ring_cycles);
    check(value == 32'h03f8_1fff, $sformatf("PANEL_CFG read back %h", value));
    reg_write(REG_STATUS, 32'd1, 1'b1);
    ring_access(1'b0, 7'h20, 32'd0, value, err);
    check(err, "unmapped address");
    reg_write(REG_OP, 32'd7, 1'b1);

    // Forwarding with one hop less
    fork
      begin
        ring_send({1'b0, 1'b0, 1'b0, 6'd2, 7'h11}, 1'b1);
        ring_send(16'h1234, 1'b0);
        ring_send(16'h5678, 1'b0);
        ring_idle();
      end
      begin
        first_forward = 0;
        while (!(ring_out_valid && ring_out_sof)) begin
          @(negedge ring_clk);
          first_forward++;
        end
        check(ring_out_data == {1'b0, 1'b0, 1'b0, 6'd1, 7'h11}, "forwarded header");
        check(first_forward == 2, $sformatf("forwarding latency %0d", first_forward));
      end
    join
    repeat (4) @(negedge ring_clk);

    // LOAD x[0..15]
    reg_write(REG_LOAD_CFG, 32'h0000_0300, 1'b0);
    reg_write(REG_OP, {29'd0, OP_LOAD}, 1'b0);
    for (int n = 0; n < 4; n++) begin
      send_beat({x_value(4*n+3), x_value(4*n+2), x_value(4*n+1), x_value(4*n)}, n == 3);
    end
    stream_idle();
    wait_idle();
    reg_read(REG_STATUS, value);
    check(value == 32'd0, $sformatf("STATUS after LOAD %h", value));
    for (int g = 0; g < 16; g++) begin
      x_now[g] = x_value(g);
    end

    // UPDATE x[8..15] += 0.5
    reg_write(REG_LOAD_CFG, 32'h0008_0100, 1'b0);
    reg_write(REG_OP, {29'd0, OP_UPDATE}, 1'b0);
    for (int n = 0; n < 2; n++) begin
      send_beat({4{$realtobits(0.5)}}, n == 1);
    end
    stream_idle();
    wait_idle();
    reg_read(REG_STATUS, value);
    check(value == 32'd0, $sformatf("STATUS after UPDATE %h", value));
    for (int g = 8; g < 16; g++) begin
      x_now[g] = $realtobits($bitstoreal(x_now[g]) + 0.5);
    end

    // PANEL32 over one panel per tile, vector x[8..15]
    reg_write(REG_PANEL_CFG, 32'h0008_0000, 1'b0);
    reg_write(REG_OP, {29'd0, OP_PANEL32}, 1'b0);
    for (int l = 0; l < 4; l++) begin
      lane_count[l] = 0;
    end
    fork
      begin
        for (int n = 0; n < 1024; n++) begin
          send_beat({8{32'(n)}}, n == 1023);
        end
        stream_idle();
      end
      begin
        logic done;
        done = 1'b0;
        while (!done) begin
          @(negedge clk);
          res_ready = ($urandom_range(0, 3) != 0);
          if (res_valid && res_ready) begin
            for (int l = 0; l < 4; l++) begin
              if (res_keep[l]) begin
                check(res_data[32*l +: 32] == to_f32(x_now[8 + lane_count[l] % 8]),
                      $sformatf("lane %0d result %0d", l, lane_count[l]));
                lane_count[l]++;
              end
            end
            done = res_last;
            check(res_last == (lane_count[0] == 256 && lane_count[1] == 256 &&
                               lane_count[2] == 256 && lane_count[3] == 256), "res_last");
          end
        end
        @(negedge clk);
        res_ready = 1'b0;
      end
    join
    wait_idle();
    reg_read(REG_STATUS, value);
    check(value == 32'd0, $sformatf("STATUS after PANEL32 %h", value));

    // Framing: pnl_last early on a two-beat load
    reg_write(REG_LOAD_CFG, 32'h0010_0101, 1'b0);
    reg_write(REG_OP, {29'd0, OP_LOAD}, 1'b0);
    send_beat('0, 1'b1);
    send_beat('0, 1'b1);
    stream_idle();
    wait_idle();
    reg_read(REG_STATUS, value);
    check(value == 32'h4, $sformatf("STATUS framing %h", value));

    if (errors == 0) begin
      $display("PASS tb_top_smoke");
    end else begin
      $fatal(1, "tb_top_smoke: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400ms;
    $fatal(1, "timeout");
  end

endmodule
