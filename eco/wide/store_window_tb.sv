// ------------------------------------------------------------------------
// store_window_tb.sv
// Window and CFAR reads of one profile store
// ------------------------------------------------------------------------

`timescale 1ns/1fs

module store_window_tb;

  // ----------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------

  localparam realtime CLK_PERIOD   = 0.8903;
  localparam int      CELLS        = 248;
  localparam int      WORDS        = 124;
  localparam int      WAIT_LIMIT   = 5;
  localparam int      ANSWER_LIMIT = 400;
  localparam int      CYCLE_LIMIT  = 100000;

  // A CFAR run reads every cell once in cyclic order with the wrap of the
  // widest window (G + W = 19), so it starts at cell 248 - 19.
  localparam int CFAR_READS = 286;
  localparam int CFAR_FIRST = 229;

  // Targeted reads. Each is requested at an offset in cycles from its
  // cell's beat in a drain at one beat every second cycle. Offset 0 meets
  // the write on the port, -1 is the last cycle that reads the old word.
  localparam int TARGETS = 8;
  localparam int OFFSETS = 5;
  localparam int TARGET_CELL   [TARGETS] = '{0, 1, 246, 247, 2, 123, 124, 245};
  localparam int TARGET_OFFSET [OFFSETS] = '{-2, -1, 0, 1, 2};

  // Window requests from the first read of a CFAR run. From -1 to 285 the
  // request waits for the whole rest of the run.
  localparam int CFAR_OFFSETS = 9;
  localparam int CFAR_OFFSET [CFAR_OFFSETS] = '{-2, -1, 0, 1, 143, 284, 285, 286, 287};

  localparam int RANDOM_DRAINS = 6;

  // ----------------------------------------------------------------------
  // Store
  // ----------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n;
  logic        link_rst_n;
  logic        dump_valid;
  logic        dump_last;
  logic        dump_overflow;
  logic [6:0]  dump_phase;
  logic [45:0] dump_data;
  logic        drain_done;
  logic        drain_overflow;
  logic        cfar_read;
  logic [7:0]  cfar_cell;
  logic        cfar_valid;
  logic        window_read;
  logic [7:0]  window_cell;
  logic        window_valid;
  logic [22:0] read_data;

  pac_profile_store dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_rst_n     (link_rst_n),
    .scan_en        (1'b0),
    .dump_valid     (dump_valid),
    .dump_last      (dump_last),
    .dump_overflow  (dump_overflow),
    .dump_phase     (dump_phase),
    .dump_data      (dump_data),
    .drain_done     (drain_done),
    .drain_overflow (drain_overflow),
    .cfar_read      (cfar_read),
    .cfar_cell      (cfar_cell),
    .cfar_valid     (cfar_valid),
    .window_read    (window_read),
    .window_cell    (window_cell),
    .window_valid   (window_valid),
    .read_data      (read_data)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // Cycle n runs from edge n to edge n + 1. Inputs change at the falling
  // edge, and the monitor samples the outputs of cycle n at edge n + 1.
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ----------------------------------------------------------------------
  // Model
  // ----------------------------------------------------------------------

  typedef struct {
    int          cycle;
    logic [45:0] data;
  } beat_t;

  typedef enum int {
    IDLE,
    DRAIN,
    CFAR,
    KINDS
  } kind_t;

  // A read returns its cell as left by the beats given up to its own
  // request cycle, and by none given later.
  beat_t history [WORDS][$];
  bit    beat_at [int];

  function automatic logic [22:0] cell_value(int cell_index, int request_cycle, output bit known);
    logic [45:0] word;
    word  = 'x;
    known = 1'b0;
    for (int i = 0; i < history[cell_index / 2].size(); i++)
      if (history[cell_index / 2][i].cycle <= request_cycle) begin
        word  = history[cell_index / 2][i].data;
        known = 1'b1;
      end
    return cell_index % 2 ? word[45:23] : word[22:0];
  endfunction

  function automatic string kind_name(kind_t kind);
    case (kind)
      DRAIN:   return "beside a drain";
      CFAR:    return "behind a CFAR run";
      default: return "at idle";
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Monitor
  // ----------------------------------------------------------------------

  int    errors;
  bit    checking;

  bit    window_busy;
  int    window_target;
  int    window_cycle;
  kind_t window_kind;

  int    window_reads   [KINDS];
  int    window_longest [KINDS];
  int    phase_reads    [2];
  int    phase_longest  [2];
  int    targeted_reads;

  int    cfar_cells  [$];
  int    cfar_cycles [$];
  int    cfar_answers;
  bit    cfar_seen   [CELLS];

  int    drains;
  int    drains_done;
  int    beats;

  function automatic void fail(string message);
    errors++;
    $error("STORE: %s", message);
  endfunction

  function automatic void window_answer();
    int          waited;
    int          limit;
    bit          known;
    bit          with_beat;
    logic [22:0] expected;
    if (!window_busy) begin
      fail($sformatf("window_valid in cycle %0d with no window read waiting", cycle));
      return;
    end
    window_busy = 1'b0;
    waited      = cycle - window_cycle;
    expected    = cell_value(window_target, window_cycle, known);
    if (!known)
      fail($sformatf("window read of cell %0d in cycle %0d before any beat of it", window_target, window_cycle));
    else if (read_data !== expected)
      fail($sformatf("window read of cell %0d %s, request cycle %0d, answer cycle %0d, reads %h, last beat gives %h",
                     window_target, kind_name(window_kind), window_cycle, cycle, read_data, expected));
    limit = window_kind == CFAR ? CFAR_READS + WAIT_LIMIT : WAIT_LIMIT;
    if (waited > limit)
      fail($sformatf("window read of cell %0d %s, request cycle %0d, waited %0d cycles, limit %0d",
                     window_target, kind_name(window_kind), window_cycle, waited, limit));
    window_reads[window_kind]++;
    if (waited > window_longest[window_kind])
      window_longest[window_kind] = waited;
    if (window_kind == DRAIN) begin
      with_beat = beat_at.exists(window_cycle);
      phase_reads[with_beat]++;
      if (waited > phase_longest[with_beat])
        phase_longest[with_beat] = waited;
    end
  endfunction

  function automatic void cfar_answer();
    int          cell_index;
    int          request_cycle;
    bit          known;
    logic [22:0] expected;
    if (cfar_cells.size() == 0) begin
      fail($sformatf("cfar_valid in cycle %0d with no CFAR read waiting", cycle));
      return;
    end
    cell_index    = cfar_cells.pop_front();
    request_cycle = cfar_cycles.pop_front();
    expected      = cell_value(cell_index, request_cycle, known);
    cfar_answers++;
    cfar_seen[cell_index] = 1'b1;
    if (!known || read_data !== expected)
      fail($sformatf("CFAR read of cell %0d, request cycle %0d, answer cycle %0d, reads %h, last beat gives %h",
                     cell_index, request_cycle, cycle, read_data, expected));
  endfunction

  always @(posedge clk)
    if (checking) begin
      if ($isunknown({window_valid, cfar_valid, drain_done}))
        fail($sformatf("window_valid %b, cfar_valid %b, drain_done %b in cycle %0d",
                       window_valid, cfar_valid, drain_done, cycle));
      if (window_valid === 1'b1 && cfar_valid === 1'b1)
        fail($sformatf("window_valid and cfar_valid together in cycle %0d", cycle));
      if (window_valid === 1'b1)
        window_answer();
      if (cfar_valid === 1'b1)
        cfar_answer();
      if (drain_done === 1'b1)
        drains_done++;
    end

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  // Every task starts and ends at a falling edge. Ports that are not in
  // use carry random values, which the store must not take.
  function automatic void dump_idle();
    dump_valid    = 1'b0;
    dump_last     = 1'($urandom());
    dump_overflow = 1'($urandom());
    dump_phase    = 7'($urandom());
    dump_data     = {$urandom(), $urandom()};
  endfunction

  task automatic drain(input int order [WORDS], input int spacing [WORDS]);
    logic [45:0] data;
    for (int i = 0; i < WORDS; i++) begin
      data = {$urandom(), $urandom()};
      history[order[i]].push_back('{cycle, data});
      beat_at[cycle] = 1'b1;
      beats++;
      dump_valid    = 1'b1;
      dump_last     = i == WORDS - 1;
      dump_overflow = 1'($urandom());
      dump_phase    = 7'(order[i]);
      dump_data     = data;
      @(negedge clk);
      dump_idle();
      repeat (spacing[i] - 1)
        @(negedge clk);
    end
    drains++;
  endtask

  task automatic wait_drain_done();
    int waited = 0;
    while (drains_done < drains && waited < ANSWER_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (drains_done != drains)
      fail($sformatf("%0d drain_done pulses after %0d drains", drains_done, drains));
  endtask

  task automatic window_access(int cell_index, kind_t kind);
    int waited = 0;
    window_busy   = 1'b1;
    window_target = cell_index;
    window_cycle  = cycle;
    window_kind   = kind;
    window_read   = 1'b1;
    window_cell   = 8'(cell_index);
    @(negedge clk);
    window_read = 1'b0;
    window_cell = 8'($urandom());
    while (window_busy && waited < ANSWER_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (window_busy) begin
      fail($sformatf("window read of cell %0d %s, request cycle %0d, no answer in %0d cycles",
                     cell_index, kind_name(kind), window_cycle, ANSWER_LIMIT));
      window_busy = 1'b0;
    end
  endtask

  // random reads, the targeted one at its cycle
  task automatic reads_beside(int target, int target_cycle, int end_cycle);
    bit done = 1'b0;
    while (cycle < end_cycle) begin
      if (!done && cycle + 8 > target_cycle) begin
        if (cycle > target_cycle)
          fail($sformatf("targeted read of cell %0d missed its cycle %0d", target, target_cycle));
        while (cycle < target_cycle)
          @(negedge clk);
        window_access(target, DRAIN);
        targeted_reads++;
        done = 1'b1;
      end else begin
        window_access($urandom() % CELLS, DRAIN);
        repeat ($urandom() % 2)
          @(negedge clk);
      end
    end
  endtask

  // drain with reads beside it, the target's word well inside it
  task automatic drain_beside(int target, int offset, bit dense);
    int order [WORDS];
    int spacing [WORDS];
    int position;
    int target_cycle;
    int end_cycle;
    foreach (order[i])
      order[i] = i;
    order.shuffle();
    foreach (spacing[i])
      spacing[i] = dense ? 2 : 2 + $urandom() % 4;
    position = 20 + $urandom() % 80;
    foreach (order[i])
      if (order[i] == target / 2) begin
        order[i]        = order[position];
        order[position] = target / 2;
      end
    target_cycle = cycle + offset;
    end_cycle    = cycle;
    foreach (spacing[i]) begin
      if (i < position)
        target_cycle += spacing[i];
      end_cycle += spacing[i];
    end
    fork
      drain(order, spacing);
      reads_beside(target, target_cycle, end_cycle);
    join
    wait_drain_done();
    window_access(target, IDLE);
    window_access(target ^ 1, IDLE);
    window_access($urandom() % CELLS, IDLE);
  endtask

  task automatic cfar_run(int first);
    for (int i = 0; i < CFAR_READS; i++) begin
      cfar_cells.push_back((first + i) % CELLS);
      cfar_cycles.push_back(cycle);
      cfar_read = 1'b1;
      cfar_cell = 8'((first + i) % CELLS);
      @(negedge clk);
    end
    cfar_read = 1'b0;
    cfar_cell = 8'($urandom());
  endtask

  task automatic wait_cfar_answers();
    int waited = 0;
    while (cfar_cells.size() != 0 && waited < ANSWER_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (cfar_cells.size() != 0) begin
      fail($sformatf("%0d CFAR reads without an answer, first of cell %0d in cycle %0d",
                     cfar_cells.size(), cfar_cells[0], cfar_cycles[0]));
      cfar_cells.delete();
      cfar_cycles.delete();
    end
  endtask

  // window read around a CFAR run
  task automatic cfar_beside(int offset);
    kind_t kind = offset >= -1 && offset < CFAR_READS ? CFAR : IDLE;
    fork
      begin
        repeat (4)
          @(negedge clk);
        cfar_run(CFAR_FIRST);
      end
      begin
        repeat (4 + offset)
          @(negedge clk);
        window_access($urandom() % CELLS, kind);
      end
    join
    wait_cfar_answers();
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    #(CYCLE_LIMIT * CLK_PERIOD);
    fail($sformatf("still running after %0d cycles", CYCLE_LIMIT));
    $display("STORE FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    int order [WORDS];
    int spacing [WORDS];
    bit all_cells;

    rst_n       = 1'b0;
    link_rst_n  = 1'b0;
    cfar_read   = 1'b0;
    cfar_cell   = '0;
    window_read = 1'b0;
    window_cell = '0;
    dump_idle();
    repeat (6)
      @(negedge clk);
    rst_n      = 1'b1;
    link_rst_n = 1'b1;
    repeat (2)
      @(negedge clk);
    checking = 1'b1;
    repeat (2)
      @(negedge clk);

    // first dump fills every word
    foreach (order[i]) begin
      order[i]   = i;
      spacing[i] = 2;
    end
    order.shuffle();
    drain(order, spacing);
    wait_drain_done();
    repeat (4)
      @(negedge clk);

    // dense drains, each target at each offset from its beat
    foreach (TARGET_CELL[t])
      foreach (TARGET_OFFSET[o]) begin
        drain_beside(TARGET_CELL[t], TARGET_OFFSET[o], 1'b1);
        repeat ($urandom() % 4)
          @(negedge clk);
      end

    // drains of 2 to 5 cycles a beat
    repeat (RANDOM_DRAINS) begin
      drain_beside($urandom() % CELLS, int'($urandom() % 5) - 2, 1'b0);
      repeat ($urandom() % 4)
        @(negedge clk);
    end

    // a CFAR run in the cycle after drain_done, then window reads around
    // the runs
    foreach (order[i])
      order[i] = i;
    order.shuffle();
    drain(order, spacing);
    wait_drain_done();
    cfar_run(CFAR_FIRST);
    wait_cfar_answers();
    foreach (CFAR_OFFSET[o]) begin
      cfar_beside(CFAR_OFFSET[o]);
      repeat (3)
        @(negedge clk);
      window_access($urandom() % CELLS, IDLE);
    end
    repeat (10)
      @(negedge clk);

    // coverage of the plan
    all_cells = 1'b1;
    foreach (cfar_seen[i])
      all_cells &= cfar_seen[i];
    if (phase_reads[0] == 0 || phase_reads[1] == 0)
      fail($sformatf("beside the drains %0d reads met a beat and %0d fell between beats",
                     phase_reads[1], phase_reads[0]));
    if (targeted_reads != TARGETS * OFFSETS + RANDOM_DRAINS)
      fail($sformatf("%0d targeted reads of %0d", targeted_reads, TARGETS * OFFSETS + RANDOM_DRAINS));
    if (window_reads[CFAR] == 0)
      fail("no window read waited behind a CFAR run");
    if (!all_cells)
      fail("a cell was never read by CFAR");
    if (drains_done != drains)
      fail($sformatf("%0d drain_done pulses after %0d drains", drains_done, drains));

    $display("STORE %0d drains, %0d beats", drains, beats);
    $display("STORE window reads beside a drain: %0d, longest wait %0d cycles (with a beat in the request cycle %0d reads, longest %0d; between beats %0d reads, longest %0d)",
             window_reads[DRAIN], window_longest[DRAIN], phase_reads[1], phase_longest[1],
             phase_reads[0], phase_longest[0]);
    $display("STORE window reads behind a CFAR run of %0d reads: %0d, longest wait %0d cycles",
             CFAR_READS, window_reads[CFAR], window_longest[CFAR]);
    $display("STORE window reads at idle: %0d, longest wait %0d cycles", window_reads[IDLE], window_longest[IDLE]);
    $display("STORE CFAR reads: %0d answers, every cell %s", cfar_answers, all_cells ? "read" : "not read");
    if (errors == 0)
      $display("STORE PASS %0d window reads, %0d CFAR reads, 0 errors",
               window_reads[IDLE] + window_reads[DRAIN] + window_reads[CFAR], cfar_answers);
    else
      $display("STORE FAIL %0d errors", errors);
    $finish;
  end

endmodule
