diff -ruN a/tb/irc_tb.sv b/tb/irc_tb.sv
--- a/tb/irc_tb.sv
+++ b/tb/irc_tb.sv
@@ -364,6 +364,10 @@
   logic        ring_reset_done = 1'b0;
   logic [31:0] ring_out_stamp = 0;
 
+  // Time at which the latest frame's first flit was driven
+  real         frame_start_ns = 0.0;
+  int          frame_count = 0;
+
   always @(posedge ring_clk) begin
     logic [19:0] entry;
 
@@ -385,8 +389,11 @@
           ring_in_valid <= 1'b1;
           ring_in_sof   <= entry[16];
           ring_in_data  <= entry[15:0];
-          if (entry[16])
+          if (entry[16]) begin
             request_cycle <= cycle;
+            frame_start_ns = $realtime;
+            frame_count++;
+          end
         end
         RING_RESET_ON:  ring_rst_n <= 1'b0;
         RING_RESET_OFF: ring_rst_n <= 1'b1;
@@ -779,6 +786,417 @@
   endtask
 
   // ==========================================================================
+  // Resets placed between clock edges
+  // ==========================================================================
+
+  // Latest core edge and the core period as simulated. The period is taken
+  // from the edges because delays round to the time precision.
+  real clk_edge_ns = 0.0;
+  real clk_period_ns = 0.0;
+
+  always @(posedge clk) begin
+    if (clk_edge_ns > 0.0)
+      clk_period_ns = $realtime - clk_edge_ns;
+    clk_edge_ns = $realtime;
+  end
+
+  // Outcomes that the latest pulse access could have. Bit 0 stands for an
+  // access taken before rst_n fell, bit 1 for one taken in reset and bit 2
+  // for one taken after the reset.
+  logic [2:0] pulse_allowed = 0;
+  logic [1:0] pulse_outcome = 0;
+
+  // Access with a core reset pulse that falls fall_ps after the ring edge
+  // that takes the third flit. The request is raised one ring cycle after
+  // that edge, the core takes it two to four cycles later, and its first
+  // edge out of reset comes two to four cycles after rst_n rises. The open
+  // outcomes follow from those bounds. early and late are the data of a
+  // read taken before the pulse and after it. With clear set, a pulse
+  // shorter than the core period is kept clear of core edges.
+  task automatic pulse_access(input logic [15:0] head, input logic [31:0] wdata, input int fall_ps,
+                              input int width_ps, input logic [31:0] early, input logic [31:0] late,
+                              input logic clear);
+    real         ring_period;
+    real         period;
+    real         third;
+    real         request;
+    real         fall;
+    real         rise;
+    real         core_edge;
+    real         shift;
+    int          frames;
+    logic        found;
+    logic [15:0] rhead;
+    logic [31:0] rdata;
+    logic [15:0] want;
+    logic        keep_clear;
+    string       cases;
+
+    ring_period = 2.0 * RING_HALF_NS;
+    want        = {1'b1, head[14], 1'b0, 6'd0, head[6:0]};
+    count_state       = (head == 16'h4010) ? COUNT_OPEN : COUNT_ZERO;
+    load_target_known = 1'b0;
+
+    // Idle ring cycles first, so the previous acknowledge is low and the
+    // request does not wait for it
+    ring_idle(8);
+    frames = frame_count;
+    operation_write(head);
+    ring_push(RING_FLIT, 1'b1, head);
+    ring_push(RING_FLIT, 1'b0, wdata[31:16]);
+    ring_push(RING_FLIT, 1'b0, wdata[15:0]);
+    ring_push(RING_IDLE, 1'b0, 16'h0);
+    wait (frame_count != frames);
+
+    period  = clk_period_ns;
+    third   = frame_start_ns + 3.0 * ring_period;
+    request = third + ring_period;
+    fall    = third + fall_ps / 1000.0;
+    rise    = fall + width_ps / 1000.0;
+    keep_clear = clear && (width_ps / 1000.0 < period - 0.05);
+
+    // A pulse shorter than the period is moved the shorter way clear of the
+    // core edge inside it, 20 ps from the edge
+    if (keep_clear) begin
+      core_edge = clk_edge_ns + period * $ceil((fall - 0.02 - clk_edge_ns) / period);
+      if (core_edge < rise + 0.02) begin
+        if (core_edge + 0.02 - fall < rise + 0.02 - core_edge)
+          shift = core_edge + 0.02 - fall;
+        else
+          shift = core_edge - 0.02 - rise;
+        fall = fall + shift;
+        rise = rise + shift;
+      end
+    end
+    if (fall < $realtime + 0.001) begin
+      fail($sformatf("pulse %0d ps after the third flit falls before the frame is sent", fall_ps));
+      fall = $realtime + 0.001;
+      rise = fall + width_ps / 1000.0;
+    end
+
+    #(fall - $realtime);
+    fall  = $realtime;
+    rst_n = 1'b0;
+    #(rise - fall);
+    rise  = $realtime;
+    rst_n = 1'b1;
+    if (keep_clear && clk_edge_ns > fall)
+      fail($sformatf("pulse of %0d ps spans a core edge", width_ps));
+
+    ring_response(200, found, rhead, rdata);
+    pulse_allowed[0] = (request + 2.0 * period < fall + 0.01);
+    pulse_allowed[1] = (request + 4.0 * period > fall - 0.01 && request + 2.0 * period < rise + 4.0 * period + 0.01);
+    pulse_allowed[2] = (request + 4.0 * period > rise + 2.0 * period - 0.01);
+
+    if (!found) begin
+      pulse_outcome = 0;
+      fail($sformatf("pulse access %h: no response", head));
+    end else if (rhead === want) begin
+      pulse_outcome = 1;
+    end else if (rhead === (want | 16'h2000)) begin
+      pulse_outcome = 2;
+    end else begin
+      pulse_outcome = 0;
+      fail($sformatf("pulse access %h: response header %h", head, rhead));
+    end
+    cases = "";
+    if (pulse_allowed[0])
+      cases = {cases, " before"};
+    if (pulse_allowed[1])
+      cases = {cases, " in reset"};
+    if (pulse_allowed[2])
+      cases = {cases, " after"};
+    $display("[%0d] pulse access %h: %0d ps pulse from %0d to %0d ps after the third flit, request %0d ps after the rise: %0s, core may take it%0s",
+             cycle, head, $rtoi(1000.0 * (rise - fall) + 0.5), $rtoi(1000.0 * (fall - third)),
+             $rtoi(1000.0 * (rise - third)), $rtoi(1000.0 * (request - rise)),
+             pulse_outcome == 1 ? "normal" : pulse_outcome == 2 ? "error" : "none", cases);
+
+    if (pulse_outcome == 1 && !pulse_allowed[0] && !pulse_allowed[2])
+      fail($sformatf("pulse access %h: normal response, but the core can only take it in reset", head));
+    if (pulse_outcome == 2 && !pulse_allowed[1])
+      fail($sformatf("pulse access %h: ERR response, but the core cannot take it in reset", head));
+    if (pulse_outcome != 0 && head[14] && rdata !== wdata)
+      fail($sformatf("pulse access %h: response data %h, written %h", head, rdata, wdata));
+    if (pulse_outcome == 1 && !head[14] && !(pulse_allowed[0] && rdata === early) &&
+        !(pulse_allowed[2] && rdata === late))
+      fail($sformatf("pulse access %h: read data %h, expected %h if taken before the reset (%b) or %h after it (%b)",
+                     head, rdata, early, pulse_allowed[0], late, pulse_allowed[2]));
+  endtask
+
+  // Register after a pulse write. It holds the written value only if the
+  // core took the write after the reset, and its reset value otherwise.
+  task automatic pulse_check(input logic [6:0] addr, input logic [31:0] effect, input logic [31:0] none);
+    logic [31:0] value;
+    logic        good;
+
+    ring_read(addr, value);
+    good = 1'b1;
+    if (pulse_outcome == 2)
+      good = (value === none);
+    else if (pulse_outcome == 1)
+      good = (pulse_allowed[0] && value === none) || (pulse_allowed[2] && value === effect);
+    if (!good)
+      fail($sformatf("register %h reads %h after a pulse write with outcome %0d, allowed %b (written %h, reset %h)",
+                     addr, value, pulse_outcome, pulse_allowed, effect, none));
+  endtask
+
+  // OP write of a one-beat LOAD after a pulse. A load that runs must come
+  // from a write that the core took after the reset, and takes its beat
+  // exactly once.
+  task automatic pulse_operation(input logic [31:0] base);
+    logic [31:0] status;
+    logic [31:0] value;
+
+    ring_read(REG_STATUS, status);
+    ring_read(REG_OP, value);
+    if (status[0] === 1'b1) begin
+      if (pulse_outcome != 1 || !pulse_allowed[2])
+        fail($sformatf("a load runs after a pulse OP write with outcome %0d, allowed %b", pulse_outcome,
+                       pulse_allowed));
+      if (value !== 32'd3)
+        fail($sformatf("OP reads %h while the load runs", value));
+      stream_run(base, 1, 0, 1'b0);
+      stream_wait(200);
+      wait_idle(20);
+      ring_read(REG_OP, value);
+      if (value !== 32'd3)
+        fail($sformatf("OP reads %h after the load", value));
+      $display("[%0d] the load ran and took its beat", cycle);
+    end else begin
+      if (pulse_outcome == 1 && !pulse_allowed[0])
+        fail($sformatf("pulse OP write ended normally but no load runs, allowed %b", pulse_allowed));
+      if (value !== 32'd0)
+        fail($sformatf("OP reads %h with no load run", value));
+      if (status !== 32'd0)
+        fail($sformatf("STATUS reads %h with no load run", status));
+      $display("[%0d] no load runs", cycle);
+    end
+    stream_run(base + 1, 20, 32'hFFFFFFFF, 1'b1);
+    stream_wait(40);
+    ring_read(REG_STATUS, status);
+    if (status[0] !== 1'b0)
+      fail("an operation runs after the probe, so the OP write took effect twice");
+  endtask
+
+  // ==========================================================================
+  // Ring resets during an OP write
+  // ==========================================================================
+
+  // Outcome of every ring pulse load since the last readback, set where the
+  // load ran
+  logic ring_pulse_ran [$];
+
+  // LOAD of the old words by a normal OP write, then an OP write of the same
+  // LOAD with a ring reset pulse of width_ps that falls fall_ps after the
+  // ring edge that takes the third flit. The stream offers the load's beats
+  // and then those of a later operation, so a load started twice takes more
+  // beats than it has. The outcome is read from the beats taken. The core
+  // takes the request two to four core cycles after the ring edge that
+  // raises it, so the load must run if the pulse falls after that window,
+  // and must not run if it falls before the request.
+  task automatic ring_pulse_load(input int fall_ps, input int width_ps, input logic [31:0] beats,
+                                 input logic [31:0] base, input logic [31:0] offered, input logic [31:0] old_base);
+    real         ring_period;
+    real         third;
+    real         request;
+    real         fall;
+    real         rise;
+    int          frames;
+    int          flits;
+    logic        found;
+    logic [15:0] head;
+    logic [31:0] earlier;
+    logic [31:0] status;
+    logic [31:0] value;
+    logic [31:0] accepted;
+    logic [63:0] window;
+    logic        ran;
+    logic        must_run;
+    logic        must_not;
+    string       outcome;
+
+    // Old words, with the stream offered early so that CYCLES is the window
+    // plus 8
+    stream_run(old_base, beats, beats - 1, 1'b0);
+    ring_access(16'h4010, {29'h0, OP_LOAD}, 0, found, head, value);
+    if (!found || head !== 16'hC010 || value !== {29'h0, OP_LOAD})
+      fail($sformatf("OP write of the old words: response %b %h %h", found, head, value));
+    stream_wait(200);
+    earlier     = stream_final - stream_first + 1 + 8;
+    count_state = COUNT_OPEN;
+
+    // Idle ring cycles first, so the previous acknowledge is low and the
+    // request does not wait for it
+    ring_period = 2.0 * RING_HALF_NS;
+    stream_run(base, offered, beats - 1, 1'b0);
+    ring_idle(8);
+    frames = frame_count;
+    operation_write(16'h4010);
+    ring_push(RING_FLIT, 1'b1, 16'h4010);
+    ring_push(RING_FLIT, 1'b0, 16'h0);
+    ring_push(RING_FLIT, 1'b0, {13'h0, OP_LOAD});
+    ring_push(RING_IDLE, 1'b0, 16'h0);
+    wait (frame_count != frames);
+
+    third   = frame_start_ns + 3.0 * ring_period;
+    request = third + ring_period;
+    fall    = third + fall_ps / 1000.0;
+    rise    = fall + width_ps / 1000.0;
+    #(fall - $realtime);
+    fall       = $realtime;
+    ring_rst_n = 1'b0;
+    #(rise - $realtime);
+    rise       = $realtime;
+    ring_rst_n = 1'b1;
+    must_run = (fall > request + 4.0 * clk_period_ns + 0.02);
+    must_not = (fall < request - 0.02);
+
+    // Flits of a response that started before the fall are cut with it. The
+    // first frame after the reset is taken at the fifth ring edge after the
+    // rise, the first edge at which the node is sure to be out of reset.
+    @(posedge ring_clk);
+    #0.01;
+    flits = ring_out_queue.size();
+    ring_out_queue.delete();
+    ring_push(RING_IDLE, 1'b0, 16'h0);
+    ring_push(RING_IDLE, 1'b0, 16'h0);
+    ring_read(REG_STATUS, status);
+
+    // Beats taken, then the later operation's beats withdrawn
+    accepted = stream_accepted;
+    window   = stream_final - stream_first + 1;
+    ran      = (accepted == beats);
+    stream_abort <= 1'b1;
+    clk_wait(2);
+    stream_abort <= 1'b0;
+    ring_read(REG_CYCLES, value);
+    ring_pulse_ran.push_back(ran);
+
+    outcome = ran ? "ran" : accepted == 0 ? "did not run" : $sformatf("took %0d beats", accepted);
+    if (flits != 0)
+      outcome = {outcome, ", response had begun"};
+    $display("[%0d] ring pulse load: %0d ps from %0d ps after the third flit, %0d ps after the request: %0s, CYCLES %0d",
+             cycle, $rtoi(1000.0 * (rise - fall) + 0.5), $rtoi(1000.0 * (fall - third) + 0.5),
+             $rtoi(1000.0 * (fall - request) + 0.5), outcome, value);
+    if (accepted != 0 && accepted != beats)
+      fail($sformatf("ring pulse load took %0d stream beats, the load has %0d", accepted, beats));
+    if (accepted != 0 && must_not)
+      fail($sformatf("ring pulse load ran, but the ring reset fell %0d ps before the request was raised",
+                     $rtoi(1000.0 * (request - fall))));
+    if (accepted == 0 && must_run)
+      fail($sformatf("ring pulse load did not run, but the ring reset fell %0d ps after the request was raised",
+                     $rtoi(1000.0 * (fall - request))));
+    if (status !== 32'd0)
+      fail($sformatf("STATUS reads %h after the ring pulse load", status));
+    if (ran && value !== window + 8)
+      fail($sformatf("CYCLES %0d after the ring pulse load, expected window %0d plus 8", value, window));
+    if (!ran && value !== earlier)
+      fail($sformatf("CYCLES %0d after a ring pulse load that did not run, %0d before it", value, earlier));
+  endtask
+
+  // Results of the readback after a run of ring pulse loads. Pass q reads
+  // the words of loads share * q to share * q + share - 1. Its block of the
+  // expected lanes holds the old words, and is replaced by block select - 1
+  // of those at ran_base, where bit i of select is set if load
+  // share * q + i ran.
+  task automatic ring_pulse_expect(input logic [31:0] base, input logic [31:0] ran_base, input logic [31:0] loads,
+                                   input logic [31:0] share, input logic [31:0] block);
+    int select;
+
+    if (ring_pulse_ran.size() != loads)
+      fail($sformatf("readback of %0d ring pulse loads after %0d", loads, ring_pulse_ran.size()));
+    for (int q = 0; q * share < loads; q++) begin
+      select = 0;
+      for (int i = 0; i < share; i++)
+        if (share * q + i < ring_pulse_ran.size() && ring_pulse_ran[share * q + i])
+          select += 1 << i;
+      if (select != 0)
+        for (int r = 0; r < block; r++)
+          u_results.expected[base + block * q + r] = u_results.expected[ran_base + block * (select - 1) + r];
+    end
+    ring_pulse_ran.delete();
+    @(posedge clk);
+    expect_base  <= base;
+    expect_count <= block * ((loads + share - 1) / share);
+    expect_wide  <= 1'b0;
+    expect_arm   <= 1'b1;
+    @(posedge clk);
+    expect_arm   <= 1'b0;
+    @(posedge clk);
+  endtask
+
+  // Core reset dropped offset_ps after a core edge, in a cycle in which both
+  // streams would transfer at the next edge
+  task automatic core_reset_drop(input int offset_ps);
+    logic        found;
+    logic [31:0] accepted;
+    logic [31:0] beats;
+
+    count_state       = COUNT_ZERO;
+    load_target_known = 1'b0;
+    if (offset_ps / 1000.0 >= clk_period_ns)
+      fail($sformatf("core reset offset %0d ps is not inside a core period", offset_ps));
+    found = 1'b0;
+    for (int i = 0; i < 4000 && !found; i++) begin
+      @(posedge clk);
+      #(offset_ps / 1000.0);
+      found = (pnl_valid === 1'b1 && pnl_ready === 1'b1 && res_valid === 1'b1 && res_ready === 1'b1);
+    end
+    if (!found)
+      fail("no cycle with beats on both streams before the core reset");
+    accepted = stream_accepted;
+    beats    = result_beats;
+
+    rst_n = 1'b0;
+    #0.001;
+    if (pnl_ready !== 1'b0 || res_valid !== 1'b0)
+      fail($sformatf("pnl_ready %b, res_valid %b once rst_n has fallen", pnl_ready, res_valid));
+    @(posedge clk);
+    if (pnl_ready !== 1'b0 || res_valid !== 1'b0)
+      fail($sformatf("pnl_ready %b, res_valid %b at the first clk edge after rst_n fell", pnl_ready, res_valid));
+    #0.001;
+    if (stream_accepted != accepted)
+      fail("panel beat taken at the first clk edge after rst_n fell");
+    if (result_beats != beats)
+      fail("result beat taken at the first clk edge after rst_n fell");
+    $display("[%0d] rst_n fell %0d ps after a clk edge, at beat %0d and result beat %0d", cycle, offset_ps,
+             accepted, beats);
+    stream_abort <= 1'b1;
+    expect_abort <= 1'b1;
+    @(posedge clk);
+  endtask
+
+  // Ring reset dropped offset_ps after the ring edge at which the first
+  // forwarded flit leaves, while the second one is on the output
+  task automatic ring_reset_drop(input int offset_ps, input int hold);
+    logic found;
+
+    found = 1'b0;
+    for (int i = 0; i < 200 && !found; i++) begin
+      @(posedge ring_clk);
+      found = (ring_out_valid === 1'b1 && ring_out_sof === 1'b1);
+    end
+    if (!found)
+      fail("no forwarded frame before the ring reset");
+    #(offset_ps / 1000.0);
+    if (ring_out_valid !== 1'b1)
+      fail("ring_out_valid low before ring_rst_n fell, so no forwarding is cut");
+
+    ring_rst_n = 1'b0;
+    #0.001;
+    if (ring_out_valid !== 1'b0)
+      fail($sformatf("ring_out_valid %b once ring_rst_n has fallen", ring_out_valid));
+    @(posedge ring_clk);
+    if (ring_out_valid !== 1'b0)
+      fail($sformatf("ring_out_valid %b at the first ring_clk edge after ring_rst_n fell", ring_out_valid));
+    $display("[%0d] ring_rst_n fell %0d ps after a ring_clk edge", cycle, offset_ps);
+    repeat (hold)
+      @(posedge ring_clk);
+    ring_push(RING_RESET_OFF, 1'b0, 16'h0);
+    ring_drain();
+  endtask
+
+  // ==========================================================================
   // Script interpreter
   // ==========================================================================
 
@@ -909,6 +1327,12 @@
                          args[1], args[2]));
       end else if (command == "race_op_tail") begin
         race_op_tail(args[0]);
+      end else if (command == "pulse_acc") begin
+        pulse_access(args[0][15:0], args[1], $signed(args[2]), args[3], args[4], args[5], args[6][0]);
+      end else if (command == "pulse_chk") begin
+        pulse_check(args[0][6:0], args[1], args[2]);
+      end else if (command == "pulse_op") begin
+        pulse_operation(args[0]);
       end else if (command == "cyc") begin
         count_read(args[0], args[1], args[2]);
 
@@ -938,6 +1362,14 @@
         @(posedge clk);
         if (args[1] != 0)
           stream_wait(args[1] + 10);
+      end else if (command == "crst_drop") begin
+        core_reset_drop(args[0]);
+      end else if (command == "rrst_drop") begin
+        ring_reset_drop(args[0], args[1]);
+      end else if (command == "rpulse_op") begin
+        ring_pulse_load($signed(args[0]), args[1], args[2], args[3], args[4], args[5]);
+      end else if (command == "rpulse_expect") begin
+        ring_pulse_expect(args[0], args[1], args[2], args[3], args[4]);
       end else if (command == "cwait") begin
         clk_wait(args[0]);
       end else if (command == "cstop") begin
