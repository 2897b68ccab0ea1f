diff --git a/rtl/top/pac_apb_regs.sv b/rtl/top/pac_apb_regs.sv
index b8fd990..0fc06e3 100644
--- a/rtl/top/pac_apb_regs.sv
+++ b/rtl/top/pac_apb_regs.sv
@@ -28,6 +28,7 @@ module pac_apb_regs (
   output logic [1:0]       staged_window,
   output logic [1:0]       staged_guard,
   output logic [3:0][30:0] staged_mask,
+  output logic [22:0]      staged_floor,
   output logic             commit,
   output logic             clear,
 
@@ -62,6 +63,7 @@ module pac_apb_regs (
   localparam logic [3:0] STATUS  = 4'h9;
   localparam logic [3:0] CLEAR   = 4'hA;
   localparam logic [3:0] PROFSEL = 4'hB;
+  localparam logic [3:0] FLOOR   = 4'hC;
 
   logic [1:0]  profile_select;
   logic        waiting;
@@ -88,10 +90,10 @@ module pac_apb_regs (
   assign finish = apb_psel && apb_penable && apb_pready;
   assign word   = apb_paddr[5:2];
 
-  // registers at 0x000 to 0x02C, window at 0x400 to 0x7DC
+  // registers at 0x000 to 0x030, window at 0x400 to 0x7DC
   assign in_registers    = apb_paddr[11:6] == 6'd0;
   assign in_window       = apb_paddr[11:10] == 2'b01;
-  assign register_mapped = in_registers && word <= PROFSEL;
+  assign register_mapped = in_registers && word <= FLOOR;
   assign window_mapped   = in_window && apb_paddr[9:5] != 5'b11111;
   assign is_mask         = word[3:2] == 2'b01;
 
@@ -117,6 +119,7 @@ module pac_apb_regs (
                           3'd0,
                           status_first_seq};
       PROFSEL: current = {30'd0, profile_select};
+      FLOOR:   current = {9'd0, staged_floor};
       default: current = 32'd0;
     endcase
   end
@@ -208,6 +211,7 @@ module pac_apb_regs (
       staged_guard   <= 2'd1;
       staged_mask    <= '0;
       profile_select <= 2'd0;
+      staged_floor   <= 23'd0;
     end else if (finish && apb_pwrite && !apb_pslverr && in_registers) begin
       case (word)
         ENABLE:  staged_enable  <= merged[3:0];
@@ -222,6 +226,7 @@ module pac_apb_regs (
         MASK2:   staged_mask[2] <= merged[30:0];
         MASK3:   staged_mask[3] <= merged[30:0];
         PROFSEL: profile_select <= merged[1:0];
+        FLOOR:   staged_floor   <= merged[22:0];
         default: ;
       endcase
     end
diff --git a/rtl/top/pac_cfar.sv b/rtl/top/pac_cfar.sv
index d881413..ef5aaad 100644
--- a/rtl/top/pac_cfar.sv
+++ b/rtl/top/pac_cfar.sv
@@ -14,6 +14,7 @@ module pac_cfar (
   input  logic [7:0]       scale,
   input  logic [1:0]       window,
   input  logic [1:0]       guard,
+  input  logic [22:0]      floor,
   input  logic [4:0]       dwell_seq,
   input  logic [3:0]       overflow,
   output logic             done,
@@ -56,6 +57,7 @@ module pac_cfar (
   logic [1:0]  run_window;
   logic [1:0]  run_guard;
   logic [7:0]  run_scale;
+  logic [27:0] run_floor_sum;
   logic [8:0]  reads_last;
   logic [7:0]  first_cell;
   logic [5:0]  right_out_at;
@@ -86,6 +88,10 @@ module pac_cfar (
   /* verilator lint_off UNUSEDSIGNAL */
   logic [27:0] reference_sum;
   /* verilator lint_on UNUSEDSIGNAL */
+  logic [22:0] next_mean;
+  logic [22:0] floor_level;
+  logic        above_floor;
+  logic [22:0] mean;
   logic [22:0] noise;
   logic [3:0][24:0] quarter;
   logic [22:0] quarter_noise;
@@ -123,6 +129,7 @@ module pac_cfar (
       run_window   <= window;
       run_guard    <= guard;
       run_scale    <= scale;
+      run_floor_sum <= 28'({floor, 3'd0}) << window;
       reads_last   <= 9'(CELLS - 1) + {3'd0, span, 1'b0};
       first_cell   <= 8'(CELLS) - {3'd0, span};
       right_out_at <= {1'b0, window_cells} - 6'd1;
@@ -338,19 +345,35 @@ module pac_cfar (
   // ----------------------------------------------------------------------
 
   // NOISE = floor(S / 2W)
-  always_ff @(posedge clk) begin
+  always_comb begin
+    case (run_window)
+      2'd0:    next_mean = reference_sum[25:3];
+      2'd1:    next_mean = reference_sum[26:4];
+      default: next_mean = reference_sum[27:5];
+    endcase
     case (run_window)
-      2'd0:    noise <= reference_sum[25:3];
-      2'd1:    noise <= reference_sum[26:4];
-      default: noise <= reference_sum[27:5];
+      2'd0:    floor_level = run_floor_sum[25:3];
+      2'd1:    floor_level = run_floor_sum[26:4];
+      default: floor_level = run_floor_sum[27:5];
     endcase
   end
 
+  // The floor is held as FLOOR x 2W and compared with the sum, because
+  // floor(S / 2W) >= FLOOR exactly when S >= 2W x FLOOR. The compare so
+  // runs beside the shift select instead of after it.
+  assign above_floor = reference_sum >= run_floor_sum;
+
+  // reported mean and scaled level
+  always_ff @(posedge clk) begin
+    mean  <= next_mean;
+    noise <= above_floor ? next_mean : floor_level;
+  end
+
   // SCALE x NOISE from four 2-bit digits of the scale, one adder a stage
   always_ff @(posedge clk) begin
     for (int k = 0; k < 4; k++)
       quarter[k] <= ({2'd0, noise} & {25{run_scale[2*k]}}) + ({1'd0, noise, 1'b0} & {25{run_scale[2*k+1]}});
-    quarter_noise <= noise;
+    quarter_noise <= mean;
   end
 
   always_ff @(posedge clk) begin
diff --git a/rtl/top/pac_cfg_transfer.sv b/rtl/top/pac_cfg_transfer.sv
index 06c36ac..5501cd4 100644
--- a/rtl/top/pac_cfg_transfer.sv
+++ b/rtl/top/pac_cfg_transfer.sv
@@ -18,6 +18,7 @@ module pac_cfg_transfer (
   input  logic [1:0]       staged_window,
   input  logic [1:0]       staged_guard,
   input  logic [3:0][30:0] staged_mask,
+  input  logic [22:0]      staged_floor,
   input  logic             status_configured,
   input  logic             status_waiting,
   input  logic [2:0]       status_tag,
@@ -36,13 +37,14 @@ module pac_cfg_transfer (
   output logic [7:0]       set_scale,
   output logic [1:0]       set_window,
   output logic [1:0]       set_guard,
-  output logic [3:0][30:0] set_mask
+  output logic [3:0][30:0] set_mask,
+  output logic [22:0]      set_floor
 );
 
-  localparam int SET_BITS = 148;
+  localparam int SET_BITS = 171;
 
-  // ENABLE 0, DWELL 16, CFAR 0x1140, masks 0
-  localparam logic [SET_BITS-1:0] RESET_SET = {124'd0, 2'd1, 2'd1, 8'h40, 8'd16, 4'd0};
+  // ENABLE 0, DWELL 16, CFAR 0x1140, masks 0, NOISE_FLOOR 0
+  localparam logic [SET_BITS-1:0] RESET_SET = {23'd0, 124'd0, 2'd1, 2'd1, 8'h40, 8'd16, 4'd0};
 
   logic [SET_BITS-1:0] staged_set;
   logic [SET_BITS-1:0] committed_set;
@@ -66,7 +68,7 @@ module pac_cfg_transfer (
   logic [SET_BITS-1:0] received_set;
   logic                received_clk;
 
-  assign staged_set = {staged_mask, staged_guard, staged_window, staged_scale, staged_length, staged_enable};
+  assign staged_set = {staged_floor, staged_mask, staged_guard, staged_window, staged_scale, staged_length, staged_enable};
 
   // ----------------------------------------------------------------------
   // Committed set
@@ -215,5 +217,6 @@ module pac_cfg_transfer (
   assign set_window = received_set[21:20];
   assign set_guard  = received_set[23:22];
   assign set_mask   = received_set[147:24];
+  assign set_floor  = received_set[170:148];
 
 endmodule
diff --git a/rtl/top/pac_dwell_ctrl.sv b/rtl/top/pac_dwell_ctrl.sv
index 8720119..7025524 100644
--- a/rtl/top/pac_dwell_ctrl.sv
+++ b/rtl/top/pac_dwell_ctrl.sv
@@ -16,6 +16,7 @@ module pac_dwell_ctrl (
   input  logic [7:0] set_scale,
   input  logic [1:0] set_window,
   input  logic [1:0] set_guard,
+  input  logic [22:0] set_floor,
   input  logic       set_waiting,
   output logic [4:0] first_seq,
 
@@ -30,6 +31,7 @@ module pac_dwell_ctrl (
   output logic [7:0] ended_scale,
   output logic [1:0] ended_window,
   output logic [1:0] ended_guard,
+  output logic [22:0] ended_floor,
   output logic [4:0] ended_seq,
   output logic [3:0] ended_overflow
 );
@@ -40,6 +42,7 @@ module pac_dwell_ctrl (
   logic [7:0] running_scale;
   logic [1:0] running_window;
   logic [1:0] running_guard;
+  logic [22:0] running_floor;
   logic [4:0] running_seq;
 
   logic       draining;
@@ -69,12 +72,14 @@ module pac_dwell_ctrl (
       running_scale  <= 8'd0;
       running_window <= 2'd0;
       running_guard  <= 2'd0;
+      running_floor  <= 23'd0;
       running_seq    <= 5'd0;
     end else if (beat_first) begin
       running_enable <= set_enable;
       running_scale  <= set_scale;
       running_window <= set_window;
       running_guard  <= set_guard;
+      running_floor  <= set_floor;
       running_seq    <= next_seq;
     end
   end
@@ -91,12 +96,14 @@ module pac_dwell_ctrl (
       ended_scale  <= 8'd0;
       ended_window <= 2'd0;
       ended_guard  <= 2'd0;
+      ended_floor  <= 23'd0;
       ended_seq    <= 5'd0;
     end else if (beat_last) begin
       ended_enable <= running_enable;
       ended_scale  <= running_scale;
       ended_window <= running_window;
       ended_guard  <= running_guard;
+      ended_floor  <= running_floor;
       ended_seq    <= running_seq;
     end
   end
diff --git a/rtl/top/pac_top.sv b/rtl/top/pac_top.sv
index 413d89a..51be5e6 100644
--- a/rtl/top/pac_top.sv
+++ b/rtl/top/pac_top.sv
@@ -82,6 +82,7 @@ module pac_top (
   logic [1:0]       staged_window;
   logic [1:0]       staged_guard;
   logic [3:0][30:0] staged_mask;
+  logic [22:0]      staged_floor;
   logic             commit;
   logic             clear;
   logic             configured;
@@ -93,6 +94,7 @@ module pac_top (
   logic [1:0]       set_window;
   logic [1:0]       set_guard;
   logic [3:0][30:0] set_mask;
+  logic [22:0]      set_floor;
 
   // status
   logic [4:0]       first_seq;
@@ -130,6 +132,7 @@ module pac_top (
   logic [7:0]       ended_scale;
   logic [1:0]       ended_window;
   logic [1:0]       ended_guard;
+  logic [22:0]      ended_floor;
   logic [4:0]       ended_seq;
   logic [3:0]       ended_overflow;
   logic             result_push;
@@ -321,6 +324,7 @@ module pac_top (
     .set_scale      (set_scale),
     .set_window     (set_window),
     .set_guard      (set_guard),
+    .set_floor      (set_floor),
     .set_waiting    (waiting),
     .first_seq      (first_seq),
     .drain_done     (drain_done),
@@ -331,6 +335,7 @@ module pac_top (
     .ended_scale    (ended_scale),
     .ended_window   (ended_window),
     .ended_guard    (ended_guard),
+    .ended_floor    (ended_floor),
     .ended_seq      (ended_seq),
     .ended_overflow (ended_overflow)
   );
@@ -344,6 +349,7 @@ module pac_top (
     .scale        (ended_scale),
     .window       (ended_window),
     .guard        (ended_guard),
+    .floor        (ended_floor),
     .dwell_seq    (ended_seq),
     .overflow     (ended_overflow),
     .done         (cfar_done),
@@ -390,6 +396,7 @@ module pac_top (
     .staged_window     (staged_window),
     .staged_guard      (staged_guard),
     .staged_mask       (staged_mask),
+    .staged_floor      (staged_floor),
     .commit            (commit),
     .clear             (clear),
     .status_first_seq  (status_first_seq),
@@ -418,6 +425,7 @@ module pac_top (
     .staged_window     (staged_window),
     .staged_guard      (staged_guard),
     .staged_mask       (staged_mask),
+    .staged_floor      (staged_floor),
     .status_configured (status_configured),
     .status_waiting    (status_waiting),
     .status_tag        (status_tag),
@@ -434,7 +442,8 @@ module pac_top (
     .set_scale         (set_scale),
     .set_window        (set_window),
     .set_guard         (set_guard),
-    .set_mask          (set_mask)
+    .set_mask          (set_mask),
+    .set_floor         (set_floor)
   );
 
   pac_status_transfer u_status_transfer (
