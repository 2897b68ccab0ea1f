diff --git a/rtl/top/pac_apb_regs.sv b/rtl/top/pac_apb_regs.sv
index 0fc06e3..f3477b0 100644
--- a/rtl/top/pac_apb_regs.sv
+++ b/rtl/top/pac_apb_regs.sv
@@ -39,6 +39,7 @@ module pac_apb_regs (
   input  logic [3:0]       status_overflow,
   input  logic             status_overrun,
   input  logic             status_realign,
+  input  logic             status_detected,
 
   // profile window
   output logic             window_start,
@@ -48,7 +49,7 @@ module pac_apb_regs (
   input  logic [22:0]      window_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5041_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5041_4302;
 
   // register word offsets
   localparam logic [3:0] ID      = 4'h0;
@@ -108,7 +109,8 @@ module pac_apb_regs (
       MASK1:   current = {1'b0, staged_mask[1]};
       MASK2:   current = {1'b0, staged_mask[2]};
       MASK3:   current = {1'b0, staged_mask[3]};
-      STATUS:  current = {10'd0,
+      STATUS:  current = {9'd0,
+                          status_detected,
                           status_realign,
                           status_overrun,
                           status_overflow,
diff --git a/rtl/top/pac_result_queue.sv b/rtl/top/pac_result_queue.sv
index 7715983..d071d0b 100644
--- a/rtl/top/pac_result_queue.sv
+++ b/rtl/top/pac_result_queue.sv
@@ -13,6 +13,7 @@ module pac_result_queue (
   input  logic [63:0] push_data,
   /* verilator lint_on UNUSEDSIGNAL */
   output logic        overrun_event,
+  output logic        detect_event,
 
   output logic        res_valid,
   output logic [63:0] res_data,
@@ -60,6 +61,7 @@ module pac_result_queue (
       stored        <= 3'd0;
       overrun_mark  <= 1'b0;
       overrun_event <= 1'b0;
+      detect_event  <= 1'b0;
       res_valid     <= 1'b0;
     end else begin
       if (entry_write)
@@ -74,6 +76,9 @@ module pac_result_queue (
         overrun_mark <= 1'b0;
       overrun_event <= push && full;
 
+      // a detection is flagged in the cycle of the overrun that may lose it
+      detect_event  <= push && push_data[61];
+
       if (output_free)
         res_valid <= stored != 3'd0 || accept;
     end
diff --git a/rtl/top/pac_status_transfer.sv b/rtl/top/pac_status_transfer.sv
index 980f9cf..8854062 100644
--- a/rtl/top/pac_status_transfer.sv
+++ b/rtl/top/pac_status_transfer.sv
@@ -15,6 +15,7 @@ module pac_status_transfer (
   input  logic [3:0] overflow_event,
   input  logic       overrun_event,
   input  logic       realign_event,
+  input  logic       detect_event,
 
   // APB clock
   input  logic       pclk,
@@ -26,14 +27,16 @@ module pac_status_transfer (
   output logic       status_configured,
   output logic [3:0] status_overflow,
   output logic       status_overrun,
-  output logic       status_realign
+  output logic       status_realign,
+  output logic       status_detected
 );
 
-  localparam int STATUS_BITS = 17;
+  localparam int STATUS_BITS = 18;
 
   logic [3:0]             overflow;
   logic                   overrun;
   logic                   realign;
+  logic                   detected;
 
   logic                   clear_request;
   logic                   clear_seen;
@@ -77,10 +80,12 @@ module pac_status_transfer (
       overflow <= 4'd0;
       overrun  <= 1'b0;
       realign  <= 1'b0;
+      detected <= 1'b0;
     end else begin
       overflow <= (overflow & {4{!clear_flags}}) | overflow_event;
       overrun  <= (overrun && !clear_flags) || overrun_event;
       realign  <= (realign && !clear_flags) || realign_event;
+      detected <= (detected && !clear_flags) || detect_event;
     end
   end
 
@@ -90,7 +95,7 @@ module pac_status_transfer (
 
   // The snapshot carries the clear toggle that it has seen, so that the
   // pclk side can tell a status taken before a clear from one after it.
-  assign snapshot = {clear_done, realign, overrun, overflow, configured, waiting, received_tag, first_seq};
+  assign snapshot = {detected, clear_done, realign, overrun, overflow, configured, waiting, received_tag, first_seq};
 
   assign busy = request != acknowledge_seen;
 
@@ -150,15 +155,18 @@ module pac_status_transfer (
       status_overflow <= 4'd0;
       status_overrun  <= 1'b0;
       status_realign  <= 1'b0;
+      status_detected <= 1'b0;
     end else if (clear) begin
       clear_request   <= !clear_request;
       status_overflow <= 4'd0;
       status_overrun  <= 1'b0;
       status_realign  <= 1'b0;
+      status_detected <= 1'b0;
     end else if (capture && held_after_clear) begin
       status_overflow <= held[13:10];
       status_overrun  <= held[14];
       status_realign  <= held[15];
+      status_detected <= held[17];
     end
   end
 
diff --git a/rtl/top/pac_top.sv b/rtl/top/pac_top.sv
index 51be5e6..f48d308 100644
--- a/rtl/top/pac_top.sv
+++ b/rtl/top/pac_top.sv
@@ -106,7 +106,9 @@ module pac_top (
   logic [3:0]       status_overflow;
   logic             status_overrun;
   logic             status_realign;
+  logic             status_detected;
   logic             overrun_event;
+  logic             detect_event;
 
   // profile window
   logic             window_start;
@@ -368,6 +370,7 @@ module pac_top (
     .push          (result_push),
     .push_data     (result_word),
     .overrun_event (overrun_event),
+    .detect_event  (detect_event),
     .res_valid     (res_valid),
     .res_data      (res_data),
     .res_ready     (res_ready)
@@ -405,6 +408,7 @@ module pac_top (
     .status_overflow   (status_overflow),
     .status_overrun    (status_overrun),
     .status_realign    (status_realign),
+    .status_detected   (status_detected),
     .window_start      (window_start),
     .window_slice      (window_select),
     .window_cell       (window_address),
@@ -457,6 +461,7 @@ module pac_top (
     .overflow_event    (drain_done & drain_overflow),
     .overrun_event     (overrun_event),
     .realign_event     (realign_event),
+    .detect_event      (detect_event),
     .pclk              (pclk),
     .apb_link_rst_n    (apb_link_rst_n),
     .clear             (clear),
@@ -466,7 +471,8 @@ module pac_top (
     .status_configured (status_configured),
     .status_overflow   (status_overflow),
     .status_overrun    (status_overrun),
-    .status_realign    (status_realign)
+    .status_realign    (status_realign),
+    .status_detected   (status_detected)
   );
 
   pac_profile_access u_profile_access (
