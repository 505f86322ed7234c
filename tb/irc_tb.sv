// ============================================================================
// irc_tb.sv : cluster testbench
// ============================================================================
`timescale 1ns/1ps

module irc_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // The ring clock is slightly off 4 ns and starts at an odd phase, so its
  // edges never meet the core clock's edges.
  localparam real RING_HALF_NS  = 2.007;
  localparam real RING_PHASE_NS = 1.234;

  real         period_ns;
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic [63:0] cycle = 0;
  logic [31:0] ring_cycle = 0;

  // A stopped core clock parks low
  logic clk_run = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8695;
    forever begin
      #(period_ns / 2.0);
      if (clk_run || clk)
        clk = ~clk;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // Both resets start high and fall 10 ps later, so the falling edge clears
  // the synchronizers before the first edge of either clock. Their start
  // state is random in gate-level runs.
  initial #0.01 {rst_n, ring_rst_n} = 2'b00;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         pnl_valid;
  logic         pnl_last;
  logic [255:0] pnl_data;
  logic         pnl_ready;
  logic         res_valid;
  logic         res_last;
  logic [127:0] res_data;
  logic [3:0]   res_keep;
  logic         res_ready;
  logic         test_mode = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_sof = 1'b0;
  logic [15:0]  ring_in_data = 16'h0;
  logic         ring_out_valid;
  logic         ring_out_sof;
  logic [15:0]  ring_out_data;
  logic [35:0]  scan_out;

  irc_cluster dut (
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
    .test_mode      (test_mode),
    .scan_in        (36'h0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Stream driver and result checker
  // ==========================================================================

  logic         stream_start = 1'b0;
  logic         stream_probe = 1'b0;
  logic         stream_abort = 1'b1;
  logic [31:0]  stream_base = 0;
  logic [31:0]  stream_count = 0;
  logic [31:0]  stream_last = 0;
  logic [31:0]  gap_period = 0;
  logic [31:0]  gap_lengths = 0;
  logic         stream_busy;
  logic [31:0]  stream_accepted;
  logic [63:0]  stream_first;
  logic [63:0]  stream_final;
  int           stream_errors;

  irc_tb_stream u_stream (
    .clk         (clk),
    .cycle       (cycle),
    .start       (stream_start),
    .probe       (stream_probe),
    .abort       (stream_abort),
    .base        (stream_base),
    .count       (stream_count),
    .last_index  (stream_last),
    .gap_period  (gap_period),
    .gap_lengths (gap_lengths),
    .pnl_ready   (pnl_ready),
    .pnl_valid   (pnl_valid),
    .pnl_last    (pnl_last),
    .pnl_data    (pnl_data),
    .busy        (stream_busy),
    .accepted    (stream_accepted),
    .first_cycle (stream_first),
    .last_cycle  (stream_final),
    .errors      (stream_errors)
  );

  logic         check_x = 1'b0;
  logic         expect_arm = 1'b0;
  logic         expect_abort = 1'b1;
  logic [31:0]  expect_base = 0;
  logic [31:0]  expect_count = 0;
  logic         expect_wide = 1'b0;
  logic [1:0]   ready_mode = 2'd0;
  logic [31:0]  ready_arg = 0;
  logic         hold_push = 1'b0;
  logic [31:0]  hold_after = 0;
  logic [31:0]  hold_cycles = 0;
  logic         expect_armed;
  logic         expect_done;
  logic [31:0]  result_beats;
  logic [63:0]  first_full_cycle;
  logic [63:0]  last_full_cycle;
  logic [63:0]  window_results;
  logic [63:0]  last_beat_cycle;
  int           result_errors;

  irc_tb_results u_results (
    .clk              (clk),
    .cycle            (cycle),
    .check_x          (check_x),
    .arm              (expect_arm),
    .abort            (expect_abort),
    .base             (expect_base),
    .count            (expect_count),
    .wide             (expect_wide),
    .ready_mode       (ready_mode),
    .ready_arg        (ready_arg),
    .hold_push        (hold_push),
    .hold_after       (hold_after),
    .hold_cycles      (hold_cycles),
    .res_valid        (res_valid),
    .res_last         (res_last),
    .res_data         (res_data),
    .res_keep         (res_keep),
    .res_ready        (res_ready),
    .armed            (expect_armed),
    .done             (expect_done),
    .beats            (result_beats),
    .first_full_cycle (first_full_cycle),
    .last_full_cycle  (last_full_cycle),
    .window_results   (window_results),
    .last_beat_cycle  (last_beat_cycle),
    .errors           (result_errors)
  );

  // ==========================================================================
  // Error count and watchdog
  // ==========================================================================

  int          errors = 0;
  logic [63:0] watchdog_cycles = 64'd200000;
  logic [63:0] start_cycle = 0;
  string       test_name;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("[%0d] FAIL: %s", cycle, text);
  endtask

  task automatic finish_run;
    int total;

    total = errors + stream_errors + result_errors;
    $display("FIGURE cycles %0d", cycle - start_cycle);
    $display("%s: %0d errors (bench %0d, stream %0d, results %0d)", test_name, total, errors,
             stream_errors, result_errors);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("[%0d] FAIL: watchdog expired after %0d cycles", cycle, watchdog_cycles);
      errors++;
      finish_run();
    end
    if (errors + stream_errors + result_errors > 60) begin
      $display("[%0d] too many errors, stopping", cycle);
      finish_run();
    end
  end

  // ==========================================================================
  // Reset behaviour of the stream ports
  // ==========================================================================

  // Outputs are registered behind a synchronous reset, so they are judged
  // from the second core edge of a reset on.
  logic [1:0] reset_edges = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (reset_edges != 2'd3)
        reset_edges <= reset_edges + 1;
      if (reset_edges >= 2'd2 && (pnl_ready !== 1'b0 || res_valid !== 1'b0))
        fail($sformatf("pnl_ready %b, res_valid %b during core reset", pnl_ready, res_valid));
    end else begin
      reset_edges <= 0;
      if (check_x && $isunknown(pnl_ready))
        fail("pnl_ready unknown");
    end
  end

  // ==========================================================================
  // Quiet streams between operations
  // ==========================================================================

  // From an operation's final panel beat, and from its last result beat,
  // until the next OP write, no beat can be taken or sent.
  logic ready_quiet = 1'b0;
  logic results_quiet = 1'b0;
  logic stream_was_busy = 1'b0;
  logic expect_was_done = 1'b0;

  always @(posedge clk) begin
    stream_was_busy <= stream_busy;
    expect_was_done <= expect_done;
    if (stream_was_busy && !stream_busy && !stream_probe && !stream_abort && stream_accepted == stream_count)
      ready_quiet <= 1'b1;
    if (!expect_was_done && expect_done && !expect_abort)
      results_quiet <= 1'b1;
    if (rst_n === 1'b1 && ready_quiet && pnl_ready !== 1'b0)
      fail("pnl_ready high with no operation wanting a beat");
    if (rst_n === 1'b1 && results_quiet && res_valid !== 1'b0)
      fail("res_valid high with nothing queued");
  end

  task automatic operation_write(input logic [15:0] head);
    if (head == 16'h4010) begin
      ready_quiet   = 1'b0;
      results_quiet = 1'b0;
    end
  endtask

  // ==========================================================================
  // Ring driver and monitor
  // ==========================================================================

  localparam logic [2:0] RING_IDLE       = 3'd0;
  localparam logic [2:0] RING_FLIT       = 3'd1;
  localparam logic [2:0] RING_RESET_ON   = 3'd2;
  localparam logic [2:0] RING_RESET_OFF  = 3'd3;
  localparam logic [2:0] CORE_RESET_OFF  = 3'd4;
  localparam logic [2:0] CORE_RESET_ON   = 3'd5;

  logic [19:0] ring_queue [$];
  logic [19:0] ring_hold_queue [$];
  logic [48:0] ring_out_queue [$];
  logic        ring_reset_seen = 1'b0;
  logic        ring_reset_done = 1'b0;
  logic [31:0] ring_out_stamp = 0;

  always @(posedge ring_clk) begin
    logic [19:0] entry;

    ring_cycle <= ring_cycle + 1;
    ring_in_valid <= 1'b0;

    // Held flits go out right after a response header appears
    if (ring_hold_queue.size() != 0 && ring_out_valid === 1'b1 && ring_out_sof === 1'b1 &&
        ring_out_data[15] === 1'b1) begin
      for (int i = ring_hold_queue.size() - 1; i >= 0; i--)
        ring_queue.push_front(ring_hold_queue[i]);
      ring_hold_queue.delete();
    end

    if (ring_queue.size() != 0) begin
      entry = ring_queue.pop_front();
      case (entry[19:17])
        RING_FLIT: begin
          ring_in_valid <= 1'b1;
          ring_in_sof   <= entry[16];
          ring_in_data  <= entry[15:0];
        end
        RING_RESET_ON:  ring_rst_n <= 1'b0;
        RING_RESET_OFF: ring_rst_n <= 1'b1;
        CORE_RESET_OFF: rst_n <= 1'b1;
        CORE_RESET_ON:  rst_n <= 1'b0;
        default: ;
      endcase
    end
  end

  // The ring output is random until the first edge in reset has cleared it,
  // so flits are collected only from the edge after that.
  always @(posedge ring_clk) begin
    if (ring_reset_seen && ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid %b during ring reset", ring_out_valid));
    else if (check_x && $isunknown(ring_out_valid))
      fail("ring_out_valid unknown");
    else if (ring_reset_done && ring_out_valid === 1'b1)
      ring_out_queue.push_back({ring_cycle, ring_out_sof, ring_out_data});
    ring_reset_seen <= (ring_rst_n === 1'b0);
    if (ring_reset_seen)
      ring_reset_done <= 1'b1;
  end

  task automatic ring_push(input logic [2:0] kind, input logic sof, input logic [15:0] data);
    ring_queue.push_back({kind, sof, data});
  endtask

  task automatic ring_drain;
    while (ring_queue.size() != 0)
      @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  task automatic ring_idle(input int count);
    for (int i = 0; i < count; i++)
      ring_push(RING_IDLE, 1'b0, 16'h0);
    ring_drain();
  endtask

  task automatic ring_frame(input logic [15:0] head, input logic [15:0] high, input logic [15:0] low,
                            input int gap);
    operation_write(head);
    ring_push(RING_FLIT, 1'b1, head);
    for (int i = 0; i < gap; i++)
      ring_push(RING_IDLE, 1'b0, 16'h0);
    ring_push(RING_FLIT, 1'b0, high);
    for (int i = 0; i < gap; i++)
      ring_push(RING_IDLE, 1'b0, 16'h0);
    ring_push(RING_FLIT, 1'b0, low);
    ring_push(RING_IDLE, 1'b0, 16'h0);
  endtask

  // Next ring output flit
  task automatic ring_take(input int timeout, output logic found, output logic [48:0] flit);
    int waited;

    waited = 0;
    while (ring_out_queue.size() == 0 && waited < timeout) begin
      @(posedge ring_clk);
      waited++;
    end
    found = (ring_out_queue.size() != 0);
    flit  = found ? ring_out_queue.pop_front() : 49'h0;
  endtask

  // Response frame
  task automatic ring_response(input int timeout, output logic found, output logic [15:0] head,
                               output logic [31:0] data);
    logic [48:0] flit;
    logic        more;

    ring_take(timeout, found, flit);
    head = flit[15:0];
    data = 0;
    if (!found)
      return;
    if (!flit[16])
      fail($sformatf("ring response starts without sof (%h)", flit[15:0]));
    for (int i = 0; i < 2; i++) begin
      ring_take(16, more, flit);
      if (!more) begin
        fail("ring response cut short");
        return;
      end
      if (flit[16])
        fail("sof inside a ring response");
      data = {data[15:0], flit[15:0]};
    end
  endtask

  task automatic ring_access(input logic [15:0] head, input logic [31:0] wdata, input int gap,
                             output logic found, output logic [15:0] rhead, output logic [31:0] rdata);
    ring_frame(head, wdata[31:16], wdata[15:0], gap);
    ring_drain();
    ring_response(200, found, rhead, rdata);
  endtask

  // Register read that must succeed
  task automatic ring_read(input logic [6:0] addr, output logic [31:0] data);
    logic        found;
    logic [15:0] head;

    ring_access({9'h0, addr}, 32'h0, 0, found, head, data);
    if (!found)
      fail($sformatf("no response to a read of %h", addr));
    else if (head !== {9'h100, addr})
      fail($sformatf("read of %h: response header %h", addr, head));
  endtask

  // ==========================================================================
  // Script commands
  // ==========================================================================

  localparam logic [6:0] REG_OP     = 7'h10;
  localparam logic [6:0] REG_STATUS = 7'h11;

  logic [1:0] race_outcome = 0;

  task automatic clk_wait(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(input int tries);
    logic [31:0] status;

    for (int i = 0; i < tries; i++) begin
      ring_read(REG_STATUS, status);
      if (status[0] === 1'b0)
        return;
      clk_wait(64);
    end
    fail($sformatf("STATUS.busy still set after %0d reads", tries));
  endtask

  task automatic stream_run(input logic [31:0] base, input logic [31:0] count, input logic [31:0] last,
                            input logic probe);
    @(posedge clk);
    stream_abort <= 1'b0;
    stream_base  <= base;
    stream_count <= count;
    stream_last  <= last;
    stream_probe <= probe;
    stream_start <= 1'b1;
    @(posedge clk);
    stream_start <= 1'b0;
    @(posedge clk);
  endtask

  task automatic stream_wait(input int timeout);
    int waited;

    waited = 0;
    while (stream_busy && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (stream_busy)
      fail($sformatf("stream stalled at beat %0d of %0d", stream_accepted, stream_count));
  endtask

  task automatic expect_wait(input int timeout);
    int waited;

    waited = 0;
    while (!expect_done && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (!expect_done)
      fail($sformatf("results stalled after %0d beats", result_beats));
    clk_wait(40);
  endtask

  // Access with more than one allowed outcome. Bit 0 of the allow mask
  // stands for no response, bit 1 for a normal and bit 2 for an error response.
  task automatic race_access(input logic [31:0] args [10], input int mode);
    logic        found;
    logic [15:0] head;
    logic [31:0] data;
    logic [15:0] want_head;
    logic [31:0] want_mask;

    want_head = args[3][15:0];
    want_mask = {args[6][15:0], args[7][15:0]};
    operation_write(args[0][15:0]);
    ring_push(RING_FLIT, 1'b1, args[0][15:0]);
    ring_push(RING_FLIT, 1'b0, args[1][15:0]);
    if (mode == 1)
      ring_push(CORE_RESET_OFF, 1'b0, 16'h0);
    ring_push(RING_FLIT, 1'b0, args[2][15:0]);
    if (mode == 3)
      ring_push(CORE_RESET_ON, 1'b0, 16'h0);
    ring_push(RING_IDLE, 1'b0, 16'h0);
    ring_drain();

    // Core reset from the cycle after the frame's last flit
    if (mode == 3) begin
      clk_wait(args[9]);
      rst_n <= 1'b1;
    end

    // Short core reset while the access crosses into the core
    if (mode == 2) begin
      clk_wait(args[9]);
      rst_n        <= 1'b0;
      stream_abort <= 1'b1;
      expect_abort <= 1'b1;
      clk_wait(4);
      rst_n        <= 1'b1;
      stream_abort <= 1'b0;
      expect_abort <= 1'b0;
    end
    ring_response(120, found, head, data);

    if (!found) begin
      race_outcome = 0;
    end else if (head === want_head && (data & want_mask) === ({args[4][15:0], args[5][15:0]} & want_mask)) begin
      race_outcome = 1;
    end else if (head === (want_head | 16'h2000) && (!head[14] || data === {args[1][15:0], args[2][15:0]})) begin
      race_outcome = 2;
    end else begin
      race_outcome = 3;
      fail($sformatf("race access %h: response %h %h", args[0][15:0], head, data));
    end
    if (race_outcome != 3 && !args[8][race_outcome])
      fail($sformatf("race access %h: outcome %0d not allowed here", args[0][15:0], race_outcome));
    $display("[%0d] race access %h: %s", cycle, args[0][15:0],
             race_outcome == 0 ? "no response" : race_outcome == 1 ? "completed" : "error");
  endtask

  // Core reset during an OP write. A write that the core took before the
  // reset reports completion and is then wiped by the reset, so both answers
  // may leave no operation running; an error answer never leaves one.
  task automatic race_op_tail(input logic [31:0] base);
    logic [31:0] status;
    logic [31:0] value;

    ring_read(REG_STATUS, status);
    ring_read(REG_OP, value);
    if (status[0] === 1'b1) begin
      $display("[%0d] OP write took effect after the reset", cycle);
      if (race_outcome != 1)
        fail("OP write answered with an error but an operation runs");
      if (value !== 32'd3)
        fail($sformatf("OP reads %h while the load runs", value));
      stream_run(base, 1, 0, 1'b0);
      stream_wait(2000);
      wait_idle(20);
    end else begin
      $display("[%0d] no operation runs after the OP write and the reset", cycle);
      if (value !== 32'd0)
        fail($sformatf("OP reads %h with no operation run", value));
      if (status !== 32'd0)
        fail($sformatf("STATUS reads %h after the reset", status));
    end
    stream_run(base + 1, 200, 32'hFFFFFFFF, 1'b1);
    stream_wait(400);
    ring_read(REG_STATUS, status);
    if (status[0] !== 1'b0)
      fail("an operation runs after the probe; the OP write took effect twice");
  endtask

  // ==========================================================================
  // Script interpreter
  // ==========================================================================

  initial begin
    int          fd;
    string       line;
    logic [127:0] command;
    logic [31:0] args [10];
    logic        found;
    logic [15:0] head;
    logic [31:0] data;
    logic [48:0] flit;
    logic [31:0] previous_stamp;
    int          lineno;
    real         figure;
    logic [63:0] cycles;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    fd = $fopen({"tests/cases/", test_name, "/script.txt"}, "r");
    if (fd == 0) begin
      $display("cannot open the script of %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end

    // Both resets from time zero
    repeat (8) @(posedge ring_clk);
    ring_push(RING_RESET_OFF, 1'b0, 16'h0);
    ring_drain();
    @(posedge clk);
    rst_n <= 1'b1;
    stream_abort <= 1'b0;
    expect_abort <= 1'b0;
    clk_wait(8);
    check_x <= 1'b1;
    start_cycle = cycle;
    previous_stamp = 0;
    lineno = 0;

    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      lineno++;
      command = 0;
      for (int i = 0; i < 10; i++)
        args[i] = 0;
      void'($sscanf(line, "%s %h %h %h %h %h %h %h %h %h %h", command, args[0], args[1], args[2],
                       args[3], args[4], args[5], args[6], args[7], args[8], args[9]));
      // The count that $sscanf returns differs between simulators, so a
      // blank line is recognised by the command staying empty.
      if (command == 0 || line.substr(0, 0) == "#")
        continue;

      // Ring
      if (command == "acc") begin
        ring_access(args[0][15:0], {args[1][15:0], args[2][15:0]}, args[8], found, head, data);
        if (!found)
          fail($sformatf("line %0d: no response to %h", lineno, args[0][15:0]));
        else if (head !== args[3][15:0] ||
                 (data & {args[6][15:0], args[7][15:0]}) !== ({args[4][15:0], args[5][15:0]} & {args[6][15:0], args[7][15:0]}))
          fail($sformatf("line %0d: access %h %h%h: response %h %h, expected %h %h%h", lineno,
                         args[0][15:0], args[1][15:0], args[2][15:0], head, data, args[3][15:0],
                         args[4][15:0], args[5][15:0]));
      end else if (command == "rsend") begin
        ring_frame(args[0][15:0], args[1][15:0], args[2][15:0], 0);
        ring_drain();
      end else if (command == "flit") begin
        ring_push(RING_FLIT, args[0][0], args[1][15:0]);
      end else if (command == "ridle") begin
        for (int i = 0; i < args[0]; i++)
          ring_push(RING_IDLE, 1'b0, 16'h0);
      end else if (command == "rhold") begin
        ring_hold_queue.push_back({RING_FLIT, args[0][0], args[1][15:0]});
      end else if (command == "tmode") begin
        @(posedge ring_clk);
        test_mode <= args[0][0];
      end else if (command == "rrst_on") begin
        ring_push(RING_RESET_ON, 1'b0, 16'h0);
      end else if (command == "rrst_off") begin
        ring_push(RING_RESET_OFF, 1'b0, 16'h0);
      end else if (command == "rsync") begin
        ring_drain();
      end else if (command == "rflush") begin
        ring_out_queue.delete();
      end else if (command == "rout") begin
        ring_take(200, found, flit);
        if (!found)
          fail($sformatf("line %0d: no ring output, expected %b %h", lineno, args[0][0], args[1][15:0]));
        else if (flit[16] !== args[0][0] || flit[15:0] !== args[1][15:0])
          fail($sformatf("line %0d: ring output %b %h, expected %b %h", lineno, flit[16], flit[15:0],
                         args[0][0], args[1][15:0]));
        else if (args[2] != 0 && flit[48:17] - previous_stamp != args[2])
          fail($sformatf("line %0d: ring output %0d cycles after the previous flit, expected %0d", lineno,
                         flit[48:17] - previous_stamp, args[2]));
        previous_stamp = flit[48:17];
      end else if (command == "rquiet") begin
        ring_idle(args[0]);
        if (ring_out_queue.size() != 0) begin
          flit = ring_out_queue[0];
          fail($sformatf("line %0d: %0d unexpected ring flits (first %b %h)", lineno,
                         ring_out_queue.size(), flit[16], flit[15:0]));
          ring_out_queue.delete();
        end
      end else if (command == "racc") begin
        race_access(args, 0);
      end else if (command == "racc_pulse") begin
        race_access(args, 2);
      end else if (command == "racc_hold") begin
        race_access(args, 3);
      end else if (command == "racc_crst") begin
        @(posedge clk);
        stream_abort <= 1'b0;
        expect_abort <= 1'b0;
        race_access(args, 1);
      end else if (command == "rchk" || command == "reither") begin
        ring_read(args[0][6:0], data);
        if (command == "rchk" && (data & args[3]) !== ((race_outcome == 1 ? args[1] : args[2]) & args[3]))
          fail($sformatf("line %0d: register %h reads %h after race outcome %0d", lineno, args[0][6:0],
                         data, race_outcome));
        if (command == "reither" && (data & args[3]) !== (args[1] & args[3]) &&
            (data & args[3]) !== (args[2] & args[3]))
          fail($sformatf("line %0d: register %h reads %h, expected %h or %h", lineno, args[0][6:0], data,
                         args[1], args[2]));
      end else if (command == "race_op_tail") begin
        race_op_tail(args[0]);

      // Core reset
      end else if (command == "crst_on") begin
        @(posedge clk);
        rst_n        <= 1'b0;
        stream_abort <= 1'b1;
        expect_abort <= 1'b1;
        @(posedge clk);
      end else if (command == "crst_off") begin
        @(posedge clk);
        stream_abort <= 1'b0;
        expect_abort <= 1'b0;
        if (args[1] != 0) begin
          stream_base  <= args[0];
          stream_count <= args[1];
          stream_last  <= 32'hFFFFFFFF;
          stream_probe <= 1'b1;
          stream_start <= 1'b1;
        end
        @(posedge clk);
        rst_n        <= 1'b1;
        stream_start <= 1'b0;
        @(posedge clk);
        if (args[1] != 0)
          stream_wait(args[1] + 10);
      end else if (command == "cwait") begin
        clk_wait(args[0]);
      end else if (command == "cstop") begin
        clk_wait(args[0]);
        clk_run = 1'b0;
      end else if (command == "crun") begin
        clk_run = 1'b1;
        @(posedge clk);

      // Streams
      end else if (command == "gaps") begin
        gap_period  <= args[0];
        gap_lengths <= args[1];
        @(posedge clk);
      end else if (command == "stream") begin
        stream_run(args[0], args[1], args[2], 1'b0);
      end else if (command == "probe") begin
        stream_run(args[0], args[1], 32'hFFFFFFFF, 1'b1);
        stream_wait(args[1] + 10);
      end else if (command == "swait") begin
        stream_wait(args[0]);
      end else if (command == "expect") begin
        @(posedge clk);
        expect_base  <= args[0];
        expect_count <= args[1];
        expect_wide  <= args[2][0];
        expect_arm   <= 1'b1;
        @(posedge clk);
        expect_arm   <= 1'b0;
        @(posedge clk);
      end else if (command == "ewait") begin
        expect_wait(args[0]);
      end else if (command == "ready") begin
        @(posedge clk);
        ready_mode <= args[0][1:0];
        ready_arg  <= args[1];
      end else if (command == "rlow") begin
        @(posedge clk);
        hold_after  <= args[0];
        hold_cycles <= args[1];
        hold_push   <= 1'b1;
        @(posedge clk);
        hold_push   <= 1'b0;
      end else if (command == "idle") begin
        wait_idle(args[0]);

      // Figures
      end else if (command == "fig_fp32") begin
        figure = 8.0 * window_results / (last_full_cycle - first_full_cycle + 1);
        $display("FIGURE fp32_products_per_cycle %0.3f", figure);
        $display("fp32 window: %0d results in cycles %0d to %0d", window_results, first_full_cycle,
                 last_full_cycle);
        if (first_full_cycle == 0 || figure < 32.0)
          fail($sformatf("FP32 products per cycle %0.3f below 32", figure));
      end else if (command == "fig_fp64") begin
        figure = 1024.0 * args[0] / (last_beat_cycle - stream_first + 1);
        $display("FIGURE fp64_fmas_per_cycle %0.3f", figure);
        $display("fp64 window: cycles %0d to %0d for %0d columns", stream_first, last_beat_cycle, args[0]);
      end else if (command == "fig_fp64_long") begin
        cycles = last_beat_cycle - stream_first + 1;
        figure = 1024.0 * args[0] / cycles;
        $display("FIGURE fp64_sustained_fmas_per_cycle %0.3f", figure);
        $display("fp64 sustained window: %0d FMAs, 1024 rows by %0d columns, in %0d cycles (%0d to %0d)",
                 1024 * args[0], args[0], cycles, stream_first, last_beat_cycle);
        if (stream_first == 0 || 1000.0 * figure < args[1])
          fail($sformatf("sustained FP64 FMAs per cycle %0.3f below %0.3f", figure, args[1] / 1000.0));
      end else if (command == "fig_beats") begin
        figure = 1.0 * stream_accepted / (stream_final - stream_first + 1);
        case (args[0])
          0:       $display("FIGURE load_x_beats_per_cycle %0.3f", figure);
          1:       $display("FIGURE load_b_beats_per_cycle %0.3f", figure);
          2:       $display("FIGURE load_b_copy_beats_per_cycle %0.3f", figure);
          default: $display("FIGURE update_beats_per_cycle %0.3f", figure);
        endcase
        if (stream_final - stream_first + 1 > args[1] * stream_accepted)
          fail($sformatf("line %0d: %0d beats took %0d cycles", lineno, stream_accepted,
                         stream_final - stream_first + 1));

      // Run control
      end else if (command == "watchdog") begin
        watchdog_cycles = start_cycle + args[0];
      end else if (command == "note") begin
        $display("[%0d] %s", cycle, line.substr(5, line.len() - 2));
      end else if (command == "end") begin
        break;
      end else begin
        fail($sformatf("line %0d: unknown command '%0s'", lineno, command));
      end
    end

    $fclose(fd);
    clk_wait(20);
    if (ring_out_queue.size() != 0)
      fail($sformatf("%0d ring flits left unread", ring_out_queue.size()));
    finish_run();
  end

endmodule
