--- a/tb/pac_top_tb.sv
+++ b/tb/pac_top_tb.sv
@@ -174,6 +174,9 @@
   longint      stream_first_cycle;
   longint      stream_last_cycle;
   int          stream_beats;
+  int          window_beats;
+  realtime     window_from;
+  realtime     window_to;
   realtime     strobe_time;
 
   int          plant_phase[SLICES];
@@ -199,6 +202,9 @@
     stream_first_cycle = 0;
     stream_last_cycle  = 0;
     stream_beats       = 0;
+    window_beats       = 0;
+    window_from        = 0.0;
+    window_to          = 0.0;
     strobe_time        = 0.0;
     gen_chip           = 0;
     gen_pattern        = 0;
@@ -240,8 +246,12 @@
         if (sym_strobe === 1'b1)
           strobe_time = $realtime;
         last_sample_cycle = cycle;
-        if (stream_beats == 0)
+        if (stream_beats == 0) begin
           stream_first_cycle = cycle;
+          window_from        = $realtime;
+        end
+        if (stream_beats + 1 == window_beats)
+          window_to = $realtime + period_ns;
         stream_last_cycle = cycle;
         stream_beats++;
       end
@@ -1199,6 +1209,7 @@
     power_on();
     start_stream(set, id);
     stream_beats = 0;
+    window_beats = from_cases ? int'(case_meta[0]) : dwells * int'(set.symbols) * CHIPS;
 
     if (from_cases) begin
       push_case_beats();
@@ -1264,6 +1275,11 @@
                    stream_beats, stream_last_cycle - stream_first_cycle, results, chips));
     $display("FIGURE cycles_per_kchip %0d", kchip_figure(chips));
     $display("FIGURE dropped_bins %0d", mismatches + overflow_events);
+
+    // Power window: from the edge of the first beat to one cycle past the
+    // last beat of the last dwell
+    $display("FIGURE beats_from_ns %.3f", window_from);
+    $display("FIGURE beats_to_ns %.3f", window_to);
     if (results != dwells * $countones(set.enable))
       fail($sformatf("%0d results, expected %0d", results, dwells * $countones(set.enable)));
   endtask
