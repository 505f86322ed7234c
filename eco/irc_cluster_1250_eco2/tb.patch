diff -ruN a/tb/irc_tb.sv b/tb/irc_tb.sv
--- a/tb/irc_tb.sv
+++ b/tb/irc_tb.sv
@@ -14,8 +14,6 @@
   localparam real RING_HALF_NS  = 2.007;
   localparam real RING_PHASE_NS = 1.234;
 
-  localparam string CASES = "build/irc_cluster_eco1/src/tests/cases/";
-
   real         period_ns;
   logic        clk = 1'b0;
   logic        ring_clk = 1'b0;
@@ -195,6 +193,7 @@
   logic [63:0] watchdog_cycles = 64'd200000;
   logic [63:0] start_cycle = 0;
   string       test_name;
+  string       cases;
 
   task automatic fail(input string text);
     errors++;
@@ -304,6 +303,9 @@
   logic [1:0]  load_target = 0;
   logic        load_target_known = 1'b0;
 
+  // A count loaded by a preset follows the model's pieces
+  localparam logic [1:0] COUNT_PRESET = 2'd3;
+
   // Core cycles of the latest request start and of the latest response end
   logic [63:0] request_cycle = 0;
   logic [63:0] response_cycle = 0;
@@ -319,8 +321,8 @@
       count_seen    = 1'b0;
       count_ended   = 1'b0;
     end
-    if (head == 16'h0011 && rhead === 16'h8011 && rdata[0] === 1'b0 && count_state == COUNT_RUN &&
-        count_idle == 0)
+    if (head == 16'h0011 && rhead === 16'h8011 && rdata[0] === 1'b0 &&
+        (count_state == COUNT_RUN || count_state == COUNT_PRESET) && count_idle == 0)
       count_idle = response_cycle;
     if (head == 16'h4013 && rhead === 16'hC013) begin
       load_target       = wdata[1:0];
@@ -525,6 +527,10 @@
 
   logic [1:0] race_outcome = 0;
 
+  // Outcomes of the race accesses since the last race_both
+  int         race_done = 0;
+  int         race_error = 0;
+
   task automatic clk_wait(input int count);
     repeat (count) @(posedge clk);
   endtask
@@ -688,6 +694,156 @@
     end
   endtask
 
+  // ==========================================================================
+  // CYCLES presets
+  // ==========================================================================
+
+  // A preset needs a wrapper around the bench. It loads the counter register
+  // after preset_asked changes and then sets preset_taken, with preset_cycle
+  // the first cycle in which the register holds the value. The bench never
+  // reaches inside dut itself, so a run without the wrapper fails at its
+  // first preset.
+  logic [31:0] preset_value = 0;
+  logic [31:0] preset_asked = 0;
+  logic [31:0] preset_taken = 0;
+  logic [63:0] preset_cycle = 0;
+
+  // The model's count after n busy cycles from the preset. Piece k is
+  // (n0, count, step) in words 3k to 3k + 2, and a later piece with n0 = 0
+  // is unused.
+  logic [31:0] preset_pieces [9];
+
+  // Reads whose window holds the step to all ones, by outcome
+  int          step_low = 0;
+  int          step_high = 0;
+
+  task automatic count_preset(input logic [31:0] args [10]);
+    int waited;
+
+    preset_value = args[0];
+    for (int i = 0; i < 9; i++)
+      preset_pieces[i] = args[i + 1];
+    preset_asked++;
+    waited = 0;
+    while (preset_taken != preset_asked && waited < 8) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (preset_taken != preset_asked) begin
+      fail("CYCLES preset not taken: the bench runs without its preset wrapper");
+      count_state = COUNT_OPEN;
+      return;
+    end
+    count_state = COUNT_PRESET;
+    $display("[%0d] CYCLES preset %h from cycle %0d", cycle, preset_value, preset_cycle);
+  endtask
+
+  function automatic logic [31:0] preset_count(input logic [63:0] busy);
+    logic [31:0] value;
+
+    value = preset_pieces[1] + preset_pieces[2] * (busy - preset_pieces[0]);
+    for (int k = 1; k < 3; k++)
+      if (preset_pieces[3 * k] != 0 && busy >= preset_pieces[3 * k])
+        value = preset_pieces[3 * k + 1] + preset_pieces[3 * k + 2] * (busy - preset_pieces[3 * k]);
+    return value;
+  endfunction
+
+  // CYCLES read after a preset. The value must be the model's count for a
+  // number of busy cycles since the preset that the ports allow. Mode 1 is a
+  // read while the operation runs, taken between the request's first flit
+  // and the response's last one. Mode 2 follows the end of a LOAD or UPDATE
+  // and a STATUS response with busy clear.
+  task automatic preset_read(input logic [31:0] mode);
+    logic [31:0] value;
+    logic [63:0] request;
+    logic [63:0] lower;
+    logic [63:0] upper;
+    logic [63:0] taken;
+    int          hits;
+    logic        step_seen;
+
+    ring_read(REG_CYCLES, value);
+    request = request_cycle;
+    if (count_state != COUNT_PRESET) begin
+      fail($sformatf("CYCLES reads %h with no preset to check it against", value));
+      return;
+    end
+
+    if (mode == 1) begin
+      lower = request - preset_cycle;
+      upper = response_cycle - preset_cycle + 1;
+    end else if (mode == 2) begin
+      if (count_code != OP_LOAD && count_code != OP_UPDATE) begin
+        fail("CYCLES read after a preset needs a LOAD or UPDATE");
+        return;
+      end
+      if (stream_busy || stream_accepted == 0 || stream_accepted != stream_count || stream_final < preset_cycle) begin
+        fail("CYCLES read after a preset before the final beat was seen");
+        return;
+      end
+      if (count_idle == 0) begin
+        fail("CYCLES read after a preset with no STATUS response showing busy clear");
+        return;
+      end
+      lower = stream_final - preset_cycle + 1;
+      upper = count_idle - preset_cycle + 1;
+    end else begin
+      fail($sformatf("CYCLES preset read with unknown mode %0d", mode));
+      return;
+    end
+    if (request < preset_cycle || upper < lower || upper - lower > 64'd100000) begin
+      fail($sformatf("CYCLES preset read with a window of %0d to %0d cycles", lower, upper));
+      return;
+    end
+
+    hits   = 0;
+    step_seen = 1'b0;
+    taken     = 0;
+    for (logic [63:0] n = lower; n <= upper; n++) begin
+      if (preset_count(n) == value) begin
+        hits++;
+        taken = n;
+      end
+      if (n > lower && preset_count(n - 1) == 32'hFFFFFFFE && preset_count(n) == 32'hFFFFFFFF)
+        step_seen = 1'b1;
+    end
+    $display("[%0d] CYCLES %h %0s, %0d to %0d busy cycles from the preset: model %h to %h%0s", cycle, value,
+             mode == 1 ? "during" : "after", lower, upper, preset_count(lower), preset_count(upper),
+             hits == 1 ? $sformatf(", taken after %0d", taken) : "");
+    if (hits == 0)
+      fail($sformatf("CYCLES %h is not the model's count for %0d to %0d busy cycles from the preset %h", value,
+                     lower, upper, preset_value));
+    if (step_seen && value == 32'hFFFFFFFE)
+      step_low++;
+    if (step_seen && value == 32'hFFFFFFFF)
+      step_high++;
+  endtask
+
+  // Reads around the step since the last check: one must have been taken
+  // in the cycle that ends with the step, and one after it.
+  task automatic preset_step_check;
+    $display("[%0d] CYCLES step to all ones in %0d windows: %0d reads of fffffffe, %0d of ffffffff", cycle,
+             step_low + step_high, step_low, step_high);
+    if (step_low == 0)
+      fail("no CYCLES read taken in the cycle that ends with the step to all ones");
+    if (step_high == 0)
+      fail("no CYCLES read of all ones in a window that holds the step");
+    step_low  = 0;
+    step_high = 0;
+  endtask
+
+  // Core reset released a number of core cycles after the next request's
+  // first flit goes out
+  task automatic core_reset_release(input logic [31:0] delay);
+    logic [63:0] previous;
+
+    previous = request_cycle;
+    while (request_cycle == previous)
+      @(posedge clk);
+    clk_wait(delay);
+    rst_n <= 1'b1;
+  endtask
+
   // Access with more than one allowed outcome. Bit 0 of the allow mask
   // stands for no response, bit 1 for a normal and bit 2 for an error response.
   task automatic race_access(input logic [31:0] args [10], input int mode);
@@ -700,6 +856,10 @@
     want_head = args[3][15:0];
     want_mask = {args[6][15:0], args[7][15:0]};
     operation_write(args[0][15:0]);
+    if (mode == 4)
+      fork
+        core_reset_release(args[9]);
+      join_none
     ring_push(RING_FLIT, 1'b1, args[0][15:0]);
     ring_push(RING_FLIT, 1'b0, args[1][15:0]);
     if (mode == 1)
@@ -728,6 +888,8 @@
       expect_abort <= 1'b0;
     end
     ring_response(120, found, head, data);
+    while (mode == 4 && rst_n !== 1'b1)
+      @(posedge clk);
     if (mode == 2 || mode == 3) begin
       count_state       = COUNT_ZERO;
       load_target_known = 1'b0;
@@ -749,6 +911,10 @@
     end
     if (race_outcome != 3 && !args[8][race_outcome])
       fail($sformatf("race access %h: outcome %0d not allowed here", args[0][15:0], race_outcome));
+    if (race_outcome == 1)
+      race_done++;
+    if (race_outcome == 2)
+      race_error++;
     $display("[%0d] race access %h: %s", cycle, args[0][15:0],
              race_outcome == 0 ? "no response" : race_outcome == 1 ? "completed" : "error");
   endtask
@@ -1216,7 +1382,9 @@
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    fd = $fopen({CASES, test_name, "/script.txt"}, "r");
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "build/irc_cluster_1250_eco2/src/tests/cases/";
+    fd = $fopen({cases, test_name, "/script.txt"}, "r");
     if (fd == 0) begin
       $display("cannot open the script of %s", test_name);
       $display("BENCH FAIL");
@@ -1316,6 +1484,11 @@
         stream_abort <= 1'b0;
         expect_abort <= 1'b0;
         race_access(args, 1);
+      end else if (command == "racc_crst_at") begin
+        @(posedge clk);
+        stream_abort <= 1'b0;
+        expect_abort <= 1'b0;
+        race_access(args, 4);
       end else if (command == "rchk" || command == "reither") begin
         ring_read(args[0][6:0], data);
         if (command == "rchk" && (data & args[3]) !== ((race_outcome == 1 ? args[1] : args[2]) & args[3]))
@@ -1325,6 +1498,12 @@
             (data & args[3]) !== (args[2] & args[3]))
           fail($sformatf("line %0d: register %h reads %h, expected %h or %h", lineno, args[0][6:0], data,
                          args[1], args[2]));
+      end else if (command == "race_both") begin
+        $display("[%0d] race accesses: %0d completed, %0d with an error", cycle, race_done, race_error);
+        if (race_done == 0 || race_error == 0)
+          fail($sformatf("line %0d: race accesses did not end both ways", lineno));
+        race_done  = 0;
+        race_error = 0;
       end else if (command == "race_op_tail") begin
         race_op_tail(args[0]);
       end else if (command == "pulse_acc") begin
@@ -1335,6 +1514,12 @@
         pulse_operation(args[0]);
       end else if (command == "cyc") begin
         count_read(args[0], args[1], args[2]);
+      end else if (command == "cpre") begin
+        count_preset(args);
+      end else if (command == "csat") begin
+        preset_read(args[0]);
+      end else if (command == "csat_step") begin
+        preset_step_check();
 
       // Core reset
       end else if (command == "crst_on") begin
diff -ruN a/tb/irc_tb_results.sv b/tb/irc_tb_results.sv
--- a/tb/irc_tb_results.sv
+++ b/tb/irc_tb_results.sv
@@ -42,6 +42,7 @@
 
   logic [127:0] expected [0:RESULTS_MAX-1];
   string        test_name;
+  string        cases;
 
   logic [31:0]  lane_count [4];
   logic [63:0]  results_seen;
@@ -61,7 +62,9 @@
     res_ready = 1'b0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    $readmemh({"build/irc_cluster_eco1/src/tests/cases/", test_name, "/lanes.hex"}, expected);
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "build/irc_cluster_1250_eco2/src/tests/cases/";
+    $readmemh({cases, test_name, "/lanes.hex"}, expected);
   end
 
   // Mismatch report, first few in full
diff -ruN a/tb/irc_tb_stream.sv b/tb/irc_tb_stream.sv
--- a/tb/irc_tb_stream.sv
+++ b/tb/irc_tb_stream.sv
@@ -35,6 +35,7 @@
 
   logic [255:0] beats [0:BEATS_MAX-1];
   string        test_name;
+  string        cases;
 
   logic         probing;
   logic [31:0]  index;
@@ -46,7 +47,9 @@
     errors = 0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    $readmemh({"build/irc_cluster_eco1/src/tests/cases/", test_name, "/beats.hex"}, beats);
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "build/irc_cluster_1250_eco2/src/tests/cases/";
+    $readmemh({cases, test_name, "/beats.hex"}, beats);
   end
 
   function automatic logic [7:0] gap_length(input logic [1:0] select);
