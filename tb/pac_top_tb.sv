// ------------------------------------------------------------------------
// pac_top_tb.sv
// Self-checking top-level testbench of Rajkot-PAC
// ------------------------------------------------------------------------

module pac_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pac_model_pkg::*;

  // ======================================================================
  // Ports and design
  // ======================================================================

  logic        clk;
  logic        rst_n;
  logic        smp_valid;
  logic [23:0] smp_data;
  logic        sym_strobe;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_ready;
  logic        pclk;
  logic        presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  pac_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .sym_strobe  (sym_strobe),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (res_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ======================================================================
  // Run state
  // ======================================================================

  pac_scoreboard sb;
  pac_random     rng;
  pac_random     ready_rng;
  pac_random     junk_rng;
  string         test_name;
  int            seed;
  real           period_ns;
  realtime       clk_high;
  realtime       clk_low;
  realtime       watchdog_ns;
  int            checks_run;
  bit            bench_ready;

  initial begin
    test_name   = "workload";
    seed        = 1;
    checks_run  = 0;
    bench_ready = 1'b0;
    watchdog_ns = 100000.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    sb        = new();
    rng       = new(longint'(seed));
    ready_rng = new(longint'(seed) + 1000);
    junk_rng  = new(longint'(seed) + 2000);
    bench_ready = 1'b1;
  end

  function automatic void fail(string message);
    sb.fail(message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %0t: %s", $realtime, message);
  endfunction

  // ======================================================================
  // Clocks
  // ======================================================================

  initial begin
    clk       = 1'b0;
    period_ns = 0.8903;
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("NOTE: no +period_ns given, clk runs at %0.4f ns", period_ns);
    clk_high = period_ns / 2.0;
    clk_low  = period_ns - clk_high;
    #0.3;
    forever begin
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  end

  initial begin
    pclk = 1'b0;
    #2.1;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // ======================================================================
  // Sample stream
  // ======================================================================

  typedef struct {
    logic [23:0] data;
    bit          strobe;
    int          gap;
    longint      at_cycle;
    bit          loose;
  } beat_t;

  typedef enum int {
    DATA_NOISE,
    DATA_PLANTED,
    DATA_FULL,
    DATA_RANDOM,
    DATA_QUIET
  } data_kind_t;

  typedef enum int {
    STROBE_NONE,
    STROBE_SYMBOL,
    STROBE_SOME
  } strobe_kind_t;

  beat_t       beat_queue[$];
  longint      cycle;
  realtime     cycle_time;
  longint      last_beat_cycle;
  longint      last_sample_cycle;
  int          high_edges;
  int          low_edges;
  bit          core_live;
  bit          pin_loose;
  bit          beat_on_pins;
  longint      release_cycle;
  longint      stream_first_cycle;
  longint      stream_last_cycle;
  int          stream_beats;
  realtime     strobe_time;

  int          plant_phase[SLICES];
  int          plant_half[SLICES];
  logic [30:0] plant_mask[SLICES];
  int          gen_chip;
  int          gen_pattern;

  initial begin
    smp_valid          = 1'b0;
    smp_data           = '0;
    sym_strobe         = 1'b0;
    cycle              = 0;
    cycle_time         = 0.0;
    last_beat_cycle    = -100;
    last_sample_cycle  = -100;
    high_edges         = 0;
    low_edges          = 0;
    core_live          = 1'b0;
    pin_loose          = 1'b0;
    beat_on_pins       = 1'b0;
    release_cycle      = 0;
    stream_first_cycle = 0;
    stream_last_cycle  = 0;
    stream_beats       = 0;
    strobe_time        = 0.0;
    gen_chip           = 0;
    gen_pattern        = 0;
    for (int s = 0; s < SLICES; s++) begin
      plant_phase[s] = 0;
      plant_half[s]  = 0;
      plant_mask[s]  = '0;
    end
  end

  // Inputs change through nonblocking assignments of an always block, so
  // that every simulator samples them at the following edge
  always @(posedge clk)
    if (bench_ready) begin
      cycle++;
      cycle_time = $realtime;

      // core reset as the synchronizer sees it
      if (rst_n !== 1'b1) begin
        if (high_edges > 0)
          sb.core_reset();
        core_live  = 1'b0;
        high_edges = 0;
        low_edges++;
      end else begin
        low_edges = 0;
        high_edges++;
        if (high_edges == 3) begin
          core_live = 1'b1;
          sb.core_start($realtime);
        end
      end

      // beat sampled at this edge
      if (smp_valid === 1'b1 && core_live) begin
        sb.loose_beats = pin_loose;
        sb.fast_beats  = cycle - last_sample_cycle == 1;
        sb.beat(smp_data, sym_strobe, $realtime);
        if (sym_strobe === 1'b1)
          strobe_time = $realtime;
        last_sample_cycle = cycle;
        if (stream_beats == 0)
          stream_first_cycle = cycle;
        stream_last_cycle = cycle;
        stream_beats++;
      end

      // beat for the next edge
      if (beat_queue.size() > 0 && cycle + 1 - last_beat_cycle >= beat_queue[0].gap
          && cycle + 1 >= beat_queue[0].at_cycle) begin
        beat_t next_beat;
        next_beat = beat_queue.pop_front();
        smp_valid      <= 1'b1;
        smp_data       <= next_beat.data;
        sym_strobe     <= next_beat.strobe;
        pin_loose       = next_beat.loose;
        beat_on_pins    = 1'b1;
        last_beat_cycle = cycle + 1;
      end else begin
        smp_valid   <= 1'b0;
        smp_data    <= junk_rng.next();
        sym_strobe  <= junk_rng.chance(50);
        pin_loose    = 1'b0;
        beat_on_pins = 1'b0;
      end
    end

  function automatic logic [5:0] signed_value(int magnitude);
    int value;
    value = rng.range(-magnitude, magnitude);
    return value[5:0];
  endfunction

  function automatic logic [5:0] strong_value();
    return rng.chance(50) ? 6'h20 : 6'h1F;
  endfunction

  function automatic logic [23:0] make_sample(data_kind_t kind, int chip);
    logic [23:0] data;
    int          offset;
    case (kind)
      DATA_FULL:   return {4{6'h20}};
      DATA_RANDOM: return rng.next();
      DATA_QUIET:  return {signed_value(2), signed_value(2), signed_value(2), signed_value(2)};
      default:     data = {signed_value(7), signed_value(7), signed_value(7), signed_value(7)};
    endcase
    if (kind == DATA_PLANTED)
      for (int s = 0; s < SLICES; s++) begin
        offset = (chip - plant_phase[s] + CHIPS) % CHIPS;
        if (offset % 4 == 0 && plant_mask[s][offset / 4]) begin
          if (plant_half[s] == 0)
            data[11:0] = {signed_value(7), strong_value()};
          else
            data[23:12] = {signed_value(7), strong_value()};
        end
      end
    return data;
  endfunction

  // spacing 0 is the nominal 2, 2, 2, 3 pattern, otherwise a fixed gap
  function automatic int next_gap(int spacing);
    int gap;
    if (spacing > 0)
      return spacing;
    gap = (gen_pattern % 4 == 3) ? 3 : 2;
    gen_pattern++;
    return gap;
  endfunction

  function automatic void push_beat(logic [23:0] data, bit strobe, int gap, longint at_cycle = 0, bit loose = 0);
    beat_t next_beat;
    next_beat.data     = data;
    next_beat.strobe   = strobe;
    next_beat.gap      = gap;
    next_beat.at_cycle = at_cycle;
    next_beat.loose    = loose;
    beat_queue.push_back(next_beat);
  endfunction

  function automatic void push_beats(int count, data_kind_t kind, int spacing = 0,
                                     strobe_kind_t strobe_kind = STROBE_NONE, bit loose = 0);
    bit strobe;
    for (int i = 0; i < count; i++) begin
      strobe = 1'b0;
      if (gen_chip == 0 && strobe_kind == STROBE_SYMBOL)
        strobe = 1'b1;
      if (gen_chip == 0 && strobe_kind == STROBE_SOME)
        strobe = rng.chance(40);
      push_beat(make_sample(kind, gen_chip), strobe, next_gap(spacing), 0, loose);
      gen_chip = (gen_chip + 1) % CHIPS;
    end
  endfunction

  // A strobe beat: chip 0 of the stream from here on
  function automatic void push_strobe(data_kind_t kind, longint at_cycle = 0);
    gen_chip = 0;
    push_beat(make_sample(kind, 0), 1'b1, next_gap(0), at_cycle, 1'b0);
    gen_chip = 1;
  endfunction

  function automatic void plant(pac_set_t set);
    for (int s = 0; s < SLICES; s++) begin
      plant_mask[s]  = set.mask[s];
      plant_phase[s] = rng.below(CHIPS);
      plant_half[s]  = rng.below(2);
    end
  endfunction

  task automatic wait_stream_done();
    while (beat_queue.size() > 0 || beat_on_pins)
      @(posedge clk);
    @(posedge clk);
  endtask

  task automatic wait_beats_left(int count);
    while (!(sb.dwell_running() && sb.beats_left() <= count))
      @(posedge clk);
  endtask

  task automatic wait_dwells_started(int count, realtime limit_ns = 200000.0);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (sb.dwells_in_epoch() < count) begin
      if ($realtime > deadline) begin
        fail($sformatf("dwell %0d of epoch %0d never started", count - 1, sb.epoch));
        return;
      end
      @(posedge clk);
    end
  endtask

  // Keeps the queue topped up for a continuous stream
  bit           feed_on;
  data_kind_t   feed_kind;
  int           feed_spacing;
  strobe_kind_t feed_strobe;

  initial begin
    feed_on      = 1'b0;
    feed_kind    = DATA_PLANTED;
    feed_spacing = 0;
    feed_strobe  = STROBE_NONE;
  end

  always @(posedge clk)
    if (feed_on && beat_queue.size() < 200)
      push_beats(CHIPS, feed_kind, feed_spacing, feed_strobe);

  task automatic feed(data_kind_t kind, strobe_kind_t strobe_kind = STROBE_NONE);
    feed_kind   = kind;
    feed_strobe = strobe_kind;
    feed_on     = 1'b1;
  endtask

  // Cuts the stream so that it stops right after the running dwell's last beat
  task automatic stop_at_dwell_end(data_kind_t kind);
    int remaining;
    do
      @(negedge clk);
    while (!(sb.dwell_running() && sb.beats_left() > 4));
    feed_on = 1'b0;
    beat_queue.delete();
    remaining = sb.beats_left() - (beat_on_pins ? 1 : 0);
    push_beats(remaining, kind);
    wait_stream_done();
  endtask

  // Flushes the queue at a known beat of the running dwell
  task automatic cut_stream_at(int beats_left, output int remaining);
    do
      @(negedge clk);
    while (!(sb.dwell_running() && sb.beats_left() <= beats_left && sb.beats_left() > 4));
    feed_on = 1'b0;
    beat_queue.delete();
    remaining = sb.beats_left() - (beat_on_pins ? 1 : 0);
  endtask

  // Stops the stream inside the running dwell, which stays open
  task automatic pause_dwell();
    int remaining;
    cut_stream_at(CHIPS * 128, remaining);
    gen_chip = (sb.current.symbols * CHIPS - remaining) % CHIPS;
    wait_stream_done();
  endtask

  // ======================================================================
  // Result port
  // ======================================================================

  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_LOW
  } ready_kind_t;

  ready_kind_t ready_kind;
  int          ready_percent;
  bit          hold_pending;
  logic [63:0] hold_data;
  int          reset_valid_errors;

  initial begin
    res_ready          = 1'b1;
    ready_kind         = READY_HIGH;
    ready_percent      = 50;
    hold_pending       = 1'b0;
    hold_data          = '0;
    reset_valid_errors = 0;
  end

  always @(posedge clk)
    case (ready_kind)
      READY_HIGH:  res_ready <= 1'b1;
      READY_LOW:   res_ready <= 1'b0;
      default:     res_ready <= ready_rng.chance(ready_percent);
    endcase

  // Sampled at the rising edge, where a transfer takes place
  always @(posedge clk) begin
    if (bench_ready) begin
      if (rst_n === 1'b1 && core_live) begin
        if ($isunknown(res_valid))
          fail("res_valid is unknown");
        if (hold_pending && !(res_valid === 1'b1 && res_data === hold_data))
          fail("res_data changed or res_valid fell before the word was taken");
      end
      if (low_edges >= 4 && res_valid !== 1'b0 && reset_valid_errors < 3) begin
        reset_valid_errors++;
        fail("res_valid is not low while rst_n is low");
      end
      // a netlist starts from a random state, so nothing is judged before reset has acted
      if (core_live && res_valid === 1'b1 && res_ready === 1'b1) begin
        if ($isunknown(res_data))
          fail("res_data is unknown in a transfer");
        sb.observe(res_data, $realtime);
      end
      hold_pending = rst_n === 1'b1 && core_live && res_valid === 1'b1 && res_ready !== 1'b1;
      hold_data    = res_data;
      sb.process($realtime);
      if (sb.errors >= sb.error_limit) begin
        $display("ERROR: too many errors, run stopped");
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // ======================================================================
  // APB master
  // ======================================================================

  bit          apb_busy;
  bit          poll_enable;
  pac_set_t    staged;
  logic [1:0]  profile_select;

  initial begin
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_pwrite     = 1'b0;
    apb_paddr      = '0;
    apb_pwdata     = '0;
    apb_pstrb      = '0;
    apb_pprot      = '0;
    apb_busy       = 1'b0;
    poll_enable    = 1'b1;
    scan_en        = 1'b0;
    scan_in        = '0;
    staged         = '0;
    profile_select = '0;
  end

  function automatic bit window_address(logic [11:0] address);
    return address >= ADDR_PROFILE && address < 12'h7E0;
  endfunction

  function automatic void mirror_reset();
    staged.enable  = 4'd0;
    staged.symbols = 8'd16;
    staged.scale   = 8'h40;
    staged.window  = 2'd1;
    staged.guard   = 2'd1;
    staged.mask    = '0;
    profile_select = 2'd0;
  endfunction

  // Transfer engine: one body for every access, started at the first
  // rising edge of pclk after a request. A burst reads consecutive words
  // back to back.
  bit          apb_request;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [3:0]  apb_request_strobe;
  int          apb_request_count;
  logic [31:0] apb_reply_data;
  bit          apb_reply_error;
  int          apb_reply_waits;
  logic [31:0] burst_data  [CELLS];
  bit          burst_error [CELLS];

  initial begin
    logic [31:0] noise;
    logic [11:0] address;
    bit          aborted;
    apb_request         = 1'b0;
    apb_request_write   = 1'b0;
    apb_request_address = '0;
    apb_request_data    = '0;
    apb_request_strobe  = '0;
    apb_request_count   = 1;
    apb_reply_data      = '0;
    apb_reply_error     = 1'b0;
    apb_reply_waits     = 0;
    wait (bench_ready);

    // driven at falling edges of pclk and sampled 1 ns after them
    forever begin
      @(negedge pclk);
      if (apb_request) begin
        aborted = 1'b0;
        for (int n = 0; n < apb_request_count && !aborted; n++) begin
          address     = apb_request_address + 12'(4 * n);
          noise       = junk_rng.next();
          apb_psel    = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite  = apb_request_write;
          apb_paddr   = address;
          apb_pwdata  = apb_request_write ? apb_request_data : noise;
          apb_pstrb   = apb_request_write ? apb_request_strobe : 4'b0000;
          apb_pprot   = noise[2:0];
          @(negedge pclk);
          apb_penable     = 1'b1;
          apb_reply_waits = 0;
          apb_reply_data  = '0;
          apb_reply_error = 1'b0;
          forever begin
            #1.0;
            if (presetn !== 1'b1) begin
              aborted = 1'b1;
              break;
            end
            if (apb_pready === 1'b1)
              break;
            if (apb_pready !== 1'b0)
              fail($sformatf("apb_pready is unknown at 0x%03h", address));
            apb_reply_waits++;
            if (apb_reply_waits > 400) begin
              fail($sformatf("APB transfer to 0x%03h never completed", address));
              break;
            end
            @(negedge pclk);
          end
          if (aborted) begin
            apb_reply_error = 1'b1;
          end else begin
            apb_reply_data  = apb_prdata;
            apb_reply_error = apb_pslverr === 1'b1;

            // a commit is known before its edge, so that a dwell starting
            // just after the edge already counts it
            if (apb_request_write && address == ADDR_COMMIT && apb_request_data[0] && !apb_reply_error)
              void'(sb.commit(staged, $realtime + 4.0));
            if ($isunknown(apb_pslverr))
              fail($sformatf("apb_pslverr is unknown at 0x%03h", address));
            if (!apb_request_write && !apb_reply_error && $isunknown(apb_prdata))
              fail($sformatf("apb_prdata is unknown at 0x%03h", address));
            if (apb_reply_waits > 0 && (apb_request_write || !window_address(address)))
              fail($sformatf("%0d wait states on a register access to 0x%03h", apb_reply_waits, address));
            @(negedge pclk);
          end
          if (n < CELLS) begin
            burst_data[n]  = apb_reply_data;
            burst_error[n] = apb_reply_error;
          end
        end
        apb_psel       = 1'b0;
        apb_penable    = 1'b0;
        apb_request    = 1'b0;
      end
    end
  end

  // One transfer. A call made between a rising and the next falling edge
  // of pclk has its setup phase sampled at the rising edge after that.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data,
                            output bit error, output int waits);
    apb_request_write   = write;
    apb_request_address = address;
    apb_request_data    = data;
    apb_request_strobe  = strobe;
    apb_request_count   = 1;
    apb_request         = 1'b1;
    do
      @(negedge pclk);
    while (apb_request);
    read_data = apb_reply_data;
    error     = apb_reply_error;
    waits     = apb_reply_waits;
  endtask

  // Reads count consecutive words into burst_data while holding the bus
  task automatic apb_burst_read(logic [11:0] address, int count);
    apb_take();
    apb_request_write   = 1'b0;
    apb_request_address = address;
    apb_request_count   = count;
    apb_request         = 1'b1;
    do
      @(negedge pclk);
    while (apb_request);
    apb_give();
  endtask

  task automatic apb_take();
    do
      @(posedge pclk);
    while (apb_busy);
    apb_busy = 1'b1;
  endtask

  task automatic apb_give();
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, output bit error,
                           input logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    int          waits;
    apb_take();
    apb_access(1'b1, address, data, strobe, unused, error, waits);
    apb_give();
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output bit error,
                          output int waits);
    apb_take();
    apb_access(1'b0, address, '0, 4'h0, data, error, waits);
    apb_give();
  endtask

  // Mirror of a staged register after an accepted write
  function automatic void mirror_write(logic [11:0] address, logic [31:0] data);
    case (address & 12'hFFC)
      ADDR_ENABLE:  staged.enable = data[3:0];
      ADDR_DWELL:   staged.symbols = data[7:0];
      ADDR_CFAR: begin
        staged.scale  = data[7:0];
        staged.window = data[9:8];
        staged.guard  = data[13:12];
      end
      ADDR_MASK0:          staged.mask[0] = data[30:0];
      ADDR_MASK0 + 12'h4:  staged.mask[1] = data[30:0];
      ADDR_MASK0 + 12'h8:  staged.mask[2] = data[30:0];
      ADDR_MASK0 + 12'hC:  staged.mask[3] = data[30:0];
      ADDR_PROFSEL:        profile_select = data[1:0];
      default: ;
    endcase
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%03h answered with PSLVERR", data, address));
    else
      mirror_write(address, data);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    apb_read(address, data, error, waits);
    if (error)
      fail($sformatf("read of 0x%03h answered with PSLVERR", address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    checks_run++;
    if (data !== value)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  task automatic stage_set(pac_set_t set);
    reg_write(ADDR_ENABLE, {28'd0, set.enable});
    reg_write(ADDR_DWELL, {24'd0, set.symbols});
    reg_write(ADDR_CFAR, cfar_register(set));
    for (int s = 0; s < SLICES; s++)
      reg_write(ADDR_MASK0 + 12'(4 * s), {1'b0, set.mask[s]});
  endtask

  // COMMIT while the caller holds the bus
  task automatic commit_locked(output int id);
    logic [31:0] unused;
    bit          error;
    int          waits;
    apb_access(1'b1, ADDR_COMMIT, 32'd1, 4'hF, unused, error, waits);
    if (error)
      fail("COMMIT answered with PSLVERR");
    id = sb.newest_commit();
  endtask

  task automatic commit_staged(output int id);
    apb_take();
    commit_locked(id);
    apb_give();
  endtask

  task automatic apply_set(pac_set_t set, output int id);
    stage_set(set);
    commit_staged(id);
  endtask

  // ======================================================================
  // Status
  // ======================================================================

  function automatic void status_seen(logic [31:0] status);
    if (status[7:5] != 0 || status[15:11] != 0 || status[31:22] != 0)
      fail($sformatf("STATUS reads 0x%08h with unused bits set", status));
    if (!status[8])
      sb.first_seq_seen(sb.newest_commit(), int'(status[4:0]), $realtime);
  endfunction

  task automatic status_read(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
    status_seen(status);
  endtask

  // Follows STATUS after each commit until PENDING clears
  initial begin
    logic [31:0] status;
    bit          error;
    int          waits;
    wait (bench_ready);
    forever begin
      repeat (3)
        @(posedge pclk);
      if (poll_enable && presetn === 1'b1 && !apb_busy && sb.commit_open(sb.newest_commit())) begin
        apb_busy = 1'b1;
        apb_access(1'b0, ADDR_STATUS, '0, 4'h0, status, error, waits);
        apb_busy = 1'b0;
        if (error)
          fail("STATUS read answered with PSLVERR");
        else
          status_seen(status);
      end
    end
  end

  // Waits out the status path, then for CORE_CONFIGURED
  task automatic wait_core_configured();
    logic [31:0] status;
    int          tries;
    tries = 0;
    repeat (40)
      @(posedge pclk);
    forever begin
      status_read(status);
      if (status[9] && status[10])
        break;
      tries++;
      if (tries > 200) begin
        fail("STATUS never showed CORE_READY and CORE_CONFIGURED");
        break;
      end
    end
    sb.config_held();
  endtask

  task automatic wait_commit_resolved(int id, realtime limit_ns = 30000.0);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (sb.commit_open(id)) begin
      if ($realtime > deadline) begin
        fail($sformatf("STATUS.PENDING never cleared after commit %0d", id));
        return;
      end
      @(posedge pclk);
    end
  endtask

  task automatic expect_flags(logic [5:0] flags, string what);
    logic [31:0] status;
    repeat (30)
      @(posedge pclk);
    status_read(status);
    checks_run++;
    if (status[21:16] !== flags)
      fail($sformatf("%s: STATUS[21:16] reads 0x%02h, expected 0x%02h", what, status[21:16], flags));
  endtask

  task automatic clear_flags();
    reg_write(ADDR_CLEAR, 32'd1);
  endtask

  // ======================================================================
  // Waiting for results
  // ======================================================================

  task automatic wait_checked(int count, realtime limit_ns = 20000.0);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (!sb.dwells_checked(sb.epoch, count)) begin
      if ($realtime > deadline) begin
        fail($sformatf("results of the first %0d dwells of epoch %0d did not all come out", count, sb.epoch));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_all_checked(realtime limit_ns = 20000.0);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (!sb.all_checked()) begin
      if ($realtime > deadline) begin
        fail("results of the finished dwells did not all come out");
        return;
      end
      @(posedge clk);
    end
  endtask

  // ======================================================================
  // Profile window
  // ======================================================================

  task automatic select_profile(int slice);
    if (profile_select != slice[1:0])
      reg_write(ADDR_PROFSEL, slice);
  endtask

  task automatic read_cell(int slice, int cell_index, output logic [31:0] value, output bit error);
    int waits;
    select_profile(slice);
    apb_read(ADDR_PROFILE + 12'(4 * cell_index), value, error, waits);
  endtask

  // Compares cells with the model; count 0 reads all 248 in one burst
  task automatic check_profile(int slice, int count, bit required, inout int mismatches);
    logic [31:0] value;
    bit          error;
    int          cell_index;
    int          total;
    if (!sb.profile_known[slice]) begin
      if (required)
        fail($sformatf("profile of slice %0d is not known to the model", slice));
      return;
    end
    if (count == 0) begin
      select_profile(slice);
      apb_burst_read(ADDR_PROFILE, CELLS);
    end
    total = (count == 0) ? CELLS : count;
    for (int i = 0; i < total; i++) begin
      if (count == 0) begin
        cell_index = i;
        value      = burst_data[i];
        error      = burst_error[i];
      end else begin
        cell_index = rng.below(CELLS);
        read_cell(slice, cell_index, value, error);
      end
      compare_cell(slice, cell_index, value, error, mismatches);
    end
  endtask

  function automatic void compare_cell(int slice, int cell_index, logic [31:0] value, bit error,
                                       inout int mismatches);
    checks_run++;
    if (error) begin
      fail($sformatf("profile read of slice %0d cell %0d answered with PSLVERR", slice, cell_index));
      mismatches++;
    end else if (value !== {9'd0, sb.profile_cell[slice][cell_index][22:0]}) begin
      if (mismatches < 8)
        fail($sformatf("profile slice %0d cell %0d reads %0d, model %0d",
                       slice, cell_index, value, sb.profile_cell[slice][cell_index]));
      else
        sb.errors++;
      mismatches++;
    end
  endfunction

  task automatic check_profiles(int count, bit required = 0);
    int mismatches;
    mismatches = 0;
    for (int s = 0; s < SLICES; s++)
      check_profile(s, count, required, mismatches);
  endtask

  // Both cells of count random phases in each bank
  function automatic void add_lane_cells(int count, ref int cells[$]);
    int phase;
    for (int bank = 0; bank < BANKS; bank++)
      for (int n = 0; n < count; n++) begin
        do
          phase = rng.below(CHIPS);
        while (phase_bank(phase) != bank);
        cells.push_back(2 * phase);
        cells.push_back(2 * phase + 1);
      end
  endfunction

  // Both cells of every phase that the first beat reaching each bank
  // updates in a dwell, where a lane starts from a cleared buffer
  function automatic void add_first_cells(logic [30:0] mask, ref int cells[$]);
    bit reached [BANKS];
    bit hit     [BANKS];
    int phase;
    int left;
    foreach (reached[b])
      reached[b] = 1'b0;
    left = BANKS;
    for (int chip = 0; chip < CHIPS && left > 0; chip++) begin
      foreach (hit[b])
        hit[b] = 1'b0;
      for (int k = 0; k < 31; k++)
        if (mask[k]) begin
          phase = (chip - 4 * k + 4 * CHIPS) % CHIPS;
          if (!reached[phase_bank(phase)]) begin
            hit[phase_bank(phase)] = 1'b1;
            cells.push_back(2 * phase);
            cells.push_back(2 * phase + 1);
          end
        end
      foreach (hit[b])
        if (hit[b]) begin
          reached[b] = 1'b1;
          left--;
        end
    end
  endfunction

  task automatic check_cells(int slice, int cells[$], inout int mismatches);
    logic [31:0] value;
    bit          error;
    if (!sb.profile_known[slice]) begin
      fail($sformatf("profile of slice %0d is not known to the model", slice));
      return;
    end
    foreach (cells[i]) begin
      read_cell(slice, cells[i], value, error);
      compare_cell(slice, cells[i], value, error, mismatches);
    end
  endtask

  // Cells of every slice that the dwell enabled: count phases in each lane,
  // and the first words that each lane updated
  task automatic check_lanes(pac_dwell dwell, int count, bit first_words);
    int cells[$];
    int mismatches;
    mismatches = 0;
    for (int s = 0; s < SLICES; s++)
      if (dwell.set.enable[s]) begin
        cells.delete();
        add_lane_cells(count, cells);
        if (first_words)
          add_first_cells(dwell.set.mask[s], cells);
        check_cells(s, cells, mismatches);
      end
  endtask

  // ======================================================================
  // Configuration sets
  // ======================================================================

  function automatic pac_set_t make_set(logic [3:0] enable, int symbols, logic [7:0] scale,
                                        int window, int guard, int code0, int code1,
                                        int code2, int code3);
    pac_set_t set;
    set.enable  = enable;
    set.symbols = 8'(symbols);
    set.scale   = scale;
    set.window  = 2'(window);
    set.guard   = 2'(guard);
    set.mask[0] = CODE_MASK[code0 - 1];
    set.mask[1] = CODE_MASK[code1 - 1];
    set.mask[2] = CODE_MASK[code2 - 1];
    set.mask[3] = CODE_MASK[code3 - 1];
    return set;
  endfunction

  // ======================================================================
  // Resets
  // ======================================================================

  task automatic assert_resets(bit core, bit apb);
    if (apb) begin
      sb.abandon_commits();
      mirror_reset();
      presetn = 1'b0;
    end
    if (core)
      rst_n = 1'b0;
  endtask

  // Minimum length: 4 pclk and 16 clk rising edges with the reset low
  task automatic hold_minimum();
    fork
      repeat (4)
        @(posedge pclk);
      repeat (16)
        @(posedge clk);
    join
  endtask

  // Released at a falling edge, so the first rising edge that sees it is known
  task automatic release_core();
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic release_apb();
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic power_on();
    rst_n   = 1'b0;
    presetn = 1'b0;
    mirror_reset();
    #200.0;
    release_apb();
    repeat (3)
      @(posedge pclk);
    release_core();
    while (!core_live)
      @(posedge clk);
    repeat (4)
      @(posedge pclk);
  endtask

  // Set, commit and wait until the core holds the set
  task automatic start_stream(pac_set_t set, output int id);
    apply_set(set, id);
    wait_core_configured();
  endtask

  // Stops the stream before a release, so that no beat lands in the
  // cycles before the first accepted one
  task automatic quiet_stream();
    beat_queue.delete();
    repeat (4)
      @(posedge clk);
  endtask

  // After a core reset: a strobe in the first accepted cycle, then a pause
  // until the core holds a set, then the rest of that symbol
  task automatic restart_after_core_reset(data_kind_t kind);
    push_strobe(kind, release_cycle + 3);
    wait_stream_done();
    wait_core_configured();
    push_beats(CHIPS - 1, kind);
  endtask

  // ======================================================================
  // Figures
  // ======================================================================

  function automatic longint kchip_figure(longint chips);
    longint span;
    if (chips <= 0 || stream_beats < 2)
      return 999999;
    span = stream_last_cycle - stream_first_cycle;
    return (1000 * span * stream_beats / (stream_beats - 1) + chips / 2) / chips;
  endfunction

  // ======================================================================
  // Workload
  // ======================================================================

  localparam int OVERLAP_BEATS = 160;

  logic [31:0] case_meta    [3];
  logic [31:0] case_config  [7];
  logic [31:0] case_beats   [65536];
  logic [63:0] case_results [1024];
  logic [23:0] case_profile [992];

  // Reads the case files of the Python model; 0 when they cannot be read
  function automatic bit read_case(string case_dir, output pac_set_t set);
    set          = '0;
    case_meta[0] = 32'hFFFF_FFFF;
    $readmemh({case_dir, "/meta.hex"}, case_meta);
    $readmemh({case_dir, "/config.hex"}, case_config);
    if (case_meta[0] == 32'hFFFF_FFFF || $isunknown(case_meta[0]) || case_meta[0] > 65536) begin
      fail($sformatf("case files in %s could not be read", case_dir));
      return 0;
    end
    $readmemh({case_dir, "/beats.hex"}, case_beats, 0, case_meta[0] - 1);
    $readmemh({case_dir, "/results.hex"}, case_results, 0, case_meta[1] - 1);
    $readmemh({case_dir, "/profile.hex"}, case_profile);
    set.enable  = case_config[0][3:0];
    set.symbols = case_config[1][7:0];
    set.scale   = case_config[2][7:0];
    set.window  = case_config[2][9:8];
    set.guard   = case_config[2][13:12];
    for (int s = 0; s < SLICES; s++)
      set.mask[s] = case_config[3 + s][30:0];
    note($sformatf("case from %s: %0d beats, %0d results, %0d dwells",
                   case_dir, case_meta[0], case_meta[1], case_meta[2]));
    return 1;
  endfunction

  function automatic void push_case_beats();
    for (int i = 0; i < int'(case_meta[0]); i++)
      push_beat(case_beats[i][23:0], case_beats[i][24], (i == 0) ? 2 : int'(case_beats[i][27:25]));
  endfunction

  function automatic void compare_case_results(inout int mismatches);
    checks_run++;
    if (sb.port_log.size() != int'(case_meta[1]))
      fail($sformatf("%0d results on the port, the case files expect %0d",
                     sb.port_log.size(), case_meta[1]));
    foreach (sb.port_log[i])
      if (i < int'(case_meta[1]) && sb.port_log[i] !== case_results[i]) begin
        mismatches++;
        fail($sformatf("result %0d differs from the case file\n    file     %s\n    observed %s",
                       i, word_text(case_results[i]), word_text(sb.port_log[i])));
      end
  endfunction

  task automatic test_workload();
    pac_set_t    set;
    string       case_dir;
    bit          from_cases;
    int          id;
    int          dwells;
    int          results;
    int          mismatches;
    int          overflow_events;
    int          file_mismatches;
    longint      chips;
    logic [31:0] status;
    logic [31:0] value;
    bit          error;
    int          gap;
    longint      overlap_cycles;

    watchdog_ns = 90000.0;
    from_cases  = $value$plusargs("cases=%s", case_dir);
    set         = make_set(4'b1111, 16, 8'h40, 1, 1, 1, 2, 3, 4);
    dwells      = 3;

    if (from_cases) begin
      if (!read_case(case_dir, set))
        return;
      dwells = int'(case_meta[2]);
    end else begin
      note("workload generated by the testbench (no +cases given)");
    end

    power_on();
    start_stream(set, id);
    stream_beats = 0;

    if (from_cases) begin
      push_case_beats();
    end else begin
      plant(set);
      gen_chip = 0;
      push_strobe(DATA_PLANTED);
      push_beats(dwells * int'(set.symbols) * CHIPS - 1, DATA_PLANTED);
    end

    // The next dwell starts right behind the last one, so that its updates
    // meet the drain that the profile readback below checks. The figure
    // counts the workload's beats alone.
    overlap_cycles = 0;
    for (int i = 0; i < OVERLAP_BEATS; i++) begin
      gap = next_gap(0);
      overlap_cycles += gap;
      push_beat(make_sample(DATA_RANDOM, 0), 1'b0, gap);
    end
    wait_stream_done();
    stream_last_cycle -= overlap_cycles;
    stream_beats      -= OVERLAP_BEATS;
    wait_checked(dwells);

    // profile store after the last dwell
    note("workload results checked, reading the profiles");
    mismatches = 0;
    for (int s = 0; s < SLICES; s++)
      if (set.enable[s])
        check_profile(s, 0, 1, mismatches);

    status_read(status);
    overflow_events = sb.overflow_marks + $countones(status[19:16]);
    if (status[21:16] != 0)
      fail($sformatf("STATUS flags 0x%02h after the workload", status[21:16]));

    // Python model's case files
    if (from_cases) begin
      file_mismatches = 0;
      compare_case_results(file_mismatches);
      for (int s = 0; s < SLICES; s++)
        if (set.enable[s])
          for (int j = 0; j < CELLS; j++) begin
            checks_run++;
            if (sb.profile_cell[s][j][23:0] != case_profile[CELLS * s + j]) begin
              file_mismatches++;
              if (file_mismatches < 8)
                fail($sformatf("reference models disagree on slice %0d cell %0d: %0d against file %0d",
                               s, j, sb.profile_cell[s][j], case_profile[CELLS * s + j]));
            end
          end
      mismatches += file_mismatches;
    end

    chips = 0;
    foreach (sb.dwells[i])
      if (sb.dwells[i].ended && sb.dwells[i].checked && sb.dwells[i].faults == 0)
        chips += sb.dwells[i].beats;
    if (mismatches > 0 && sb.has_dwell(sb.epoch, dwells - 1))
      chips -= sb.dwell_at(sb.epoch, dwells - 1).beats;
    results = sb.results_seen;
    note($sformatf("workload: %0d beats in %0d cycles, %0d results, %0d chips fully applied",
                   stream_beats, stream_last_cycle - stream_first_cycle, results, chips));
    $display("FIGURE cycles_per_kchip %0d", kchip_figure(chips));
    $display("FIGURE dropped_bins %0d", mismatches + overflow_events);
    if (results != dwells * $countones(set.enable))
      fail($sformatf("%0d results, expected %0d", results, dwells * $countones(set.enable)));
  endtask

  // ======================================================================
  // Configuration changes
  // ======================================================================

  // Commits in the middle of a dwell, far from both boundaries
  task automatic commit_mid_dwell(pac_set_t set, output int id);
    logic [31:0] status;
    bit          error;
    int          waits;
    int          half;
    do
      @(posedge clk);
    while (!(sb.dwell_running() && sb.beats_left() < sb.current.symbols * CHIPS * 3 / 4));
    stage_set(set);
    apb_take();
    half = sb.beats_left();
    commit_locked(id);
    apb_access(1'b0, ADDR_STATUS, '0, 4'h0, status, error, waits);
    apb_give();
    checks_run++;
    if (half > 300 && sb.beats_left() > 200 && !status[8])
      fail($sformatf("STATUS.PENDING is 0 right after a commit in mid-dwell (STATUS 0x%08h)", status));
    status_seen(status);
  endtask

  task automatic test_config();
    pac_set_t first;
    pac_set_t steps[$];
    pac_set_t sweep[2];
    int       id;
    int       dwells_before;
    int       remaining;
    int       delay;
    longint   last_cycle;
    realtime  boundary;
    realtime  offset;
    realtime  commit_edge;
    pac_dwell next_dwell;

    watchdog_ns = 110000.0;
    power_on();

    // slice 3 off at first, then each change in mid-dwell
    first = make_set(4'b0111, 16, 8'h40, 1, 1, 1, 2, 3, 4);
    steps.push_back(make_set(4'b1111, 16, 8'h30, 2, 0, 1, 2, 3, 4));
    steps.push_back(make_set(4'b1101, 20, 8'h50, 0, 3, 2, 1, 4, 3));

    start_stream(first, id);
    plant(first);
    push_strobe(DATA_PLANTED);
    feed(DATA_PLANTED);
    wait_dwells_started(1);

    foreach (steps[i]) begin
      commit_mid_dwell(steps[i], id);
      plant(steps[i]);

      // staged writes alone change nothing at the boundary that follows
      if (i == 0) begin
        reg_write(ADDR_ENABLE, 32'h1);
        reg_write(ADDR_DWELL, 32'd40);
        reg_write(ADDR_MASK0, {1'b0, CODE_MASK[6]});
      end
      wait_commit_resolved(id);
    end

    // two commits in one transfer: the later set, with no slice enabled, wins
    commit_mid_dwell(make_set(4'b0101, 16, 8'h40, 1, 1, 3, 3, 3, 3), id);
    reg_write(ADDR_ENABLE, 32'h0);
    commit_staged(id);
    wait_commit_resolved(id);

    // commits in each position around a dwell boundary: the commit ends on
    // a chosen pclk edge and the dwell's first beat is moved in clk cycles
    sweep[0] = make_set(4'b1011, 16, 8'h34, 1, 1, 1, 2, 3, 4);
    sweep[1] = make_set(4'b0111, 16, 8'h58, 2, 3, 4, 3, 2, 1);
    for (int i = 0; i < 7; i++) begin
      do
        @(posedge clk);
      while (!(sb.dwell_running() && sb.beats_left() > 600 && sb.beats_left() < 1500));
      stage_set(sweep[i % 2]);
      apb_take();
      cut_stream_at(120, remaining);
      last_cycle = last_beat_cycle;
      for (int b = 0; b < remaining; b++)
        last_cycle += longint'(next_gap(0));
      boundary = cycle_time + real'(last_cycle + 2 - cycle) * (clk_high + clk_low);
      offset   = -23.0 + 3.5 * i + 0.6 * real'(seed % 5);
      commit_edge = 2.1 + 10.0 * $ceil((boundary + offset - 2.1) / 10.0);
      delay    = int'((commit_edge - offset - boundary) / (clk_high + clk_low));
      gen_pattern -= remaining;
      push_beats(remaining, DATA_PLANTED);
      gen_chip = 0;
      push_beat(make_sample(DATA_PLANTED, 0), 1'b0, 2 + delay);
      gen_chip = 1;
      feed(DATA_PLANTED);
      while ($realtime < commit_edge - 20.5)
        @(posedge pclk);
      dwells_before = sb.dwells_in_epoch();
      commit_locked(id);
      apb_give();
      wait_dwells_started(dwells_before + 1);
      next_dwell = sb.dwell_at(sb.epoch, dwells_before);
      wait_commit_resolved(id);
      note($sformatf("commit %0.1f ns from a dwell start: that dwell ran the %s set",
                     sb.commit_time[id] - next_dwell.start_time,
                     (next_dwell.set_id == id) ? "new" : "old"));
    end

    stop_at_dwell_end(DATA_PLANTED);
    wait_all_checked();
    check_profiles(12);
  endtask

  // ======================================================================
  // Dwell boundaries
  // ======================================================================

  task automatic test_boundary();
    pac_set_t set;
    int       id;
    int       slice;
    int       peak_cell;
    longint   earlier_value;
    int       mismatches;

    watchdog_ns = 120000.0;
    power_on();
    set = make_set(4'b1111, 16, 8'h40, 1, 1, 1, 2, 3, 4);
    start_stream(set, id);

    // last symbol of each dwell at the highest legal rate
    push_strobe(DATA_RANDOM);
    for (int d = 0; d < 2; d++) begin
      push_beats((d == 0) ? 15 * CHIPS - 1 : 15 * CHIPS, DATA_RANDOM);
      push_beats(CHIPS, DATA_RANDOM, 2);
    end

    // the stream stops right after the last beat: results still come out
    wait_stream_done();
    wait_checked(2, 6000.0);
    mismatches = 0;
    check_profiles(12, 1);

    // one profile cell falls between dwells
    plant(set);
    gen_chip = 0;
    push_beats(16 * CHIPS, DATA_PLANTED);
    wait_stream_done();
    wait_checked(3, 6000.0);
    slice     = rng.below(SLICES);
    peak_cell = 2 * plant_phase[slice] + plant_half[slice];
    earlier_value = sb.profile_cell[slice][peak_cell];
    check_profile(slice, 4, 1, mismatches);

    // a pause in mid-dwell keeps the dwell open
    push_beats(7 * CHIPS + 33, DATA_QUIET);
    wait_stream_done();
    #3000.0;
    push_beats(9 * CHIPS - 33, DATA_QUIET);
    wait_stream_done();
    wait_checked(4, 6000.0);
    checks_run++;
    if (!(sb.profile_cell[slice][peak_cell] < earlier_value))
      fail("bench: the planted cell did not fall in the model");
    begin
      logic [31:0] value;
      bit          error;
      read_cell(slice, peak_cell, value, error);
      checks_run++;
      if (error || value !== {9'd0, sb.profile_cell[slice][peak_cell][22:0]})
        fail($sformatf("cell %0d of slice %0d reads %0d after falling from %0d, model %0d",
                       peak_cell, slice, value, earlier_value, sb.profile_cell[slice][peak_cell]));
    end
    check_profiles(4, 1);
  endtask

  // ======================================================================
  // Result port backpressure
  // ======================================================================

  task automatic test_results();
    pac_set_t first;
    pac_set_t second;
    int       id;
    int       start_dwell;
    int       produced;
    int       base_words;

    watchdog_ns = 120000.0;
    power_on();
    first  = make_set(4'b1111, 16, 8'h40, 1, 1, 1, 2, 3, 4);
    second = make_set(4'b1011, 16, 8'h30, 0, 2, 5, 6, 7, 8);
    start_stream(first, id);
    plant(first);
    push_strobe(DATA_PLANTED);
    feed(DATA_PLANTED);

    // random stalls that the queue absorbs
    ready_kind    = READY_RANDOM;
    ready_percent = 30;
    wait_dwells_started(2);
    wait_checked(1);

    // held low across a reconfiguration until the queue has overrun
    ready_kind = READY_HIGH;
    do
      @(posedge clk);
    while (!(sb.all_checked() && sb.dwell_running() && sb.beats_left() < 1400 && sb.beats_left() > 700));
    start_dwell        = sb.dwells_in_epoch() - 1;
    base_words         = sb.checked_words;
    sb.discard_allowed = 1'b1;
    ready_kind         = READY_LOW;
    commit_mid_dwell(second, id);
    wait_commit_resolved(id);
    wait_dwells_started(start_dwell + 4);
    #2500.0;
    produced = 0;
    for (int d = start_dwell; d < start_dwell + 3; d++)
      produced += $countones(sb.dwell_at(sb.epoch, d).set.enable);
    ready_kind = READY_HIGH;
    wait_checked(start_dwell + 4);
    sb.discard_allowed = 1'b0;
    checks_run++;
    if (sb.discarded != produced - 8 || sb.discard_events != 1 || sb.first_discard_at != base_words + 8)
      fail($sformatf("%0d results while res_ready was low: %0d discarded in %0d runs after %0d words, expected %0d after 8",
                     produced, sb.discarded, sb.discard_events, sb.first_discard_at - base_words, produced - 8));
    expect_flags(6'h10, "after the overrun");
    clear_flags();
    expect_flags(6'h00, "after CLEAR");

    // random stalls again, then a clean stop
    ready_kind    = READY_RANDOM;
    ready_percent = 60;
    stop_at_dwell_end(DATA_PLANTED);
    ready_kind = READY_HIGH;
    wait_all_checked();

    cfar_thresholds();
  endtask

  // ======================================================================
  // CFAR decisions at the threshold
  // ======================================================================

  function automatic int square_root(int value);
    int root;
    root = 0;
    while ((root + 1) * (root + 1) <= value)
      root++;
    return root;
  endfunction

  // I and Q pairs, {Q, I}, whose energies add up to total over the symbols
  function automatic void split_energy(int total, int symbols, ref logic [11:0] pairs[$]);
    int  left;
    int  target;
    int  best;
    int  best_i;
    int  best_q;
    int  rest;
    int  root;
    bit  found;
    pairs.delete();
    left = total;
    for (int y = 0; y < symbols - 2; y++) begin
      target = left / (symbols - y);
      best   = 0;
      best_i = 0;
      best_q = 0;
      for (int i = 0; i <= 32; i++)
        for (int q = 0; q <= i; q++)
          if (i * i + q * q <= target && i * i + q * q > best) begin
            best   = i * i + q * q;
            best_i = i;
            best_q = q;
          end
      pairs.push_back({6'(-best_q), 6'(-best_i)});
      left -= best;
    end

    // the last two symbols take four squares
    found = 1'b0;
    for (int i = 0; i <= 32 && !found; i++)
      for (int q = 0; q <= 32 && !found; q++)
        for (int u = 0; u <= 32 && !found; u++) begin
          rest = left - i * i - q * q - u * u;
          if (rest >= 0 && rest <= 1024) begin
            root = square_root(rest);
            if (root * root == rest) begin
              pairs.push_back({6'(-q), 6'(-i)});
              pairs.push_back({6'(-root), 6'(-u)});
              found = 1'b1;
            end
          end
        end
    if (!found)
      fail($sformatf("bench: %0d cannot be split over %0d symbols", total, symbols));
  endfunction

  // One-pulse masks make every cell one chip's energy sum, so the profile
  // is flat at a level with one cell close to SCALE x NOISE. The second
  // dwell enables no slice, and the third enters the buffer of the first
  // again from lanes whose last word was a dump read.
  task automatic cfar_thresholds();
    logic [11:0] background[$];
    logic [11:0] peak[$];
    pac_set_t    set;
    pac_dwell    dwell;
    logic [23:0] data;
    int          id;
    int          scale;
    int          level;
    int          top;
    int          chip;
    int          half;
    bit          detect;

    for (int c = 0; c < 4; c++) begin
      case (c)

        // product 2,048 with bit 5 clear, peak just above it
        0: begin
          scale  = 32;
          level  = 64;
          top    = 129;
          detect = 1;
        end
        // no slice enabled
        1: begin
          scale  = 64;
          level  = 16;
          top    = 16;
          detect = 0;
        end

        // product 1,056 with bit 5 set, peak just below it
        2: begin
          scale  = 33;
          level  = 32;
          top    = 65;
          detect = 0;
        end
        // anywhere at the threshold
        default: begin
          scale  = rng.range(17, 255);
          level  = rng.range(20, 300);
          top    = scale * level / 16 + rng.below(2);
          detect = 16 * top > scale * level;
        end
      endcase
      set = make_set((c == 1) ? 4'b0000 : 4'b1111, 16, 8'(scale), rng.below(3), rng.below(4), 1, 1, 1, 1);
      for (int s = 0; s < SLICES; s++)
        set.mask[s] = 31'(1) << rng.below(31);
      apply_set(set, id);
      #(TRANSFER_MAX_NS + 50.0);

      split_energy(level, 16, background);
      split_energy(top, 16, peak);
      chip = rng.below(CHIPS);
      half = rng.below(2);
      for (int y = 0; y < 16; y++)
        for (int n = 0; n < CHIPS; n++) begin
          data = {background[y], background[y]};
          if (n == chip)
            data[12 * half +: 12] = peak[y];
          push_beat(data, n == 0, next_gap(0));
        end
      wait_stream_done();
      wait_all_checked();

      dwell = sb.dwell_at(sb.epoch, sb.dwells_in_epoch() - 1);
      for (int r = 0; r < dwell.expected.size(); r++) begin
        checks_run++;
        if (dwell.expected[r][61] != detect)
          fail($sformatf("bench: model gives %s at SCALE %0d", word_text(dwell.expected[r]), scale));
      end
      note($sformatf("SCALE %0d, NOISE %0d, peak %0d: detect %0d", scale, level, top, detect));
      if (c == 2)
        check_lanes(dwell, 0, 1);
    end
  endtask

  // ======================================================================
  // Symbol strobes
  // ======================================================================

  task automatic test_strobes();
    pac_set_t set;
    int       id;
    int       remaining;
    int       count;

    watchdog_ns = 120000.0;
    power_on();
    set = make_set(4'b1111, 16, 8'h40, 1, 1, 1, 2, 3, 4);
    start_stream(set, id);
    plant(set);

    // no dwell starts before the first strobe
    gen_chip = 17;
    push_beats(2 * CHIPS + 40, DATA_PLANTED);
    wait_stream_done();
    #600.0;
    checks_run++;
    if (sb.dwells_in_epoch() != 0 || sb.results_seen != 0)
      fail("a dwell ran before the first strobe");

    // strobes on some symbol starts only
    push_strobe(DATA_PLANTED);
    feed(DATA_PLANTED, STROBE_SOME);
    wait_dwells_started(2);
    feed(DATA_PLANTED, STROBE_NONE);
    expect_flags(6'h00, "with aligned and missing strobes");

    // a strobe within a dwell at another chip
    cut_stream_at(rng.range(300, 1500), remaining);
    count = rng.range(1, 60);
    if ((sb.current.symbols * CHIPS - remaining + count) % CHIPS == 0)
      count++;
    push_beats(count, DATA_PLANTED);
    push_strobe(DATA_PLANTED);
    feed(DATA_PLANTED);
    wait_dwells_started(sb.dwells_in_epoch() + 1);
    expect_flags(6'h20, "after a strobe in mid-dwell");
    clear_flags();
    expect_flags(6'h00, "after CLEAR");

    // a strobe on the last beat of a dwell
    cut_stream_at(200, remaining);
    push_beats(remaining - 1, DATA_PLANTED);
    push_strobe(DATA_PLANTED);
    feed(DATA_PLANTED);
    wait_dwells_started(sb.dwells_in_epoch() + 1);
    expect_flags(6'h20, "after a strobe on the last beat");
    clear_flags();

    status_latency();

    // a strobe between dwells starts the next one at once
    cut_stream_at(100, remaining);
    push_beats(remaining, DATA_PLANTED);
    push_beats(50, DATA_PLANTED);
    push_strobe(DATA_PLANTED);
    feed(DATA_PLANTED, STROBE_SOME);
    wait_dwells_started(sb.dwells_in_epoch() + 1);
    stop_at_dwell_end(DATA_PLANTED);
    wait_all_checked();
    check_profiles(8, 1);
    note($sformatf("%0d realigning strobes, %0d strobes outside dwells", sb.realign_events, sb.stray_strobes));
  endtask

  // ======================================================================
  // Status age
  // ======================================================================

  // Each strobe in mid-dwell sets REALIGN and is followed by a STATUS read
  // whose setup phase ends at the third rising edge of pclk after the edge
  // E just before the strobe, 25 to 27 ns after it. Over the six strobes E
  // takes each position on a grid of 3 pclk cycles, the period of the
  // status transfer, so some transfer starts just before a strobe.
  task automatic status_latency();
    int          remaining;
    int          count;
    int          done;
    int          edge_index;
    realtime     period;
    realtime     target;
    realtime     sent;
    realtime     setup_edge;
    longint      at;
    logic [31:0] status;
    bit          error;
    int          waits;

    period = clk_high + clk_low;
    done   = 0;
    while (done < 6) begin
      clear_flags();
      expect_flags(6'h00, "before a timed strobe");
      cut_stream_at(CHIPS * 128, remaining);
      count = rng.range(8, 24);
      if (remaining < count + 8) begin
        push_beats(remaining, DATA_PLANTED);
        feed(DATA_PLANTED);
        wait_dwells_started(sb.dwells_in_epoch() + 1);
        continue;
      end
      if ((sb.current.symbols * CHIPS - remaining + count) % CHIPS == 0)
        count++;
      push_beats(count, DATA_PLANTED);

      // strobe 3 or 4.5 ns after a pclk edge of the chosen position
      target     = cycle_time + period * real'(3 * count + 12);
      edge_index = int'($ceil((target - 2.1) / 10.0));
      edge_index += (done % 3 - edge_index % 3 + 3) % 3;
      target     = 2.1 + 10.0 * real'(edge_index) + 3.0 + 1.5 * real'(done / 3);
      at         = cycle + longint'($ceil((target - cycle_time) / period));
      push_strobe(DATA_PLANTED, at);
      feed(DATA_PLANTED);

      apb_take();
      sent = strobe_time;
      while (strobe_time == sent)
        @(posedge clk);
      setup_edge = 2.1 + 10.0 * $ceil((strobe_time + 20.0 - 2.1) / 10.0);
      while ($realtime < setup_edge - 9.0)
        #0.5;
      apb_access(1'b0, ADDR_STATUS, '0, 4'h0, status, error, waits);
      apb_give();
      checks_run++;
      if (error)
        fail("STATUS read answered with PSLVERR");
      else if (status[21])
        fail($sformatf("STATUS.REALIGN read in a setup phase ended %0.1f ns after the strobe, under 3 pclk cycles",
                       setup_edge - strobe_time));
      if (setup_edge - strobe_time >= 30.0 || setup_edge - strobe_time < 20.0)
        fail($sformatf("bench: STATUS read %0.1f ns after the strobe", setup_edge - strobe_time));
      expect_flags(6'h20, "after a timed strobe");
      done++;
    end
    clear_flags();
  endtask

  // ======================================================================
  // Queue overflow
  // ======================================================================

  task automatic test_overflow();
    pac_set_t set;
    int       id;
    int       remaining;
    pac_dwell flooded;
    pac_dwell light;

    watchdog_ns = 120000.0;
    power_on();
    set = make_set(4'b1111, 16, 8'h40, 1, 1, 1, 2, 3, 4);
    start_stream(set, id);
    plant(set);
    push_strobe(DATA_PLANTED);
    feed(DATA_PLANTED);
    wait_dwells_started(1);

    // beats one cycle apart: 16 updates a cycle against at most 12 banks
    cut_stream_at(1800, remaining);
    push_beats(4 * CHIPS, DATA_RANDOM, 1, STROBE_NONE, 1'b1);
    feed(DATA_PLANTED);
    wait_dwells_started(3);
    wait_checked(2);
    checks_run++;
    if (sb.has_dwell(sb.epoch, 0))
      flooded = sb.dwell_at(sb.epoch, 0);
    if (!sb.has_dwell(sb.epoch, 0) || !flooded.loose)
      fail("bench: the flooded dwell was not marked");
    expect_flags(6'h0F, "after the overflow");
    clear_flags();
    expect_flags(6'h00, "after CLEAR");
    stop_at_dwell_end(DATA_PLANTED);
    wait_all_checked();
    check_profiles(16, 1);
    note($sformatf("%0d results carried OVERFLOW", sb.overflow_marks));
    checks_run++;
    if (sb.overflow_marks != 4)
      fail($sformatf("%0d results carried OVERFLOW, expected the 4 of the flooded dwell", sb.overflow_marks));

    // Beats one cycle apart with light masks: updates of one word follow
    // each other through the lane loop one to three cycles apart
    set.mask[0] = 31'h1660_0A70;
    set.mask[1] = 31'h4180_0881;
    set.mask[2] = 31'h6210_C628;
    set.mask[3] = 31'h1B08_1102;
    apply_set(set, id);
    #(TRANSFER_MAX_NS + 50.0);
    push_beats(16 * CHIPS, DATA_RANDOM, 1);
    wait_stream_done();
    wait_all_checked();
    light = sb.dwell_at(sb.epoch, sb.dwells_in_epoch() - 1);
    note($sformatf("dwell of beats one cycle apart with light masks: %0s",
                   light.loose ? "an update was dropped" : "no update dropped"));
    if (!light.loose)
      check_lanes(light, 1, 0);
  endtask

  // ======================================================================
  // Dropped updates against the Python model
  // ======================================================================

  // Both dwells of the case close with beats one cycle apart, and the
  // second holds a burst of them that fills the queues. Every result, each
  // cell of slice 0 and the cells of the other slices that a drop changed
  // are compared with the case files.
  task automatic test_drops();
    pac_set_t    set;
    string       case_dir;
    int          id;
    int          dwells;
    int          mismatches;
    int          cells[$];
    logic [31:0] value;
    bit          error;
    pac_dwell    flooded;

    watchdog_ns = 60000.0;
    if (!$value$plusargs("cases=%s", case_dir)) begin
      fail("the drops run needs +cases");
      return;
    end
    if (!read_case(case_dir, set))
      return;
    dwells = int'(case_meta[2]);

    power_on();
    start_stream(set, id);
    push_case_beats();
    wait_stream_done();
    wait_checked(dwells);

    mismatches = 0;
    compare_case_results(mismatches);
    expect_flags(6'h0F, "after the dropped updates");

    flooded = sb.dwell_at(sb.epoch, dwells - 1);
    if (flooded == null) begin
      fail($sformatf("dwell %0d of the case never started", dwells - 1));
      return;
    end
    select_profile(0);
    apb_burst_read(ADDR_PROFILE, CELLS);
    for (int j = 0; j < CELLS; j++)
      compare_case_cell(0, j, burst_data[j], burst_error[j], mismatches);
    for (int s = 1; s < SLICES; s++) begin
      cells.delete();
      for (int j = 0; j < CELLS; j++)
        if (flooded.profile[s][j] != longint'(case_profile[CELLS * s + j]))
          cells.push_back(j);
      while (cells.size() > 12)
        cells.delete(rng.below(cells.size()));
      foreach (cells[i]) begin
        read_cell(s, cells[i], value, error);
        compare_case_cell(s, cells[i], value, error, mismatches);
      end
    end
    note($sformatf("drops: %0d results and the profile cells compared with the case files, %0d mismatches",
                   sb.port_log.size(), mismatches));
  endtask

  function automatic void compare_case_cell(int slice, int cell_index, logic [31:0] value, bit error,
                                            inout int mismatches);
    logic [23:0] expected_value;
    expected_value = case_profile[CELLS * slice + cell_index];
    checks_run++;
    if (error || value !== {8'd0, expected_value}) begin
      mismatches++;
      if (mismatches <= 8)
        fail($sformatf("profile slice %0d cell %0d reads %0d (PSLVERR %0d), case file %0d",
                       slice, cell_index, value, error, expected_value));
      else
        sb.errors++;
    end
  endfunction

  // ======================================================================
  // Register file and largest sums
  // ======================================================================

  task automatic expect_refused(bit write, logic [11:0] address, logic [31:0] data, string what,
                                input logic [3:0] strobe = 4'hF);
    logic [31:0] value;
    bit          error;
    int          waits;
    apb_take();
    apb_access(write, address, data, strobe, value, error, waits);
    apb_give();
    checks_run++;
    if (!error)
      fail($sformatf("%s: %s of 0x%03h was not refused", what, write ? "write" : "read", address));
  endtask

  task automatic expect_accepted(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, string what);
    logic [31:0] value;
    bit          error;
    int          waits;
    apb_take();
    apb_access(1'b1, address, data, strobe, value, error, waits);
    apb_give();
    checks_run++;
    if (error)
      fail($sformatf("%s: write of 0x%08h to 0x%03h was refused", what, data, address));
  endtask

  task automatic test_limits();
    pac_set_t    set;
    int          id;
    logic [31:0] value;
    logic [31:0] status;
    bit          error;
    int          waits;
    logic [63:0] word;
    int          mismatches;
    logic [11:0] unmapped[$];

    watchdog_ns = 90000.0;
    power_on();

    // reset values and identity
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_ENABLE, 32'h0, "ENABLE reset");
    reg_expect(ADDR_DWELL, 32'd16, "DWELL reset");
    reg_expect(ADDR_CFAR, 32'h0000_1140, "CFAR reset");
    for (int s = 0; s < SLICES; s++)
      reg_expect(ADDR_MASK0 + 12'(4 * s), 32'h0, "MASK reset");
    reg_expect(ADDR_PROFSEL, 32'h0, "PROFSEL reset");
    reg_expect(ADDR_COMMIT, 32'h0, "COMMIT read");
    reg_expect(ADDR_CLEAR, 32'h0, "CLEAR read");
    status_read(status);
    checks_run++;
    if (!status[9] || status[8])
      fail($sformatf("STATUS 0x%08h after reset: CORE_READY 0 or PENDING 1", status));

    // read-only registers
    expect_refused(1'b1, ADDR_ID, 32'h0, "write to ID");
    expect_refused(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, "write to STATUS");
    reg_expect(ADDR_ID, ID_VALUE, "ID after a refused write");

    // value checks
    reg_write(ADDR_MASK0, 32'h0000_FFFF);
    expect_refused(1'b1, ADDR_MASK0, 32'h0001_FFFF, "mask with 17 pulses");
    expect_refused(1'b1, ADDR_MASK0 + 12'h8, 32'h7FFF_FFFF, "mask with 31 pulses");
    reg_expect(ADDR_MASK0, 32'h0000_FFFF, "MASK0 after a refused write");
    reg_expect(ADDR_MASK0 + 12'h8, 32'h0, "MASK2 after a refused write");
    reg_write(ADDR_MASK0 + 12'h4, 32'hFFFF_0000);
    reg_expect(ADDR_MASK0 + 12'h4, 32'h7FFF_0000, "MASK1 with bit 31 written");
    expect_refused(1'b1, ADDR_DWELL, 32'd15, "dwell length 15");
    expect_refused(1'b1, ADDR_DWELL, 32'd129, "dwell length 129");
    expect_refused(1'b1, ADDR_DWELL, 32'd0, "dwell length 0");
    reg_write(ADDR_DWELL, 32'd128);
    reg_expect(ADDR_DWELL, 32'd128, "DWELL 128");
    reg_write(ADDR_DWELL, 32'h0000_0110);
    reg_expect(ADDR_DWELL, 32'd16, "DWELL with bits above the field");
    expect_refused(1'b1, ADDR_CFAR, 32'h0000_0340, "window code 3");
    reg_expect(ADDR_CFAR, 32'h0000_1140, "CFAR after a refused write");
    reg_write(ADDR_CFAR, 32'hFFFF_FEFF);
    reg_expect(ADDR_CFAR, 32'h0000_32FF, "CFAR with every other bit set");
    reg_write(ADDR_ENABLE, 32'hFFFF_FFFF);
    reg_expect(ADDR_ENABLE, 32'hF, "ENABLE with every bit set");
    reg_write(ADDR_PROFSEL, 32'hFFFF_FFFE);
    reg_expect(ADDR_PROFSEL, 32'h2, "PROFSEL with high bits set");

    // byte strobes, checked on the merged value
    expect_accepted(ADDR_DWELL, 32'h0000_0020, 4'b0010, "DWELL byte 1 only");
    reg_expect(ADDR_DWELL, 32'd16, "DWELL after a write of byte 1");
    expect_accepted(ADDR_DWELL, 32'hFFFF_FF80, 4'b0001, "DWELL byte 0");
    reg_expect(ADDR_DWELL, 32'd128, "DWELL after a write of byte 0");
    expect_refused(1'b1, ADDR_DWELL, 32'h0000_000F, "DWELL byte 0 of 15", 4'b0001);
    reg_expect(ADDR_DWELL, 32'd128, "DWELL after a refused byte write");
    expect_refused(1'b1, ADDR_MASK0, 32'h00FF_0000, "mask byte 2 making 24 pulses", 4'b0100);
    reg_expect(ADDR_MASK0, 32'h0000_FFFF, "MASK0 after a refused byte write");
    expect_accepted(ADDR_MASK0, 32'hFFFF_FFF0, 4'b0001, "mask byte 0");
    reg_expect(ADDR_MASK0, 32'h0000_FFF0, "MASK0 after a write of byte 0");
    expect_accepted(ADDR_MASK0, 32'h0F0F_0F0F, 4'b0000, "write with no strobes");
    reg_expect(ADDR_MASK0, 32'h0000_FFF0, "MASK0 after a write with no strobes");
    expect_accepted(ADDR_CFAR, 32'h0000_0200, 4'b0010, "CFAR byte 1");
    reg_expect(ADDR_CFAR, 32'h0000_02FF, "CFAR after a write of byte 1");

    // address bits [1:0] are ignored
    reg_expect(ADDR_ENABLE + 12'h3, 32'hF, "ENABLE at offset 0x007");
    expect_accepted(ADDR_DWELL + 12'h2, 32'd64, 4'hF, "DWELL at offset 0x00A");
    reg_expect(ADDR_DWELL, 32'd64, "DWELL after a write at 0x00A");

    // unmapped offsets, also inside the window's range
    unmapped = '{12'h030, 12'h034, 12'h100, 12'h3FC, 12'h7E0, 12'h7FC, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_refused(1'b0, unmapped[i], 32'h0, "unmapped read");
      expect_refused(1'b1, unmapped[i], 32'hFFFF_FFFF, "unmapped write");
    end
    reg_expect(ADDR_ENABLE, 32'hF, "ENABLE after unmapped writes");

    // COMMIT of 0 commits nothing
    reg_write(ADDR_COMMIT, 32'h0);
    status_read(status);
    checks_run++;
    if (status[8] || status[10])
      fail($sformatf("STATUS 0x%08h after a COMMIT write of 0", status));

    // profile read while the core is in reset
    rst_n = 1'b0;
    #150.0;
    status_read(status);
    checks_run++;
    if (status[9])
      fail("STATUS.CORE_READY is 1 while rst_n is low");
    apb_read(ADDR_PROFILE + 12'h10, value, error, waits);
    checks_run++;
    if (!error || value !== 32'h0 || waits != 0)
      fail($sformatf("profile read in core reset: PSLVERR %0d, data 0x%08h, %0d wait states", error, value, waits));
    reg_expect(ADDR_ENABLE, 32'hF, "ENABLE read in core reset");
    release_core();
    while (!core_live)
      @(posedge clk);

    // longest dwell at full energy reaches 2^22 in every cell of every lane
    set = make_set(4'b1111, 128, 8'h40, 1, 1, 1, 2, 3, 4);
    start_stream(set, id);
    push_strobe(DATA_FULL);
    push_beats(128 * CHIPS - 1, DATA_FULL);
    wait_stream_done();
    wait_checked(1, 6000.0);
    foreach (sb.dwells[i])
      if (sb.dwells[i].epoch == sb.epoch && sb.dwells[i].index == 0)
        foreach (sb.dwells[i].expected[r]) begin
          word = sb.dwells[i].expected[r];
          checks_run++;
          if (word[50:28] != 23'd4194304 || word[27:5] != 23'd4194304 || word[61] || word[58:51] != 0)
            fail($sformatf("bench: model gives %s at full scale", word_text(word)));
        end
    mismatches = 0;
    check_profile(1, 6, 1, mismatches);
    check_profile(3, 6, 1, mismatches);
    check_lanes(sb.dwell_at(sb.epoch, 0), 1, 0);

  endtask

  // ======================================================================
  // Resets
  // ======================================================================

  // Core reset alone in mid-traffic, then a strobe in the first cycle
  task automatic core_reset_in_traffic(bit apb_too);
    pac_set_t    set;
    int          id;
    realtime     delay;
    logic [31:0] value;
    bit          error;
    int          waits;
    delay = 30.0 + rng.below(2000);
    #(delay);
    #(0.001 * rng.below(900));
    if (apb_too)
      apb_take();
    feed_on = 1'b0;
    assert_resets(1'b1, apb_too);
    push_beats(40, DATA_RANDOM, 0, STROBE_SOME);
    hold_minimum();
    if (apb_too) begin
      set = make_set(4'(rng.range(1, 15)), 16, 8'(rng.range(16, 96)), rng.below(3), rng.below(4),
                     rng.range(1, 8), rng.range(1, 8), rng.range(1, 8), rng.range(1, 8));
      release_apb();
      repeat (2)
        @(posedge pclk);
      apb_access(1'b1, ADDR_ENABLE, {28'd0, set.enable}, 4'hF, value, error, waits);
      checks_run++;
      if (error)
        fail("write in the first cycle after both resets was refused");
      apb_give();
      stage_set(set);
      commit_staged(id);
    end
    quiet_stream();
    release_core();
    restart_after_core_reset(DATA_PLANTED);
    feed(DATA_PLANTED);
    wait_dwells_started(1);
    wait_checked(1);
  endtask

  // APB reset alone in mid-traffic, then an access in the first cycle
  task automatic apb_reset_in_traffic();
    logic [31:0] value;
    bit          error;
    int          waits;
    int          id;
    int          dwells_before;
    logic [3:0]  enable;
    #(30.0 + rng.below(2000));
    #(0.001 * rng.below(900));
    apb_take();
    assert_resets(1'b0, 1'b1);
    hold_minimum();
    release_apb();
    repeat (2)
      @(posedge pclk);
    enable = 4'(rng.range(1, 15));
    apb_access(1'b1, ADDR_ENABLE, {28'd0, enable}, 4'hF, value, error, waits);
    checks_run++;
    if (error)
      fail("write in the first cycle after the APB reset was refused");
    else
      mirror_write(ADDR_ENABLE, {28'd0, enable});
    apb_give();
    reg_expect(ADDR_ENABLE, {28'd0, enable}, "ENABLE written in the first cycle after the APB reset");
    reg_expect(ADDR_DWELL, 32'd16, "DWELL after the APB reset");
    reg_expect(ADDR_CFAR, 32'h0000_1140, "CFAR after the APB reset");
    for (int s = 0; s < SLICES; s++)
      reg_expect(ADDR_MASK0 + 12'(4 * s), 32'h0, "MASK after the APB reset");

    // the core goes on with its set, then takes a new one
    dwells_before = sb.dwells_in_epoch();
    commit_mid_dwell(make_set(4'b1111, 16, 8'(rng.range(32, 90)), rng.below(3), rng.below(4),
                              rng.range(1, 8), rng.range(1, 8), rng.range(1, 8), rng.range(1, 8)), id);
    wait_commit_resolved(id);
    wait_checked(dwells_before);
  endtask

  // Long core reset with register traffic, a commit held and a profile read refused
  task automatic long_core_reset();
    logic [31:0] value;
    logic [31:0] status;
    bit          error;
    int          waits;
    int          id;
    pac_set_t    set;
    feed_on = 1'b0;
    assert_resets(1'b1, 1'b0);
    #300.0;
    status_read(status);
    checks_run++;
    if (status[9] || status[10] || status[4:0] != 0 || status[21:16] != 0)
      fail($sformatf("STATUS 0x%08h in a core reset: CORE_READY, CORE_CONFIGURED, FIRST_SEQ or a flag not cleared",
                     status));
    apb_read(ADDR_PROFILE + 12'(4 * rng.below(CELLS)), value, error, waits);
    checks_run++;
    if (!error || value !== 32'h0 || waits != 0)
      fail($sformatf("profile read in core reset: PSLVERR %0d, data 0x%08h, %0d wait states", error, value, waits));
    set = make_set(4'b1110, 16, 8'h44, 2, 1, 8, 7, 6, 5);
    stage_set(set);
    reg_expect(ADDR_CFAR, cfar_register(set), "CFAR written in core reset");
    commit_staged(id);
    #300.0;
    quiet_stream();
    release_core();
    restart_after_core_reset(DATA_PLANTED);
    feed(DATA_PLANTED);
    wait_dwells_started(1);
    wait_checked(1);
    wait_commit_resolved(id);
  endtask

  // Resets that meet a profile read
  task automatic resets_during_profile_reads();
    int          id;
    logic [31:0] value;
    bit          error;
    int          waits;
    int          slice;
    int          cell_index;
    longint      expected_value;

    stop_at_dwell_end(DATA_PLANTED);
    wait_all_checked();
    for (int k = 0; k < 4; k++) begin
      slice          = rng.below(SLICES);
      cell_index     = rng.below(CELLS);
      expected_value = sb.profile_cell[slice][cell_index];
      select_profile(slice);
      fork
        apb_read(ADDR_PROFILE + 12'(4 * cell_index), value, error, waits);
        begin
          #(11.0 + 4.3 * k);
          assert_resets(1'b1, 1'b0);
        end
      join
      note($sformatf("read of slice %0d cell %0d (holding %0d) met a core reset: PSLVERR %0d, data %0d",
                     slice, cell_index, expected_value, error, value));
      checks_run++;
      if (error && value !== 32'h0)
        fail($sformatf("profile read ended by a core reset with PSLVERR and data 0x%08h", value));
      if (!error && sb.profile_known[slice] && value !== {9'd0, expected_value[22:0]})
        fail($sformatf("read of slice %0d cell %0d met a core reset %0.1f ns after its call and returned %0d, the cell holds %0d",
                       slice, cell_index, 11.0 + 4.3 * k, value, expected_value));
      hold_minimum();
      release_core();
      wait_core_configured();

      // another cell, so that a late answer to the cut read shows
      cell_index     = (cell_index + 1 + rng.below(CELLS - 1)) % CELLS;
      expected_value = sb.profile_cell[slice][cell_index];
      read_cell(slice, cell_index, value, error);
      note($sformatf("read of slice %0d cell %0d after the reset: PSLVERR %0d, data %0d", slice, cell_index, error, value));
      checks_run++;
      if (sb.profile_known[slice] && (error || value !== {9'd0, expected_value[22:0]}))
        fail($sformatf("cell %0d of slice %0d reads %0d (PSLVERR %0d) after a core reset cut a read, last dump left %0d",
                       cell_index, slice, value, error, expected_value));
    end

    for (int k = 0; k < 1; k++) begin
      slice      = rng.below(SLICES);
      cell_index = rng.below(CELLS);
      select_profile(slice);
      fork
        apb_read(ADDR_PROFILE + 12'(4 * cell_index), value, error, waits);
        begin
          #(12.0 + 5.1 * k);
          assert_resets(1'b0, 1'b1);
        end
      join
      hold_minimum();
      apb_take();
      release_apb();
      apb_give();
      #50.0;
      cell_index = (cell_index + 1 + rng.below(CELLS - 1)) % CELLS;
      read_cell(slice, cell_index, value, error);
      checks_run++;
      if (sb.profile_known[slice] && (error || value !== {9'd0, sb.profile_cell[slice][cell_index][22:0]}))
        fail($sformatf("cell %0d of slice %0d reads %0d (PSLVERR %0d) after an APB reset cut a read, model %0d",
                       cell_index, slice, value, error, sb.profile_cell[slice][cell_index]));
    end

    // the APB reset dropped the committed set, so give one again
    apply_set(make_set(4'b1111, 16, 8'h40, 1, 1, 1, 2, 3, 4), id);
    #(TRANSFER_MAX_NS + 50.0);
    push_strobe(DATA_PLANTED);
    feed(DATA_PLANTED);
  endtask

  task automatic test_resets();
    pac_set_t set;
    int       id;

    watchdog_ns = 80000.0;
    power_on();
    set = make_set(4'b1111, 16, 8'h40, 1, 1, 1, 2, 3, 4);
    start_stream(set, id);
    plant(set);
    push_strobe(DATA_PLANTED);
    feed(DATA_PLANTED);
    wait_dwells_started(2);

    core_reset_in_traffic(1'b0);

    // first dwell after the reset, drained under the next dwell's updates
    pause_dwell();
    wait_all_checked();
    check_lanes(sb.dwell_at(sb.epoch, 0), 0, 1);
    feed(DATA_PLANTED);

    apb_reset_in_traffic();
    core_reset_in_traffic(1'b1);
    long_core_reset();
    resets_during_profile_reads();
    stop_at_dwell_end(DATA_PLANTED);
    wait_all_checked();
    check_profiles(8);
  endtask

  // ======================================================================
  // Resets in each cycle of a configuration transfer
  // ======================================================================

  task automatic test_transfer();
    pac_set_t sets[2];
    int       id;
    realtime  offset;

    watchdog_ns = 90000.0;
    power_on();
    sets[0] = make_set(4'b1011, 16, 8'h40, 1, 1, 1, 2, 3, 4);
    sets[1] = make_set(4'b0111, 16, 8'h28, 2, 2, 5, 6, 7, 8);
    apply_set(sets[0], id);

    // core reset at each offset from the commit; results resume with no write
    for (int k = 0; k < 6; k++) begin
      offset = -3.0 + 7.3 * k + 0.1 * rng.below(40);
      stage_set(sets[(k + 1) % 2]);
      apb_take();
      if (offset < 0.0) begin
        fork
          commit_locked(id);
          begin
            #(20.0 + offset);
            assert_resets(1'b1, 1'b0);
          end
        join
      end else begin
        commit_locked(id);
        #(offset);
        assert_resets(1'b1, 1'b0);
      end
      apb_give();
      hold_minimum();
      release_core();
      restart_after_core_reset(DATA_PLANTED);
      push_beats(16 * CHIPS, DATA_PLANTED);
      wait_stream_done();
      wait_checked(1);
      wait_commit_resolved(id);
    end

    // APB reset at each offset from the commit; a new commit still goes through
    for (int k = 0; k < 2; k++) begin
      offset = 1.0 + 16.0 * k + 0.1 * rng.below(150);
      stage_set(sets[k % 2]);
      apb_take();
      commit_locked(id);
      #(offset);
      assert_resets(1'b0, 1'b1);
      hold_minimum();
      release_apb();
      apb_give();
      apply_set(sets[(k + 1) % 2], id);
      #(TRANSFER_MAX_NS + 50.0);
      push_beats(16 * CHIPS, DATA_PLANTED);
      wait_stream_done();
      wait_all_checked();
      wait_commit_resolved(id);
    end
    check_profiles(8, 1);
  endtask

  // ======================================================================
  // Dispatcher
  // ======================================================================

  task automatic finish_run();
    wait_all_checked();
    sb.final_check($realtime);
    if (checks_run == 0 && sb.results_seen == 0)
      fail("the run checked nothing");
    note($sformatf("%0d results checked (%0d with OVERRUN, %0d discarded), %0d other checks, %0d errors",
                   sb.results_seen, sb.overrun_marks, sb.discarded, checks_run, sb.errors));
    if (sb.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    rst_n   = 1'b0;
    presetn = 1'b0;
    wait (bench_ready);
    $timeformat(-9, 1, " ns", 12);
    #1.0;
    note($sformatf("test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns));
    fork
      begin
        #(1.0);
        while ($realtime < watchdog_ns)
          #(1000.0);
        fail($sformatf("watchdog: test %s still running at %0t", test_name, $realtime));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "config":   test_config();
      "boundary": test_boundary();
      "results":  test_results();
      "strobes":  test_strobes();
      "overflow": test_overflow();
      "limits":   test_limits();
      "resets":   test_resets();
      "transfer": test_transfer();
      "drops":    test_drops();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
