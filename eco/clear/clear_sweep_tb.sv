// ------------------------------------------------------------------------
// clear_sweep_tb.sv
// Every CLEAR sequence against the status transfer
// ------------------------------------------------------------------------

`timescale 1ns/1fs

module clear_sweep_tb;

  // ----------------------------------------------------------------------
  // Sweep
  // ----------------------------------------------------------------------

  localparam realtime CLK_PERIOD  = 0.8903;
  localparam realtime PCLK_PERIOD = 10.0;

  // A distance is counted from pulse to pulse, so 1 is adjacent cycles and
  // 2 is back-to-back APB writes (no idle cycle).
  localparam int MIN_CLEARS   = 2;
  localparam int MAX_CLEARS   = 4;
  localparam int MAX_DISTANCE = 14;
  localparam int OFFSETS      = 6;
  localparam int PHASES       = 16;
  localparam int WINDOW       = 28;
  localparam int SETTLE_LIMIT = 16;

  typedef enum int {
    NONE,
    BEFORE,
    BETWEEN,
    AFTER_EARLY,
    AFTER_SAME,
    AFTER_LATE,
    MODES
  } mode_t;

  localparam int CASES = (MAX_CLEARS - MIN_CLEARS + 1) * MAX_DISTANCE * OFFSETS * PHASES * MODES;

  // +sync_jitter goes with the synchronizer model that may resolve one edge
  // late, and +sweep_passes=N repeats the sweep on its running draws.
  bit    sync_jitter;
  int    sync_edges_max = 2;
  int    passes = 1;
  int    pass;
  string prefix;

  // The core applies a clear on the third clk edge after the pclk edge of
  // its pulse, or on the fourth when its synchronizer resolves late. The
  // after-events land on edges 2, 3 and 4.
  function automatic int after_edge(mode_t mode);
    case (mode)
      AFTER_EARLY: return 2;
      AFTER_SAME:  return 3;
      default:     return 4;
    endcase
  endfunction

  function automatic string mode_name(mode_t mode);
    case (mode)
      NONE:        return "no event";
      BEFORE:      return "flags set before";
      BETWEEN:     return "event between the last two";
      AFTER_EARLY: return "event on clk edge 2 after the last";
      AFTER_SAME:  return "event on clk edge 3 after the last";
      default:     return "event on clk edge 4 after the last";
    endcase
  endfunction

  function automatic string flag_name(int bit_index);
    case (bit_index)
      4:       return "status_overrun";
      5:       return "status_realign";
      6:       return "status_detected";
      default: return $sformatf("status_overflow[%0d]", bit_index);
    endcase
  endfunction

  function automatic string spacing_name(int distance);
    if (distance == 1)
      return "adjacent";
    return $sformatf("idle %0d", distance - 2);
  endfunction

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  logic    clk = 1'b0;
  logic    pclk = 1'b0;
  bit      clk_enable;
  bit      clk_running;
  realtime clk_delay;
  event    clk_start;

  always #(PCLK_PERIOD / 2) pclk = !pclk;

  // clk is stopped low and started again on a pclk edge, with its first
  // rising edge CLK_DELAY later, once per case. The delays are not whole
  // multiples of 100 fs, the greatest common divisor of the two periods, so
  // no clk edge ever falls exactly on a pclk edge.
  initial forever begin
    @(clk_start);
    clk_running = 1'b1;
    #(clk_delay);
    while (clk_enable) begin
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
      #(CLK_PERIOD / 2);
    end
    clk_running = 1'b0;
  end

  // ----------------------------------------------------------------------
  // Status transfer
  // ----------------------------------------------------------------------

  logic       core_rst_n = 1'b0;
  logic       core_link_rst_n = 1'b0;
  logic       apb_link_rst_n = 1'b0;
  logic       clear = 1'b0;
  logic       flag_event = 1'b0;
  logic [4:0] status_first_seq;
  logic [2:0] status_tag;
  logic       status_waiting;
  logic       status_configured;
  logic [3:0] status_overflow;
  logic       status_overrun;
  logic       status_realign;
  logic       status_detected;

  pac_status_transfer dut (
    .scan_en           (1'b0),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .core_link_rst_n   (core_link_rst_n),
    .first_seq         (5'd0),
    .received_tag      (3'd0),
    .waiting           (1'b0),
    .configured        (1'b0),
    .overflow_event    ({4{flag_event}}),
    .overrun_event     (flag_event),
    .realign_event     (flag_event),
    .detect_event      (flag_event),
    .pclk              (pclk),
    .apb_link_rst_n    (apb_link_rst_n),
    .clear             (clear),
    .status_first_seq  (status_first_seq),
    .status_tag        (status_tag),
    .status_waiting    (status_waiting),
    .status_configured (status_configured),
    .status_overflow   (status_overflow),
    .status_overrun    (status_overrun),
    .status_realign    (status_realign),
    .status_detected   (status_detected)
  );

  logic [6:0] status_flags;
  logic [6:0] core_flags;

  assign status_flags = {status_detected, status_realign, status_overrun, status_overflow};
  assign core_flags   = {dut.detected, dut.realign, dut.overrun, dut.overflow};

  // ----------------------------------------------------------------------
  // Reference of the core
  // ----------------------------------------------------------------------

  logic       reference_toggle;
  logic       reference_seen;
  logic       reference_done;
  logic       reference_apply;
  logic [6:0] reference_flags;
  int         issued;
  int         applied;
  int         clk_edge;
  int         apply_edge;

  always @(posedge pclk)
    if (!apb_link_rst_n) begin
      reference_toggle <= 1'b0;
      issued           <= 0;
    end else if (clear) begin
      reference_toggle <= !reference_toggle;
      issued           <= issued + 1;
    end

  // The reference takes the clear toggle from the core's synchronizer,
  // whose latency its watch checks, and applies the clear on its own.
  assign reference_seen  = dut.clear_seen;
  assign reference_apply = reference_seen != reference_done;

  always @(posedge clk) begin
    clk_edge <= clk_edge + 1;
    if (!core_link_rst_n) begin
      reference_done <= 1'b0;
      applied        <= 0;
    end else begin
      reference_done <= reference_seen;
      if (reference_apply) begin
        applied    <= applied + 1;
        apply_edge <= clk_edge;
      end
    end
  end

  // an event in the cycle of the clear wins
  always @(posedge clk)
    if (!core_rst_n)
      reference_flags <= '0;
    else
      reference_flags <= (reference_flags & {7{!reference_apply}}) | {7{flag_event}};

  // ----------------------------------------------------------------------
  // Synchronizers
  // ----------------------------------------------------------------------

  sync_watch #(.NAME("u_clear_sync")) clear_watch (
    .clk       (dut.u_clear_sync.clk),
    .rst_n     (dut.u_clear_sync.rst_n),
    .d         (dut.u_clear_sync.d),
    .q         (dut.u_clear_sync.q),
    .edges_max (sync_edges_max)
  );

  sync_watch #(.NAME("u_acknowledge_sync")) acknowledge_watch (
    .clk       (dut.u_acknowledge_sync.clk),
    .rst_n     (dut.u_acknowledge_sync.rst_n),
    .d         (dut.u_acknowledge_sync.d),
    .q         (dut.u_acknowledge_sync.q),
    .edges_max (sync_edges_max)
  );

  sync_watch #(.NAME("u_request_sync")) request_watch (
    .clk       (dut.u_request_sync.clk),
    .rst_n     (dut.u_request_sync.rst_n),
    .d         (dut.u_request_sync.d),
    .q         (dut.u_request_sync.q),
    .edges_max (sync_edges_max)
  );

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  bit    checking;
  bit    watching;
  bit    case_failed;
  string case_reason;
  int    pclk_edge;
  int    first_pulse_edge;
  int    last_pulse_edge;
  int    last_mismatch;
  int    reset_edge;
  int    capture_edge;
  int    period_min = 1000;
  int    period_max = 0;

  task automatic fail(input string reason);
    if (!case_failed)
      case_reason = reason;
    case_failed = 1'b1;
  endtask

  // A flag may read 1 only once the core has applied every clear issued
  // and an event has set it since, in the reference.
  always @(posedge pclk) begin
    pclk_edge = pclk_edge + 1;
    if (checking && apb_link_rst_n && dut.capture === 1'b1) begin
      if (capture_edge > reset_edge) begin
        period_min = (pclk_edge - capture_edge < period_min) ? pclk_edge - capture_edge : period_min;
        period_max = (pclk_edge - capture_edge > period_max) ? pclk_edge - capture_edge : period_max;
      end
      capture_edge = pclk_edge;
    end
    #0.001;
    if (checking) begin
      if (dut.clear_request !== reference_toggle)
        fail($sformatf("clear_request %b after %0d pulses", dut.clear_request, issued));
      for (int b = 0; b < 7; b++)
        if (status_flags[b] !== 1'b0 && !(applied == issued && reference_flags[b]))
          fail($sformatf("%s reads %b on pclk edge %0d from the first pulse", flag_name(b), status_flags[b],
                         pclk_edge - first_pulse_edge));
      if (watching && pclk_edge >= last_pulse_edge && status_flags !== reference_flags)
        last_mismatch = pclk_edge - last_pulse_edge + 1;
    end
  end

  always @(negedge clk)
    if (checking && core_rst_n && core_link_rst_n)
      if (core_flags !== reference_flags || dut.clear_flags !== reference_apply)
        fail($sformatf("core flags %b and clear %b, the reference %b and %b", core_flags, dut.clear_flags,
                       reference_flags, reference_apply));

  // ----------------------------------------------------------------------
  // One case
  // ----------------------------------------------------------------------

  int    combinations;
  int    failures;
  int    worst_settle;
  string worst_case;
  int    failed_clears [MIN_CLEARS:MAX_CLEARS];
  int    failed_distance [1:MAX_DISTANCE];
  int    failed_offset [0:OFFSETS-1];
  int    failed_phase [0:PHASES-1];
  int    failed_mode [0:MODES-1];
  int    failed_pass [int];
  int    after_order [0:2];
  bit [PHASES-1:0] phase_seen;
  int    event_edge;
  realtime last_clk_rise;

  always @(posedge clk)
    last_clk_rise = $realtime;

  function automatic string case_name(int clears, int distance, int offset, int phase, mode_t mode);
    string name;

    name = $sformatf("%0d clears, %s, offset %0d, phase %0d, %s", clears, spacing_name(distance), offset, phase,
                     mode_name(mode));
    return passes > 1 ? $sformatf("pass %0d, %s", pass, name) : name;
  endfunction

  function automatic bit pulse_at(int edge_index, int clears, int distance, int offset);
    return edge_index >= offset && (edge_index - offset) % distance == 0 && (edge_index - offset) / distance < clears;
  endfunction

  task automatic pulse_event();
    @(negedge clk);
    flag_event = 1'b1;
    event_edge = clk_edge;
    @(negedge clk);
    flag_event = 1'b0;
  endtask

  task automatic run_case(input int clears, input int distance, input int offset, input int phase, input mode_t mode);
    int  last;
    int  waited;
    int  settle;
    real edge_phase;

    case_failed = 1'b0;
    case_reason = "";
    watching    = 1'b0;
    last        = offset + (clears - 1) * distance;

    // reset, and clk started again at this case's phase
    @(negedge pclk);
    apb_link_rst_n  = 1'b0;
    core_rst_n      = 1'b0;
    core_link_rst_n = 1'b0;
    clk_enable      = 1'b0;
    wait (!clk_running);
    @(posedge pclk);
    reset_edge = pclk_edge;
    clk_delay  = (phase + 0.5) * CLK_PERIOD / PHASES;
    clk_enable = 1'b1;
    -> clk_start;
    repeat (4) @(posedge clk);
    @(negedge clk);
    core_rst_n      = 1'b1;
    core_link_rst_n = 1'b1;
    @(negedge pclk);
    apb_link_rst_n = 1'b1;
    checking       = 1'b1;
    repeat (6) @(negedge pclk);

    if (mode == BEFORE) begin
      pulse_event();
      waited = 0;
      while (status_flags !== '1 && waited < 20) begin
        @(negedge pclk);
        waited++;
      end
      if (status_flags !== '1)
        fail("the flags set before the clears never reach pclk");
      repeat (2) @(negedge pclk);
    end

    // a capture on the next pclk edge
    waited = 0;
    while (dut.capture !== 1'b1 && waited < 10) begin
      @(negedge pclk);
      waited++;
    end
    if (dut.capture !== 1'b1)
      fail("no status capture");
    first_pulse_edge = pclk_edge + 1 + offset;
    last_pulse_edge  = pclk_edge + 1 + last;
    last_mismatch    = 0;
    watching         = 1'b1;

    fork
      begin
        for (int j = 0; j <= last; j++) begin
          clear = pulse_at(j, clears, distance, offset);
          @(negedge pclk);
          if (j == offset) begin
            edge_phase = ($realtime - PCLK_PERIOD / 2 - last_clk_rise) / CLK_PERIOD;
            phase_seen[int'($floor((edge_phase - $floor(edge_phase)) * PHASES))] = 1'b1;
          end
        end
        clear = 1'b0;
      end
      begin
        if (mode == BETWEEN) begin
          #(PCLK_PERIOD / 2 + (offset + (clears - 2) * distance + distance / 2.0) * PCLK_PERIOD);
          pulse_event();
        end else if (mode >= AFTER_EARLY) begin
          #(PCLK_PERIOD / 2 + last * PCLK_PERIOD);
          repeat (after_edge(mode) - 1) @(posedge clk);
          pulse_event();
        end
      end
    join

    wait (pclk_edge == last_pulse_edge + WINDOW);
    #0.002;
    watching = 1'b0;
    settle   = last_mismatch;
    if (settle > SETTLE_LIMIT)
      fail($sformatf("flags %b at pclk, %b in the core, %0d pclk after the last pulse", status_flags,
                     reference_flags, WINDOW));
    clear_watch.check_pending();
    acknowledge_watch.check_pending();
    request_watch.check_pending();
    if (issued != clears || applied != clears)
      fail($sformatf("%0d clears issued, %0d applied, of %0d", issued, applied, clears));
    if (mode >= AFTER_EARLY)
      after_order[event_edge < apply_edge ? 0 : event_edge == apply_edge ? 1 : 2]++;

    combinations++;
    if (settle > worst_settle) begin
      worst_settle = settle;
      worst_case   = case_name(clears, distance, offset, phase, mode);
    end
    if (case_failed) begin
      failures++;
      failed_clears[clears]++;
      failed_distance[distance]++;
      failed_offset[offset]++;
      failed_phase[phase]++;
      failed_mode[mode]++;
      failed_pass[pass]++;
      $display("clear case FAIL: %s: %s", case_name(clears, distance, offset, phase, mode), case_reason);
    end
  endtask

  // ----------------------------------------------------------------------
  // Sweep and summary
  // ----------------------------------------------------------------------

  string line;
  int    late_changes;
  int    changes;

  function automatic string sync_counts(string name, int fast, int late);
    return $sformatf(" %s %0d %0d", name, fast, late);
  endfunction

  initial begin
    sync_jitter    = $test$plusargs("sync_jitter");
    sync_edges_max = sync_jitter ? 3 : 2;
    prefix         = sync_jitter ? "clear sweep jitter" : "clear sweep";
    void'($value$plusargs("sweep_passes=%d", passes));

    // one pass takes 13.7 ms of simulated time
    fork
      begin
        #(passes * 40ms);
        $fatal(1, "%s: %0d combinations run by %0d ms, %0d expected", prefix, combinations, passes * 40,
               passes * CASES);
      end
    join_none

    for (pass = 1; pass <= passes; pass++)
      for (int clears = MIN_CLEARS; clears <= MAX_CLEARS; clears++)
        for (int distance = 1; distance <= MAX_DISTANCE; distance++)
          for (int offset = 0; offset < OFFSETS; offset++)
            for (int phase = 0; phase < PHASES; phase++)
              for (int mode = 0; mode < MODES; mode++)
                run_case(clears, distance, offset, phase, mode_t'(mode));

    late_changes = clear_watch.changes[3] + acknowledge_watch.changes[3] + request_watch.changes[3];
    changes      = late_changes + clear_watch.changes[2] + acknowledge_watch.changes[2] + request_watch.changes[2];

    $display("%s: %0d %s, transfer period %0d to %0d pclk, offsets 0 to %0d, %0d of %0d clk phases at the first pulse",
             prefix, passes, passes == 1 ? "pass" : "passes", period_min, period_max, OFFSETS - 1,
             $countones(phase_seen), PHASES);
    $display("%s: after-events before, on and after the core's clear: %0d %0d %0d", prefix,
             after_order[0], after_order[1], after_order[2]);
    $display("%s: synchronizer changes in 2 and 3 edges:%s,%s,%s", prefix,
             sync_counts("u_clear_sync", clear_watch.changes[2], clear_watch.changes[3]),
             sync_counts("u_acknowledge_sync", acknowledge_watch.changes[2], acknowledge_watch.changes[3]),
             sync_counts("u_request_sync", request_watch.changes[2], request_watch.changes[3]));
    $display("%s: worst settle first seen in %s", prefix, worst_case);
    if (failures > 0) begin
      if (passes > 1) begin
        line = "";
        for (int p = 1; p <= passes; p++)
          line = {line, $sformatf(" %0d:%0d", p, failed_pass.exists(p) ? failed_pass[p] : 0)};
        $display("%s: failures by pass%s", prefix, line);
      end
      line = "";
      for (int clears = MIN_CLEARS; clears <= MAX_CLEARS; clears++)
        line = {line, $sformatf(" %0d:%0d", clears, failed_clears[clears])};
      $display("%s: failures by clears%s", prefix, line);
      line = "";
      for (int distance = 1; distance <= MAX_DISTANCE; distance++)
        if (failed_distance[distance] > 0)
          line = {line, $sformatf(" %s:%0d", spacing_name(distance), failed_distance[distance])};
      $display("%s: failures by spacing%s", prefix, line);
      line = "";
      for (int offset = 0; offset < OFFSETS; offset++)
        line = {line, $sformatf(" %0d:%0d", offset, failed_offset[offset])};
      $display("%s: failures by offset from a capture%s", prefix, line);
      line = "";
      for (int phase = 0; phase < PHASES; phase++)
        line = {line, $sformatf(" %0d", failed_phase[phase])};
      $display("%s: failures by clk phase%s", prefix, line);
      line = "";
      for (int mode = 0; mode < MODES; mode++)
        if (failed_mode[mode] > 0)
          line = {line, $sformatf(" %s:%0d,", mode_name(mode_t'(mode)), failed_mode[mode])};
      $display("%s: failures by event%s", prefix, line.substr(0, line.len() - 2));
    end
    if (sync_jitter)
      $display("%s: %0d combinations, %0d failures, worst settle %0d pclk, %0d of %0d synchronizer changes took 3 edges",
               prefix, combinations, failures, worst_settle, late_changes, changes);
    else
      $display("%s: %0d combinations, %0d failures, worst settle %0d pclk", prefix, combinations, failures,
               worst_settle);

    if (combinations != passes * CASES)
      $fatal(1, "%s: %0d combinations run, %0d expected", prefix, combinations, passes * CASES);
    if (period_max > OFFSETS || period_min < 1)
      $fatal(1, "%s: offsets 0 to %0d miss a transfer period of %0d pclk", prefix, OFFSETS - 1, period_max);
    if ($countones(phase_seen) < PHASES)
      $fatal(1, "%s: only %0d clk phases met the first pulse", prefix, $countones(phase_seen));
    foreach (after_order[order])
      if (after_order[order] == 0)
        $fatal(1, "%s: no after-event came %s the core's clear", prefix,
               order == 0 ? "before" : order == 1 ? "on" : "after");
    if (sync_jitter && (clear_watch.changes[3] == 0 || acknowledge_watch.changes[3] == 0
                        || request_watch.changes[3] == 0))
      $fatal(1, "%s: a synchronizer never took 3 edges", prefix);
    if (clear_watch.changes[2] == 0 || acknowledge_watch.changes[2] == 0 || request_watch.changes[2] == 0)
      $fatal(1, "%s: a synchronizer never took 2 edges", prefix);
    if (failures > 0)
      $fatal(1, "%s: %0d failures", prefix, failures);
    $finish;
  end

endmodule

// ------------------------------------------------------------------------
// Latency of one synchronizer
// ------------------------------------------------------------------------

// Every change of d must reach q, in order, within 2 to edges_max edges of
// the cell's clock, and q changes only on those edges. Only the edge count
// wakes on every edge, because a full check there doubled the sweep's run
// time.
module sync_watch #(
  parameter string NAME = "sync_cell"
) (
  input logic clk,
  input logic rst_n,
  input logic d,
  input logic q,
  input int   edges_max
);

  int      edge_index;
  realtime edge_time = -1;
  int      change_edge [$];
  logic    change_value [$];
  logic    d_last;
  logic    q_last;
  int      changes [2:3];
  int      edges;

  always @(posedge clk) begin
    edge_index++;
    edge_time = $realtime;
  end

  task automatic check_pending();
    if (change_edge.size() > 0 && edge_index - change_edge[0] >= edges_max)
      clear_sweep_tb.fail($sformatf("%s change to %b not through in %0d edges", NAME, change_value[0],
                                    edge_index - change_edge[0]));
  endtask

  // The cell resets on clock edges while rst_n is low, and leaves both
  // stages at q's value.
  always @(rst_n)
    if (rst_n === 1'b1) begin
      q_last = q;
      d_last = q;
      if (d !== d_last) begin
        change_edge.push_back(edge_index);
        change_value.push_back(d);
        d_last = d;
      end
    end else begin
      check_pending();
      change_edge.delete();
      change_value.delete();
    end

  always @(d)
    if (rst_n === 1'b1 && d !== d_last) begin
      if ($realtime == edge_time)
        clear_sweep_tb.fail($sformatf("%s d changes on a clock edge", NAME));
      change_edge.push_back(edge_index);
      change_value.push_back(d);
      d_last = d;
    end

  always @(q)
    if (rst_n === 1'b1 && q !== q_last) begin
      if (change_edge.size() == 0) begin
        clear_sweep_tb.fail($sformatf("%s q goes to %b with no change of d", NAME, q));
      end else begin
        edges = edge_index - change_edge[0];
        if (q !== change_value[0])
          clear_sweep_tb.fail($sformatf("%s q goes to %b, not to %b", NAME, q, change_value[0]));
        else if (edges < 2 || edges > edges_max)
          clear_sweep_tb.fail($sformatf("%s change took %0d edges", NAME, edges));
        else
          changes[edges]++;
        if ($realtime != edge_time)
          clear_sweep_tb.fail($sformatf("%s q goes to %b between clock edges", NAME, q));
        void'(change_edge.pop_front());
        void'(change_value.pop_front());
      end
      q_last = q;
    end

endmodule
