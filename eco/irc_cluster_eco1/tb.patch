--- a/tb/irc_tb.sv
+++ b/tb/irc_tb.sv
@@ -14,6 +14,8 @@
   localparam real RING_HALF_NS  = 2.007;
   localparam real RING_PHASE_NS = 1.234;
 
+  localparam string CASES = "build/irc_cluster_eco1/src/tests/cases/";
+
   real         period_ns;
   logic        clk = 1'b0;
   logic        ring_clk = 1'b0;
@@ -279,6 +281,69 @@
   endtask
 
   // ==========================================================================
+  // Operation cycle count
+  // ==========================================================================
+
+  // CYCLES is zero after a core reset and restarts with every accepted OP
+  // write. After a race whose outcome is open it has no known state, and a
+  // check of it then fails.
+  localparam logic [1:0] COUNT_ZERO = 2'd0;
+  localparam logic [1:0] COUNT_RUN  = 2'd1;
+  localparam logic [1:0] COUNT_OPEN = 2'd2;
+
+  logic [1:0]  count_state = COUNT_ZERO;
+  logic [2:0]  count_code = 0;
+  logic [63:0] count_request = 0;
+  logic [63:0] count_idle = 0;
+  logic        count_seen = 1'b0;
+  logic        count_ended = 1'b0;
+  logic [31:0] count_value = 0;
+  logic [63:0] stream_start_cycle = 0;
+  logic [31:0] rate_cycles [2];
+  logic [1:0]  rate_seen = 2'b00;
+  logic [1:0]  load_target = 0;
+  logic        load_target_known = 1'b0;
+
+  // Core cycles of the latest request start and of the latest response end
+  logic [63:0] request_cycle = 0;
+  logic [63:0] response_cycle = 0;
+
+  // Accepted OP writes and the first STATUS response with busy clear
+  task automatic count_follow(input logic [15:0] head, input logic [31:0] wdata, input logic [15:0] rhead,
+                              input logic [31:0] rdata, input logic [63:0] request);
+    if (head == 16'h4010 && rhead === 16'hC010) begin
+      count_state   = COUNT_RUN;
+      count_code    = wdata[2:0];
+      count_request = request;
+      count_idle    = 0;
+      count_seen    = 1'b0;
+      count_ended   = 1'b0;
+    end
+    if (head == 16'h0011 && rhead === 16'h8011 && rdata[0] === 1'b0 && count_state == COUNT_RUN &&
+        count_idle == 0)
+      count_idle = response_cycle;
+    if (head == 16'h4013 && rhead === 16'hC013) begin
+      load_target       = wdata[1:0];
+      load_target_known = 1'b1;
+    end
+  endtask
+
+  // Gaps in the latest stream and res_ready low while results are expected
+  logic stream_gapped = 1'b0;
+  logic ready_dropped = 1'b0;
+
+  always @(posedge clk) begin
+    if (stream_start)
+      stream_gapped <= 1'b0;
+    else if (stream_busy && !stream_probe && pnl_valid !== 1'b1)
+      stream_gapped <= 1'b1;
+    if (expect_arm)
+      ready_dropped <= 1'b0;
+    else if (expect_armed && !expect_done && res_ready !== 1'b1)
+      ready_dropped <= 1'b1;
+  end
+
+  // ==========================================================================
   // Ring driver and monitor
   // ==========================================================================
 
@@ -289,9 +354,12 @@
   localparam logic [2:0] CORE_RESET_OFF  = 3'd4;
   localparam logic [2:0] CORE_RESET_ON   = 3'd5;
 
+  // Ring output flit with the core and ring cycles in which it was seen
+  typedef logic [112:0] stamped_flit;
+
   logic [19:0] ring_queue [$];
   logic [19:0] ring_hold_queue [$];
-  logic [48:0] ring_out_queue [$];
+  stamped_flit ring_out_queue [$];
   logic        ring_reset_seen = 1'b0;
   logic        ring_reset_done = 1'b0;
   logic [31:0] ring_out_stamp = 0;
@@ -317,6 +385,8 @@
           ring_in_valid <= 1'b1;
           ring_in_sof   <= entry[16];
           ring_in_data  <= entry[15:0];
+          if (entry[16])
+            request_cycle <= cycle;
         end
         RING_RESET_ON:  ring_rst_n <= 1'b0;
         RING_RESET_OFF: ring_rst_n <= 1'b1;
@@ -335,7 +405,7 @@
     else if (check_x && $isunknown(ring_out_valid))
       fail("ring_out_valid unknown");
     else if (ring_reset_done && ring_out_valid === 1'b1)
-      ring_out_queue.push_back({ring_cycle, ring_out_sof, ring_out_data});
+      ring_out_queue.push_back({cycle, ring_cycle, ring_out_sof, ring_out_data});
     ring_reset_seen <= (ring_rst_n === 1'b0);
     if (ring_reset_seen)
       ring_reset_done <= 1'b1;
@@ -371,7 +441,7 @@
   endtask
 
   // Next ring output flit
-  task automatic ring_take(input int timeout, output logic found, output logic [48:0] flit);
+  task automatic ring_take(input int timeout, output logic found, output stamped_flit flit);
     int waited;
 
     waited = 0;
@@ -380,13 +450,13 @@
       waited++;
     end
     found = (ring_out_queue.size() != 0);
-    flit  = found ? ring_out_queue.pop_front() : 49'h0;
+    flit  = found ? ring_out_queue.pop_front() : 113'h0;
   endtask
 
   // Response frame
   task automatic ring_response(input int timeout, output logic found, output logic [15:0] head,
                                output logic [31:0] data);
-    logic [48:0] flit;
+    stamped_flit flit;
     logic        more;
 
     ring_take(timeout, found, flit);
@@ -405,14 +475,20 @@
       if (flit[16])
         fail("sof inside a ring response");
       data = {data[15:0], flit[15:0]};
+      response_cycle = flit[112:49];
     end
   endtask
 
   task automatic ring_access(input logic [15:0] head, input logic [31:0] wdata, input int gap,
                              output logic found, output logic [15:0] rhead, output logic [31:0] rdata);
+    logic [63:0] request;
+
     ring_frame(head, wdata[31:16], wdata[15:0], gap);
     ring_drain();
+    request = request_cycle;
     ring_response(200, found, rhead, rdata);
+    if (found)
+      count_follow(head, wdata, rhead, rdata, request);
   endtask
 
   // Register read that must succeed
@@ -433,6 +509,12 @@
 
   localparam logic [6:0] REG_OP     = 7'h10;
   localparam logic [6:0] REG_STATUS = 7'h11;
+  localparam logic [6:0] REG_CYCLES = 7'h18;
+
+  localparam logic [2:0] OP_PANEL32 = 3'd1;
+  localparam logic [2:0] OP_RESID   = 3'd2;
+  localparam logic [2:0] OP_LOAD    = 3'd3;
+  localparam logic [2:0] OP_UPDATE  = 3'd4;
 
   logic [1:0] race_outcome = 0;
 
@@ -461,6 +543,7 @@
     stream_last  <= last;
     stream_probe <= probe;
     stream_start <= 1'b1;
+    stream_start_cycle = cycle;
     @(posedge clk);
     stream_start <= 1'b0;
     @(posedge clk);
@@ -491,6 +574,113 @@
     clk_wait(40);
   endtask
 
+  // CYCLES read, checked against the relations that hold at the ports. Mode
+  // 0 expects the reset value, mode 1 a read taken while the operation runs
+  // and mode 2 its total, read after a STATUS response with busy clear. The
+  // core takes the read somewhere between the request's first flit and the
+  // response's last one, so the lower bound is counted to the former and the
+  // upper bound to the latter. Mode 3 is mode 2 with the total also required
+  // to be the beat window plus the given excess, and fails unless the
+  // operation met the conditions for it.
+  task automatic count_read(input logic [31:0] mode, input logic [31:0] slot, input logic [31:0] excess);
+    logic [31:0] value;
+    logic [63:0] request;
+    logic        first_known;
+    logic        final_known;
+    logic [63:0] final_cycle;
+    logic [63:0] lower;
+    logic [63:0] upper;
+
+    ring_read(REG_CYCLES, value);
+    request = request_cycle;
+
+    if (mode == 0) begin
+      $display("[%0d] CYCLES %0d with no operation since the core reset", cycle, value);
+      if (count_state != COUNT_ZERO)
+        fail("CYCLES expected at its reset value, but an operation may have run");
+      if (value !== 32'd0)
+        fail($sformatf("CYCLES reads %0d after a core reset with no operation", value));
+      return;
+    end
+    if (mode > 3) begin
+      fail($sformatf("CYCLES read with unknown mode %0d", mode));
+      return;
+    end
+    if (count_state != COUNT_RUN) begin
+      fail($sformatf("CYCLES reads %0d with no known operation to check it against", value));
+      return;
+    end
+
+    // First accepted beat, and the final beat or res_last beat
+    first_known = (stream_accepted != 0 && stream_first >= count_request);
+    if (count_code == OP_PANEL32 || count_code == OP_RESID) begin
+      final_known = (expect_done && result_beats != 0 && last_beat_cycle >= count_request);
+      final_cycle = last_beat_cycle;
+    end else begin
+      final_known = (first_known && !stream_busy && !stream_probe && stream_accepted == stream_count);
+      final_cycle = stream_final;
+    end
+
+    lower = 0;
+    if (mode == 1) begin
+      if (final_known)
+        fail("CYCLES read meant for a running operation came after its final beat");
+      else if (first_known && stream_first <= request)
+        lower = request - stream_first + 1;
+      upper = response_cycle - count_request + 1;
+    end else begin
+      if (!first_known || !final_known)
+        fail("CYCLES total read before the operation's first and final beats were seen");
+      else
+        lower = final_cycle - stream_first + 1;
+      if (count_idle == 0)
+        fail("CYCLES total read with no STATUS response showing busy clear");
+      upper = count_idle - count_request + 1;
+    end
+    $display("[%0d] CYCLES %0d %0s operation %0d, bounds %0d to %0d", cycle, value,
+             mode == 1 ? "during" : "after", count_code, lower, upper);
+
+    if (value < lower || value > upper)
+      fail($sformatf("CYCLES %0d outside %0d to %0d", value, lower, upper));
+    if (count_ended && value !== count_value)
+      fail($sformatf("CYCLES %0d after the end, earlier %0d", value, count_value));
+    else if (count_seen && value < count_value)
+      fail($sformatf("CYCLES %0d below the earlier read %0d of the operation", value, count_value));
+    count_seen  = 1'b1;
+    count_ended = count_ended || mode >= 2;
+    count_value = value;
+
+    // Exact total: stream offered before the OP write, no gaps, res_ready
+    // high, and three beats or more where the first two go back to back
+    if (mode == 3) begin
+      if (stream_start_cycle >= count_request || stream_gapped || ready_dropped || ready_mode != 2'd0)
+        fail("exact CYCLES check on an operation with a late stream, gaps or res_ready low");
+      else if (count_code == OP_LOAD && !load_target_known)
+        fail("exact CYCLES check on a LOAD with an unknown target");
+      else if ((count_code == OP_UPDATE || (count_code == OP_LOAD && load_target == 2'd2)) &&
+               stream_accepted < 3)
+        fail($sformatf("exact CYCLES check on %0d beats, three or more needed", stream_accepted));
+      else if (excess == 0)
+        fail("exact CYCLES check with no excess given");
+      else if (first_known && final_known) begin
+        $display("[%0d] CYCLES window %0d plus excess %0d", cycle, final_cycle - stream_first + 1, excess);
+        if (value != final_cycle - stream_first + 1 + excess)
+          fail($sformatf("CYCLES %0d, expected window %0d plus %0d = %0d", value, final_cycle - stream_first + 1,
+                         excess, final_cycle - stream_first + 1 + excess));
+      end
+    end
+
+    // Operations for the sustained rate: four passes, stream offered before
+    // the OP write, no gaps and res_ready high
+    if (slot != 0) begin
+      if (mode < 2 || count_code != OP_PANEL32 || stream_start_cycle >= count_request ||
+          (gap_period != 0 && gap_lengths != 0) || ready_mode != 2'd0)
+        fail("CYCLES kept for the rate from an operation that does not qualify");
+      rate_cycles[slot - 1] = value;
+      rate_seen[slot - 1]   = 1'b1;
+    end
+  endtask
+
   // Access with more than one allowed outcome. Bit 0 of the allow mask
   // stands for no response, bit 1 for a normal and bit 2 for an error response.
   task automatic race_access(input logic [31:0] args [10], input int mode);
@@ -531,6 +721,14 @@
       expect_abort <= 1'b0;
     end
     ring_response(120, found, head, data);
+    if (mode == 2 || mode == 3) begin
+      count_state       = COUNT_ZERO;
+      load_target_known = 1'b0;
+    end
+    if (args[0][15:0] == 16'h4010)
+      count_state = COUNT_OPEN;
+    if (args[0][15:0] == 16'h4013)
+      load_target_known = 1'b0;
 
     if (!found) begin
       race_outcome = 0;
@@ -592,7 +790,7 @@
     logic        found;
     logic [15:0] head;
     logic [31:0] data;
-    logic [48:0] flit;
+    stamped_flit flit;
     logic [31:0] previous_stamp;
     int          lineno;
     real         figure;
@@ -600,7 +798,7 @@
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    fd = $fopen({"tests/cases/", test_name, "/script.txt"}, "r");
+    fd = $fopen({CASES, test_name, "/script.txt"}, "r");
     if (fd == 0) begin
       $display("cannot open the script of %s", test_name);
       $display("BENCH FAIL");
@@ -646,9 +844,13 @@
                          args[0][15:0], args[1][15:0], args[2][15:0], head, data, args[3][15:0],
                          args[4][15:0], args[5][15:0]));
       end else if (command == "rsend") begin
+        if (args[0][15:0] == 16'h4013)
+          load_target_known = 1'b0;
         ring_frame(args[0][15:0], args[1][15:0], args[2][15:0], 0);
         ring_drain();
       end else if (command == "flit") begin
+        if (args[0][0] && args[1][15:0] == 16'h4013)
+          load_target_known = 1'b0;
         ring_push(RING_FLIT, args[0][0], args[1][15:0]);
       end else if (command == "ridle") begin
         for (int i = 0; i < args[0]; i++)
@@ -707,9 +909,13 @@
                          args[1], args[2]));
       end else if (command == "race_op_tail") begin
         race_op_tail(args[0]);
+      end else if (command == "cyc") begin
+        count_read(args[0], args[1], args[2]);
 
       // Core reset
       end else if (command == "crst_on") begin
+        count_state       = COUNT_ZERO;
+        load_target_known = 1'b0;
         @(posedge clk);
         rst_n        <= 1'b0;
         stream_abort <= 1'b1;
@@ -810,6 +1016,22 @@
           fail($sformatf("line %0d: %0d beats took %0d cycles", lineno, stream_accepted,
                          stream_final - stream_first + 1));
 
+      end else if (command == "fig_cycles") begin
+        cycles = rate_cycles[1] - rate_cycles[0];
+        $display("CYCLES %0d and %0d with %0d and %0d panels a tile", rate_cycles[0], rate_cycles[1], args[0],
+                 args[1]);
+        if (rate_seen != 2'b11 || args[1] <= args[0] || rate_cycles[1] <= rate_cycles[0]) begin
+          $display("FIGURE fp32_products_per_cycle_from_cycles 0");
+          fail("no pair of cycle counts for the FP32 rate");
+        end else begin
+          figure = 32768.0 * (args[1] - args[0]) / cycles;
+          $display("FIGURE fp32_products_per_cycle_from_cycles %0.3f", figure);
+          if (figure < 32.0)
+            fail($sformatf("FP32 products per cycle from CYCLES %0.3f below 32", figure));
+          if (cycles != 1024 * (args[1] - args[0]))
+            fail($sformatf("cycle counts differ by %0d, expected %0d", cycles, 1024 * (args[1] - args[0])));
+        end
+
       // Run control
       end else if (command == "watchdog") begin
         watchdog_cycles = start_cycle + args[0];
--- a/tb/irc_tb_results.sv
+++ b/tb/irc_tb_results.sv
@@ -61,7 +61,7 @@
     res_ready = 1'b0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    $readmemh({"tests/cases/", test_name, "/lanes.hex"}, expected);
+    $readmemh({"build/irc_cluster_eco1/src/tests/cases/", test_name, "/lanes.hex"}, expected);
   end
 
   // Mismatch report, first few in full
--- a/tb/irc_tb_stream.sv
+++ b/tb/irc_tb_stream.sv
@@ -46,7 +46,7 @@
     errors = 0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    $readmemh({"tests/cases/", test_name, "/beats.hex"}, beats);
+    $readmemh({"build/irc_cluster_eco1/src/tests/cases/", test_name, "/beats.hex"}, beats);
   end
 
   function automatic logic [7:0] gap_length(input logic [1:0] select);
