diff --git a/rtl/top/pac_apb_regs.sv b/rtl/top/pac_apb_regs.sv
index f3477b0..d5435fb 100644
--- a/rtl/top/pac_apb_regs.sv
+++ b/rtl/top/pac_apb_regs.sv
@@ -6,6 +6,7 @@
 module pac_apb_regs (
   input  logic             pclk,
   input  logic             apb_rst_n,
+  input  logic             scan_en,
   input  logic             core_ready,
 
   // APB4 slave
@@ -82,6 +83,9 @@ module pac_apb_regs (
   logic [5:0]  mask_ones;
   logic        value_error;
   logic        access_error;
+  logic        register_write;
+  logic        response_clk;
+  logic        staged_clk;
 
   // ----------------------------------------------------------------------
   // Decode
@@ -173,7 +177,14 @@ module pac_apb_regs (
   assign window_slice = profile_select;
   assign window_cell  = apb_paddr[9:2];
 
-  always_ff @(posedge pclk) begin
+  clock_gate u_response_gate (
+    .clk         (pclk),
+    .enable      (setup || waiting || !apb_rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (response_clk)
+  );
+
+  always_ff @(posedge response_clk) begin
     if (!apb_rst_n) begin
       apb_pready  <= 1'b1;
       apb_pslverr <= 1'b0;
@@ -184,7 +195,7 @@ module pac_apb_regs (
       apb_pslverr <= access_error || (in_window && !core_ready);
       apb_prdata  <= apb_pwrite || access_error || in_window ? 32'd0 : current;
       waiting     <= window_start;
-    end else if (waiting) begin
+    end else begin
       if (window_done) begin
         apb_pready <= 1'b1;
         apb_prdata <= {9'd0, window_data};
@@ -204,7 +215,16 @@ module pac_apb_regs (
   assign commit = finish && apb_pwrite && !apb_pslverr && word == COMMIT && in_registers && apb_pstrb[0] && apb_pwdata[0];
   assign clear  = finish && apb_pwrite && !apb_pslverr && word == CLEAR && in_registers && apb_pstrb[0] && apb_pwdata[0];
 
-  always_ff @(posedge pclk) begin
+  assign register_write = finish && apb_pwrite && !apb_pslverr && in_registers;
+
+  clock_gate u_staged_gate (
+    .clk         (pclk),
+    .enable      (register_write || !apb_rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (staged_clk)
+  );
+
+  always_ff @(posedge staged_clk) begin
     if (!apb_rst_n) begin
       staged_enable  <= 4'd0;
       staged_length  <= 8'd16;
@@ -214,7 +234,7 @@ module pac_apb_regs (
       staged_mask    <= '0;
       profile_select <= 2'd0;
       staged_floor   <= 23'd0;
-    end else if (finish && apb_pwrite && !apb_pslverr && in_registers) begin
+    end else begin
       case (word)
         ENABLE:  staged_enable  <= merged[3:0];
         DWELL:   staged_length  <= merged[7:0];
diff --git a/rtl/top/pac_cfar.sv b/rtl/top/pac_cfar.sv
index ef5aaad..9da9b5b 100644
--- a/rtl/top/pac_cfar.sv
+++ b/rtl/top/pac_cfar.sv
@@ -51,6 +51,8 @@ module pac_cfar (
   logic        profile_start;
   logic [8:0]  issued;
   logic [3:0]  flush_count;
+  logic        control_clk;
+  logic        result_clk;
 
   logic [4:0]  window_cells;
   logic [4:0]  span;
@@ -64,10 +66,13 @@ module pac_cfar (
   logic [5:0]  left_in_at;
   logic [5:0]  left_out_at;
   logic [5:0]  centre_at;
+  logic        run_clk;
 
   logic        sample_valid;
   logic [22:0] sample;
+  logic        sample_clk;
   logic [8:0]  shifted;
+  logic        shift_clk;
   logic        right_out_on;
   logic        left_in_on;
   logic        left_out_on;
@@ -85,6 +90,8 @@ module pac_cfar (
   logic [23:0] left_difference;
   logic [26:0] right_sum;
   logic [26:0] left_sum;
+  logic        difference_live;
+  logic        reference_clk;
   /* verilator lint_off UNUSEDSIGNAL */
   logic [27:0] reference_sum;
   /* verilator lint_on UNUSEDSIGNAL */
@@ -105,6 +112,7 @@ module pac_cfar (
 
   logic [STAGES-1:0] centre_valid;
   logic [22:0]       centre [STAGES];
+  logic              valid_clk;
 
   logic [7:0]  cell_index;
   logic [22:0] largest_value;
@@ -114,6 +122,7 @@ module pac_cfar (
   logic [22:0] detected_value;
   logic [7:0]  detected_cell;
   logic [22:0] detected_noise;
+  logic        peak_clk;
 
   // ----------------------------------------------------------------------
   // Run control
@@ -124,37 +133,44 @@ module pac_cfar (
 
   // The settings are copied at the start and stay fixed for the run. The
   // tap counts are one less than the shift at which each tap turns on.
-  always_ff @(posedge clk)
-    if (start) begin
-      run_window   <= window;
-      run_guard    <= guard;
-      run_scale    <= scale;
-      run_floor_sum <= 28'({floor, 3'd0}) << window;
-      reads_last   <= 9'(CELLS - 1) + {3'd0, span, 1'b0};
-      first_cell   <= 8'(CELLS) - {3'd0, span};
-      right_out_at <= {1'b0, window_cells} - 6'd1;
-      left_in_at   <= {1'b0, window_cells} + {3'd0, guard, 1'b0};
-      left_out_at  <= {window_cells, 1'b0} + {3'd0, guard, 1'b0};
-      centre_at    <= {span, 1'b0} - 6'd1;
-    end
+  clock_gate u_run_gate (
+    .clk         (clk),
+    .enable      (start),
+    .test_enable (scan_en),
+    .gated_clk   (run_clk)
+  );
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge run_clk) begin
+    run_window   <= window;
+    run_guard    <= guard;
+    run_scale    <= scale;
+    run_floor_sum <= 28'({floor, 3'd0}) << window;
+    reads_last   <= 9'(CELLS - 1) + {3'd0, span, 1'b0};
+    first_cell   <= 8'(CELLS) - {3'd0, span};
+    right_out_at <= {1'b0, window_cells} - 6'd1;
+    left_in_at   <= {1'b0, window_cells} + {3'd0, guard, 1'b0};
+    left_out_at  <= {window_cells, 1'b0} + {3'd0, guard, 1'b0};
+    centre_at    <= {span, 1'b0} - 6'd1;
+  end
+
+  // The counters and addresses hold while idle. The pulses below run on
+  // the free clock, since each must clear in the cycle after it is set.
+  clock_gate u_control_gate (
+    .clk         (clk),
+    .enable      (start || state != IDLE || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (control_clk)
+  );
+
+  always_ff @(posedge control_clk) begin
     if (!rst_n) begin
-      state         <= IDLE;
-      remaining     <= 4'd0;
-      slice         <= 2'd0;
-      profile_start <= 1'b0;
-      issued        <= 9'd0;
-      flush_count   <= 4'd0;
-      read          <= 4'd0;
-      read_cell     <= 8'd0;
-      result_valid  <= 1'b0;
-      done          <= 1'b0;
+      state       <= IDLE;
+      remaining   <= 4'd0;
+      slice       <= 2'd0;
+      issued      <= 9'd0;
+      flush_count <= 4'd0;
+      read_cell   <= 8'd0;
     end else begin
-      profile_start <= 1'b0;
-      result_valid  <= 1'b0;
-      done          <= 1'b0;
-      read          <= 4'd0;
       case (state)
         IDLE: begin
           if (start) begin
@@ -165,23 +181,20 @@ module pac_cfar (
 
         SELECT: begin
           if (remaining == 4'd0) begin
-            done  <= 1'b1;
             state <= IDLE;
           end else begin
             for (int s = 3; s >= 0; s--)
               if (remaining[s])
                 slice <= 2'(s);
-            remaining     <= remaining & (remaining - 4'd1);
-            profile_start <= 1'b1;
-            issued        <= 9'd0;
-            read_cell     <= first_cell;
-            state         <= FETCH;
+            remaining <= remaining & (remaining - 4'd1);
+            issued    <= 9'd0;
+            read_cell <= first_cell;
+            state     <= FETCH;
           end
         end
 
         // cyclic order from cell -(G + W), then the wrap of the window
         FETCH: begin
-          read[slice] <= 1'b1;
           if (read != 4'd0)
             read_cell <= read_cell == 8'(CELLS - 1) ? 8'd0 : read_cell + 8'd1;
           issued <= issued + 9'd1;
@@ -193,26 +206,63 @@ module pac_cfar (
 
         FLUSH: begin
           flush_count <= flush_count + 4'd1;
-          if (flush_count == 4'(FLUSH_CYCLES - 1)) begin
+          if (flush_count == 4'(FLUSH_CYCLES - 1))
+            state <= SELECT;
+        end
+      endcase
+    end
+  end
+
+  // run pulses
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      profile_start <= 1'b0;
+      result_valid  <= 1'b0;
+      done          <= 1'b0;
+      read          <= 4'd0;
+    end else begin
+      profile_start <= 1'b0;
+      result_valid  <= 1'b0;
+      done          <= 1'b0;
+      read          <= 4'd0;
+      case (state)
+        SELECT: begin
+          if (remaining == 4'd0)
+            done <= 1'b1;
+          else
+            profile_start <= 1'b1;
+        end
+
+        FETCH:
+          read[slice] <= 1'b1;
+
+        FLUSH: begin
+          if (flush_count == 4'(FLUSH_CYCLES - 1))
             result_valid <= 1'b1;
-            state        <= SELECT;
-          end
         end
+
+        default: ;
       endcase
     end
   end
 
   // detected cell if any, else the largest cell
-  always_ff @(posedge clk)
-    if (state == FLUSH)
-      result <= {slice,
-                 found,
-                 overflow[slice],
-                 1'b0,
-                 found ? detected_cell  : largest_cell,
-                 found ? detected_value : largest_value,
-                 found ? detected_noise : largest_noise,
-                 dwell_seq};
+  clock_gate u_result_gate (
+    .clk         (clk),
+    .enable      (state == FLUSH),
+    .test_enable (scan_en),
+    .gated_clk   (result_clk)
+  );
+
+  always_ff @(posedge result_clk)
+    result <= {slice,
+               found,
+               overflow[slice],
+               1'b0,
+               found ? detected_cell  : largest_cell,
+               found ? detected_value : largest_value,
+               found ? detected_noise : largest_noise,
+               dwell_seq};
 
   // ----------------------------------------------------------------------
   // Input register
@@ -225,7 +275,16 @@ module pac_cfar (
       sample_valid <= data_valid != 4'd0;
   end
 
-  always_ff @(posedge clk) begin
+  // A cleared sample stays 0 until the next data, so its clock runs only
+  // for data and for the one cycle that clears it.
+  clock_gate u_sample_gate (
+    .clk         (clk),
+    .enable      (data_valid != 4'd0 || sample != 23'd0),
+    .test_enable (scan_en),
+    .gated_clk   (sample_clk)
+  );
+
+  always_ff @(posedge sample_clk) begin
     sample <= 23'd0;
     for (int s = 0; s < 4; s++)
       if (data_valid[s])
@@ -283,14 +342,21 @@ module pac_cfar (
   end
 
   // A tap counts only once a cell of this profile has reached it.
-  always_ff @(posedge clk) begin
+  clock_gate u_shift_gate (
+    .clk         (clk),
+    .enable      (profile_start || sample_valid),
+    .test_enable (scan_en),
+    .gated_clk   (shift_clk)
+  );
+
+  always_ff @(posedge shift_clk) begin
     if (profile_start) begin
       shifted      <= 9'd0;
       right_out_on <= 1'b0;
       left_in_on   <= 1'b0;
       left_out_on  <= 1'b0;
       centre_on    <= 1'b0;
-    end else if (sample_valid) begin
+    end else begin
       shifted <= shifted + 9'd1;
       if (shifted == {3'd0, right_out_at})
         right_out_on <= 1'b1;
@@ -308,8 +374,18 @@ module pac_cfar (
   // ----------------------------------------------------------------------
 
   // The differences are 0 in a cycle without a shift, so the running sums
-  // add every cycle.
-  always_ff @(posedge clk) begin
+  // add every cycle. Both take the clock only for a shift, a profile start
+  // or a difference other than 0, the cycles in which either can change.
+  assign difference_live = right_difference != 24'd0 || left_difference != 24'd0;
+
+  clock_gate u_reference_gate (
+    .clk         (clk),
+    .enable      (sample_valid || profile_start || difference_live),
+    .test_enable (scan_en),
+    .gated_clk   (reference_clk)
+  );
+
+  always_ff @(posedge reference_clk) begin
     if (!sample_valid) begin
       right_difference <= 24'd0;
       left_difference  <= 24'd0;
@@ -317,17 +393,26 @@ module pac_cfar (
       right_difference <= {1'b0, sample} - ({1'b0, tap_right} & {24{right_out_on}});
       left_difference  <= ({1'b0, tap_left_in} & {24{left_in_on}}) - ({1'b0, tap_left_out} & {24{left_out_on}});
     end
-    centre[0] <= tap_centre;
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk)
+    centre[0] <= tap_centre;
+
+  clock_gate u_valid_gate (
+    .clk         (clk),
+    .enable      (centre_valid != '0 || (sample_valid && centre_on) || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (valid_clk)
+  );
+
+  always_ff @(posedge valid_clk) begin
     if (!rst_n)
       centre_valid <= '0;
     else
       centre_valid <= {centre_valid[STAGES-2:0], sample_valid && centre_on};
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge reference_clk) begin
     if (profile_start) begin
       right_sum <= 27'd0;
       left_sum  <= 27'd0;
@@ -403,11 +488,18 @@ module pac_cfar (
 
   // Cells arrive in ascending order, so a strict compare keeps the lowest
   // cell of a tie.
-  always_ff @(posedge clk) begin
+  clock_gate u_peak_gate (
+    .clk         (clk),
+    .enable      (profile_start || centre_valid[STAGES-1]),
+    .test_enable (scan_en),
+    .gated_clk   (peak_clk)
+  );
+
+  always_ff @(posedge peak_clk) begin
     if (profile_start) begin
       cell_index <= 8'd0;
       found      <= 1'b0;
-    end else if (centre_valid[STAGES-1]) begin
+    end else begin
       cell_index <= cell_index + 8'd1;
       if (cell_index == 8'd0 || centre[STAGES-1] > largest_value) begin
         largest_value <= centre[STAGES-1];
diff --git a/rtl/top/pac_dwell_ctrl.sv b/rtl/top/pac_dwell_ctrl.sv
index 7025524..f42c4d0 100644
--- a/rtl/top/pac_dwell_ctrl.sv
+++ b/rtl/top/pac_dwell_ctrl.sv
@@ -6,6 +6,7 @@
 module pac_dwell_ctrl (
   input  logic       clk,
   input  logic       rst_n,
+  input  logic       scan_en,
 
   // dwell framing
   input  logic       beat_first,
@@ -44,10 +45,13 @@ module pac_dwell_ctrl (
   logic [1:0] running_guard;
   logic [22:0] running_floor;
   logic [4:0] running_seq;
+  logic       running_clk;
+  logic       ended_clk;
 
   logic       draining;
   logic       searching;
   logic [3:0] drain_wait;
+  logic       drain_clk;
 
   // ----------------------------------------------------------------------
   // Dwell start
@@ -55,18 +59,25 @@ module pac_dwell_ctrl (
 
   // Every part of the set is taken at this one edge, one cycle after the
   // start decision, so the dwell runs entirely with one set.
-  always_ff @(posedge clk) begin
+  clock_gate u_running_gate (
+    .clk         (clk),
+    .enable      (beat_first || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (running_clk)
+  );
+
+  always_ff @(posedge running_clk) begin
     if (!rst_n) begin
       next_seq  <= 5'd0;
       first_seq <= 5'd0;
-    end else if (beat_first) begin
+    end else begin
       next_seq <= next_seq + 5'd1;
       if (set_waiting)
         first_seq <= next_seq;
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge running_clk) begin
     if (!rst_n) begin
       running_enable <= 4'd0;
       running_scale  <= 8'd0;
@@ -74,7 +85,7 @@ module pac_dwell_ctrl (
       running_guard  <= 2'd0;
       running_floor  <= 23'd0;
       running_seq    <= 5'd0;
-    end else if (beat_first) begin
+    end else begin
       running_enable <= set_enable;
       running_scale  <= set_scale;
       running_window <= set_window;
@@ -90,7 +101,14 @@ module pac_dwell_ctrl (
 
   // A slice that the snapshot enabled is waited for even if the set now
   // running has disabled it.
-  always_ff @(posedge clk) begin
+  clock_gate u_ended_gate (
+    .clk         (clk),
+    .enable      (beat_last || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (ended_clk)
+  );
+
+  always_ff @(posedge ended_clk) begin
     if (!rst_n) begin
       ended_enable <= 4'd0;
       ended_scale  <= 8'd0;
@@ -98,7 +116,7 @@ module pac_dwell_ctrl (
       ended_guard  <= 2'd0;
       ended_floor  <= 23'd0;
       ended_seq    <= 5'd0;
-    end else if (beat_last) begin
+    end else begin
       ended_enable <= running_enable;
       ended_scale  <= running_scale;
       ended_window <= running_window;
@@ -108,25 +126,36 @@ module pac_dwell_ctrl (
     end
   end
 
-  always_ff @(posedge clk) begin
+  clock_gate u_drain_gate (
+    .clk         (clk),
+    .enable      (beat_last || draining || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (drain_clk)
+  );
+
+  always_ff @(posedge drain_clk) begin
     if (!rst_n) begin
       draining       <= 1'b0;
-      searching      <= 1'b0;
       drain_wait     <= 4'd0;
       ended_overflow <= 4'd0;
-      cfar_start     <= 1'b0;
+    end else if (beat_last) begin
+      draining       <= 1'b1;
+      drain_wait     <= running_enable;
+      ended_overflow <= 4'd0;
+    end else begin
+      drain_wait     <= drain_wait & ~drain_done;
+      ended_overflow <= ended_overflow | (drain_done & drain_overflow);
+      if (drain_wait == 4'd0)
+        draining <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      searching  <= 1'b0;
+      cfar_start <= 1'b0;
     end else begin
       cfar_start <= draining && drain_wait == 4'd0;
-      if (beat_last) begin
-        draining       <= 1'b1;
-        drain_wait     <= running_enable;
-        ended_overflow <= 4'd0;
-      end else if (draining) begin
-        drain_wait     <= drain_wait & ~drain_done;
-        ended_overflow <= ended_overflow | (drain_done & drain_overflow);
-        if (drain_wait == 4'd0)
-          draining <= 1'b0;
-      end
       if (draining && drain_wait == 4'd0)
         searching <= 1'b1;
       else if (cfar_done)
diff --git a/rtl/top/pac_front_end.sv b/rtl/top/pac_front_end.sv
index 417729e..de94086 100644
--- a/rtl/top/pac_front_end.sv
+++ b/rtl/top/pac_front_end.sv
@@ -6,6 +6,7 @@
 module pac_front_end (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   // sample port
   input  logic        smp_valid,
@@ -47,6 +48,8 @@ module pac_front_end (
   logic               running;
   logic [6:0]         dwell_chip;
   logic [7:0]         symbols_left;
+  logic               count_clk;
+  logic               symbols_clk;
 
   logic               count_wraps;
   logic               aligned_zero;
@@ -94,11 +97,19 @@ module pac_front_end (
   assign count_wraps  = aligned_count == LAST_CHIP;
   assign aligned_zero = sample_strobe || (aligned && count_wraps);
 
-  always_ff @(posedge clk) begin
+  // the chip counters of this section and the next move only with a sample
+  clock_gate u_count_gate (
+    .clk         (clk),
+    .enable      (sample_valid || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (count_clk)
+  );
+
+  always_ff @(posedge count_clk) begin
     if (!rst_n) begin
       aligned       <= 1'b0;
       aligned_count <= 7'd0;
-    end else if (sample_valid) begin
+    end else begin
       aligned <= aligned || sample_strobe;
       if (sample_strobe || count_wraps)
         aligned_count <= 7'd0;
@@ -117,11 +128,11 @@ module pac_front_end (
   assign dwell_ends      = running && dwell_chip == LAST_CHIP - 7'd1 && symbols_left == 8'd0;
   assign strobe_realigns = running && sample_strobe && !symbol_wraps;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge count_clk) begin
     if (!rst_n) begin
       running    <= 1'b0;
       dwell_chip <= 7'd0;
-    end else if (sample_valid) begin
+    end else begin
       if (dwell_starts) begin
         running    <= 1'b1;
         dwell_chip <= 7'd0;
@@ -135,7 +146,14 @@ module pac_front_end (
   // The length is loaded one cycle after the start, at the edge where the
   // rest of the set is taken, so that a set arriving in between cannot mix.
   // The beat in that cycle is at most chip 1, so no symbol ends before it.
-  always_ff @(posedge clk) begin
+  clock_gate u_symbols_gate (
+    .clk         (clk),
+    .enable      (beat_first || (sample_valid && running && symbol_wraps) || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (symbols_clk)
+  );
+
+  always_ff @(posedge symbols_clk) begin
     if (!rst_n)
       symbols_left <= 8'd0;
     else if (beat_first)
diff --git a/rtl/top/pac_profile_access.sv b/rtl/top/pac_profile_access.sv
index 66cbec1..72f5493 100644
--- a/rtl/top/pac_profile_access.sv
+++ b/rtl/top/pac_profile_access.sv
@@ -4,6 +4,8 @@
 // ------------------------------------------------------------------------
 
 module pac_profile_access (
+  input  logic             scan_en,
+
   // APB clock
   input  logic             pclk,
   input  logic             apb_link_rst_n,
@@ -28,6 +30,7 @@ module pac_profile_access (
   logic        waiting;
   logic [1:0]  held_slice;
   logic [7:0]  held_cell;
+  logic        held_clk;
 
   logic        request_seen;
   logic        acknowledge;
@@ -36,6 +39,8 @@ module pac_profile_access (
   logic        answer;
   logic [22:0] answer_data;
   logic [22:0] response;
+  logic        window_clk;
+  logic        response_clk;
 
   // ----------------------------------------------------------------------
   // Request side
@@ -59,11 +64,17 @@ module pac_profile_access (
     end
   end
 
-  always_ff @(posedge pclk)
-    if (read_start) begin
-      held_slice <= read_slice;
-      held_cell  <= read_cell;
-    end
+  clock_gate u_held_gate (
+    .clk         (pclk),
+    .enable      (read_start),
+    .test_enable (scan_en),
+    .gated_clk   (held_clk)
+  );
+
+  always_ff @(posedge held_clk) begin
+    held_slice <= read_slice;
+    held_cell  <= read_cell;
+  end
 
   sync_cell u_acknowledge_sync (
     .clk   (pclk),
@@ -114,13 +125,26 @@ module pac_profile_access (
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (accept) begin
-      window_slice <= held_slice;
-      window_cell  <= held_cell;
-    end
-    if (answer)
-      response <= answer_data;
+  clock_gate u_window_gate (
+    .clk         (clk),
+    .enable      (accept),
+    .test_enable (scan_en),
+    .gated_clk   (window_clk)
+  );
+
+  always_ff @(posedge window_clk) begin
+    window_slice <= held_slice;
+    window_cell  <= held_cell;
   end
 
+  clock_gate u_response_gate (
+    .clk         (clk),
+    .enable      (answer),
+    .test_enable (scan_en),
+    .gated_clk   (response_clk)
+  );
+
+  always_ff @(posedge response_clk)
+    response <= answer_data;
+
 endmodule
diff --git a/rtl/top/pac_profile_store.sv b/rtl/top/pac_profile_store.sv
index d6bbcfd..25b592d 100644
--- a/rtl/top/pac_profile_store.sv
+++ b/rtl/top/pac_profile_store.sv
@@ -41,6 +41,7 @@ module pac_profile_store (
 
   logic        window_pending;
   logic [7:0]  window_address;
+  logic        window_clk;
 
   logic        write_now;
   logic        cfar_now;
@@ -57,6 +58,7 @@ module pac_profile_store (
   /* verilator lint_on UNUSEDSIGNAL */
   logic        macro_cfar;
   logic        macro_window;
+  logic        read_clk;
 
   // ----------------------------------------------------------------------
   // Dump word
@@ -107,9 +109,15 @@ module pac_profile_store (
       window_pending <= 1'b0;
   end
 
-  always_ff @(posedge clk)
-    if (window_read)
-      window_address <= window_cell;
+  clock_gate u_window_gate (
+    .clk         (clk),
+    .enable      (window_read),
+    .test_enable (scan_en),
+    .gated_clk   (window_clk)
+  );
+
+  always_ff @(posedge window_clk)
+    window_address <= window_cell;
 
   assign write_now  = word_valid || word_second;
   assign cfar_now   = cfar_read && !write_now;
@@ -170,8 +178,14 @@ module pac_profile_store (
     end
   end
 
-  always_ff @(posedge clk)
-    if (macro_cfar || macro_window)
-      read_data <= macro_data[22:0];
+  clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (macro_cfar || macro_window),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
+  always_ff @(posedge read_clk)
+    read_data <= macro_data[22:0];
 
 endmodule
diff --git a/rtl/top/pac_result_queue.sv b/rtl/top/pac_result_queue.sv
index d071d0b..a0ca8fc 100644
--- a/rtl/top/pac_result_queue.sv
+++ b/rtl/top/pac_result_queue.sv
@@ -39,6 +39,7 @@ module pac_result_queue (
   logic        from_entry;
   logic        direct;
   logic        entry_write;
+  logic        output_clk;
 
   // ----------------------------------------------------------------------
   // Occupancy
@@ -113,11 +114,14 @@ module pac_result_queue (
         head = entry[e];
   end
 
-  always_ff @(posedge clk) begin
-    if (from_entry)
-      res_data <= head;
-    else if (direct)
-      res_data <= word;
-  end
+  clock_gate u_output_gate (
+    .clk         (clk),
+    .enable      (from_entry || direct),
+    .test_enable (scan_en),
+    .gated_clk   (output_clk)
+  );
+
+  always_ff @(posedge output_clk)
+    res_data <= from_entry ? head : word;
 
 endmodule
diff --git a/rtl/top/pac_status_transfer.sv b/rtl/top/pac_status_transfer.sv
index 8854062..ac2a2f1 100644
--- a/rtl/top/pac_status_transfer.sv
+++ b/rtl/top/pac_status_transfer.sv
@@ -4,6 +4,8 @@
 // ------------------------------------------------------------------------
 
 module pac_status_transfer (
+  input  logic       scan_en,
+
   // core clock
   input  logic       clk,
   input  logic       core_rst_n,
@@ -37,6 +39,7 @@ module pac_status_transfer (
   logic                   overrun;
   logic                   realign;
   logic                   detected;
+  logic                   flags_clk;
 
   logic                   clear_request;
   logic                   clear_seen;
@@ -48,11 +51,13 @@ module pac_status_transfer (
   logic                   request;
   logic                   acknowledge_seen;
   logic                   busy;
+  logic                   held_clk;
 
   logic                   request_seen;
   logic                   acknowledge;
   logic                   capture;
   logic                   held_after_clear;
+  logic                   status_clk;
 
   // ----------------------------------------------------------------------
   // Sticky flags
@@ -75,7 +80,15 @@ module pac_status_transfer (
   end
 
   // an event in the cycle of a clear wins
-  always_ff @(posedge clk) begin
+  clock_gate u_flags_gate (
+    .clk         (clk),
+    .enable      (clear_flags || overflow_event != 4'd0 || overrun_event || realign_event || detect_event
+                  || !core_rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (flags_clk)
+  );
+
+  always_ff @(posedge flags_clk) begin
     if (!core_rst_n) begin
       overflow <= 4'd0;
       overrun  <= 1'b0;
@@ -106,9 +119,15 @@ module pac_status_transfer (
       request <= !request;
   end
 
-  always_ff @(posedge clk)
-    if (!busy)
-      held <= snapshot;
+  clock_gate u_held_gate (
+    .clk         (clk),
+    .enable      (!busy),
+    .test_enable (scan_en),
+    .gated_clk   (held_clk)
+  );
+
+  always_ff @(posedge held_clk)
+    held <= snapshot;
 
   sync_cell u_acknowledge_sync (
     .clk   (clk),
@@ -131,7 +150,14 @@ module pac_status_transfer (
   assign capture          = request_seen != acknowledge;
   assign held_after_clear = held[16] == clear_request;
 
-  always_ff @(posedge pclk) begin
+  clock_gate u_status_gate (
+    .clk         (pclk),
+    .enable      (capture || clear || !apb_link_rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (status_clk)
+  );
+
+  always_ff @(posedge status_clk) begin
     if (!apb_link_rst_n) begin
       acknowledge       <= 1'b0;
       status_first_seq  <= 5'd0;
@@ -149,7 +175,7 @@ module pac_status_transfer (
 
   // A clear empties the flags at once and they stay empty until a status
   // taken after the core applied the clear arrives.
-  always_ff @(posedge pclk) begin
+  always_ff @(posedge status_clk) begin
     if (!apb_link_rst_n) begin
       clear_request   <= 1'b0;
       status_overflow <= 4'd0;
diff --git a/rtl/top/pac_top.sv b/rtl/top/pac_top.sv
index f48d308..5337f47 100644
--- a/rtl/top/pac_top.sv
+++ b/rtl/top/pac_top.sv
@@ -164,6 +164,7 @@ module pac_top (
   pac_front_end u_front_end (
     .clk          (clk),
     .rst_n        (core_rst_n),
+    .scan_en      (scan_en),
     .smp_valid    (smp_valid),
     .smp_data     (smp_data),
     .sym_strobe   (sym_strobe),
@@ -320,6 +321,7 @@ module pac_top (
   pac_dwell_ctrl u_dwell_ctrl (
     .clk            (clk),
     .rst_n          (core_rst_n),
+    .scan_en        (scan_en),
     .beat_first     (beat_first),
     .beat_last      (beat_last),
     .set_enable     (set_enable),
@@ -383,6 +385,7 @@ module pac_top (
   pac_apb_regs u_apb_regs (
     .pclk              (pclk),
     .apb_rst_n         (apb_rst_n),
+    .scan_en           (scan_en),
     .core_ready        (core_ready),
     .apb_psel          (apb_psel),
     .apb_penable       (apb_penable),
@@ -451,6 +454,7 @@ module pac_top (
   );
 
   pac_status_transfer u_status_transfer (
+    .scan_en           (scan_en),
     .clk               (clk),
     .core_rst_n        (core_rst_n),
     .core_link_rst_n   (core_link_rst_n),
@@ -476,6 +480,7 @@ module pac_top (
   );
 
   pac_profile_access u_profile_access (
+    .scan_en         (scan_en),
     .pclk            (pclk),
     .apb_link_rst_n  (apb_link_rst_n),
     .read_start      (window_start),
