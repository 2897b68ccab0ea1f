diff --git a/rtl/top/pac_apb_regs.sv b/rtl/top/pac_apb_regs.sv
--- a/rtl/top/pac_apb_regs.sv
+++ b/rtl/top/pac_apb_regs.sv
@@ -50,7 +50,7 @@
   input  logic [22:0]      window_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5041_4302;
+  localparam logic [31:0] ID_VALUE = 32'h5041_4303;
 
   // register word offsets
   localparam logic [3:0] ID      = 4'h0;
diff --git a/rtl/top/pac_status_transfer.sv b/rtl/top/pac_status_transfer.sv
--- a/rtl/top/pac_status_transfer.sv
+++ b/rtl/top/pac_status_transfer.sv
@@ -57,6 +57,8 @@
   logic                   acknowledge;
   logic                   capture;
   logic                   held_after_clear;
+  logic                   cleared;
+  logic                   cleared_twice;
   logic                   status_clk;
 
   // ----------------------------------------------------------------------
@@ -147,8 +149,25 @@
     .q     (request_seen)
   );
 
-  assign capture          = request_seen != acknowledge;
-  assign held_after_clear = held[16] == clear_request;
+  assign capture = request_seen != acknowledge;
+
+  // Two clears since the last capture bring the toggle back, so the
+  // toggle alone can't tell the held status from one taken before them.
+  // A status captured after two clears is not taken for the flags.
+  always_ff @(posedge pclk) begin
+    if (!apb_link_rst_n) begin
+      cleared       <= 1'b0;
+      cleared_twice <= 1'b0;
+    end else if (capture) begin
+      cleared       <= clear;
+      cleared_twice <= 1'b0;
+    end else begin
+      cleared       <= cleared || clear;
+      cleared_twice <= cleared_twice || (cleared && clear);
+    end
+  end
+
+  assign held_after_clear = held[16] == clear_request && !cleared_twice;
 
   clock_gate u_status_gate (
     .clk         (pclk),
