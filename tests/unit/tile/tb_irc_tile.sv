// ============================================================================
// tb_irc_tile.sv : tile smoke test, FP32 passes and a residual
// ============================================================================
`timescale 1ns / 1ps

module tb_irc_tile;
  import irc_pkg::*;

  // --------------------------------------------------------------------------
  // Clock, reset and ports
  // --------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         cmd_valid;
  logic [1:0]   cmd_op;
  logic [7:0]   cmd_panels;
  logic [3:0]   cmd_passes;
  logic [5:0]   cmd_credits;
  logic         pw_valid;
  logic         pw_kind;
  logic [7:0]   pw_row;
  logic [255:0] pw_data;
  logic         bc_valid;
  logic         bc_slot;
  logic [127:0] bc_data;
  logic         rs_credit;
  logic         rs_valid;
  logic [127:0] rs_data;
  logic         rs_last;
  logic         rs_vreq;
  logic [7:0]   rs_vreq_tag;
  logic         rs_buf_free;
  logic         rs_done;
  logic [62:0]  rs_norm;
  logic [3:0]   rs_flags;

  always #0.5 clk = ~clk;

  irc_tile dut (.*);

  // --------------------------------------------------------------------------
  // Number formats
  // --------------------------------------------------------------------------
  function automatic logic [63:0] f64(int value);
    return $realtobits(real'(value));
  endfunction

  function automatic logic [31:0] f32(int value);
    logic [63:0] d;
    d = $realtobits(real'(value));
    if (d[62:52] == 11'd0) return {d[63], 31'd0};
    return {d[63], 8'(d[62:52] - 11'd896), d[51:29]};
  endfunction

  // Small integers keep every sum exact.
  function automatic int panel32(int panel, int row, int k);
    return ((row * 3 + k * 5 + panel * 7) % 9) - 4;
  endfunction

  function automatic int vector32(int pass, int k);
    return ((k + 2 * pass) % 5) - 2;
  endfunction

  function automatic int matrix(int row, int column);
    return ((row + 2 * column) % 7) - 3;
  endfunction

  function automatic int xvalue(int column);
    return (column % 3) - 1;
  endfunction

  function automatic int bvalue(int row);
    return (row % 13) - 6;
  endfunction

  // --------------------------------------------------------------------------
  // Cycle counter and errors
  // --------------------------------------------------------------------------
  int cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Control outputs must be known from two cycles after reset on.
  always @(posedge clk) begin
    if (rst_n && cycle > 12 && $isunknown({rs_valid, rs_last, rs_vreq, rs_buf_free, rs_done,
                                           rs_norm, rs_flags, scan_out})) begin
      errors++;
      $error("unknown control output at cycle %0d", cycle);
    end
  end

  // --------------------------------------------------------------------------
  // Vector service, as the broadcast answers requests
  // --------------------------------------------------------------------------
  int  vector_queue [$];
  bit  fp64_run;
  int  service_delay = 9;

  always @(posedge clk) begin
    if (rs_vreq) vector_queue.push_back(int'(rs_vreq_tag));
  end

  initial begin
    bc_valid = 1'b0;
    bc_slot  = 1'b0;
    bc_data  = '0;
    forever begin
      @(negedge clk);
      if (vector_queue.size() != 0) begin
        int tag;
        tag = vector_queue.pop_front();
        repeat (service_delay) @(negedge clk);
        for (int slot = 0; slot < 2; slot++) begin
          bc_valid = 1'b1;
          bc_slot  = slot[0];
          for (int w = 0; w < 4; w++) begin
            if (fp64_run) begin
              if (w < 2) bc_data[64*w +: 64] = f64(xvalue(4 * tag + 2 * slot + w));
            end else begin
              bc_data[32*w +: 32] = f32(vector32(tag, 4 * slot + w));
            end
          end
          @(negedge clk);
        end
        bc_valid = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credits, returned after a delay with occasional holds
  // --------------------------------------------------------------------------
  int credit_delay = 4;
  bit credit_hold = 1'b0;
  int credit_due [$];

  always @(posedge clk) begin
    if (rs_valid) credit_due.push_back(cycle + credit_delay);
  end

  always @(negedge clk) begin
    rs_credit = 1'b0;
    if (!credit_hold && credit_due.size() != 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      rs_credit = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Panel buffers in use
  // --------------------------------------------------------------------------
  int buffers_in_use = 0;
  int buffers_freed = 0;

  always @(posedge clk) begin
    if (rs_buf_free) begin
      buffers_in_use <= buffers_in_use - 1;
      buffers_freed  <= buffers_freed + 1;
    end
  end

  task automatic wait_buffer();
    while (buffers_in_use >= 2) @(negedge clk);
    buffers_in_use = buffers_in_use + 1;
  endtask

  // --------------------------------------------------------------------------
  // Stimulus tasks
  // --------------------------------------------------------------------------
  int first_beat_cycle;

  task automatic start(logic [1:0] op, int panels, int passes, int credits);
    cmd_op      = op;
    cmd_panels  = 8'(panels - 1);
    cmd_passes  = 4'(passes - 1);
    cmd_credits = 6'(credits);
    cmd_valid   = 1'b1;
    @(negedge clk);
    cmd_valid   = 1'b0;
  endtask

  task automatic send_panel32(int panel);
    wait_buffer();
    for (int row = 0; row < 256; row++) begin
      pw_valid = 1'b1;
      pw_kind  = 1'b0;
      pw_row   = 8'(row);
      for (int k = 0; k < 8; k++) pw_data[32*k +: 32] = f32(panel32(panel, row, k));
      if (panel == 0 && row == 0) first_beat_cycle = cycle;
      @(negedge clk);
    end
    pw_valid = 1'b0;
  endtask

  task automatic send_panel64(int panel);
    wait_buffer();
    for (int row = 0; row < 256; row++) begin
      pw_valid = 1'b1;
      pw_kind  = 1'b0;
      pw_row   = 8'(row);
      for (int c = 0; c < 4; c++) pw_data[64*c +: 64] = f64(matrix(row, 4 * panel + c));
      if (panel == 0 && row == 0) first_beat_cycle = cycle;
      @(negedge clk);
    end
    pw_valid = 1'b0;
  endtask

  task automatic send_bcopy();
    for (int row = 0; row < 256; row += 4) begin
      pw_valid = 1'b1;
      pw_kind  = 1'b1;
      pw_row   = 8'(row);
      for (int w = 0; w < 4; w++) pw_data[64*w +: 64] = f64(bvalue(row + w));
      @(negedge clk);
      pw_valid = 1'b0;
      @(negedge clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Result checking
  // --------------------------------------------------------------------------
  int  expected_fp32 [$];
  int  expected_fp64 [$];
  int  results = 0;
  int  first_result_cycle = -1;
  int  last_result_cycle = 0;
  int  result_gaps = 0;
  bit  saw_last = 1'b0;
  bit  saw_done = 1'b0;

  always @(posedge clk) begin
    if (rs_valid) begin
      if (first_result_cycle < 0) first_result_cycle = cycle;
      else if (cycle != last_result_cycle + 1) result_gaps++;
      last_result_cycle = cycle;
      results++;
      if (fp64_run) begin
        int row;
        row = expected_fp64.size() == 0 ? -1 : expected_fp64.pop_front();
        if (rs_data[63:0] !== f64(residual(row)) || rs_data[127:64] !== f64(residual(row + 128))) begin
          errors++;
          $error("residual beat %0d: got %h %h", row, rs_data[127:64], rs_data[63:0]);
        end
        if (rs_last !== (expected_fp64.size() == 0)) begin
          errors++;
          $error("residual beat %0d: rs_last %b", row, rs_last);
        end
      end else begin
        int value;
        value = expected_fp32.size() == 0 ? 9999 : expected_fp32.pop_front();
        if (rs_data[31:0] !== f32(value)) begin
          errors++;
          $error("panel result %0d: got %h expected %h", results, rs_data[31:0], f32(value));
        end
        if (rs_last !== (expected_fp32.size() == 0)) begin
          errors++;
          $error("panel result %0d: rs_last %b", results, rs_last);
        end
      end
      if (rs_last) saw_last = 1'b1;
    end
    if (rs_done) saw_done = 1'b1;
  end

  int resid_panels = 2;

  function automatic int residual(int row);
    int r;
    r = bvalue(row);
    for (int j = 0; j < 4 * resid_panels; j++) r -= matrix(row, j) * xvalue(j);
    return r;
  endfunction

  function automatic int abs_int(int value);
    return value < 0 ? -value : value;
  endfunction

  task automatic wait_done(int limit);
    int waited;
    waited = 0;
    while (!saw_done && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!saw_done) begin
      errors++;
      $error("rs_done not seen within %0d cycles", limit);
    end
  endtask

  task automatic clear_run();
    results = 0;
    first_result_cycle = -1;
    result_gaps = 0;
    saw_last = 1'b0;
    saw_done = 1'b0;
    buffers_freed = 0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    rst_n       = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    cmd_valid   = 1'b0;
    cmd_op      = 2'd1;
    cmd_panels  = '0;
    cmd_passes  = '0;
    cmd_credits = '0;
    pw_valid    = 1'b0;
    pw_kind     = 1'b0;
    pw_row      = '0;
    pw_data     = '0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // FP32: three panels of two passes, the stream never idle
    fp64_run = 1'b0;
    for (int panel = 0; panel < 3; panel++)
      for (int pass = 0; pass < 2; pass++)
        for (int row = 0; row < 256; row++) begin
          int sum;
          sum = 0;
          for (int k = 0; k < 8; k++) sum += panel32(panel, row, k) * vector32(pass, k);
          expected_fp32.push_back(sum);
        end
    clear_run();
    start(2'd1, 3, 2, CREDITS_PANEL32);
    for (int panel = 0; panel < 3; panel++) send_panel32(panel);
    wait_done(4000);
    $display("PANEL32: %0d results, first beat to first result %0d cycles, %0d gaps after the first result, %0d buffers freed",
             results, first_result_cycle - first_beat_cycle, result_gaps, buffers_freed);
    if (results != 1536 || result_gaps != 0 || !saw_last || buffers_freed != 3 || expected_fp32.size() != 0) begin
      errors++;
      $error("PANEL32 run incomplete or with bubbles");
    end
    repeat (20) @(negedge clk);

    // FP64: b copy, then two panels with a gap between them and tight credits
    send_bcopy();
    repeat (4) @(negedge clk);
    fp64_run      = 1'b1;
    resid_panels  = 2;
    credit_delay  = 13;
    for (int i = 0; i < 128; i++) expected_fp64.push_back(i);
    clear_run();
    start(2'd2, 2, 1, CREDITS_RESID);
    send_panel64(0);
    repeat (301) @(negedge clk);
    send_panel64(1);
    fork
      begin
        repeat (40) @(negedge clk);
        credit_hold = 1'b1;
        repeat (3) @(negedge clk);
        credit_hold = 1'b0;
      end
      wait_done(4000);
    join
    $display("RESID: %0d beats, first beat to first result %0d cycles, norm %0d, flags %b",
             results, first_result_cycle - first_beat_cycle, int'($bitstoreal({1'b0, rs_norm})), rs_flags);
    begin
      int norm;
      norm = 0;
      for (int row = 0; row < 256; row++) if (abs_int(residual(row)) > norm) norm = abs_int(residual(row));
      if ({1'b0, rs_norm} !== f64(norm)) begin
        errors++;
        $error("norm %h, expected %h", rs_norm, f64(norm));
      end
    end
    if (results != 128 || !saw_last || buffers_freed != 2 || rs_flags !== 4'b0000) begin
      errors++;
      $error("RESID run incomplete");
    end
    repeat (20) @(negedge clk);

    // FP64: one panel, so the first and last columns share it
    resid_panels = 1;
    credit_delay = 4;
    for (int i = 0; i < 128; i++) expected_fp64.push_back(i);
    clear_run();
    start(2'd2, 1, 1, CREDITS_RESID);
    send_panel64(0);
    wait_done(4000);
    $display("RESID one panel: %0d beats, first beat to first result %0d cycles", results, first_result_cycle - first_beat_cycle);
    if (results != 128 || !saw_last || buffers_freed != 1) begin
      errors++;
      $error("RESID one-panel run incomplete");
    end

    repeat (10) @(negedge clk);
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "FAIL: time-out");
  end

endmodule
