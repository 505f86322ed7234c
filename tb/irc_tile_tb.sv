// ============================================================================
// irc_tile_tb.sv : tile testbench with adversarial port timing
// ============================================================================
`timescale 1ns/1ps

module irc_tile_tb;

  localparam int BEATS_MAX = 8192;
  localparam int WORDS_MAX = 16384;
  localparam int ROWS      = 256;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  real         period_ns;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8695;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         cmd_valid = 1'b0;
  logic [1:0]   cmd_op = 2'd0;
  logic [7:0]   cmd_panels = 8'd0;
  logic [3:0]   cmd_passes = 4'd0;
  logic [5:0]   cmd_credits = 6'd0;
  logic         pw_valid = 1'b0;
  logic         pw_kind = 1'b0;
  logic [7:0]   pw_row = 8'd0;
  logic [255:0] pw_data = '0;
  logic         bc_valid = 1'b0;
  logic         bc_slot = 1'b0;
  logic [127:0] bc_data = '0;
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
  logic [7:0]   scan_out;

  irc_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     (8'h0),
    .scan_out    (scan_out),
    .cmd_valid   (cmd_valid),
    .cmd_op      (cmd_op),
    .cmd_panels  (cmd_panels),
    .cmd_passes  (cmd_passes),
    .cmd_credits (cmd_credits),
    .pw_valid    (pw_valid),
    .pw_kind     (pw_kind),
    .pw_row      (pw_row),
    .pw_data     (pw_data),
    .bc_valid    (bc_valid),
    .bc_slot     (bc_slot),
    .bc_data     (bc_data),
    .rs_credit   (rs_credit),
    .rs_valid    (rs_valid),
    .rs_data     (rs_data),
    .rs_last     (rs_last),
    .rs_vreq     (rs_vreq),
    .rs_vreq_tag (rs_vreq_tag),
    .rs_buf_free (rs_buf_free),
    .rs_done     (rs_done),
    .rs_norm     (rs_norm),
    .rs_flags    (rs_flags)
  );

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [255:0] beats [BEATS_MAX];
  logic [127:0] words [WORDS_MAX];

  // ==========================================================================
  // Errors and random timing
  // ==========================================================================

  int    errors = 0;
  string test_name = "tile_panel";

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("[%0d] FAIL: %s", cycle, text);
  endtask

  function automatic logic [31:0] shuffle(input logic [31:0] state);
    logic [31:0] value;

    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int pick(input logic [31:0] random, input int low, input int high);
    if (high <= low)
      return low;
    return low + int'(random % 32'(high - low + 1));
  endfunction

  // ==========================================================================
  // Operation descriptor and driver settings
  // ==========================================================================

  // Everything here is written by the script with nonblocking assignments
  // and read by the port drivers one edge later.
  logic        op_start = 1'b0;
  logic        op_active = 1'b0;
  logic        op_abort = 1'b0;
  logic        op_fp64 = 1'b0;
  int          op_panels = 0;
  int          op_passes = 0;
  int          op_credits = 0;
  int          op_beat_base = 0;
  int          op_vector_base = 0;
  int          op_result_base = 0;
  int          op_result_count = 0;
  logic [62:0] op_norm = '0;
  logic [3:0]  op_flags = '0;

  int          gap_percent = 0;
  int          gap_max = 1;
  int          start_min = 0;
  int          start_max = 0;
  int          slot0_min = 0;
  int          slot0_max = 0;
  int          slot1_min = 0;
  int          slot1_max = 0;
  int          hold_percent = 0;
  int          hold_min = 1;
  int          hold_max = 1;

  logic        copy_start = 1'b0;
  int          copy_base = 0;
  int          copy_count = 0;
  int          copy_row = 0;
  int          copy_gap_min = 1;
  int          copy_gap_max = 1;
  logic [31:0] seed = 32'h1234_5679;

  // Fixed delays of single panels, vectors and credits, for the next
  // operation only. A value of -1 leaves the random timing in charge.
  int          panel_wait [256];
  int          vector_delay [256][2];
  int          credit_hold [128];

  task automatic clear_fixed_timing;
    for (int n = 0; n < 256; n++) begin
      panel_wait[n]      = -1;
      vector_delay[n][0] = -1;
      vector_delay[n][1] = -1;
    end
    for (int n = 0; n < 128; n++)
      credit_hold[n] = -1;
  endtask

  initial clear_fixed_timing();

  // Each operation draws its own timing
  function automatic logic [31:0] operation_seed(input logic [31:0] stream);
    return shuffle(seed ^ stream ^ (32'(op_result_base) * 32'h9E37_79B9));
  endfunction

  // ==========================================================================
  // Panel writer
  // ==========================================================================

  logic [31:0] feed_random = 32'h1;
  int          feed_panel = 0;
  int          feed_row = 0;
  int          feed_wait = 0;
  int          feed_gap = 0;
  logic        feed_sending = 1'b0;
  int          buffers_in_use = 0;
  int          buffers_freed = 0;
  logic        copy_busy = 1'b0;
  int          copy_sent = 0;
  int          copy_gap = 0;

  always @(posedge clk) begin
    logic [255:0] junk;

    for (int k = 0; k < 8; k++) begin
      feed_random = shuffle(feed_random);
      junk[32*k +: 32] = feed_random;
    end

    // Unused cycles carry junk on every field but the valid
    pw_valid <= 1'b0;
    pw_kind  <= junk[0];
    pw_row   <= junk[15:8];
    pw_data  <= junk;

    if (op_start) begin
      feed_random    = operation_seed(32'h5EED_0001);
      feed_panel     = 0;
      feed_row       = 0;
      feed_gap       = 0;
      feed_sending   = 1'b0;
      buffers_in_use = 0;
      buffers_freed  = 0;
      feed_random    = shuffle(feed_random);
      feed_wait      = pick(feed_random, start_min, start_max);
      if (panel_wait[0] >= 0)
        feed_wait = panel_wait[0];
    end else if (op_active && !op_abort) begin

      // Buffer accounting as the top keeps it
      if (rs_buf_free === 1'b1) begin
        if (buffers_in_use == 0)
          fail("rs_buf_free with no panel buffer in use");
        else
          buffers_in_use--;
        buffers_freed++;
      end

      // Next panel once a buffer is free
      if (!feed_sending && feed_panel < op_panels && buffers_in_use < 2) begin
        if (feed_wait > 0) begin
          feed_wait--;
        end else begin
          feed_sending = 1'b1;
          feed_row     = 0;
          buffers_in_use++;
        end
      end

      // Rows in order, with gaps
      if (feed_sending) begin
        if (feed_gap > 0) begin
          feed_gap--;
        end else begin
          pw_valid <= 1'b1;
          pw_kind  <= 1'b0;
          pw_row   <= 8'(feed_row);
          pw_data  <= beats[op_beat_base + feed_panel * ROWS + feed_row];
          if (feed_row == ROWS - 1) begin
            feed_sending = 1'b0;
            feed_panel++;
            feed_random = shuffle(feed_random);
            feed_wait   = pick(feed_random, start_min, start_max);
            if (feed_panel < 256 && panel_wait[feed_panel] >= 0)
              feed_wait = panel_wait[feed_panel];
          end else begin
            feed_row++;
          end
          feed_random = shuffle(feed_random);
          if (pick(feed_random, 0, 99) < gap_percent) begin
            feed_random = shuffle(feed_random);
            feed_gap    = pick(feed_random, 1, gap_max);
          end
        end
      end

    // b-copy beats, never in two consecutive cycles
    end else if (copy_start) begin
      copy_busy = 1'b1;
      copy_sent = 0;
      copy_gap  = 0;
      feed_random = seed ^ 32'h5EED_0002;
    end else if (copy_busy) begin
      if (copy_gap > 0) begin
        copy_gap--;
      end else begin
        pw_valid <= 1'b1;
        pw_kind  <= 1'b1;
        pw_row   <= 8'(copy_row + 4 * copy_sent);
        pw_data  <= beats[copy_base + copy_sent];
        copy_sent++;
        copy_busy = (copy_sent != copy_count);
        feed_random = shuffle(feed_random);
        copy_gap    = pick(feed_random, copy_gap_min < 1 ? 1 : copy_gap_min, copy_gap_max);
      end
    end
  end

  // ==========================================================================
  // Vector answers
  // ==========================================================================

  logic [31:0] vector_random = 32'h2;
  logic [7:0]  vector_queue [$];
  logic [63:0] vector_asked [$];
  int          vector_requests = 0;
  int          vector_wait = 0;
  logic        vector_half = 1'b0;
  int          vector_pending = 0;

  function automatic int requests_expected();
    return op_fp64 ? op_panels : op_panels * op_passes;
  endfunction

  // Wait before slot 0 of the head request. A fixed delay counts from the
  // request itself, not from the previous answer.
  function automatic int head_wait(input logic [31:0] random, input int edges_past);
    int due;

    if (vector_delay[vector_queue[0]][0] < 0)
      return pick(random, slot0_min, slot0_max);
    due = int'(vector_asked[0] - cycle) + vector_delay[vector_queue[0]][0] - edges_past;
    return due < 0 ? 0 : due;
  endfunction

  always @(posedge clk) begin
    logic [127:0] junk;
    logic [7:0]   tag;
    logic [7:0]   want;

    for (int k = 0; k < 4; k++) begin
      vector_random = shuffle(vector_random);
      junk[32*k +: 32] = vector_random;
    end
    bc_valid <= 1'b0;
    bc_slot  <= junk[7];
    bc_data  <= junk;

    if (op_start) begin
      vector_queue.delete();
      vector_asked.delete();
      vector_requests = 0;
      vector_half     = 1'b0;
      vector_wait     = 0;
      vector_random   = operation_seed(32'h5EED_0003);
    end else if (op_active && !op_abort) begin

      // Requests in pass or panel order, at most two outstanding
      if (rs_vreq === 1'b1) begin
        want = 8'(op_fp64 ? vector_requests : vector_requests % op_passes);
        if (vector_queue.size() >= 2)
          fail($sformatf("vector request %0d with two requests outstanding", rs_vreq_tag));
        if (vector_requests >= requests_expected())
          fail($sformatf("vector request %0d beyond the operation's %0d", rs_vreq_tag, requests_expected()));
        else if (rs_vreq_tag !== want)
          fail($sformatf("vector request %0d has tag %0d, expected %0d", vector_requests, rs_vreq_tag, want));
        vector_queue.push_back(want);
        vector_asked.push_back(cycle);
        if (vector_queue.size() == 1) begin
          vector_random = shuffle(vector_random);
          vector_wait   = head_wait(vector_random, 0);
        end
        vector_requests++;
      end

      // Answers in order, slot 0 then slot 1, each after its own delay
      if (vector_queue.size() != 0) begin
        if (vector_wait > 0) begin
          vector_wait--;
        end else begin
          tag = vector_queue[0];
          bc_valid <= 1'b1;
          bc_slot  <= vector_half;
          bc_data  <= words[op_vector_base + 2 * int'(tag) + int'(vector_half)];
          vector_random = shuffle(vector_random);
          if (!vector_half) begin
            vector_half = 1'b1;
            vector_wait = pick(vector_random, slot1_min, slot1_max);
            if (vector_delay[tag][1] > 0)
              vector_wait = vector_delay[tag][1] - 1;
          end else begin
            vector_half = 1'b0;
            void'(vector_queue.pop_front());
            void'(vector_asked.pop_front());
            if (vector_queue.size() != 0)
              vector_wait = head_wait(vector_random, 1);
          end
        end
      end
    end else begin
      vector_queue.delete();
      vector_asked.delete();
    end
    vector_pending <= vector_queue.size();
  end

  // ==========================================================================
  // Results, credits and completion
  // ==========================================================================

  // A credit counts for the bench two edges after it is driven: one edge for
  // the tile's port register and one for the decision it allows.
  logic [31:0] credit_random = 32'h3;
  int          credits_left = 0;
  int          queued = 0;
  int          hold_count = 0;
  int          returned = 0;
  logic        held = 1'b0;
  logic [1:0]  credit_delay = 2'b00;
  int          result_index = 0;
  logic        done_seen = 1'b0;
  int          queued_out = 0;

  always @(posedge clk) begin
    logic [127:0] want;
    logic         credit_now;
    int           frees;
    int           requests;

    credit_now = 1'b0;
    if (op_start) begin
      credits_left  = op_credits;
      queued        = 0;
      hold_count    = 0;
      returned      = 0;
      held          = 1'b0;
      credit_delay  = 2'b00;
      result_index  = 0;
      done_seen     <= 1'b0;
      credit_random = operation_seed(32'h5EED_0004);
    end else if (op_active && !op_abort) begin

      // Result beats against credits and expected values
      if (rs_valid === 1'b1) begin
        if (credits_left <= 0)
          fail($sformatf("result %0d sent without a credit", result_index));
        credits_left--;
        queued++;
        if (result_index >= op_result_count) begin
          fail($sformatf("result beat %0d beyond the operation's %0d", result_index, op_result_count));
        end else begin
          want = words[op_result_base + result_index];
          if (op_fp64 ? (rs_data !== want) : (rs_data[31:0] !== want[31:0]))
            fail($sformatf("result %0d: %h, expected %h", result_index,
                           op_fp64 ? rs_data : {96'h0, rs_data[31:0]}, op_fp64 ? want : {96'h0, want[31:0]}));
          if (rs_last !== (result_index == op_result_count - 1))
            fail($sformatf("result %0d of %0d: rs_last %b", result_index, op_result_count, rs_last));
        end
        result_index++;
      end

      // Completion
      if (rs_done === 1'b1) begin
        frees    = buffers_freed + int'(rs_buf_free === 1'b1);
        requests = vector_requests + int'(rs_vreq === 1'b1);
        if (done_seen)
          fail("second rs_done in one operation");
        if (result_index != op_result_count)
          fail($sformatf("rs_done after %0d of %0d results", result_index, op_result_count));
        if (frees != op_panels)
          fail($sformatf("rs_done after %0d of %0d buffer releases", frees, op_panels));
        if (requests != requests_expected())
          fail($sformatf("rs_done after %0d of %0d vector requests", requests, requests_expected()));
        if (op_fp64 && rs_norm !== op_norm)
          fail($sformatf("rs_norm %h, expected %h", rs_norm, op_norm));
        if (rs_flags !== op_flags)
          fail($sformatf("rs_flags %b, expected %b", rs_flags, op_flags));
        done_seen <= 1'b1;
      end

      // Credit returns, with holds as a stalled result stream gives them
      credits_left += int'(credit_delay[1]);
      if (hold_count > 0) begin
        hold_count--;
      end else if (queued > 0 && !held && returned < 128 && credit_hold[returned] > 0) begin
        hold_count = credit_hold[returned] - 1;
        held       = 1'b1;
      end else if (queued > 0) begin
        credit_random = shuffle(credit_random);
        if (pick(credit_random, 0, 99) < hold_percent) begin
          credit_random = shuffle(credit_random);
          hold_count    = pick(credit_random, hold_min, hold_max);
        end else begin
          credit_now = 1'b1;
          queued--;
          returned++;
          held = 1'b0;
        end
      end
      credit_delay = {credit_delay[0], credit_now};
    end
    rs_credit  <= credit_now;
    queued_out <= queued;
  end

  // ==========================================================================
  // Reset and quiet ports
  // ==========================================================================

  // The reset is registered at the tile port, so outputs are judged from the
  // third edge of a reset on.
  int   reset_edges = 0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    logic busy;

    busy = (rs_valid !== 1'b0) || (rs_vreq !== 1'b0) || (rs_buf_free !== 1'b0) || (rs_done !== 1'b0);
    if (rst_n === 1'b0) begin
      if (reset_edges < 3)
        reset_edges++;
      else
        reset_seen <= 1'b1;
      if (reset_edges >= 3 && busy)
        fail($sformatf("outputs active in reset (valid %b, vreq %b, free %b, done %b)", rs_valid, rs_vreq,
                       rs_buf_free, rs_done));
    end else begin
      reset_edges = 0;
      if (reset_seen && !op_active && busy)
        fail($sformatf("outputs active outside an operation (valid %b, vreq %b, free %b, done %b)", rs_valid,
                       rs_vreq, rs_buf_free, rs_done));
      if (reset_seen && $isunknown({rs_valid, rs_vreq, rs_buf_free, rs_done}))
        fail("control output unknown");
    end
  end

  // ==========================================================================
  // FP64 issue window
  // ==========================================================================

  // Sampled as the tile's port registers take them. The window opens in the
  // cycle after the command, panel 0's last row and vector 0's second half
  // have all been taken, and closes with the last panel's buffer release.
  logic [63:0] window_command = 0;
  logic [63:0] window_panel = 0;
  logic [63:0] window_vector = 0;
  logic [63:0] window_release = 0;
  int          window_rows = 0;
  int          window_halves = 0;
  int          window_releases = 0;

  always @(posedge clk) begin
    if (cmd_valid === 1'b1) begin
      window_command  <= cycle;
      window_panel    <= 0;
      window_vector   <= 0;
      window_release  <= 0;
      window_rows     = 0;
      window_halves   = 0;
      window_releases = 0;
    end else if (op_active && !op_abort) begin
      if (pw_valid === 1'b1 && pw_kind === 1'b0) begin
        window_rows++;
        if (window_rows == ROWS)
          window_panel <= cycle;
      end
      if (bc_valid === 1'b1 && bc_slot === 1'b1) begin
        window_halves++;
        if (window_halves == 1)
          window_vector <= cycle;
      end
      if (rs_buf_free === 1'b1) begin
        window_releases++;
        if (window_releases == op_panels)
          window_release <= cycle;
      end
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  logic [63:0] watchdog_cycles = 64'd200000;

  task automatic finish_run;
    $display("%s: %0d errors", test_name, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog expired: result %0d of %0d, %0d vector requests, %0d buffers freed, rs_done %b",
                     result_index, op_result_count, vector_requests, buffers_freed, done_seen));
      finish_run();
    end
    if (errors > 40) begin
      $display("[%0d] too many errors, stopping", cycle);
      finish_run();
    end
  end

  // ==========================================================================
  // Script commands
  // ==========================================================================

  task automatic clk_wait(input int count);
    repeat (count) @(posedge clk);
  endtask

  int abort_after = 0;
  int abort_cycles = 0;

  task automatic run_operation(input logic [31:0] args [12]);
    int elapsed;

    @(posedge clk);
    op_fp64         <= (args[0] == 2);
    op_panels       <= args[1] + 1;
    op_passes       <= args[2] + 1;
    op_credits      <= args[3];
    op_beat_base    <= args[4];
    op_vector_base  <= args[5];
    op_result_base  <= args[6];
    op_result_count <= args[7];
    op_norm         <= {args[8][30:0], args[9]};
    op_flags        <= args[10][3:0];
    op_start        <= 1'b1;
    op_active       <= 1'b1;
    cmd_valid       <= 1'b1;
    cmd_op          <= args[0][1:0];
    cmd_panels      <= args[1][7:0];
    cmd_passes      <= args[2][3:0];
    cmd_credits     <= args[3][5:0];
    @(posedge clk);
    op_start  <= 1'b0;
    cmd_valid <= 1'b0;

    // Reset in mid-operation, results up to it are still checked
    if (abort_after != 0) begin
      clk_wait(abort_after);
      rst_n    <= 1'b0;
      op_abort <= 1'b1;
      clk_wait(abort_cycles);
      rst_n <= 1'b1;
      clk_wait(8);
      $display("[%0d] reset after %0d of %0d results", cycle, result_index, op_result_count);
      op_active <= 1'b0;
      op_abort  <= 1'b0;
      abort_after = 0;
      clear_fixed_timing();
      @(posedge clk);
      return;
    end

    // All results, credits and vector answers through. The completion flag
    // of the previous operation clears only at the edge after op_start.
    // A budget from the script bounds the operation, so a tile that never
    // starts fails at once instead of at the watchdog.
    @(posedge clk);
    elapsed = 1;
    while (!(done_seen && queued_out == 0 && vector_pending == 0)) begin
      if (args[11] != 0 && elapsed > int'(args[11])) begin
        fail($sformatf("operation over its %0d cycles: result %0d of %0d, %0d vector requests, %0d buffers freed",
                       args[11], result_index, op_result_count, vector_requests, buffers_freed));
        finish_run();
      end
      @(posedge clk);
      elapsed++;
    end
    $display("[%0d] %0d results, %0d vector requests, %0d buffers released", cycle, result_index,
             vector_requests, buffers_freed);
    clk_wait(4);
    op_active <= 1'b0;
    clear_fixed_timing();
    @(posedge clk);
  endtask

  // ==========================================================================
  // Script interpreter
  // ==========================================================================

  initial begin
    int           fd;
    string        line;
    logic [127:0] command;
    logic [31:0]  args [12];
    int           lineno;
    logic [63:0]  window_first;
    int           window_cycles;
    real          figure;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "tile_panel";
    fd = $fopen({"tests/cases/", test_name, "/script.txt"}, "r");
    if (fd == 0) begin
      $display("cannot open the script of %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({"tests/cases/", test_name, "/beats.hex"}, beats);
    $readmemh({"tests/cases/", test_name, "/words.hex"}, words);

    clk_wait(6);
    rst_n <= 1'b1;
    clk_wait(8);
    lineno = 0;

    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      lineno++;
      command = 0;
      for (int i = 0; i < 12; i++)
        args[i] = 0;
      void'($sscanf(line, "%s %h %h %h %h %h %h %h %h %h %h %h %h", command, args[0], args[1], args[2],
                       args[3], args[4], args[5], args[6], args[7], args[8], args[9], args[10], args[11]));
      if (command == 0 || line.substr(0, 0) == "#")
        continue;

      if (command == "op") begin
        run_operation(args);
      end else if (command == "bcopy") begin
        @(posedge clk);
        copy_base    <= args[0];
        copy_count   <= args[1];
        copy_row     <= args[2];
        copy_gap_min <= args[3];
        copy_gap_max <= args[4];
        copy_start   <= 1'b1;
        @(posedge clk);
        copy_start <= 1'b0;
        @(posedge clk);
        while (copy_busy)
          @(posedge clk);
      end else if (command == "pw") begin
        gap_percent <= args[0];
        gap_max     <= args[1];
        start_min   <= args[2];
        start_max   <= args[3];
      end else if (command == "vec") begin
        slot0_min <= args[0];
        slot0_max <= args[1];
        slot1_min <= args[2];
        slot1_max <= args[3];
      end else if (command == "credit") begin
        hold_percent <= args[0];
        hold_min     <= args[1];
        hold_max     <= args[2];
      end else if (command == "panelwait") begin
        panel_wait[args[0][7:0]] = int'(args[1]);
      end else if (command == "vecwait") begin
        vector_delay[args[0][7:0]][0] = int'(args[1]);
        vector_delay[args[0][7:0]][1] = int'(args[2]);
      end else if (command == "credithold") begin
        credit_hold[args[0][6:0]] = int'(args[1]);
      end else if (command == "abort") begin
        abort_after  = args[0];
        abort_cycles = args[1];
      end else if (command == "fig_fp64") begin
        window_first  = window_command > window_panel ? window_command : window_panel;
        window_first  = (window_first > window_vector ? window_first : window_vector) + 1;
        window_cycles = int'(window_release - window_first + 1);
        figure        = 1024.0 * op_panels / window_cycles;
        $display("FIGURE tile_fp64_fmas_per_cycle %0.3f", figure);
        $display("tile fp64 window: %0d FMAs, 256 rows by %0d columns, in %0d cycles (%0d to %0d), %s",
                 1024 * op_panels, 4 * op_panels, window_cycles, window_first, window_release,
                 "from the cycle after the command, panel 0 and vector 0 are taken to the last buffer release");
        if (window_panel == 0 || window_vector == 0 || window_release == 0 || 1000.0 * figure < args[0])
          fail($sformatf("tile FP64 FMAs per cycle %0.3f below %0.3f", figure, args[0] / 1000.0));
      end else if (command == "quiet") begin
        clk_wait(args[0]);
      end else if (command == "seed") begin
        seed <= args[0];
      end else if (command == "watchdog") begin
        watchdog_cycles = 64'(args[0]);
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
    finish_run();
  end

endmodule
