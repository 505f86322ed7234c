diff -ruN a/rtl/irc_pkg.sv b/rtl/irc_pkg.sv
--- a/rtl/irc_pkg.sv
+++ b/rtl/irc_pkg.sv
@@ -36,7 +36,8 @@
   localparam logic [6:0] REG_THRESH_LO   = 7'h15;
   localparam logic [6:0] REG_NORM_HI     = 7'h16;
   localparam logic [6:0] REG_NORM_LO     = 7'h17;
+  localparam logic [6:0] REG_CYCLES      = 7'h18;
 
-  localparam logic [31:0] ID_VALUE = 32'h4952_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4952_4302;
 
 endpackage
diff -ruN a/rtl/irc_regs.sv b/rtl/irc_regs.sv
--- a/rtl/irc_regs.sv
+++ b/rtl/irc_regs.sv
@@ -10,7 +10,7 @@
   // Handshake from the ring node, descriptor stable while req is high
   input  logic        req,
   input  logic        req_write,
-  input  logic [2:0]  req_index,
+  input  logic [3:0]  req_index,
   input  logic [31:0] req_wdata,
   output logic        ack,
   output logic        ack_err,
@@ -108,12 +108,15 @@
   localparam logic [2:0] INDEX_THRESH_LO = REG_THRESH_LO[2:0];
   localparam logic [2:0] INDEX_NORM_HI   = REG_NORM_HI[2:0];
   localparam logic [2:0] INDEX_NORM_LO   = REG_NORM_LO[2:0];
+  localparam logic [3:0] INDEX_CYCLES    = REG_CYCLES[3:0];
 
   logic        locked;
   logic        op_known;
   logic        write_error;
   logic        write_ok;
+  logic        op_accept;
   logic [31:0] read_value;
+  logic [31:0] cycles;
 
   assign locked   = busy || op_write;
   assign op_known = (req_wdata[2:0] == OP_PANEL32) || (req_wdata[2:0] == OP_RESID) ||
@@ -121,7 +124,7 @@
                     ((req_wdata[2:0] == OP_LOAD) && (load_target != 2'd3));
 
   always_comb begin
-    case (req_index)
+    case (req_index[2:0])
       INDEX_OP:        write_error = locked || !op_known;
       INDEX_PANEL_CFG,
       INDEX_LOAD_CFG,
@@ -132,18 +135,20 @@
   end
 
   assign write_ok = access && req_write && !write_error;
+  assign op_accept = write_ok && (req_index[2:0] == INDEX_OP);
 
   always_comb begin
     case (req_index)
-      INDEX_OP:        read_value = {29'd0, op_code};
-      INDEX_STATUS:    read_value = {24'd0, flags, 1'b0, framing, converged, busy};
-      INDEX_PANEL_CFG: read_value = {6'd0, vbase, 3'd0, vsrc, passes, panels};
-      INDEX_LOAD_CFG:  read_value = {6'd0, load_base, load_beats, 6'd0, load_target};
-      INDEX_THRESH_HI: read_value = thresh[63:32];
-      INDEX_THRESH_LO: read_value = thresh[31:0];
-      INDEX_NORM_HI:   read_value = norm[63:32];
-      INDEX_NORM_LO:   read_value = norm[31:0];
-      default:         read_value = 32'd0;
+      {1'b0, INDEX_OP}:        read_value = {29'd0, op_code};
+      {1'b0, INDEX_STATUS}:    read_value = {24'd0, flags, 1'b0, framing, converged, busy};
+      {1'b0, INDEX_PANEL_CFG}: read_value = {6'd0, vbase, 3'd0, vsrc, passes, panels};
+      {1'b0, INDEX_LOAD_CFG}:  read_value = {6'd0, load_base, load_beats, 6'd0, load_target};
+      {1'b0, INDEX_THRESH_HI}: read_value = thresh[63:32];
+      {1'b0, INDEX_THRESH_LO}: read_value = thresh[31:0];
+      {1'b0, INDEX_NORM_HI}:   read_value = norm[63:32];
+      {1'b0, INDEX_NORM_LO}:   read_value = norm[31:0];
+      INDEX_CYCLES:            read_value = cycles;
+      default:                 read_value = 32'd0;
     endcase
   end
 
@@ -160,6 +165,19 @@
   end
 
   // --------------------------------------------------------------------------
+  // Operation cycle count
+  // --------------------------------------------------------------------------
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      cycles <= 32'd0;
+    end else if (op_accept) begin
+      cycles <= 32'd0;
+    end else if (busy) begin
+      cycles <= cycles + 32'd1;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Registers
   // --------------------------------------------------------------------------
   always_ff @(posedge clk) begin
@@ -175,9 +193,9 @@
       load_base   <= 10'd0;
       thresh      <= 64'd0;
     end else begin
-      op_write <= write_ok && (req_index == INDEX_OP);
+      op_write <= op_accept;
       if (write_ok) begin
-        case (req_index)
+        case (req_index[2:0])
           INDEX_OP:        op_code <= req_wdata[2:0];
           INDEX_PANEL_CFG: begin
             panels <= req_wdata[7:0];
diff -ruN a/rtl/irc_ring.sv b/rtl/irc_ring.sv
--- a/rtl/irc_ring.sv
+++ b/rtl/irc_ring.sv
@@ -40,7 +40,7 @@
   // Crossing between the two clocks
   logic        req;
   logic        req_write;
-  logic [2:0]  req_index;
+  logic [3:0]  req_index;
   logic [31:0] req_wdata;
   logic        ack;
   logic        ack_err;
diff -ruN a/rtl/irc_ring_node.sv b/rtl/irc_ring_node.sv
--- a/rtl/irc_ring_node.sv
+++ b/rtl/irc_ring_node.sv
@@ -18,7 +18,7 @@
   // Handshake to the core register file
   output logic        req,
   output logic        req_write,
-  output logic [2:0]  req_index,
+  output logic [3:0]  req_index,
   output logic [31:0] req_wdata,
   input  logic        ack,
   input  logic        ack_err,
@@ -150,7 +150,10 @@
   logic        core_register;
   logic        start_response;
 
-  assign core_register  = (command_addr_q[6:3] == REG_OP[6:3]);
+  // CYCLES is read-only, so a write to it ends with ERR here and the core
+  // decodes the fourth index bit for reads alone.
+  assign core_register  = (command_addr_q[6:3] == REG_OP[6:3]) ||
+                          ((command_addr_q == REG_CYCLES) && !command_write_q);
   assign start_response = (node_q == NODE_RESP) && !ring_in_valid && (rx_q != RX_FORWARD);
   assign overrun_clear  = (node_q == NODE_ACCESS) && (command_addr_q == REG_RING_STATUS) &&
                           command_write_q && command_data_q[0];
@@ -197,7 +200,7 @@
   always_ff @(posedge ring_clk) begin
     if (node_q == NODE_ACCESS && core_register && ready_sync && !ack_sync) begin
       req_write <= command_write_q;
-      req_index <= command_addr_q[2:0];
+      req_index <= command_addr_q[3:0];
       req_wdata <= command_data_q;
     end
   end
