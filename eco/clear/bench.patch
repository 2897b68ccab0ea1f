diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -33,7 +33,8 @@
              after the last beat, a pause in mid-dwell
 ``results``  Backpressure on the result port, overrun and its flags, CFAR
              decisions at the threshold, then STATUS.DETECTED and ID after
-             both resets (section 6)
+             both resets (section 6) and sequences of CLEAR writes
+             (section 7)
 ``strobes``  Missing, mid-dwell and last-beat strobes, REALIGN and CLEAR,
              and the least age of a STATUS read (section 2)
 ``overflow`` Beats one cycle apart: OVERFLOW flags and bits, and a dwell of
@@ -48,7 +49,7 @@
 ``transfer`` Core and APB resets at each offset from a commit
 ``floor``    The CFAR noise floor: the detection rule at and around its
              threshold, FLOOR in the dwell snapshot, in commits and across
-             resets (section 5)
+             resets, and FIRST_SEQ over dwell starts (section 5)
 ============ ==============================================================
 
 The other runs leave FLOOR at 0 and, but for the NOISE_FLOOR checks that
@@ -66,10 +67,13 @@
 with the checks of section 6, which start with both resets, and makes the
 accesses of release 1.0 before them.
 
-Erratum 2 of the datasheet (section 8) is not mended in release 1.3, and
-no run depends on it. The bench never writes CLEAR in the transfer that
-follows another CLEAR write without an idle ``pclk`` cycle between them,
-and every run fails if it sees such a pair on the bus.
+Release 1.5 mends erratum 2 of the datasheet (section 8) and reads ID
+0x5041_4303, which ``limits`` and ``results`` now expect. Two CLEAR writes
+in consecutive transfers are legal again, so the check that failed every
+run on such a pair is gone, and the ``results`` run now makes them on
+purpose (section 7). The transfer engine also runs a script of transfers,
+each after its own count of idle ``pclk`` cycles, which only that part
+uses.
 
 2 Status age
 ============
@@ -347,6 +351,19 @@
 other fields failed at the seventh step, where slice 1 reported B
 undetected.
 
+5.2 FIRST_SEQ over dwell starts
+-------------------------------
+
+A dwell start that finds no set waiting leaves FIRST_SEQ as it was. The
+run reads STATUS 300 ns or more after two such starts, that of the dwell
+after the last FLOOR case and that of the first dwell of the commit
+sweep, whose commit comes about 25 ns after the start. FIRST_SEQ must
+hold the number that the scoreboard resolved for the set that runs on,
+15 and 20 in this run. The values read must together set every bit of
+the field, or the run fails. A copy of the dwell control that clears
+FIRST_SEQ bit 1 at such a start, mutant 11 of release 1.4's draw, fails
+at the first read.
+
 6 Detections
 ============
 
@@ -366,7 +383,7 @@
 Step            Check
 =============== ============================================================
 Queued results  DETECTED reads 0 after a flat dwell and 1 after a peak
-                dwell, and a CLEAR alone clears it. ID reads 0x5041_4302
+                dwell, and a CLEAR alone clears it. ID reads 0x5041_4303
 Status age      Six peak dwells, each read as in section 2 (section 6.1)
 Full queue      With ``res_ready`` low, two flat dwells fill the queue and
                 leave DETECTED at 0. The results of a peak dwell are then
@@ -424,3 +441,66 @@
 read 1 there. The part fails if fewer than three steps leave the flags
 set or fewer than three leave them clear, which would show that the sweep
 no longer spans the meeting.
+
+7 Clear sequences
+=================
+
+A write of 1 to CLEAR empties the flags on the ``pclk`` side at once, and
+the core clears its own at the third ``clk`` edge after the write's
+``pclk`` edge. A flag may then read 1 only if an event set it in that
+cycle or later (Rajkot-PAC interface datasheet, section 8, erratum 2).
+The last part of the ``results`` run checks this after sequences of
+CLEAR writes, and ``+test=clear`` runs that part alone.
+
+The part commits a set and starts one dwell, which stays open to the end
+of the run, so that no result can set DETECTED or OVERRUN. Its events are
+single strobe beats of that dwell off the chip grid, each of which sets
+REALIGN at the second ``clk`` edge after the edge that samples it. The
+scoreboard must count every strobe as a realignment at its planned
+cycle, and no event is placed within 2 ns of the span from a write's
+``pclk`` edge to the third ``clk`` edge after it, so that each event
+falls clearly before or after a clear.
+
+Each sequence is one script on the bus: the CLEAR writes, then 15 STATUS
+reads back to back. The sequences cover every combination of the values
+below, 90 in all.
+
+=========== ===============================================================
+Parameter   Values
+=========== ===============================================================
+Writes      2, or a run of 3 or 4 in turn
+Spacing     0 to 14 idle ``pclk`` cycles between consecutive writes
+Phase       The first write ends on a ``pclk`` edge whose number is 0, 1
+            or 2 modulo 3. The status transfer repeats every 3 cycles, so
+            these cover every position of a capture against the writes
+Events      REALIGN is set in the core before the first write, by the
+            last event of the sequence before. In every other sequence a
+            strobe sets it again 5 ns before the first write's edge, and
+            in every other gap one sets it midway between the two clears.
+            One more sets it 170 ns after the last write
+=========== ===============================================================
+
+Every read is judged against the events since the last write, as below.
+
+============ ==============================================================
+Failure      Condition
+============ ==============================================================
+``CLEAR:``   A flag of STATUS [22:16] reads 1 in a read whose setup phase
+             ends after the last write, with no event between that write's
+             clear and the end of the setup phase
+``REALIGN:`` REALIGN reads 0 in a read whose setup phase ends 120 ns or
+             more after the event that followed the writes, two cycles
+             more than the oldest snapshot of the datasheet
+============ ==============================================================
+
+The first 9 reads span 16 ``pclk`` cycles before the last event can show,
+and a flag brought back for 3 cycles is seen by at least one of them. On
+release 1.5's RTL no sequence brings a flag back, and REALIGN was read at
+most 60 ns after its event. In the ``results`` run on release 1.4's RTL
+three sequences fail, each with no idle cycle between writes: a pair, a
+run of 3 and a run of 4, each at one phase. Only reads after the last
+write are judged, since the writes are separated by idle cycles alone,
+so a flag brought back between two writes of a run and emptied by the
+next is not seen. With ``+test=clear`` the status transfer takes another
+phase against the edge numbers, and there the run of 4 brings REALIGN
+back only between its writes, so only the pair and the run of 3 fail.
diff -ruN a/tb/pac_model_pkg.sv b/tb/pac_model_pkg.sv
--- a/tb/pac_model_pkg.sv
+++ b/tb/pac_model_pkg.sv
@@ -30,7 +30,7 @@
   localparam logic [11:0] ADDR_NOISE_FLOOR = 12'h030;
   localparam logic [11:0] ADDR_PROFILE     = 12'h400;
 
-  localparam logic [31:0] ID_VALUE = 32'h5041_4302;
+  localparam logic [31:0] ID_VALUE = 32'h5041_4303;
 
   // Standard length-31 codes 1 to 8 as pulse masks, bit k for position k
   localparam logic [30:0] CODE_MASK [8] = '{
diff -ruN a/tb/pac_top_tb.sv b/tb/pac_top_tb.sv
--- a/tb/pac_top_tb.sv
+++ b/tb/pac_top_tb.sv
@@ -528,7 +528,15 @@
 
   // Transfer engine: one body for every access, started at the first
   // rising edge of pclk after a request. A burst reads consecutive words
-  // back to back.
+  // back to back. A script runs its own transfers in order, each after
+  // its count of idle cycles.
+  typedef struct {
+    bit          write;
+    logic [11:0] address;
+    logic [31:0] data;
+    int          idle;
+  } apb_step_t;
+
   bit          apb_request;
   bit          apb_request_write;
   logic [11:0] apb_request_address;
@@ -540,11 +548,17 @@
   int          apb_reply_waits;
   logic [31:0] burst_data  [CELLS];
   bit          burst_error [CELLS];
+  realtime     burst_edge  [CELLS];
+  apb_step_t   apb_script[$];
 
   initial begin
     logic [31:0] noise;
     logic [11:0] address;
+    logic [31:0] data;
+    logic [3:0]  strobe;
+    bit          write;
     bit          aborted;
+    realtime     access_edge;
     apb_request         = 1'b0;
     apb_request_write   = 1'b0;
     apb_request_address = '0;
@@ -562,14 +576,27 @@
       if (apb_request) begin
         aborted = 1'b0;
         for (int n = 0; n < apb_request_count && !aborted; n++) begin
-          address     = apb_request_address + 12'(4 * n);
+          write   = apb_request_write;
+          address = apb_request_address + 12'(4 * n);
+          data    = apb_request_data;
+          strobe  = apb_request_strobe;
+          if (n < apb_script.size()) begin
+            write   = apb_script[n].write;
+            address = apb_script[n].address;
+            data    = apb_script[n].data;
+            strobe  = 4'hF;
+            apb_psel    = 1'b0;
+            apb_penable = 1'b0;
+            repeat (apb_script[n].idle)
+              @(negedge pclk);
+          end
           noise       = junk_rng.next();
           apb_psel    = 1'b1;
           apb_penable = 1'b0;
-          apb_pwrite  = apb_request_write;
+          apb_pwrite  = write;
           apb_paddr   = address;
-          apb_pwdata  = apb_request_write ? apb_request_data : noise;
-          apb_pstrb   = apb_request_write ? apb_request_strobe : 4'b0000;
+          apb_pwdata  = write ? data : noise;
+          apb_pstrb   = write ? strobe : 4'b0000;
           apb_pprot   = noise[2:0];
           @(negedge pclk);
           apb_penable     = 1'b1;
@@ -595,25 +622,28 @@
           end
           if (aborted) begin
             apb_reply_error = 1'b1;
+            access_edge     = $realtime;
           end else begin
             apb_reply_data  = apb_prdata;
             apb_reply_error = apb_pslverr === 1'b1;
+            access_edge     = $realtime + 4.0;
 
             // a commit is known before its edge, so that a dwell starting
             // just after the edge already counts it
-            if (apb_request_write && address == ADDR_COMMIT && apb_request_data[0] && !apb_reply_error)
+            if (write && address == ADDR_COMMIT && data[0] && !apb_reply_error)
               void'(sb.commit(staged, $realtime + 4.0));
             if ($isunknown(apb_pslverr))
               fail($sformatf("apb_pslverr is unknown at 0x%03h", address));
-            if (!apb_request_write && !apb_reply_error && $isunknown(apb_prdata))
+            if (!write && !apb_reply_error && $isunknown(apb_prdata))
               fail($sformatf("apb_prdata is unknown at 0x%03h", address));
-            if (apb_reply_waits > 0 && (apb_request_write || !window_address(address)))
+            if (apb_reply_waits > 0 && (write || !window_address(address)))
               fail($sformatf("%0d wait states on a register access to 0x%03h", apb_reply_waits, address));
             @(negedge pclk);
           end
           if (n < CELLS) begin
             burst_data[n]  = apb_reply_data;
             burst_error[n] = apb_reply_error;
+            burst_edge[n]  = access_edge;
           end
         end
         apb_psel       = 1'b0;
@@ -655,6 +685,16 @@
     apb_give();
   endtask
 
+  // Runs the script while the caller holds the bus
+  task automatic apb_run_script();
+    apb_request_count = apb_script.size();
+    apb_request       = 1'b1;
+    do
+      @(negedge pclk);
+    while (apb_request);
+    apb_script.delete();
+  endtask
+
   task automatic apb_take();
     do
       @(posedge pclk);
@@ -847,28 +887,6 @@
     reg_write(ADDR_CLEAR, 32'd1);
   endtask
 
-  // Two CLEAR writes without an idle pclk cycle between them can bring
-  // back the flags that the first cleared (Rajkot-PAC interface datasheet,
-  // section 8, erratum 2), so a run fails if the bench ever makes them.
-  bit clear_just_ended;
-
-  initial
-    clear_just_ended = 1'b0;
-
-  function automatic bit clear_on_bus();
-    return apb_psel === 1'b1 && apb_pwrite === 1'b1 && apb_paddr == ADDR_CLEAR && apb_pstrb[0] === 1'b1
-           && apb_pwdata[0] === 1'b1;
-  endfunction
-
-  always @(posedge pclk)
-    if (presetn !== 1'b1) begin
-      clear_just_ended = 1'b0;
-    end else begin
-      if (clear_just_ended && clear_on_bus() && apb_penable !== 1'b1)
-        fail("bench: a CLEAR write follows another without an idle pclk cycle");
-      clear_just_ended = clear_on_bus() && apb_penable === 1'b1 && apb_pready === 1'b1;
-    end
-
   // ======================================================================
   // Waiting for results
   // ======================================================================
@@ -1555,6 +1573,8 @@
     cfar_thresholds();
 
     detections();
+
+    clear_sequences();
   endtask
 
   // ======================================================================
@@ -2585,6 +2605,38 @@
     return (value + step - 1) / step;
   endfunction
 
+  // A dwell start that finds no set waiting leaves FIRST_SEQ as it was,
+  // the number of the first dwell of the set that runs on. The run keeps
+  // the bits of the values read, which together must set every bit.
+  logic [4:0] first_seq_bits;
+
+  initial
+    first_seq_bits = '0;
+
+  task automatic expect_first_seq_held(int dwell_index);
+    logic [31:0] status;
+    pac_dwell    dwell;
+    pac_dwell    previous;
+    int          first;
+    dwell    = sb.dwell_at(sb.epoch, dwell_index);
+    previous = sb.dwell_at(sb.epoch, dwell_index - 1);
+    checks_run++;
+    if (dwell == null || previous == null || dwell.candidates.size() != 1 || dwell.set_id < 0
+        || previous.set_id != dwell.set_id || sb.commit_first_seq[dwell.set_id] < 0) begin
+      fail($sformatf("bench: dwell %0d may have started with a set waiting", dwell_index));
+      return;
+    end
+    first = sb.commit_first_seq[dwell.set_id];
+    while ($realtime < dwell.start_time + STATUS_AGE_NS)
+      @(posedge pclk);
+    status_read(status);
+    if (status[4:0] != first)
+      fail($sformatf("FIRST_SEQ: STATUS 0x%08h after dwell %0d started with no set waiting, expected FIRST_SEQ %0d",
+                     status, dwell_index, first));
+    note($sformatf("FIRST_SEQ %0d read after dwell %0d started with no set waiting", first, dwell_index));
+    first_seq_bits |= 5'(first);
+  endtask
+
   // Commit sweep across dwell starts. Step s commits at the pclk edge
   // grid + s x spacing, and its dwell starts at cycle first + s x stride.
   // The spacing is a whole number of both clock periods and the stride
@@ -2662,6 +2714,10 @@
         @(posedge pclk);
       commit_locked(ids[s]);
       apb_give();
+
+      // the first commit comes just after its dwell starts
+      if (s == 0)
+        expect_first_seq_held(lead + 1);
     end
     wait_stream_done();
     wait_all_checked();
@@ -2794,6 +2850,7 @@
     reg_write(ADDR_NOISE_FLOOR, CELL_A / 4);
     reg_expect(ADDR_NOISE_FLOOR, CELL_A / 4, "NOISE_FLOOR staged in mid-dwell");
     wait_dwells_started(start + 2);
+    expect_first_seq_held(start + 1);
     commit_mid_dwell(with_floor(base, CELL_A / 4), id);
     wait_commit_resolved(id);
     commit_mid_dwell(with_floor(base, 0), id);
@@ -2822,6 +2879,9 @@
     sets[1].enable = 4'b0010;
     wait_dwells_started(start + 6);
     commit_sweep(sets, start + 5);
+    checks_run++;
+    if (first_seq_bits != 5'h1F)
+      fail($sformatf("bench: the FIRST_SEQ values read after dwell starts set bits 0x%02h alone", first_seq_bits));
 
     foreach (case_sets[c])
       expect_decision(case_first + c, case_detects[c], case_peaks[c], case_noises[c], case_names[c]);
@@ -3295,6 +3355,231 @@
   endtask
 
   // ======================================================================
+  // Clear sequences
+  // ======================================================================
+
+  // Strobe beats that the model counts as realignments, by the time of
+  // the edge that sampled them
+  realtime realign_times[$];
+  int      realign_count;
+
+  initial
+    realign_count = 0;
+
+  always @(negedge clk)
+    if (bench_ready && sb.realign_events != realign_count) begin
+      realign_count = sb.realign_events;
+      realign_times.push_back(cycle_time);
+    end
+
+  // The core's REALIGN flag is set at the second clk edge after the one
+  // that samples the strobe, and a clear is applied at the third clk edge
+  // after its pclk edge. No event is placed within CLEAR_GUARD_PS of that
+  // span, so that each event falls clearly before or after a clear.
+  localparam int     REALIGN_CYCLES = 2;
+  localparam int     CLEAR_CYCLES   = 3;
+  localparam longint CLEAR_GUARD_PS = 2000;
+  localparam int     CLEAR_SPACINGS = 15;
+  localparam int     CLEAR_PHASES   = 3;
+  localparam int     CLEAR_READS    = 15;
+  localparam longint AFTER_EVENT_PS = 170000;
+  localparam longint SEEN_PS        = 120000;
+
+  // Strobe beat whose REALIGN reaches the core's flag at the first clk
+  // edge at or after time_ps. A strobe on chip 0 of a symbol realigns
+  // nothing, so a plain beat goes first where the strobe would land there.
+  function automatic longint push_realign(longint time_ps);
+    longint at;
+    at = clock_cycle + divide_up(time_ps - clock_ps, period_ps) - REALIGN_CYCLES;
+    if ((sb.current.beats + beat_queue.size() + int'(beat_on_pins)) % CHIPS == 0)
+      push_beat(make_sample(DATA_QUIET, 1), 1'b0, 2);
+    push_beat(make_sample(DATA_QUIET, 0), 1'b1, 2, at);
+    return at;
+  endfunction
+
+  function automatic longint pclk_edge_ps(longint index);
+    return 2100 + 10000 * index;
+  endfunction
+
+  // One sequence: count CLEAR writes, idle cycles apart, the first ending
+  // on a pclk edge whose number is phase modulo 3, then STATUS read back
+  // to back. REALIGN is set before the first write, in the gaps whose bit
+  // is set, and once more after the first 9 reads, which must show it
+  // within SEEN_PS.
+  task automatic clear_sequence(int count, int idle, int phase, bit near, logic [2:0] gaps,
+                                inout int faults, inout longint seen_worst_ps);
+    longint      first_edge;
+    longint      clear_ps[$];
+    longint      event_ps[$];
+    longint      at[$];
+    longint      last_ps;
+    longint      setup_ps;
+    longint      seen_ps;
+    apb_step_t   step;
+    logic [31:0] status;
+    logic [6:0]  allowed;
+    bit          expected;
+    bit          reported;
+    int          first_event;
+    int          read_index;
+
+    apb_take();
+    first_edge = (in_ps($realtime) - 2100) / 10000 + 2;
+    step.idle  = 0;
+    while (first_edge % CLEAR_PHASES != phase) begin
+      first_edge++;
+      step.idle++;
+    end
+
+    // writes, then reads without an idle cycle
+    step.write   = 1'b1;
+    step.address = ADDR_CLEAR;
+    step.data    = 32'd1;
+    for (int j = 0; j < count; j++) begin
+      clear_ps.push_back(pclk_edge_ps(first_edge + j * (2 + idle)));
+      apb_script.push_back(step);
+      step.idle = idle;
+    end
+    last_ps      = clear_ps[count - 1];
+    step.write   = 1'b0;
+    step.address = ADDR_STATUS;
+    step.data    = '0;
+    step.idle    = 0;
+    repeat (CLEAR_READS)
+      apb_script.push_back(step);
+
+    // events before, between and after the writes
+    if (near)
+      at.push_back(push_realign(clear_ps[0] - 5000));
+    for (int j = 0; j < count - 1; j++)
+      if (gaps[j])
+        at.push_back(push_realign((clear_ps[j] + clear_ps[j + 1] + CLEAR_CYCLES * period_ps) / 2));
+    at.push_back(push_realign(last_ps + AFTER_EVENT_PS));
+    foreach (at[i]) begin
+      event_ps.push_back(cycle_ps(at[i]) + REALIGN_CYCLES * period_ps);
+      if (at[i] <= cycle + 1)
+        fail($sformatf("bench: a strobe of a clear sequence is planned for cycle %0d at cycle %0d", at[i], cycle));
+      foreach (clear_ps[j])
+        if (event_ps[i] > clear_ps[j] - CLEAR_GUARD_PS
+            && event_ps[i] < clear_ps[j] + CLEAR_CYCLES * period_ps + CLEAR_GUARD_PS)
+          fail($sformatf("bench: an event %0d ps from a clear", event_ps[i] - clear_ps[j]));
+    end
+
+    first_event = realign_times.size();
+    apb_run_script();
+    apb_give();
+
+    // the design judged only on the sequence as planned
+    checks_run++;
+    if (realign_times.size() - first_event != at.size()) begin
+      fail($sformatf("bench: %0d of %0d strobes of a clear sequence realigned", realign_times.size() - first_event,
+                     at.size()));
+      return;
+    end
+    foreach (at[i])
+      if (in_ps(realign_times[first_event + i]) != cycle_ps(at[i])) begin
+        fail($sformatf("bench: a strobe of a clear sequence came %0d ps off its cycle",
+                       in_ps(realign_times[first_event + i]) - cycle_ps(at[i])));
+        return;
+      end
+    for (int j = 0; j < count; j++)
+      if (burst_error[j] || in_ps(burst_edge[j]) != clear_ps[j]) begin
+        fail($sformatf("bench: CLEAR write %0d of a sequence ended at %0.1f ns (PSLVERR %0d), planned %0.1f ns",
+                       j, burst_edge[j], burst_error[j], real'(clear_ps[j]) / 1000.0));
+        return;
+      end
+
+    // every read against the events since the last write
+    reported = 1'b0;
+    seen_ps  = -1;
+    for (int r = 0; r < CLEAR_READS; r++) begin
+      read_index = count + r;
+      status     = burst_data[read_index];
+      setup_ps   = in_ps(burst_edge[read_index]) - 10000;
+      checks_run++;
+      if (burst_error[read_index]) begin
+        fail("STATUS read answered with PSLVERR");
+        continue;
+      end
+      status_seen(status);
+      allowed  = 7'h00;
+      expected = 1'b0;
+      foreach (event_ps[i])
+        if (event_ps[i] > last_ps && event_ps[i] < setup_ps) begin
+          allowed = 7'h20;
+          if (event_ps[i] + SEEN_PS <= setup_ps)
+            expected = 1'b1;
+        end
+      if ((status[22:16] & ~allowed) != 0 && !reported) begin
+        fail($sformatf("CLEAR: STATUS 0x%08h in a setup phase %0.1f ns after the last of %0d CLEAR writes %0d idle cycles apart (first on pclk edge %0d modulo 3), with no event since",
+                       status, real'(setup_ps - last_ps) / 1000.0, count, idle, phase));
+        reported = 1'b1;
+        faults++;
+      end
+      if (expected && !status[21])
+        fail($sformatf("REALIGN: STATUS 0x%08h in a setup phase %0.1f ns after an event that followed the clears",
+                       status, real'(setup_ps - event_ps[event_ps.size() - 1]) / 1000.0));
+      if (status[21] && allowed != 0 && seen_ps < 0)
+        seen_ps = setup_ps - event_ps[event_ps.size() - 1];
+    end
+    if (seen_ps > seen_worst_ps)
+      seen_worst_ps = seen_ps;
+  endtask
+
+  // Pairs and runs of CLEAR writes at every spacing, each started on the
+  // three pclk edges of a status transfer. The events are strobe beats of
+  // one dwell, which stays open to the end of the run, so that no result
+  // can set another flag.
+  task automatic clear_sequences();
+    int          id;
+    int          count;
+    int          index;
+    int          faults;
+    int          sequences;
+    longint      seen_worst_ps;
+    logic [2:0]  gaps;
+
+    watchdog_ns = $realtime + 100000.0;
+    start_stream(make_set(4'b1111, 16, 8'h40, 1, 1, 1, 2, 3, 4), id);
+    if (period_ps == 0)
+      measure_clk();
+    index = sb.dwells_in_epoch();
+    push_strobe(DATA_QUIET);
+    push_beats(3, DATA_QUIET);
+    wait_stream_done();
+    checks_run++;
+    if (!sb.dwell_running() || sb.dwells_in_epoch() != index + 1) begin
+      fail("bench: the dwell of the clear sequences did not start");
+      return;
+    end
+    clear_flags();
+    void'(push_realign(in_ps($realtime) + 50000));
+    expect_status_flags(7'h20, "before the clear sequences");
+
+    faults        = 0;
+    sequences     = 0;
+    seen_worst_ps = 0;
+    for (int idle = 0; idle < CLEAR_SPACINGS; idle++)
+      for (int phase = 0; phase < CLEAR_PHASES; phase++)
+        for (int run = 0; run < 2; run++) begin
+          count = (run == 0) ? 2 : 3 + phase % 2;
+          for (int j = 0; j < 3; j++)
+            gaps[j] = (j + phase + idle) % 2 == 0;
+          clear_sequence(count, idle, phase, (phase + idle + run) % 2 == 1, gaps, faults, seen_worst_ps);
+          sequences++;
+        end
+    note($sformatf("clear sequences: %0d of %0d brought back a cleared flag, REALIGN read at most %0.1f ns after its event",
+                   faults, sequences, real'(seen_worst_ps) / 1000.0));
+    clear_flags();
+    expect_status_flags(7'h00, "after the clear sequences");
+  endtask
+
+  task automatic test_clear();
+    power_on();
+    clear_sequences();
+  endtask
+
+  // ======================================================================
   // Dispatcher
   // ======================================================================
 
@@ -3342,6 +3627,7 @@
       "drops":    test_drops();
       "floor":    test_floor();
       "detected": detections();
+      "clear":    test_clear();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
