--- a/rtl/top/pac_apb_regs.sv
+++ b/rtl/top/pac_apb_regs.sv
@@ -69,8 +69,11 @@
 
   logic [1:0]  profile_select;
   logic        waiting;
+  logic        ready;
 
   logic        setup;
+  logic        late_setup;
+  logic        decode;
   logic        finish;
   logic [3:0]  word;
   logic        in_registers;
@@ -95,6 +98,12 @@
   assign finish = apb_psel && apb_penable && apb_pready;
   assign word   = apb_paddr[5:2];
 
+  // An access phase that PREADY held low with no window read waiting is
+  // decoded again, so that a transfer set up in reset gets its response
+  // from the first edge at which the registers leave reset.
+  assign late_setup = apb_psel && apb_penable && !apb_pready && !waiting;
+  assign decode     = setup || late_setup;
+
   // registers at 0x000 to 0x030, window at 0x400 to 0x7DC
   assign in_registers    = apb_paddr[11:6] == 6'd0;
   assign in_window       = apb_paddr[11:10] == 2'b01;
@@ -170,38 +179,46 @@
   // Response
   // ----------------------------------------------------------------------
 
-  // The response is registered at the end of the setup phase, so every
+  // The response is registered at the end of the setup phase, so a
   // register access completes in its first access cycle. A window read
   // holds PREADY low until the core answers or enters reset.
-  assign window_start = setup && in_window && !access_error && core_ready;
+  //
+  // The response is decoded in reset too, from the registers' reset
+  // values, and PREADY is held low until the registers leave reset. An
+  // access set up in the last cycle of reset then completes without a
+  // wait state, and one set up earlier is decoded again in the first cycle
+  // out of reset. A window read is put off until then, because the read
+  // port is held in reset with the register file.
+  assign window_start = decode && apb_rst_n && in_window && !access_error && core_ready;
   assign window_slice = profile_select;
   assign window_cell  = apb_paddr[9:2];
+  assign apb_pready   = ready && apb_rst_n;
 
   clock_gate u_response_gate (
     .clk         (pclk),
-    .enable      (setup || waiting || !apb_rst_n),
+    .enable      (decode || waiting || !apb_rst_n),
     .test_enable (scan_en),
     .gated_clk   (response_clk)
   );
 
   always_ff @(posedge response_clk) begin
-    if (!apb_rst_n) begin
-      apb_pready  <= 1'b1;
-      apb_pslverr <= 1'b0;
-      apb_prdata  <= 32'd0;
-      waiting     <= 1'b0;
-    end else if (setup) begin
-      apb_pready  <= !window_start;
+    if (decode) begin
+      ready       <= !(in_window && !access_error && core_ready);
       apb_pslverr <= access_error || (in_window && !core_ready);
       apb_prdata  <= apb_pwrite || access_error || in_window ? 32'd0 : current;
       waiting     <= window_start;
+    end else if (!apb_rst_n) begin
+      ready       <= 1'b1;
+      apb_pslverr <= 1'b0;
+      apb_prdata  <= 32'd0;
+      waiting     <= 1'b0;
     end else begin
       if (window_done) begin
-        apb_pready <= 1'b1;
+        ready      <= 1'b1;
         apb_prdata <= {9'd0, window_data};
         waiting    <= 1'b0;
       end else if (!core_ready) begin
-        apb_pready  <= 1'b1;
+        ready       <= 1'b1;
         apb_pslverr <= 1'b1;
         waiting     <= 1'b0;
       end
