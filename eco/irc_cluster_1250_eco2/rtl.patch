diff -ruN a/rtl/irc_pkg.sv b/rtl/irc_pkg.sv
--- a/rtl/irc_pkg.sv
+++ b/rtl/irc_pkg.sv
@@ -38,6 +38,6 @@
   localparam logic [6:0] REG_NORM_LO     = 7'h17;
   localparam logic [6:0] REG_CYCLES      = 7'h18;
 
-  localparam logic [31:0] ID_VALUE = 32'h4952_4302;
+  localparam logic [31:0] ID_VALUE = 32'h4952_4303;
 
 endpackage
diff -ruN a/rtl/irc_regs.sv b/rtl/irc_regs.sv
--- a/rtl/irc_regs.sv
+++ b/rtl/irc_regs.sv
@@ -97,6 +97,7 @@
   logic        op_accept;
   logic [31:0] read_value;
   logic [31:0] cycles;
+  logic        cycles_full;
 
   assign locked   = busy || op_write;
   assign op_known = (req_wdata[2:0] == OP_PANEL32) || (req_wdata[2:0] == OP_RESID) ||
@@ -143,12 +144,16 @@
   // --------------------------------------------------------------------------
   // Operation cycle count
   // --------------------------------------------------------------------------
+  // The count stops at all ones, so a read of 0xFFFFFFFF means at least
+  // 2^32 - 1 busy cycles and never a wrapped count.
+  assign cycles_full = &cycles;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cycles <= 32'd0;
     end else if (op_accept) begin
       cycles <= 32'd0;
-    end else if (busy) begin
+    end else if (busy && !cycles_full) begin
       cycles <= cycles + 32'd1;
     end
   end
