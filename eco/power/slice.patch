--- a/rtl/slice/pac_acc_lane.sv
+++ b/rtl/slice/pac_acc_lane.sv
@@ -79,6 +79,7 @@
   logic                   add_clk;
   logic                   write_clk;
   logic                   written_clk;
+  logic                   valid_clk;
 
   // ----------------------------------------------------------------------
   // Read stage
@@ -103,7 +104,15 @@
   assign word_valid_map = 32'(word_valid);
   assign read_fresh     = !word_valid_map[read_address];
 
-  always_ff @(posedge clk) begin
+  // Bits change only at a dwell start and at the first update of a word
+  clock_gate u_gate_valid (
+    .clk         (clk),
+    .enable      (clear_valid | head_valid | !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (valid_clk)
+  );
+
+  always_ff @(posedge valid_clk) begin
     if (!rst_n) begin
       word_valid <= '0;
     end else begin
--- a/rtl/slice/pac_bank_queue.sv
+++ b/rtl/slice/pac_bank_queue.sv
@@ -39,6 +39,7 @@
   logic [POINTER_WIDTH-1:0] tail;
   logic [4:0]               stored_address [DEPTH];
   logic [23:0]              stored_energy  [DEPTH];
+  logic                     pointer_clk;
 
   // ----------------------------------------------------------------------
   // Storage
@@ -85,7 +86,14 @@
   assign head_address = stored_address[head];
   assign head_energy  = stored_energy[head];
 
-  always_ff @(posedge clk) begin
+  clock_gate u_gate_pointer (
+    .clk         (clk),
+    .enable      (head_valid | (push_count != '0) | !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (pointer_clk)
+  );
+
+  always_ff @(posedge pointer_clk) begin
     if (!rst_n) begin
       head  <= '0;
       tail  <= '0;
--- a/rtl/slice/pac_dump_reader.sv
+++ b/rtl/slice/pac_dump_reader.sv
@@ -65,6 +65,10 @@
   logic                              d2_overflow;
   logic [45:0]                       d2_word;
   logic                              output_clk;
+  logic                              drain_clk;
+  logic                              issue_clk;
+  logic                              select_clk;
+  logic                              phase_clk;
 
   // ----------------------------------------------------------------------
   // Read issue
@@ -99,26 +103,35 @@
   assign issue_last = issued == 7'd123;
 
   always_ff @(posedge clk) begin
+    if (!rst_n || drain_request)
+      spacing <= 1'b0;
+    else
+      spacing <= issue;
+  end
+
+  clock_gate u_gate_drain (
+    .clk         (clk),
+    .enable      (issue | drain_request | !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (drain_clk)
+  );
+
+  always_ff @(posedge drain_clk) begin
     if (!rst_n) begin
       drain_active <= 1'b0;
       drain_buffer <= 1'b0;
       word_index   <= '0;
       issued       <= '0;
-      spacing      <= 1'b0;
     end else if (drain_request) begin
       drain_active <= 1'b1;
       drain_buffer <= request_buffer;
       word_index   <= '0;
       issued       <= '0;
-      spacing      <= 1'b0;
-    end else begin
-      spacing <= issue;
-      if (issue) begin
-        word_index[issue_bank] <= word_index[issue_bank] + 1'b1;
-        issued                 <= issued + 1'b1;
-        if (issue_last)
-          drain_active <= 1'b0;
-      end
+    end else if (issue) begin
+      word_index[issue_bank] <= word_index[issue_bank] + 1'b1;
+      issued                 <= issued + 1'b1;
+      if (issue_last)
+        drain_active <= 1'b0;
     end
   end
 
@@ -133,13 +146,20 @@
       d1_valid <= issue;
   end
 
-  always_ff @(posedge clk) begin
-    if (issue) begin
-      d1_bank     <= issue_bank;
-      d1_word     <= issue_word;
-      d1_last     <= issue_last;
-      d1_overflow <= dwell_overflow[drain_buffer];
-    end
+  // These flops and the phase ones have no reset, so their enables carry
+  // no reset term
+  clock_gate u_gate_issue (
+    .clk         (clk),
+    .enable      (issue),
+    .test_enable (scan_en),
+    .gated_clk   (issue_clk)
+  );
+
+  always_ff @(posedge issue_clk) begin
+    d1_bank     <= issue_bank;
+    d1_word     <= issue_word;
+    d1_last     <= issue_last;
+    d1_overflow <= dwell_overflow[drain_buffer];
   end
 
   // i = word * BANKS + bank, r = i div 31, q = i mod 31, p = 4q + r
@@ -159,21 +179,39 @@
   assign d1_position = 5'(d1_index - 7'(31 * int'(d1_residue)));
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      d2_valid  <= 1'b0;
+    if (!rst_n)
+      d2_valid <= 1'b0;
+    else
+      d2_valid <= d1_valid;
+  end
+
+  // The select clears in the cycle after its word, so the gate also opens
+  // while any bit is set
+  clock_gate u_gate_select (
+    .clk         (clk),
+    .enable      (d1_valid | (|d2_select) | !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (select_clk)
+  );
+
+  always_ff @(posedge select_clk) begin
+    if (!rst_n)
       d2_select <= '0;
-    end else begin
-      d2_valid  <= d1_valid;
+    else
       d2_select <= d1_valid ? BANKS'(1) << d1_bank : '0;
-    end
   end
 
-  always_ff @(posedge clk) begin
-    if (d1_valid) begin
-      d2_phase    <= {d1_position, d1_residue};
-      d2_last     <= d1_last;
-      d2_overflow <= d1_overflow;
-    end
+  clock_gate u_gate_phase (
+    .clk         (clk),
+    .enable      (d1_valid),
+    .test_enable (scan_en),
+    .gated_clk   (phase_clk)
+  );
+
+  always_ff @(posedge phase_clk) begin
+    d2_phase    <= {d1_position, d1_residue};
+    d2_last     <= d1_last;
+    d2_overflow <= d1_overflow;
   end
 
   // ----------------------------------------------------------------------
