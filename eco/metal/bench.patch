diff --git a/model/pac_model.py b/model/pac_model.py
index 5d04fe0..45858fa 100644
--- a/model/pac_model.py
+++ b/model/pac_model.py
@@ -210,6 +210,7 @@ class PacModel:
         self.overrun = False
         self.mark_overrun = False
         self.realign = False
+        self.detected = False
         self.cycle = None
 
     # Configuration and status
@@ -228,12 +229,14 @@ class PacModel:
             value |= int(flag) << (16 + slice_index)
         value |= int(self.overrun) << 20
         value |= int(self.realign) << 21
+        value |= int(self.detected) << 22
         return value
 
     def clear(self):
         self.overflow = [False] * SLICES
         self.overrun = False
         self.realign = False
+        self.detected = False
 
     # Sample port
 
@@ -302,6 +305,8 @@ class PacModel:
     # Result port
 
     def _offer(self, slice_index, detect, overflow, cell, peak, noise, sequence):
+        if detect:
+            self.detected = True
         if len(self.queue) >= RESULT_QUEUE:
             self.overrun = True
             self.mark_overrun = True
diff --git a/tb/README.rst b/tb/README.rst
index db48bdc..15ff7e7 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -32,7 +32,8 @@ Run          Checks
 ``boundary`` The last symbol at the highest legal rate, a stream that stops
              after the last beat, a pause in mid-dwell
 ``results``  Backpressure on the result port, overrun and its flags, CFAR
-             decisions at the threshold
+             decisions at the threshold, then STATUS.DETECTED and ID after
+             both resets (section 6)
 ``strobes``  Missing, mid-dwell and last-beat strobes, REALIGN and CLEAR,
              and the least age of a STATUS read (section 2)
 ``overflow`` Beats one cycle apart: OVERFLOW flags and bits, and a dwell of
@@ -59,6 +60,17 @@ also reads STATUS before and after the APB reset alone, which it now
 places in the last 200 to 600 beats of a dwell, and commits its next set
 one dwell later.
 
+Release 1.3's change reads ID 0x5041_4302, which ``limits`` now expects,
+and STATUS bit 22, which every STATUS read now allows. The ``resets`` run
+also expects DETECTED to read 0 in a core reset. The ``results`` run ends
+with the checks of section 6, which start with both resets, and makes the
+accesses of release 1.0 before them.
+
+Erratum 2 of the datasheet (section 8) is not mended in release 1.3, and
+no run depends on it. The bench never writes CLEAR in the transfer that
+follows another CLEAR write without an idle ``pclk`` cycle between them,
+and every run fails if it sees such a pair on the bus.
+
 2 Status age
 ============
 
@@ -334,3 +346,81 @@ which would show that the sweep no longer spans the arrival. A copy of the
 dwell control whose FLOOR snapshot takes the set one cycle later than the
 other fields failed at the seventh step, where slice 1 reported B
 undetected.
+
+6 Detections
+============
+
+``STATUS.DETECTED`` is set by every result with DETECT = 1, whether the
+queue takes it or discards it (Rajkot-PAC interface datasheet, section 8).
+The last part of the ``results`` run checks it, and ``+test=detected``
+runs that part alone. It starts with both resets and builds its dwells
+as the ``floor`` run does (section 5), with SCALE 4.0 and every bin at a
+level of 40. In a flat dwell every cell equals its NOISE, so no slice
+detects. A peak dwell raises one bin to 400, which every slice detects. The first peak dwell gives the delay
+from its last beat to each slice's result at the port, and later dwells
+are placed against these delays.
+
+The steps of this part are listed below.
+
+=============== ============================================================
+Step            Check
+=============== ============================================================
+Queued results  DETECTED reads 0 after a flat dwell and 1 after a peak
+                dwell, and a CLEAR alone clears it. ID reads 0x5041_4302
+Status age      Six peak dwells, each read as in section 2 (section 6.1)
+Full queue      With ``res_ready`` low, two flat dwells fill the queue and
+                leave DETECTED at 0. The results of a peak dwell are then
+                all discarded, and DETECTED and OVERRUN must read 1
+Clear sweep     Twelve clears against discarded detections (section 6.2),
+                then a peak dwell that the port takes, with the count of
+                discarded results and DETECTED checked
+APB reset       A read whose setup phase ends 2.5 ``pclk`` cycles after an
+                APB reset alone can only show a status taken while
+                ``presetn`` was low, and must show DETECTED at 0. A read
+                30 cycles later shows the core's flag, 1
+Core reset      DETECTED reads 0 in a core reset and after it
+=============== ============================================================
+
+6.1 Status age
+--------------
+
+The port takes a result a few cycles after the CFAR engine's strobe sets
+the flag. Each timed dwell is placed so that the port takes the result of
+slice 0 6 or 7.5 ns after a rising edge E of ``pclk``, and STATUS is read
+in a transfer whose setup phase ends at E + 30 ns, 21.6 to 24 ns after
+the port. The read must not show DETECTED, which holds as long as the
+strobe comes at most 9 cycles before the port takes the word. A read 30
+``pclk`` cycles later must show it. E takes each of the 3 positions of the
+status period twice, as in section 2.
+
+The six dwells are placed at once. Each one starts after the port has
+taken the result of slice 0 of the dwell before, because beats that
+arrive earlier can delay that result by a few cycles against the first
+peak dwell. DETECTED is read, cleared and read again as 0 between the
+result of slice 3 of one dwell and that of slice 0 of the next.
+
+6.2 Clear sweep
+---------------
+
+A flag event in the cycle in which the core applies a clear wins over the
+clear. That cycle cannot be seen at the ports, so the sweep takes OVERRUN
+as its reference, which the same discarded result sets and the same clear
+clears. Software that finds OVERRUN set after a clear must be able to tell
+from DETECTED whether a detection was discarded, so the two flags must
+agree in every read of the sweep.
+
+With the queue full, every step runs a peak dwell whose four results are
+discarded, and a clear ends on a ``pclk`` edge close to the result of
+slice 3. The clears are 3,560 ns and the dwells 4,001 cycles apart, so
+each step clears one ``clk`` period earlier against its result than the
+step before, as in section 5.1. Each dwell starts 35 cycles after the
+last beat of the one before, at every step alike, so the result of slice
+3 moves with its dwell even where those beats delay it. The offsets that
+the log gives against it assume the delay of the first peak dwell. STATUS
+is read every 3 or 4 ``pclk`` cycles from 300 ns before each clear to 300
+ns after it, and once more 30 cycles later. The last step whose clear
+leaves OVERRUN at 0 and the first that leaves it at 1 lie one cycle
+apart, so in the latter the clear meets the result, and DETECTED must
+read 1 there. The part fails if fewer than three steps leave the flags
+set or fewer than three leave them clear, which would show that the sweep
+no longer spans the meeting.
diff --git a/tb/pac_model_pkg.sv b/tb/pac_model_pkg.sv
index a29a04f..f4d7857 100644
--- a/tb/pac_model_pkg.sv
+++ b/tb/pac_model_pkg.sv
@@ -30,7 +30,7 @@ package pac_model_pkg;
   localparam logic [11:0] ADDR_NOISE_FLOOR = 12'h030;
   localparam logic [11:0] ADDR_PROFILE     = 12'h400;
 
-  localparam logic [31:0] ID_VALUE = 32'h5041_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5041_4302;
 
   // Standard length-31 codes 1 to 8 as pulse masks, bit k for position k
   localparam logic [30:0] CODE_MASK [8] = '{
diff --git a/tb/pac_top_tb.sv b/tb/pac_top_tb.sv
index 9ff34da..c5a239c 100644
--- a/tb/pac_top_tb.sv
+++ b/tb/pac_top_tb.sv
@@ -767,7 +767,7 @@ module pac_top_tb;
   // ======================================================================
 
   function automatic void status_seen(logic [31:0] status);
-    if (status[7:5] != 0 || status[15:11] != 0 || status[31:22] != 0)
+    if (status[7:5] != 0 || status[15:11] != 0 || status[31:23] != 0)
       fail($sformatf("STATUS reads 0x%08h with unused bits set", status));
     if (!status[8])
       sb.first_seq_seen(sb.newest_commit(), int'(status[4:0]), $realtime);
@@ -847,6 +847,28 @@ module pac_top_tb;
     reg_write(ADDR_CLEAR, 32'd1);
   endtask
 
+  // Two CLEAR writes without an idle pclk cycle between them can bring
+  // back the flags that the first cleared (Rajkot-PAC interface datasheet,
+  // section 8, erratum 2), so a run fails if the bench ever makes them.
+  bit clear_just_ended;
+
+  initial
+    clear_just_ended = 1'b0;
+
+  function automatic bit clear_on_bus();
+    return apb_psel === 1'b1 && apb_pwrite === 1'b1 && apb_paddr == ADDR_CLEAR && apb_pstrb[0] === 1'b1
+           && apb_pwdata[0] === 1'b1;
+  endfunction
+
+  always @(posedge pclk)
+    if (presetn !== 1'b1) begin
+      clear_just_ended = 1'b0;
+    end else begin
+      if (clear_just_ended && clear_on_bus() && apb_penable !== 1'b1)
+        fail("bench: a CLEAR write follows another without an idle pclk cycle");
+      clear_just_ended = clear_on_bus() && apb_penable === 1'b1 && apb_pready === 1'b1;
+    end
+
   // ======================================================================
   // Waiting for results
   // ======================================================================
@@ -1531,6 +1553,8 @@ module pac_top_tb;
     wait_all_checked();
 
     cfar_thresholds();
+
+    detections();
   endtask
 
   // ======================================================================
@@ -2245,7 +2269,7 @@ module pac_top_tb;
     #300.0;
     status_read(status);
     checks_run++;
-    if (status[9] || status[10] || status[4:0] != 0 || status[21:16] != 0)
+    if (status[9] || status[10] || status[4:0] != 0 || status[22:16] != 0)
       fail($sformatf("STATUS 0x%08h in a core reset: CORE_READY, CORE_CONFIGURED, FIRST_SEQ or a flag not cleared",
                      status));
     apb_read(ADDR_PROFILE + 12'(4 * rng.below(CELLS)), value, error, waits);
@@ -2892,6 +2916,384 @@ module pac_top_tb;
     end
   endtask
 
+  // ======================================================================
+  // Detections
+  // ======================================================================
+
+  // Every cell of a flat dwell equals its NOISE, which SCALE 4.0 leaves
+  // undetected. A peak dwell adds one bin at ten times the level.
+  localparam int DETECT_LEVEL = 40;
+  localparam int DETECT_PEAK  = 400;
+  localparam int LEVEL_SPAN   = 2 * (16 * CHIPS - 1);
+
+  realtime detect_time     [SLICES];
+  longint  result_delay_ps [SLICES];
+  int      detect_bin;
+  longint  clock_cycle;
+  longint  clock_ps;
+  longint  period_ps;
+
+  initial
+    foreach (detect_time[s])
+      detect_time[s] = 0.0;
+
+  // time at which the port took the last word with DETECT set, by slice
+  always @(posedge clk)
+    if (bench_ready && core_live && res_valid === 1'b1 && res_ready === 1'b1 && res_data[61] === 1'b1)
+      detect_time[res_data[63:62]] = $realtime;
+
+  task automatic set_detect_levels(bit peak);
+    int bin_numbers[$];
+    int bin_sums[$];
+    if (peak) begin
+      bin_numbers.push_back(detect_bin);
+      bin_sums.push_back(DETECT_PEAK);
+    end
+    set_levels(DETECT_LEVEL, bin_numbers, bin_sums);
+  endtask
+
+  task automatic measure_clk();
+    @(negedge clk);
+    clock_cycle = cycle;
+    clock_ps    = in_ps(cycle_time);
+    repeat (1000)
+      @(negedge clk);
+    period_ps = (in_ps(cycle_time) - clock_ps) / (cycle - clock_cycle);
+  endtask
+
+  function automatic longint cycle_ps(longint number);
+    return clock_ps + (number - clock_cycle) * period_ps;
+  endfunction
+
+  // First beat of a level dwell whose result of the slice, as late after
+  // the last beat as in the calibration dwell, is taken in the first cycle
+  // at or after time_ps
+  function automatic longint first_cycle_for(longint time_ps, int slice);
+    return clock_cycle + divide_up(time_ps - result_delay_ps[slice] - clock_ps, period_ps) - LEVEL_SPAN;
+  endfunction
+
+  // Until the last finished dwell's results have left the CFAR engine
+  task automatic wait_results_made();
+    pac_dwell dwell;
+    dwell = sb.dwell_at(sb.epoch, sb.dwells_in_epoch() - 1);
+    while (in_ps($realtime) < in_ps(dwell.end_time) + result_delay_ps[SLICES - 1] + 200000)
+      @(posedge clk);
+  endtask
+
+  task automatic expect_status_flags(logic [6:0] flags, string what);
+    logic [31:0] status;
+    repeat (30)
+      @(posedge pclk);
+    status_read(status);
+    checks_run++;
+    if (status[22:16] !== flags)
+      fail($sformatf("%s: STATUS[22:16] reads 0x%02h, expected 0x%02h", what, status[22:16], flags));
+  endtask
+
+  // While every result is a discarded detection, DETECTED and OVERRUN
+  // share their events and their clears
+  function automatic void flags_agree(logic [31:0] status, string what);
+    checks_run++;
+    if (status[22] !== status[20])
+      fail($sformatf("%s: STATUS 0x%08h has DETECTED %0d and OVERRUN %0d", what, status, status[22],
+                     status[20]));
+  endfunction
+
+  // STATUS reads while the caller holds the bus, until time_limit
+  task automatic poll_flags(realtime time_limit, string what);
+    logic [31:0] status;
+    bit          error;
+    int          waits;
+    while ($realtime < time_limit) begin
+      apb_access(1'b0, ADDR_STATUS, '0, 4'h0, status, error, waits);
+      if (error)
+        fail("STATUS read answered with PSLVERR");
+      else
+        flags_agree(status, what);
+    end
+  endtask
+
+  // Each detection is placed so that the port takes the result of slice 0
+  // 6 or 7.5 ns after a rising edge E of pclk, and STATUS is read in a
+  // transfer whose setup phase ends at E + 30 ns. E takes each of the 3
+  // positions of the status period twice. Each dwell starts after the
+  // result of slice 0 of the one before, since earlier beats would delay
+  // that result. The flag is read, cleared and read again between the
+  // result of slice 3 of one dwell and that of slice 0 of the next.
+  localparam int TIMED_DETECTIONS = 6;
+
+  task automatic detected_latency();
+    realtime     sent;
+    realtime     edge_time;
+    realtime     setup_edge;
+    longint      edge_index;
+    longint      target_ps;
+    longint      first_cycle;
+    longint      next_cycle;
+    logic [31:0] status;
+    bit          error;
+    int          waits;
+    bit          position_seen[3];
+
+    foreach (position_seen[p])
+      position_seen[p] = 1'b0;
+    clear_flags();
+    expect_status_flags(7'h00, "before the timed detections");
+
+    set_detect_levels(1);
+    sent       = detect_time[0];
+    next_cycle = cycle + 20;
+    for (int k = 0; k < TIMED_DETECTIONS; k++) begin
+      edge_index = divide_up(cycle_ps(next_cycle + LEVEL_SPAN) + result_delay_ps[0] - 2100, 10000);
+      edge_index += (k % 3 - edge_index % 3 + 3) % 3;
+      target_ps   = 2100 + 10000 * edge_index + 6000 + 1500 * (k / 3);
+      first_cycle = first_cycle_for(target_ps, 0);
+      push_levels(first_cycle);
+      next_cycle = first_cycle + LEVEL_SPAN + divide_up(result_delay_ps[0], period_ps) + 2;
+    end
+
+    for (int k = 0; k < TIMED_DETECTIONS; k++) begin
+      apb_take();
+      checks_run++;
+      if (detect_time[0] != sent)
+        fail("bench: a timed result was taken before its read was prepared");
+      while (detect_time[0] == sent)
+        @(posedge clk);
+      sent       = detect_time[0];
+      edge_time  = 2.1 + 10.0 * $floor((detect_time[0] - 2.1) / 10.0);
+      setup_edge = edge_time + 30.0;
+      while ($realtime < setup_edge - 9.0)
+        #0.5;
+      apb_access(1'b0, ADDR_STATUS, '0, 4'h0, status, error, waits);
+      apb_give();
+      checks_run++;
+      if (error)
+        fail("STATUS read answered with PSLVERR");
+      else if (status[22])
+        fail($sformatf("STATUS.DETECTED read in a setup phase ended %0.1f ns after its result was taken",
+                       setup_edge - detect_time[0]));
+      if (detect_time[0] - edge_time < 6.0 || detect_time[0] - edge_time > 8.5)
+        fail($sformatf("bench: result taken %0.3f ns after a pclk edge", detect_time[0] - edge_time));
+      position_seen[longint'($floor((edge_time - 2.1) / 10.0 + 0.5)) % 3] = 1'b1;
+
+      // the other results of the dwell, then the flag cleared before the next
+      wait_all_checked();
+      expect_status_flags(7'h40, "after a timed detection");
+      if (k < TIMED_DETECTIONS - 1) begin
+        clear_flags();
+        expect_status_flags(7'h00, "before a timed detection");
+      end
+    end
+    checks_run++;
+    if (!(position_seen[0] && position_seen[1] && position_seen[2]))
+      fail("bench: the timed detections missed a position of the status period");
+  endtask
+
+  // Clears swept across the discarded result of slice 3, one clk period
+  // earlier against it at each step, between dwells placed as in the
+  // commit sweep of the floor run (section 5.1 of the testbench notes)
+  localparam int     CLEAR_STEPS     = 12;
+  localparam longint CLEAR_LATEST_PS = 2500;
+
+  task automatic clear_sweep();
+    longint      spacing_ps;
+    longint      stride;
+    longint      pclk_ps;
+    longint      grid_ps;
+    longint      target_ps;
+    longint      first_cycle;
+    int          first_index;
+    realtime     clear_edge;
+    realtime     offsets[CLEAR_STEPS];
+    logic [31:0] status;
+    logic [31:0] unused;
+    bit          error;
+    int          waits;
+    int          set_steps;
+    int          cleared_steps;
+    pac_dwell    dwell;
+
+    spacing_ps = period_ps * 10000 / common_divisor(period_ps, 10000);
+    spacing_ps = spacing_ps * divide_up((LEVEL_SPAN + 1) * period_ps, spacing_ps);
+    stride     = spacing_ps / period_ps + 1;
+    @(posedge pclk);
+    pclk_ps     = in_ps($realtime);
+    target_ps   = cycle_ps(cycle + 20 + LEVEL_SPAN) + result_delay_ps[SLICES - 1] + CLEAR_LATEST_PS + period_ps;
+    grid_ps     = pclk_ps + 10000 * divide_up(target_ps - pclk_ps, 10000);
+    first_cycle = first_cycle_for(grid_ps - CLEAR_LATEST_PS - period_ps, SLICES - 1);
+    first_index = sb.dwells_in_epoch();
+    set_detect_levels(1);
+    for (int s = 0; s < CLEAR_STEPS; s++)
+      push_levels(first_cycle + s * stride);
+    note($sformatf("clear sweep: clk period %0d ps, clears %0d ps and dwells %0d cycles apart",
+                   period_ps, spacing_ps, stride));
+
+    set_steps     = 0;
+    cleared_steps = 0;
+    for (int s = 0; s < CLEAR_STEPS; s++) begin
+      clear_edge = real'(grid_ps + s * spacing_ps) / 1000.0;
+      while ($realtime < clear_edge - 300.0)
+        @(posedge pclk);
+      apb_take();
+      poll_flags(clear_edge - 70.0, "before a swept clear");
+      while ($realtime < clear_edge - 20.5)
+        @(posedge pclk);
+      apb_access(1'b1, ADDR_CLEAR, 32'd1, 4'hF, unused, error, waits);
+      if (error)
+        fail("CLEAR answered with PSLVERR");
+      poll_flags(clear_edge + 300.0, "around a swept clear");
+      apb_give();
+      repeat (30)
+        @(posedge pclk);
+      status_read(status);
+      flags_agree(status, "after a swept clear");
+
+      dwell = sb.dwell_at(sb.epoch, first_index + s);
+      if (dwell == null || !dwell.ended) begin
+        fail($sformatf("bench: dwell %0d of clear step %0d has not ended", first_index + s, s));
+        return;
+      end
+      offsets[s] = clear_edge - dwell.end_time - real'(result_delay_ps[SLICES - 1]) / 1000.0;
+      note($sformatf("clear step %0d: %0.3f ns from the result of slice 3, DETECTED %0d, OVERRUN %0d",
+                     s, offsets[s], status[22], status[20]));
+      if (status[20])
+        set_steps++;
+      else
+        cleared_steps++;
+      if (s > 0 && in_ps(offsets[s - 1] - offsets[s]) != period_ps)
+        fail($sformatf("bench: clear steps %0d and %0d are %0.3f ns apart, not one clk period",
+                       s - 1, s, offsets[s - 1] - offsets[s]));
+    end
+    checks_run++;
+    if (set_steps < 3 || cleared_steps < 3)
+      fail($sformatf("bench: %0d clear steps left the flags set and %0d cleared them, at least 3 each expected",
+                     set_steps, cleared_steps));
+  endtask
+
+  // Starts from both resets, so that its dwells count from 0 in a new epoch
+  task automatic detections();
+    pac_set_t    set;
+    int          id;
+    int          flat_index;
+    int          last_index;
+    int          window;
+    int          guard;
+    int          discarded_before;
+    int          events_before;
+    logic [31:0] status;
+    bit          error;
+    int          waits;
+    pac_dwell    dwell;
+
+    watchdog_ns = $realtime + 130000.0;
+    assert_resets(1'b1, 1'b1);
+    power_on();
+    reg_expect(ADDR_ID, ID_VALUE, "ID");
+    expect_status_flags(7'h00, "after power-on");
+    detect_bin = rng.below(CELLS);
+    window     = rng.below(3);
+    guard      = rng.below(4);
+
+    // queued results: DETECT 0 leaves the flag clear, DETECT 1 sets it
+    set = level_set(8'h40, window, guard);
+    start_stream(set, id);
+    set_detect_levels(0);
+    push_levels();
+    set_detect_levels(1);
+    push_levels();
+    measure_clk();
+    wait_checked(1);
+    expect_status_flags(7'h00, "after results with DETECT 0");
+    wait_checked(2);
+    dwell = sb.dwell_at(sb.epoch, 1);
+    for (int s = 0; s < SLICES; s++) begin
+      result_delay_ps[s] = in_ps(detect_time[s]) - in_ps(dwell.end_time);
+      if (result_delay_ps[s] <= 0)
+        fail($sformatf("bench: no result of slice %0d with DETECT set came out", s));
+    end
+    note($sformatf("results taken %0d, %0d, %0d and %0d ps after the last beat", result_delay_ps[0],
+                   result_delay_ps[1], result_delay_ps[2], result_delay_ps[3]));
+    expect_status_flags(7'h40, "after a queued detection");
+    clear_flags();
+    expect_status_flags(7'h00, "after CLEAR");
+
+    detected_latency();
+
+    // the queue filled with results with DETECT 0, then detections discarded
+    clear_flags();
+    expect_status_flags(7'h00, "before the queue fills");
+    discarded_before   = sb.discarded;
+    events_before      = sb.discard_events;
+    sb.discard_allowed = 1'b1;
+    ready_kind         = READY_LOW;
+    flat_index         = sb.dwells_in_epoch();
+    set_detect_levels(0);
+    push_levels();
+    push_levels();
+    wait_stream_done();
+    wait_results_made();
+    expect_status_flags(7'h00, "with the queue full of results with DETECT 0");
+    set_detect_levels(1);
+    push_levels();
+    wait_stream_done();
+    wait_results_made();
+    expect_status_flags(7'h50, "after detections that the full queue discarded");
+
+    clear_sweep();
+
+    // the queue drains; the next results are queued again
+    ready_kind = READY_HIGH;
+    clear_flags();
+    expect_status_flags(7'h00, "after the clear sweep");
+    last_index = sb.dwells_in_epoch();
+    set_detect_levels(1);
+    push_levels();
+    wait_stream_done();
+    wait_checked(last_index + 1);
+    sb.discard_allowed = 1'b0;
+    checks_run++;
+    if (sb.discarded - discarded_before != SLICES * (1 + CLEAR_STEPS) || sb.discard_events - events_before != 1)
+      fail($sformatf("%0d results discarded in %0d runs, expected %0d in one", sb.discarded - discarded_before,
+                     sb.discard_events - events_before, SLICES * (1 + CLEAR_STEPS)));
+    expect_status_flags(7'h40, "after a queued detection");
+
+    // the model's words carry the decisions that the dwells were built for
+    for (int d = 0; d <= last_index; d++)
+      if (d == 0 || d == flat_index || d == flat_index + 1)
+        expect_decision(d, 0, DETECT_LEVEL, DETECT_LEVEL, "flat dwell");
+      else
+        expect_decision(d, 1, DETECT_PEAK, DETECT_LEVEL, "peak dwell");
+
+    // APB reset alone: a read 2.5 pclk cycles after the release can only
+    // show a status taken while presetn was low
+    apb_take();
+    assert_resets(1'b0, 1'b1);
+    hold_minimum();
+    release_apb();
+    repeat (2)
+      @(posedge pclk);
+    apb_access(1'b0, ADDR_STATUS, '0, 4'h0, status, error, waits);
+    apb_give();
+    checks_run++;
+    if (error || status[22])
+      fail($sformatf("STATUS reads 0x%08h (PSLVERR %0d) right after an APB reset alone", status, error));
+    expect_status_flags(7'h40, "after an APB reset alone");
+
+    // core reset
+    assert_resets(1'b1, 1'b0);
+    hold_minimum();
+    #(STATUS_AGE_NS);
+    status_read(status);
+    checks_run++;
+    if (status[22:16] != 0)
+      fail($sformatf("STATUS 0x%08h in a core reset", status));
+    release_core();
+    while (!core_live)
+      @(posedge clk);
+    expect_status_flags(7'h00, "after a core reset");
+    reg_expect(ADDR_ID, ID_VALUE, "ID after both resets");
+  endtask
+
   // ======================================================================
   // Dispatcher
   // ======================================================================
@@ -2939,6 +3341,7 @@ module pac_top_tb;
       "transfer": test_transfer();
       "drops":    test_drops();
       "floor":    test_floor();
+      "detected": detections();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff --git a/tests/test_model.py b/tests/test_model.py
index 9910481..d7ddf20 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -163,6 +163,42 @@ def test_result_overrun():
     assert flags == [0] * 8 + [1, 0, 0, 0]
 
 
+def peak_dwell():
+    # Chip 5 alone carries energy, so every one-pulse slice detects it
+    beats = zero_dwell()
+    beats[5] = (pac_model.pack_sample(3, -4, -32, -32), False, 2)
+    return beats
+
+
+def test_detected_by_queued_result():
+    config = pac_model.Config(enable=0xF, masks=(0x1, 0x2, 0x4, 0x8))
+    model = pac_model.PacModel()
+    model.commit(config)
+    model.run(zero_dwell())
+    assert model.status() >> 22 & 1 == 0
+    model.run(peak_dwell())
+    assert [pac_model.unpack_result(w)["detect"] for w in model.results] == [0] * 4 + [1] * 4
+    assert model.status() >> 16 & 0x7F == 0x40
+    model.clear()
+    assert model.status() >> 16 & 0x7F == 0
+
+
+def test_detected_by_discarded_result():
+    # The queue fills with results that detect nothing, so only the
+    # discarded results of the third dwell can set DETECTED
+    config = pac_model.Config(enable=0xF, masks=(0x1, 0x2, 0x4, 0x8))
+    model = pac_model.PacModel(ready=False)
+    model.commit(config)
+    model.run(zero_dwell() * 2)
+    assert len(model.queue) == 8
+    assert model.status() >> 16 & 0x7F == 0
+    model.run(peak_dwell())
+    assert not any(pac_model.unpack_result(w)["detect"] for w in model.queue)
+    assert model.status() >> 16 & 0x7F == 0x50
+    model.clear()
+    assert model.status() >> 16 & 0x7F == 0
+
+
 def test_overflow_on_single_cycle_gaps():
     # A beat every cycle brings 208 updates a symbol to the busiest bank in
     # 124 cycles, so its queue must fill
