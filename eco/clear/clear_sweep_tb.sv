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

  // Reset part. One reset pin falls in one gap of a run, held for the
  // minimum length. The gaps before the first clear and after the last
  // are one spacing long, and the run starts LEAD pclk after the offset so
  // that a reset can fall before it.
  localparam int      RESET_MIN_CLEARS = 2;
  localparam int      RESET_MAX_CLEARS = 3;
  localparam int      RESET_DISTANCES  = 5;
  localparam int      RESET_OFFSETS    = 3;
  localparam int      RESET_PHASES     = 8;
  localparam int      LEAD             = 6;
  localparam int      RESET_WINDOW     = 20;
  localparam realtime RESET_LENGTH     = 4 * PCLK_PERIOD;

  typedef enum int {
    CORE_RESET,
    APB_RESET,
    BOTH_RESETS,
    KINDS
  } kind_t;

  typedef enum int {
    START_NEAR,
    START_FAR,
    END_FAR,
    END_NEAR,
    TIMINGS
  } timing_t;

  localparam int RESET_GAPS  = (RESET_MIN_CLEARS + RESET_MAX_CLEARS + 2) * (RESET_MAX_CLEARS - RESET_MIN_CLEARS + 1) / 2;
  localparam int RESET_CASES = RESET_GAPS * TIMINGS * RESET_DISTANCES * RESET_OFFSETS * KINDS * RESET_PHASES;

  localparam logic [6:0] ALL_FLAGS      = 7'h7f;
  localparam logic [6:0] OVERFLOW_FLAGS = 7'h0f;
  localparam logic [6:0] OTHER_FLAGS    = 7'h70;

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

  // adjacent, and 0, 1, 2 and 4 idle cycles
  function automatic int reset_distance(int index);
    return index < 4 ? index + 1 : 6;
  endfunction

  function automatic string kind_name(kind_t kind);
    case (kind)
      CORE_RESET: return "core reset";
      APB_RESET:  return "APB reset";
      default:    return "both resets";
    endcase
  endfunction

  // from the start of the gap, the pclk edge of the clear before it
  function automatic realtime timing_delay(timing_t timing, int distance);
    case (timing)
      START_NEAR: return 0.3;
      START_FAR:  return 6.3;
      END_FAR:    return distance * PCLK_PERIOD - 1.2;
      default:    return distance * PCLK_PERIOD - 0.3;
    endcase
  endfunction

  function automatic string timing_name(timing_t timing);
    case (timing)
      START_NEAR: return "0.3 ns into";
      START_FAR:  return "6.3 ns into";
      END_FAR:    return "1.2 ns before the end of";
      default:    return "0.3 ns before the end of";
    endcase
  endfunction

  function automatic string gap_name(int gap, int clears);
    if (gap == 0)
      return "the gap before clear 1";
    if (gap == clears)
      return $sformatf("the gap after clear %0d", clears);
    return $sformatf("the gap between clears %0d and %0d", gap, gap + 1);
  endfunction

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  logic    clk = 1'b0;
  logic    pclk = 1'b0;
  bit      clk_enable;
  bit      clk_running;
  realtime clk_delay;
  realtime clk_first_rise;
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
    clk_first_rise = $realtime;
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

  logic       rst_n = 1'b0;
  logic       presetn = 1'b0;
  logic       core_rst_n;
  logic       core_link_rst_n;
  logic       apb_link_rst_n;
  logic       clear = 1'b0;
  logic [6:0] flag_events = '0;
  logic [4:0] status_first_seq;
  logic [2:0] status_tag;
  logic       status_waiting;
  logic       status_configured;
  logic [3:0] status_overflow;
  logic       status_overrun;
  logic       status_realign;
  logic       status_detected;

  // The link resets come from the top's own reset block, so that each side
  // of the transfer sees either pin through its own synchronizer.
  pac_reset_ctrl resets (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .core_rst_n      (core_rst_n),
    .slice_rst_n     (),
    .core_link_rst_n (core_link_rst_n),
    .apb_rst_n       (),
    .core_ready      (),
    .apb_link_rst_n  (apb_link_rst_n)
  );

  pac_status_transfer dut (
    .scan_en           (1'b0),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .core_link_rst_n   (core_link_rst_n),
    .first_seq         (5'd0),
    .received_tag      (3'd0),
    .waiting           (1'b0),
    .configured        (1'b0),
    .overflow_event    (flag_events[3:0]),
    .overrun_event     (flag_events[4]),
    .realign_event     (flag_events[5]),
    .detect_event      (flag_events[6]),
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
  // Case state
  // ----------------------------------------------------------------------

  bit    checking;
  bit    watching;
  bit    reset_part;
  bit    case_failed;
  string case_reason;
  int    pclk_edge;
  int    first_pulse_edge;
  int    last_pulse_edge;
  int    mismatch_edge;
  int    release_edge;
  int    capture_edge;
  int    period_min = 1000;
  int    period_max = 0;
  bit    cleared_in_reset;
  int    reset_lag;
  int    reset_lag_max;
  bit    case_stale;
  bit    case_reset_capture;
  int    core_resets;
  int    core_link_resets;
  int    apb_link_resets;
  bit [7:0] reset_offset_seen;
  bit    probe_offset;

  task automatic fail(input string reason);
    if (!case_failed)
      case_reason = reason;
    case_failed = 1'b1;
  endtask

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

  // fates of the clears of one case
  int         written;
  int         written_core_reset;
  int         dropped;
  int         applied_case;

  // A clear written with the pclk side of the link in reset is dropped,
  // and the count of the link starts again there.
  always @(posedge pclk)
    if (!apb_link_rst_n) begin
      reference_toggle <= 1'b0;
      issued           <= 0;
      if (clear)
        dropped++;
    end else if (clear) begin
      reference_toggle <= !reference_toggle;
      issued           <= issued + 1;
      written++;
      if (!core_link_rst_n)
        written_core_reset++;
    end

  // The reference takes the clear toggle from the core's synchronizer,
  // whose latency its watch checks, and applies the clear on its own.
  assign reference_seen  = dut.clear_seen;
  assign reference_apply = reference_seen != reference_done;

  // The core side always leaves reset before the pclk side, so the count
  // of clears applied starts again with the pclk side's reset as well.
  always @(posedge clk) begin
    clk_edge <= clk_edge + 1;
    if (!core_link_rst_n)
      reference_done <= 1'b0;
    else
      reference_done <= reference_seen;
    if (!apb_link_rst_n) begin
      applied <= 0;
      if (checking && reference_apply)
        fail("the core applies a clear with the pclk side of the link in reset");
    end else if (reference_apply) begin
      applied    <= applied + 1;
      apply_edge <= clk_edge;
      applied_case++;
    end
  end

  // The flags take no link reset, so the core can still apply a clear on
  // the edge that resets its side of the link. An event in the cycle of
  // the clear wins.
  always @(posedge clk)
    if (!core_rst_n)
      reference_flags <= '0;
    else
      reference_flags <= (reference_flags & {7{!reference_apply}}) | flag_events;

  // What pclk may still show once the core side of the link is in reset
  // and the pclk side is not yet: the flags allowed in the last state that
  // a snapshot can hold. The pclk check keeps it up to date until then, and
  // the held snapshot can take one more clk edge.
  logic [6:0] stale_allowed;

  always @(negedge core_link_rst_n) begin
    @(negedge clk);
    stale_allowed = (applied == issued) ? reference_flags : '0;
  end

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

  // After a clear, a flag may read 1 only once the core has applied every
  // clear counted since the pclk side of the link left reset, and an event
  // has set it since, in the reference. From the core side's reset to the
  // pclk side's, pclk may keep what the core showed before it, until a
  // clear, or take the core's own flags. The state of the core is taken
  // before the pclk edge, as no clk edge falls on one.
  always @(posedge pclk) begin
    bit         pclk_side_reset;
    bit         core_side_reset;
    int         core_applied;
    logic [6:0] core_reference;
    logic [6:0] core_stale;
    logic [6:0] status_before;

    pclk_edge       = pclk_edge + 1;
    pclk_side_reset = apb_link_rst_n !== 1'b1;
    core_side_reset = core_link_rst_n !== 1'b1;
    core_applied    = applied;
    core_reference  = reference_flags;
    core_stale      = stale_allowed;
    status_before   = status_flags;
    if (probe_offset && pclk_edge == first_pulse_edge)
      reset_offset_seen[(pclk_edge - capture_edge - 1) & 7] = 1'b1;
    if (checking && !pclk_side_reset && dut.capture === 1'b1) begin
      if (capture_edge >= release_edge && !reset_part) begin
        period_min = (pclk_edge - capture_edge < period_min) ? pclk_edge - capture_edge : period_min;
        period_max = (pclk_edge - capture_edge > period_max) ? pclk_edge - capture_edge : period_max;
      end
      capture_edge = pclk_edge;
    end
    if (pclk_side_reset)
      release_edge = pclk_edge + 1;
    if (!core_side_reset) begin
      cleared_in_reset = 1'b0;
      reset_lag        = 0;
    end else if (!pclk_side_reset) begin
      cleared_in_reset = cleared_in_reset || clear;
      reset_lag++;
    end
    #0.001;
    if (!core_side_reset)
      stale_allowed = (core_applied == issued) ? core_reference : '0;
    if (checking) begin
      if (reset_lag > sync_edges_max)
        fail($sformatf("the pclk side of the link still out of reset %0d pclk edges after the core side", reset_lag));
      reset_lag_max = reset_lag > reset_lag_max ? reset_lag : reset_lag_max;
      if (dut.clear_request !== reference_toggle)
        fail($sformatf("clear_request %b after %0d pulses", dut.clear_request, issued));
      for (int b = 0; b < 7; b++)
        if (status_flags[b] !== 1'b0) begin
          if (pclk_side_reset) begin
            fail($sformatf("%s reads %b with the pclk side of the link in reset", flag_name(b), status_flags[b]));
          end else if (core_side_reset) begin
            if (!core_reference[b] && !(core_stale[b] && !cleared_in_reset))
              fail($sformatf("%s reads %b on pclk edge %0d from the first pulse, the core side of the link in reset",
                             flag_name(b), status_flags[b], pclk_edge - first_pulse_edge));
            if (!core_reference[b])
              case_stale = 1'b1;
            if (status_before[b] !== 1'b1)
              case_reset_capture = 1'b1;
          end else if (!(core_applied == issued && core_reference[b])) begin
            fail($sformatf("%s reads %b on pclk edge %0d from the first pulse", flag_name(b), status_flags[b],
                           pclk_edge - first_pulse_edge));
          end
        end
      if (watching && status_flags !== core_reference)
        mismatch_edge = pclk_edge;
    end
  end

  always @(negedge clk)
    if (checking)
      if (core_flags !== reference_flags || dut.clear_flags !== reference_apply)
        fail($sformatf("core flags %b and clear %b, the reference %b and %b", core_flags, dut.clear_flags,
                       reference_flags, reference_apply));

  // resets seen
  always @(negedge core_rst_n)
    core_resets++;

  always @(negedge core_link_rst_n)
    core_link_resets++;

  // The core side of the link must enter and leave reset first.
  always @(negedge apb_link_rst_n) begin
    apb_link_resets++;
    if (checking && core_link_rst_n !== 1'b0)
      fail("the pclk side of the link enters reset before the core side");
  end

  always @(posedge apb_link_rst_n)
    if (checking && core_link_rst_n !== 1'b1)
      fail("the pclk side of the link leaves reset before the core side");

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

  function automatic string case_name(int clears, int distance, int offset, int phase, mode_t mode);
    string name;

    name = $sformatf("%0d clears, %s, offset %0d, phase %0d, %s", clears, spacing_name(distance), offset, phase,
                     mode_name(mode));
    return passes > 1 ? $sformatf("pass %0d, %s", pass, name) : name;
  endfunction

  function automatic bit pulse_at(int edge_index, int clears, int distance, int offset);
    return edge_index >= offset && (edge_index - offset) % distance == 0 && (edge_index - offset) / distance < clears;
  endfunction

  task automatic pulse_event(input logic [6:0] mask);
    @(negedge clk);
    flag_events = mask;
    event_edge  = clk_edge;
    @(negedge clk);
    flag_events = '0;
  endtask

  // Both pins fall together, and the core side of the link enters reset
  // before clk stops. clk starts again at the case's phase, and the pins
  // stay low for 4 pclk edges, over 16 clk cycles, with both clocks
  // running.
  task automatic start_case(input int phase);
    @(negedge pclk);
    rst_n   = 1'b0;
    presetn = 1'b0;
    if (clk_running)
      wait (core_link_rst_n === 1'b0);
    clk_enable = 1'b0;
    wait (!clk_running);
    @(posedge pclk);
    clk_delay  = (phase + 0.5) * CLK_PERIOD / PHASES;
    clk_enable = 1'b1;
    -> clk_start;
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    wait (core_link_rst_n === 1'b1 && apb_link_rst_n === 1'b1);
    @(negedge pclk);
    checking = 1'b1;
    repeat (5) @(negedge pclk);
  endtask

  // a capture on the next pclk edge
  task automatic wait_capture();
    int waited;

    waited = 0;
    while (dut.capture !== 1'b1 && waited < 10) begin
      @(negedge pclk);
      waited++;
    end
    if (dut.capture !== 1'b1)
      fail("no status capture");
  endtask

  task automatic set_before(input logic [6:0] mask);
    int waited;

    pulse_event(mask);
    waited = 0;
    while ((status_flags & mask) !== mask && waited < 20) begin
      @(negedge pclk);
      waited++;
    end
    if ((status_flags & mask) !== mask)
      fail("the flags set before the clears never reach pclk");
    repeat (2) @(negedge pclk);
  endtask

  task automatic run_case(input int clears, input int distance, input int offset, input int phase, input mode_t mode);
    int  last;
    int  settle;
    real edge_phase;

    case_failed = 1'b0;
    case_reason = "";
    watching    = 1'b0;
    last        = offset + (clears - 1) * distance;

    start_case(phase);

    if (mode == BEFORE)
      set_before(ALL_FLAGS);

    wait_capture();
    first_pulse_edge = pclk_edge + 1 + offset;
    last_pulse_edge  = pclk_edge + 1 + last;
    mismatch_edge    = -1;
    written          = 0;
    dropped          = 0;
    watching         = 1'b1;

    fork
      begin
        for (int j = 0; j <= last; j++) begin
          clear = pulse_at(j, clears, distance, offset);
          @(negedge pclk);
          if (j == offset) begin
            edge_phase = ($realtime - PCLK_PERIOD / 2 - clk_first_rise) / CLK_PERIOD;
            phase_seen[int'($floor((edge_phase - $floor(edge_phase)) * PHASES))] = 1'b1;
          end
        end
        clear = 1'b0;
      end
      begin
        if (mode == BETWEEN) begin
          #(PCLK_PERIOD / 2 + (offset + (clears - 2) * distance + distance / 2.0) * PCLK_PERIOD);
          pulse_event(ALL_FLAGS);
        end else if (mode >= AFTER_EARLY) begin
          #(PCLK_PERIOD / 2 + last * PCLK_PERIOD);
          repeat (after_edge(mode) - 1) @(posedge clk);
          pulse_event(ALL_FLAGS);
        end
      end
    join

    wait (pclk_edge == last_pulse_edge + WINDOW);
    #0.002;
    watching = 1'b0;
    settle   = mismatch_edge >= last_pulse_edge ? mismatch_edge - last_pulse_edge + 1 : 0;
    if (settle > SETTLE_LIMIT)
      fail($sformatf("flags %b at pclk, %b in the core, %0d pclk after the last pulse", status_flags,
                     reference_flags, WINDOW));
    clear_watch.check_pending();
    acknowledge_watch.check_pending();
    request_watch.check_pending();
    if (issued != clears || applied != clears || written != clears || dropped != 0)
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
  // One case with a reset
  // ----------------------------------------------------------------------

  int    reset_combinations;
  int    reset_failures;
  int    reset_worst_settle;
  string reset_worst_case;
  int    reset_failed_kind [0:KINDS-1];
  int    reset_failed_place [0:2];
  int    reset_failed_timing [0:TIMINGS-1];
  int    reset_failed_distance [1:MAX_DISTANCE];
  int    reset_failed_clears [RESET_MIN_CLEARS:RESET_MAX_CLEARS];
  int    total_applied;
  int    total_cut_off;
  int    total_written_core_reset;
  int    total_dropped;
  int    stale_cases [0:KINDS-1];
  int    reset_capture_cases [0:KINDS-1];
  int    kept_cases;
  bit [RESET_PHASES-1:0] reset_phase_seen;
  int    reset_phase_step = PHASES / RESET_PHASES;

  function automatic string reset_case_name(int clears, int distance, int offset, int phase, kind_t kind, int gap,
                                            timing_t timing);
    string name;

    name = $sformatf("%0d clears, %s, offset %0d, phase %0d, %s %s %s", clears, spacing_name(distance), offset, phase,
                     kind_name(kind), timing_name(timing), gap_name(gap, clears));
    return passes > 1 ? $sformatf("pass %0d, %s", pass, name) : name;
  endfunction

  // The overflow flags are set before the run, and the other flags by an
  // event in the middle of the reset, which a core reset drops.
  task automatic run_reset_case(input int clears, input int distance, input int offset, input int phase,
                                input kind_t kind, input int gap, input timing_t timing);
    int      first;
    int      last;
    int      quiet;
    int      settle;
    int      cut_off;
    int      resets_before [0:2];
    int      resets_seen [0:2];
    realtime pin_delay;
    realtime pin_fall;
    real     edge_phase;

    case_failed = 1'b0;
    case_reason = "";
    watching    = 1'b0;
    first       = offset + LEAD;
    last        = first + (clears - 1) * distance;
    pin_delay   = PCLK_PERIOD / 2 + (first + (gap - 1) * distance) * PCLK_PERIOD + timing_delay(timing, distance);

    start_case(phase);
    set_before(OVERFLOW_FLAGS);

    wait_capture();
    first_pulse_edge   = pclk_edge + 1 + first;
    last_pulse_edge    = pclk_edge + 1 + last;
    mismatch_edge      = -1;
    written            = 0;
    written_core_reset = 0;
    dropped            = 0;
    applied_case       = 0;
    case_stale         = 1'b0;
    case_reset_capture = 1'b0;
    resets_before      = '{core_resets, core_link_resets, apb_link_resets};
    probe_offset       = gap > 0;
    watching           = 1'b1;

    fork
      begin
        for (int j = 0; j <= last; j++) begin
          clear = pulse_at(j, clears, distance, first);
          @(negedge pclk);
          if (j == first) begin
            edge_phase = ($realtime - PCLK_PERIOD / 2 - clk_first_rise) / CLK_PERIOD;
            reset_phase_seen[int'($floor((edge_phase - $floor(edge_phase)) * RESET_PHASES))] = 1'b1;
          end
        end
        clear = 1'b0;
      end
      begin
        #(pin_delay);
        pin_fall = $realtime;
        if (kind != APB_RESET)
          rst_n = 1'b0;
        if (kind != CORE_RESET)
          presetn = 1'b0;
        #(RESET_LENGTH / 2);
        pulse_event(OTHER_FLAGS);
        #(pin_fall + RESET_LENGTH - $realtime);
        rst_n   = 1'b1;
        presetn = 1'b1;
      end
    join

    wait (core_link_rst_n === 1'b1 && apb_link_rst_n === 1'b1);
    quiet = last_pulse_edge > release_edge ? last_pulse_edge : release_edge;
    wait (pclk_edge >= quiet + RESET_WINDOW);
    #0.002;
    watching     = 1'b0;
    probe_offset = 1'b0;
    settle       = mismatch_edge >= quiet ? mismatch_edge - quiet + 1 : 0;
    if (settle > SETTLE_LIMIT)
      fail($sformatf("flags %b at pclk, %b in the core, %0d pclk after the last pulse or the release", status_flags,
                     reference_flags, RESET_WINDOW));
    clear_watch.check_pending();
    acknowledge_watch.check_pending();
    request_watch.check_pending();

    // each pin must reach the resets that the top gives it
    resets_seen = '{core_resets - resets_before[0], core_link_resets - resets_before[1],
                    apb_link_resets - resets_before[2]};
    if (resets_seen[0] != (kind == APB_RESET ? 0 : 1) || resets_seen[1] != 1 || resets_seen[2] != 1)
      fail($sformatf("resets of the core flags, core side and pclk side %0d %0d %0d", resets_seen[0], resets_seen[1],
                     resets_seen[2]));

    // Every clear counted since the release must be applied. One counted
    // before the reset may be cut off, never one written with the core
    // side in reset applied.
    cut_off = written - applied_case - written_core_reset;
    if (applied != issued)
      fail($sformatf("%0d clears issued since the release, %0d applied", issued, applied));
    if (written + dropped != clears || cut_off < 0)
      fail($sformatf("%0d clears written, %0d dropped, %0d applied, of %0d", written, dropped, applied_case, clears));

    reset_combinations++;
    total_applied            += applied_case;
    total_cut_off            += cut_off;
    total_written_core_reset += written_core_reset;
    total_dropped            += dropped;
    stale_cases[kind]         += case_stale;
    reset_capture_cases[kind] += case_reset_capture;
    if (kind == APB_RESET && status_flags[3:0] === 4'hf && reference_flags[3:0] === 4'hf)
      kept_cases++;
    if (settle > reset_worst_settle) begin
      reset_worst_settle = settle;
      reset_worst_case   = reset_case_name(clears, distance, offset, phase, kind, gap, timing);
    end
    if (case_failed) begin
      reset_failures++;
      reset_failed_kind[kind]++;
      reset_failed_place[gap == 0 ? 0 : gap == clears ? 2 : 1]++;
      reset_failed_timing[timing]++;
      reset_failed_distance[distance]++;
      reset_failed_clears[clears]++;
      failed_pass[pass]++;
      $display("clear reset case FAIL: %s: %s", reset_case_name(clears, distance, offset, phase, kind, gap, timing),
               case_reason);
    end
  endtask

  // ----------------------------------------------------------------------
  // Sweep and summary
  // ----------------------------------------------------------------------

  string line;
  string reset_prefix;
  int    late_changes;
  int    changes;

  function automatic string sync_counts(string name, int fast, int late);
    return $sformatf(" %s %0d %0d", name, fast, late);
  endfunction

  initial begin
    sync_jitter    = $test$plusargs("sync_jitter");
    sync_edges_max = sync_jitter ? 3 : 2;
    prefix         = sync_jitter ? "clear sweep jitter" : "clear sweep";
    reset_prefix   = {prefix, " reset"};
    void'($value$plusargs("sweep_passes=%d", passes));

    // one pass takes 21 ms of simulated time
    fork
      begin
        #(passes * 40ms);
        $fatal(1, "%s: %0d and %0d combinations run by %0d ms, %0d and %0d expected", prefix, combinations,
               reset_combinations, passes * 40, passes * CASES, passes * RESET_CASES);
      end
    join_none

    for (pass = 1; pass <= passes; pass++) begin
      reset_part = 1'b0;
      for (int clears = MIN_CLEARS; clears <= MAX_CLEARS; clears++)
        for (int distance = 1; distance <= MAX_DISTANCE; distance++)
          for (int offset = 0; offset < OFFSETS; offset++)
            for (int phase = 0; phase < PHASES; phase++)
              for (int mode = 0; mode < MODES; mode++)
                run_case(clears, distance, offset, phase, mode_t'(mode));

      reset_part = 1'b1;
      for (int clears = RESET_MIN_CLEARS; clears <= RESET_MAX_CLEARS; clears++)
        for (int gap = 0; gap <= clears; gap++)
          for (int timing = 0; timing < TIMINGS; timing++)
            for (int index = 0; index < RESET_DISTANCES; index++)
              for (int offset = 0; offset < RESET_OFFSETS; offset++)
                for (int kind = 0; kind < KINDS; kind++)
                  for (int phase = 0; phase < PHASES; phase += reset_phase_step)
                    run_reset_case(clears, reset_distance(index), offset, phase, kind_t'(kind), gap,
                                   timing_t'(timing));
    end

    late_changes = clear_watch.changes[3] + acknowledge_watch.changes[3] + request_watch.changes[3];
    changes      = late_changes + clear_watch.changes[2] + acknowledge_watch.changes[2] + request_watch.changes[2];

    // first part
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
        $display("%s: failures by pass, both parts%s", prefix, line);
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

    // reset part
    $display("%s rule: a clear counts if the pclk side of the link is out of reset on its pclk edge, and the count",
             reset_prefix);
    $display("%s rule:   starts again when that side enters reset, so a clear written with it in reset is dropped",
             reset_prefix);
    $display("%s rule: both sides out of reset, a pclk flag reads 1 only if the core's flag is 1 and the core has",
             reset_prefix);
    $display("%s rule:   applied every counted clear", reset_prefix);
    $display("%s rule: core side in reset and pclk side not yet (at most %0d pclk edges), a flag reads 1 only if the",
             reset_prefix, sync_edges_max);
    $display("%s rule:   core's flag is 1, or if it could read 1 when the core side entered reset and no clear has",
             reset_prefix);
    $display("%s rule:   been written since (a counted clear not yet applied is cut off there or applied whole,",
             reset_prefix);
    $display("%s rule:   one written there is never applied)", reset_prefix);
    $display("%s rule: pclk side in reset, every flag reads 0", reset_prefix);
    $display("%s rule: both sides out of reset and no more clears, the flags equal the core's within %0d pclk of the",
             reset_prefix, SETTLE_LIMIT);
    $display("%s rule:   later of the last clear and the pclk side's release", reset_prefix);
    $display("%s: pins low for %0.0f ns, the core side of the link reset by either pin through clk, the pclk side by",
             reset_prefix, RESET_LENGTH);
    $display("%s:   either through pclk, %0d to %0d clears, spacings adjacent and idle 0, 1, 2 and 4, offsets 0 to %0d,",
             reset_prefix, RESET_MIN_CLEARS, RESET_MAX_CLEARS, RESET_OFFSETS - 1);
    $display("%s:   %0d clk phases, 3 kinds, %0d gaps, 4 times in each gap", reset_prefix, RESET_PHASES, RESET_GAPS);
    $display("%s: %0d of %0d clk phases at the first pulse, offsets from a capture at the first pulse %b", reset_prefix,
             $countones(reset_phase_seen), RESET_PHASES, reset_offset_seen);
    $display("%s: the pclk side of the link entered reset at most %0d pclk edges after the core side", reset_prefix,
             reset_lag_max);
    $display("%s: clears applied %0d, cut off by the core side's reset %0d, written with the core side in reset %0d,",
             reset_prefix, total_applied, total_cut_off, total_written_core_reset);
    $display("%s:   written with the pclk side in reset %0d", reset_prefix, total_dropped);
    $display("%s: cases with a flag kept from before the reset while the core's is 0: core %0d, APB %0d, both %0d",
             reset_prefix, stale_cases[CORE_RESET], stale_cases[APB_RESET], stale_cases[BOTH_RESETS]);
    $display("%s: cases with a flag taken from the core side in reset: core %0d, APB %0d, both %0d", reset_prefix,
             reset_capture_cases[CORE_RESET], reset_capture_cases[APB_RESET], reset_capture_cases[BOTH_RESETS]);
    $display("%s: APB resets after which pclk shows the overflow flags that the core kept: %0d", reset_prefix,
             kept_cases);
    $display("%s: worst settle first seen in %s", reset_prefix, reset_worst_case);
    if (reset_failures > 0) begin
      line = "";
      for (int kind = 0; kind < KINDS; kind++)
        line = {line, $sformatf(" %s:%0d,", kind_name(kind_t'(kind)), reset_failed_kind[kind])};
      $display("%s: failures by kind%s", reset_prefix, line.substr(0, line.len() - 2));
      $display("%s: failures by gap before, between and after the clears: %0d %0d %0d", reset_prefix,
               reset_failed_place[0], reset_failed_place[1], reset_failed_place[2]);
      line = "";
      for (int timing = 0; timing < TIMINGS; timing++)
        line = {line, $sformatf(" %s:%0d,", timing_name(timing_t'(timing)), reset_failed_timing[timing])};
      $display("%s: failures by time in the gap%s", reset_prefix, line.substr(0, line.len() - 2));
      line = "";
      for (int distance = 1; distance <= MAX_DISTANCE; distance++)
        if (reset_failed_distance[distance] > 0)
          line = {line, $sformatf(" %s:%0d", spacing_name(distance), reset_failed_distance[distance])};
      $display("%s: failures by spacing%s", reset_prefix, line);
      line = "";
      for (int clears = RESET_MIN_CLEARS; clears <= RESET_MAX_CLEARS; clears++)
        line = {line, $sformatf(" %0d:%0d", clears, reset_failed_clears[clears])};
      $display("%s: failures by clears%s", reset_prefix, line);
    end
    $display("%s: %0d combinations (%0d gaps x %0d times x %0d spacings x %0d offsets x %0d kinds x %0d phases%s)",
             reset_prefix, reset_combinations, RESET_GAPS, TIMINGS, RESET_DISTANCES, RESET_OFFSETS, KINDS, RESET_PHASES,
             passes > 1 ? $sformatf(" x %0d passes", passes) : "");
    $display("%s: %0d combinations, %0d failures, worst settle %0d pclk", reset_prefix, reset_combinations,
             reset_failures, reset_worst_settle);

    if (combinations != passes * CASES)
      $fatal(1, "%s: %0d combinations run, %0d expected", prefix, combinations, passes * CASES);
    if (reset_combinations != passes * RESET_CASES)
      $fatal(1, "%s: %0d combinations run, %0d expected", reset_prefix, reset_combinations, passes * RESET_CASES);
    if (period_max > OFFSETS || period_min < 1)
      $fatal(1, "%s: offsets 0 to %0d miss a transfer period of %0d pclk", prefix, OFFSETS - 1, period_max);
    if ($countones(phase_seen) < PHASES)
      $fatal(1, "%s: only %0d clk phases met the first pulse", prefix, $countones(phase_seen));
    if ($countones(reset_phase_seen) < RESET_PHASES)
      $fatal(1, "%s: only %0d clk phases met the first pulse", reset_prefix, $countones(reset_phase_seen));
    if (reset_offset_seen[RESET_OFFSETS-1:0] != '1)
      $fatal(1, "%s: offsets from a capture %b at the first pulse", reset_prefix, reset_offset_seen);
    foreach (after_order[order])
      if (after_order[order] == 0)
        $fatal(1, "%s: no after-event came %s the core's clear", prefix,
               order == 0 ? "before" : order == 1 ? "on" : "after");
    if (total_applied == 0 || total_cut_off == 0 || total_written_core_reset == 0 || total_dropped == 0)
      $fatal(1, "%s: a fate of a clear never came", reset_prefix);
    if (stale_cases[CORE_RESET] == 0 || kept_cases == 0)
      $fatal(1, "%s: no flag kept after a core reset, or none kept by the core through an APB reset", reset_prefix);
    if (sync_jitter && (clear_watch.changes[3] == 0 || acknowledge_watch.changes[3] == 0
                        || request_watch.changes[3] == 0))
      $fatal(1, "%s: a synchronizer never took 3 edges", prefix);
    if (clear_watch.changes[2] == 0 || acknowledge_watch.changes[2] == 0 || request_watch.changes[2] == 0)
      $fatal(1, "%s: a synchronizer never took 2 edges", prefix);
    if (failures + reset_failures > 0)
      $fatal(1, "%s: %0d failures", prefix, failures + reset_failures);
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

  // A change due on an edge has gone through once that edge is past. At
  // a reset, which comes on an edge, it may be due on that very edge.
  task automatic check_pending(input int due = edges_max);
    if (change_edge.size() > 0 && edge_index - change_edge[0] >= due)
      clear_sweep_tb.fail($sformatf("%s change to %b not through in %0d edges", NAME, change_value[0],
                                    edge_index - change_edge[0]));
  endtask

  // The cell resets on clock edges while rst_n is low, and leaves both
  // stages at q's value. A reset cuts off the changes on their way.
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
      check_pending(edges_max + 1);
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
