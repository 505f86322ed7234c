diff -ruN a/rtl/irc_cluster.sv b/rtl/irc_cluster.sv
--- a/rtl/irc_cluster.sv
+++ b/rtl/irc_cluster.sv
@@ -42,6 +42,7 @@
   // ==========================================================================
   logic core_rst_n;
   logic ring_sync_rst_n;
+  logic handshake_rst_n;
 
   irc_reset_sync u_core_reset (
     .clk        (clk),
@@ -57,6 +58,29 @@
     .sync_rst_n (ring_sync_rst_n)
   );
 
+  // The core side of the ring handshake takes the ring reset in clk and
+  // leaves it two to four clk cycles after the ring side.
+  irc_reset_sync u_handshake_reset (
+    .clk        (clk),
+    .rst_n      (ring_sync_rst_n),
+    .test_mode  (test_mode),
+    .sync_rst_n (handshake_rst_n)
+  );
+
+  // ==========================================================================
+  // Port handshakes in reset
+  // ==========================================================================
+  // The registers behind these outputs clear at the first clock edge of a
+  // reset. The synchronized resets assert at once, so gating with them keeps
+  // every port from making a transfer at that edge.
+  logic pnl_ready_reg;
+  logic res_valid_reg;
+  logic ring_out_valid_reg;
+
+  assign pnl_ready      = pnl_ready_reg && core_rst_n;
+  assign res_valid      = res_valid_reg && core_rst_n;
+  assign ring_out_valid = ring_out_valid_reg && ring_sync_rst_n;
+
   // ==========================================================================
   // Ring node and registers
   // ==========================================================================
@@ -77,31 +101,32 @@
   logic [63:0] thresh;
 
   irc_ring u_ring (
-    .clk            (clk),
-    .rst_n          (core_rst_n),
-    .ring_clk       (ring_clk),
-    .ring_rst_n     (ring_sync_rst_n),
-    .ring_in_valid  (ring_in_valid),
-    .ring_in_sof    (ring_in_sof),
-    .ring_in_data   (ring_in_data),
-    .ring_out_valid (ring_out_valid),
-    .ring_out_sof   (ring_out_sof),
-    .ring_out_data  (ring_out_data),
-    .busy           (busy),
-    .converged      (converged),
-    .framing        (framing),
-    .flags          (status_flags),
-    .norm           (norm),
-    .op_write       (op_write),
-    .op_code        (op_code),
-    .panels         (panels),
-    .passes         (passes),
-    .vsrc           (vsrc),
-    .vbase          (vbase),
-    .load_target    (load_target),
-    .load_beats     (load_beats),
-    .load_base      (load_base),
-    .thresh         (thresh)
+    .clk             (clk),
+    .rst_n           (core_rst_n),
+    .handshake_rst_n (handshake_rst_n),
+    .ring_clk        (ring_clk),
+    .ring_rst_n      (ring_sync_rst_n),
+    .ring_in_valid   (ring_in_valid),
+    .ring_in_sof     (ring_in_sof),
+    .ring_in_data    (ring_in_data),
+    .ring_out_valid  (ring_out_valid_reg),
+    .ring_out_sof    (ring_out_sof),
+    .ring_out_data   (ring_out_data),
+    .busy            (busy),
+    .converged       (converged),
+    .framing         (framing),
+    .flags           (status_flags),
+    .norm            (norm),
+    .op_write        (op_write),
+    .op_code         (op_code),
+    .panels          (panels),
+    .passes          (passes),
+    .vsrc            (vsrc),
+    .vbase           (vbase),
+    .load_target     (load_target),
+    .load_beats      (load_beats),
+    .load_base       (load_base),
+    .thresh          (thresh)
   );
 
   // ==========================================================================
@@ -188,7 +213,7 @@
     .pnl_valid     (pnl_valid),
     .pnl_last      (pnl_last),
     .pnl_data      (pnl_data),
-    .pnl_ready     (pnl_ready),
+    .pnl_ready     (pnl_ready_reg),
     .op_start      (op_start),
     .op_code       (op_active),
     .panels        (panels),
@@ -312,7 +337,7 @@
     .rs_last      (tile_rs_last),
     .rs_data      (tile_rs_data),
     .rs_credit    (tile_rs_credit),
-    .res_valid    (res_valid),
+    .res_valid    (res_valid_reg),
     .res_last     (res_last),
     .res_data     (res_data),
     .res_keep     (res_keep),
diff -ruN a/rtl/irc_regs.sv b/rtl/irc_regs.sv
--- a/rtl/irc_regs.sv
+++ b/rtl/irc_regs.sv
@@ -6,6 +6,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        handshake_rst_n,
 
   // Handshake from the ring node, descriptor stable while req is high
   input  logic        req,
@@ -40,16 +41,9 @@
   // --------------------------------------------------------------------------
   // Handshake
   // --------------------------------------------------------------------------
-  typedef enum logic [1:0] {
-    FILL,
-    IDLE,
-    ACK
-  } state_t;
-
-  state_t     state_q;
-  logic [1:0] fill_q;
-  logic       req_sync;
-  logic       access;
+  logic req_sync;
+  logic ack_q;
+  logic access;
 
   irc_sync #(.WIDTH(1)) u_req_sync (
     .clk      (clk),
@@ -57,45 +51,31 @@
     .data_out (req_sync)
   );
 
-  // After reset the synchronizer is trusted only once it has filled. A req
-  // found high then is from before the reset, so it is answered with ERR.
+  // The acknowledge follows the synchronized request, and a core reset leaves
+  // it alone. The ring reset sets it and holds it until the core, out of that
+  // reset, sees the request low, so a request still seen high from before the
+  // ring reset is never taken again. A request taken while the core is in
+  // reset ends with ERR.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      state_q    <= FILL;
-      fill_q     <= 2'd0;
-      ack        <= 1'b0;
-      core_ready <= 1'b0;
-    end else begin
-      case (state_q)
-        FILL: begin
-          fill_q <= fill_q + 2'd1;
-          if (fill_q == 2'd2) begin
-            core_ready <= 1'b1;
-            if (req_sync) begin
-              ack     <= 1'b1;
-              state_q <= ACK;
-            end else begin
-              state_q <= IDLE;
-            end
-          end
-        end
-        IDLE: begin
-          if (req_sync) begin
-            ack     <= 1'b1;
-            state_q <= ACK;
-          end
-        end
-        default: begin
-          if (!req_sync) begin
-            ack     <= 1'b0;
-            state_q <= IDLE;
-          end
-        end
-      endcase
+    if (!handshake_rst_n || access) begin
+      ack_q <= 1'b1;
+    end else if (!req_sync) begin
+      ack_q <= 1'b0;
     end
   end
 
-  assign access = (state_q == IDLE) && req_sync;
+  assign access = req_sync && !ack_q;
+
+  // The ring side sees the acknowledge high as soon as the ring reset
+  // asserts, ahead of the first clk edge that sets ack_q, which a slow clk
+  // can put after the node has left its reset. A low from before the reset
+  // therefore never ends the node's wait after it.
+  assign ack = ack_q || !handshake_rst_n;
+
+  // Core reset status for RING_STATUS
+  always_ff @(posedge clk) begin
+    core_ready <= rst_n;
+  end
 
   // --------------------------------------------------------------------------
   // Decode
@@ -152,15 +132,11 @@
     endcase
   end
 
-  // Response, held while ack is high. It has no reset, so a core reset
-  // cannot change it under a ring side that is still sampling it.
+  // Response, written only as a request is taken and held while ack is high
   always_ff @(posedge clk) begin
-    if (rst_n && state_q == FILL && fill_q == 2'd2 && req_sync) begin
-      ack_err   <= 1'b1;
-      ack_rdata <= 32'd0;
-    end else if (rst_n && access) begin
-      ack_err   <= req_write && write_error;
-      ack_rdata <= req_write ? 32'd0 : read_value;
+    if (access) begin
+      ack_err   <= !rst_n || (req_write && write_error);
+      ack_rdata <= (req_write || !rst_n) ? 32'd0 : read_value;
     end
   end
 
diff -ruN a/rtl/irc_ring.sv b/rtl/irc_ring.sv
--- a/rtl/irc_ring.sv
+++ b/rtl/irc_ring.sv
@@ -6,6 +6,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        handshake_rst_n,
   input  logic        ring_clk,
   input  logic        ring_rst_n,
 
@@ -67,31 +68,48 @@
   );
 
   irc_regs u_regs (
-    .clk         (clk),
-    .rst_n       (rst_n),
-    .req         (req),
-    .req_write   (req_write),
-    .req_index   (req_index),
-    .req_wdata   (req_wdata),
-    .ack         (ack),
-    .ack_err     (ack_err),
-    .ack_rdata   (ack_rdata),
-    .core_ready  (core_ready),
-    .busy        (busy),
-    .converged   (converged),
-    .framing     (framing),
-    .flags       (flags),
-    .norm        (norm),
-    .op_write    (op_write),
-    .op_code     (op_code),
-    .panels      (panels),
-    .passes      (passes),
-    .vsrc        (vsrc),
-    .vbase       (vbase),
-    .load_target (load_target),
-    .load_beats  (load_beats),
-    .load_base   (load_base),
-    .thresh      (thresh)
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .handshake_rst_n (handshake_rst_n),
+    .req             (req),
+    .req_write       (req_write),
+    .req_index       (req_index),
+    .req_wdata       (req_wdata),
+    .ack             (ack),
+    .ack_err         (ack_err),
+    .ack_rdata       (ack_rdata),
+    .core_ready      (core_ready),
+    .busy            (busy),
+    .converged       (converged),
+    .framing         (framing),
+    .flags           (flags),
+    .norm            (norm),
+    .op_write        (op_write),
+    .op_code         (op_code),
+    .panels          (panels),
+    .passes          (passes),
+    .vsrc            (vsrc),
+    .vbase           (vbase),
+    .load_target     (load_target),
+    .load_beats      (load_beats),
+    .load_base       (load_base),
+    .thresh          (thresh)
   );
 
+  // --------------------------------------------------------------------------
+  // Checks
+  // --------------------------------------------------------------------------
+  // The node copies the response on a ring_clk edge at which its synchronized
+  // acknowledge is high, up to two edges after ack itself. The response may
+  // therefore change only at a clk edge at which ack and both of those
+  // samples are low. The samples are a copy for the check alone, so
+  // synthesis removes them.
+  bit [1:0] ack_samples = 2'b11;
+
+  always_ff @(posedge ring_clk)
+    ack_samples <= {ack_samples[0], ack};
+
+  response_stable : assert property (@(posedge clk) disable iff (handshake_rst_n !== 1'b1)
+    ($changed(ack_err) || $changed(ack_rdata)) |-> $past(!ack && ack_samples == 2'b00));
+
 endmodule
diff -ruN a/rtl/irc_ring_node.sv b/rtl/irc_ring_node.sv
--- a/rtl/irc_ring_node.sv
+++ b/rtl/irc_ring_node.sv
@@ -149,6 +149,8 @@
   logic [31:0] response_data_q;
   logic        core_register;
   logic        start_response;
+  logic        ack_seen_q;
+  logic        raise;
 
   // CYCLES is read-only, so a write to it ends with ERR here and the core
   // decodes the fourth index bit for reads alone.
@@ -158,6 +160,20 @@
   assign overrun_clear  = (node_q == NODE_ACCESS) && (command_addr_q == REG_RING_STATUS) &&
                           command_write_q && command_data_q[0];
 
+  // The ring reset raises the core's acknowledge until the core side has
+  // left that reset and seen the request low. The synchronizer can still
+  // hold a low from before the reset, so the first request after a reset
+  // waits until the acknowledge has been seen high and then low.
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      ack_seen_q <= 1'b0;
+    end else if (ack_sync) begin
+      ack_seen_q <= 1'b1;
+    end
+  end
+
+  assign raise = (node_q == NODE_ACCESS) && core_register && ack_seen_q && !ack_sync;
+
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
       node_q <= NODE_IDLE;
@@ -170,17 +186,18 @@
           end
         end
         NODE_ACCESS: begin
-          // A core access waits for ack low, which also covers a ring reset
-          // that left an earlier access in flight.
-          if (!core_register || !ready_sync) begin
+          // A core access waits until the previous acknowledge has fallen.
+          // The core side answers every request, also while the core is in
+          // reset, so the outcome is always the core's.
+          if (!core_register) begin
             node_q <= NODE_RESP;
-          end else if (!ack_sync) begin
+          end else if (raise) begin
             req    <= 1'b1;
             node_q <= NODE_REQ;
           end
         end
         NODE_REQ: begin
-          if (!ready_sync || ack_sync) begin
+          if (ack_sync) begin
             req    <= 1'b0;
             node_q <= NODE_RESP;
           end
@@ -198,7 +215,7 @@
 
   // Descriptor, held while req is high and never reset
   always_ff @(posedge ring_clk) begin
-    if (node_q == NODE_ACCESS && core_register && ready_sync && !ack_sync) begin
+    if (raise) begin
       req_write <= command_write_q;
       req_index <= command_addr_q[3:0];
       req_wdata <= command_data_q;
@@ -220,16 +237,12 @@
           response_data_q <= {30'd0, !ready_sync, overrun_q};
         end
       end else begin
-        response_err_q <= !core_register || !ready_sync;
+        response_err_q <= !core_register;
       end
-    end else if (node_q == NODE_REQ) begin
-      if (!ready_sync) begin
-        response_err_q <= 1'b1;
-      end else if (ack_sync) begin
-        response_err_q <= ack_err;
-        if (!command_write_q) begin
-          response_data_q <= ack_rdata;
-        end
+    end else if (node_q == NODE_REQ && ack_sync) begin
+      response_err_q <= ack_err;
+      if (!command_write_q) begin
+        response_data_q <= ack_rdata;
       end
     end
   end
