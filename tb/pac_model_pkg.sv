// ------------------------------------------------------------------------
// pac_model_pkg.sv
// Reference model and result scoreboard
// ------------------------------------------------------------------------

package pac_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ======================================================================
  // Sizes and register map
  // ======================================================================

  localparam int     CHIPS   = 124;
  localparam int     CELLS   = 248;
  localparam int     SLICES  = 4;
  localparam int     SEQ_MOD = 32;
  localparam longint SUM_MAX = (64'd1 << 23) - 1;

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_ENABLE  = 12'h004;
  localparam logic [11:0] ADDR_DWELL   = 12'h008;
  localparam logic [11:0] ADDR_CFAR    = 12'h00C;
  localparam logic [11:0] ADDR_MASK0   = 12'h010;
  localparam logic [11:0] ADDR_COMMIT  = 12'h020;
  localparam logic [11:0] ADDR_STATUS  = 12'h024;
  localparam logic [11:0] ADDR_CLEAR   = 12'h028;
  localparam logic [11:0] ADDR_PROFSEL = 12'h02C;
  localparam logic [11:0] ADDR_PROFILE = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h5041_4301;

  // Standard length-31 codes 1 to 8 as pulse masks, bit k for position k
  localparam logic [30:0] CODE_MASK [8] = '{
    31'h167c6ea1, 31'h0c9f715a, 31'h54259f1b, 31'h5a8ef930,
    31'h10aec7cd, 31'h05a8ef93, 31'h66fa2561, 31'h17d9c352
  };

  // Phase-to-bank map of the slice: phase p = 4q + r is number 31r + q
  localparam int BANKS = 12;

  function automatic int phase_bank(int phase);
    return (31 * (phase % 4) + phase / 4) % BANKS;
  endfunction

  // Latest arrival of a committed set at the core, counted from the
  // COMMIT write. A dwell that starts inside this window may run either
  // set, and STATUS.FIRST_SEQ decides which.
  localparam realtime TRANSFER_MAX_NS = 400.0;

  // ======================================================================
  // Configuration set and result word
  // ======================================================================

  typedef struct packed {
    logic [3:0]       enable;
    logic [7:0]       symbols;
    logic [7:0]       scale;
    logic [1:0]       window;
    logic [1:0]       guard;
    logic [3:0][30:0] mask;
  } pac_set_t;

  function automatic logic [31:0] cfar_register(pac_set_t set);
    return {18'd0, set.guard, 2'd0, set.window, set.scale};
  endfunction

  function automatic logic [63:0] result_word(int slice, bit detect, bit overflow, bit overrun,
                                              int phase, longint peak, longint noise, int seq);
    logic [63:0] word;
    word          = '0;
    word[63:62]   = slice[1:0];
    word[61]      = detect;
    word[60]      = overflow;
    word[59]      = overrun;
    word[58:51]   = phase[7:0];
    word[50:28]   = peak[22:0];
    word[27:5]    = noise[22:0];
    word[4:0]     = seq[4:0];
    return word;
  endfunction

  function automatic string word_text(logic [63:0] word);
    return $sformatf("slice %0d detect %0d overflow %0d overrun %0d phase %0d peak %0d noise %0d seq %0d",
                     word[63:62], word[61], word[60], word[59], word[58:51], word[50:28],
                     word[27:5], word[4:0]);
  endfunction

  // ======================================================================
  // Front end
  // ======================================================================

  function automatic int bin_energy(logic [5:0] i, logic [5:0] q);
    int si;
    int sq;
    si = int'($signed(i));
    sq = int'($signed(q));
    return si * si + sq * sq;
  endfunction

  function automatic int beat_energy(logic [23:0] data, int half);
    if (half == 0)
      return bin_energy(data[5:0], data[11:6]);
    return bin_energy(data[17:12], data[23:18]);
  endfunction

  function automatic int window_cells(logic [1:0] code);
    case (code)
      2'd0:    return 4;
      2'd1:    return 8;
      default: return 16;
    endcase
  endfunction

  // ======================================================================
  // Pseudo-random source
  // ======================================================================

  // Own generator, so that a seed gives the same stimulus in every simulator
  class pac_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0)
        state = 64'd1;
      void'(next());
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // ======================================================================
  // Dwell record
  // ======================================================================

  class pac_dwell;
    int          epoch;
    int          index;
    int          seq;
    realtime     start_time;
    realtime     end_time;
    bit          ended;
    bit          checked;
    bit          reached;
    bit          loose;
    bit          fast;
    int          faults;
    int          beats;
    int          symbols;
    int          set_id;
    int          candidates[$];
    longint      chip_sum[CHIPS][2];
    bit          built;
    pac_set_t    set;
    longint      profile[SLICES][CELLS];
    longint      largest[SLICES];
    logic [63:0] expected[$];

    function new(int epoch_number, int dwell_index, realtime time_now, int symbols);
      epoch      = epoch_number;
      index      = dwell_index;
      seq        = dwell_index % SEQ_MOD;
      start_time = time_now;
      end_time   = 0.0;
      ended      = 0;
      checked    = 0;
      reached    = 0;
      loose      = 0;
      fast       = 0;
      faults     = 0;
      beats      = 0;
      this.symbols = symbols;
      set_id     = -1;
      built      = 0;
      set        = '0;
      for (int n = 0; n < CHIPS; n++) begin
        chip_sum[n][0] = 0;
        chip_sum[n][1] = 0;
      end
    endfunction

    function void add_beat(logic [23:0] data);
      int chip;
      chip = beats % CHIPS;
      chip_sum[chip][0] += longint'(beat_energy(data, 0));
      chip_sum[chip][1] += longint'(beat_energy(data, 1));
      beats++;
    endfunction

    function bit last_beat_done();
      return beats == symbols * CHIPS;
    endfunction

    // Phase p collects chip n when (n - p) mod 124 = 4k and mask bit k is set
    function void build_profile(int slice);
      longint sum;
      largest[slice] = 0;
      for (int p = 0; p < CHIPS; p++) begin
        for (int h = 0; h < 2; h++) begin
          sum = 0;
          for (int k = 0; k < 31; k++)
            if (set.mask[slice][k])
              sum += chip_sum[(p + 4 * k) % CHIPS][h];
          if (sum > SUM_MAX)
            sum = SUM_MAX;
          profile[slice][2 * p + h] = sum;
          if (sum > largest[slice])
            largest[slice] = sum;
        end
      end
    endfunction

    // CFAR over the cyclic profile, then the peak search
    function logic [63:0] search(int slice);
      int     width;
      int     guard;
      longint reference;
      longint noise;
      longint best_noise;
      longint best_all_noise;
      int     best;
      int     best_all;
      bit     detect;

      width          = window_cells(set.window);
      guard          = int'(set.guard);
      best           = -1;
      best_all       = 0;
      best_noise     = 0;
      best_all_noise = 0;
      for (int j = 0; j < CELLS; j++) begin
        reference = 0;
        for (int i = 1; i <= width; i++) begin
          reference += profile[slice][(j - guard - i + 2 * CELLS) % CELLS];
          reference += profile[slice][(j + guard + i) % CELLS];
        end
        noise = reference / (2 * width);
        if (16 * profile[slice][j] > longint'(set.scale) * noise)
          if (best < 0 || profile[slice][j] > profile[slice][best]) begin
            best       = j;
            best_noise = noise;
          end
        if (j == 0 || profile[slice][j] > profile[slice][best_all]) begin
          best_all       = j;
          best_all_noise = noise;
        end
      end
      detect = best >= 0;
      if (!detect) begin
        best       = best_all;
        best_noise = best_all_noise;
      end
      return result_word(slice, detect, 1'b0, 1'b0, best, profile[slice][best], best_noise, seq);
    endfunction

    function void build(pac_set_t resolved, int resolved_id);
      set    = resolved;
      set_id = resolved_id;
      expected.delete();
      for (int s = 0; s < SLICES; s++)
        if (set.enable[s]) begin
          build_profile(s);
          expected.push_back(search(s));
        end
      built = 1;
    endfunction

    function bit has_candidate(int id);
      foreach (candidates[i])
        if (candidates[i] == id)
          return 1;
      return 0;
    endfunction
  endclass

  // ======================================================================
  // Scoreboard
  // ======================================================================

  class pac_scoreboard;

    // reporting
    int          errors;
    int          error_limit;

    // committed sets, in commit order
    pac_set_t    sets[$];
    realtime     commit_time[$];
    int          commit_epoch[$];
    int          commit_first_seq[$];
    bit          commit_abandoned[$];

    // front-end tracker of the running epoch
    int          epoch;
    bit          live;
    realtime     live_time;
    bit          aligned;
    int          aligned_count;
    int          config_state;
    int          dwell_count;
    pac_dwell    current;
    bit          running;
    pac_dwell    dwells[$];
    int          realign_events;
    int          stray_strobes;
    bit          loose_beats;
    bit          fast_beats;

    // result checker
    int          check_index;
    int          check_slot;
    logic [63:0] observed[$];
    int          observed_epoch[$];
    realtime     wait_since;
    bit          discard_allowed;
    int          discarded;
    int          discard_events;
    int          results_seen;
    int          checked_words;
    int          first_discard_at;
    int          overrun_marks;
    int          overflow_marks;
    logic [63:0] port_log[$];

    // profile store as the last dump left it
    bit          profile_known[SLICES];
    longint      profile_cell[SLICES][CELLS];

    function new();
      errors          = 0;
      error_limit     = 25;
      epoch           = 0;
      live            = 0;
      live_time       = 0.0;
      aligned         = 0;
      aligned_count   = 0;
      config_state    = 0;
      dwell_count     = 0;
      current         = null;
      running         = 0;
      realign_events  = 0;
      stray_strobes   = 0;
      loose_beats     = 0;
      fast_beats      = 0;
      check_index     = 0;
      check_slot      = 0;
      wait_since      = -1.0;
      discard_allowed = 0;
      discarded       = 0;
      discard_events  = 0;
      results_seen    = 0;
      checked_words   = 0;
      first_discard_at = -1;
      overrun_marks   = 0;
      overflow_marks  = 0;
      for (int s = 0; s < SLICES; s++)
        profile_known[s] = 0;
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR %0t: %s", $realtime, message);
    endfunction

    // --------------------------------------------------------------------
    // Configuration
    // --------------------------------------------------------------------

    function int commit(pac_set_t set, realtime time_now);
      sets.push_back(set);
      commit_time.push_back(time_now);
      commit_epoch.push_back(epoch);
      commit_first_seq.push_back(-1);
      commit_abandoned.push_back(0);
      return sets.size() - 1;
    endfunction

    function int newest_commit();
      return sets.size() - 1;
    endfunction

    function bit commit_open(int id);
      return id >= 0 && commit_first_seq[id] < 0 && !commit_abandoned[id];
    endfunction

    // APB reset: the PENDING of every open commit is lost
    function void abandon_commits();
      foreach (commit_abandoned[i])
        if (commit_first_seq[i] < 0)
          commit_abandoned[i] = 1;
    endfunction

    // The bench has read CORE_CONFIGURED = 1 after the core left reset
    function void config_held();
      if (live)
        config_state = 2;
    endfunction

    // STATUS read with PENDING = 0 after commit id
    function void first_seq_seen(int id, int first_seq, realtime time_now);
      int       found;
      pac_dwell dwell;

      if (!commit_open(id))
        return;
      commit_first_seq[id] = first_seq;
      if (commit_epoch[id] != epoch) begin
        // core reset since the commit: the resent set runs from this epoch's first dwell on
        found = 0;
        foreach (dwells[i])
          if (dwells[i].epoch == commit_epoch[id] && dwells[i].start_time > commit_time[id])
            found = 1;
        if (found == 0 && first_seq != 0)
          fail($sformatf("STATUS.FIRST_SEQ %0d after a core reset, expected 0 (commit %0d)",
                         first_seq, id));
        return;
      end

      found = -1;
      foreach (dwells[i]) begin
        dwell = dwells[i];
        if (dwell.epoch != epoch || dwell.start_time <= commit_time[id])
          continue;
        if (found < 0 && dwell.seq == first_seq) begin
          found = i;
          if (!dwell.has_candidate(id))
            fail($sformatf("STATUS.FIRST_SEQ %0d names a dwell that cannot run commit %0d", first_seq, id));
          else
            resolve(dwell, id);
        end else if (found < 0) begin
          if (dwell.candidates.size() == 1 && dwell.candidates[0] == id)
            fail($sformatf("dwell %0d started %0.1f ns after commit %0d but STATUS.FIRST_SEQ is %0d",
                           dwell.seq, dwell.start_time - commit_time[id], id, first_seq));
          else
            foreach (dwell.candidates[c])
              if (dwell.candidates[c] != id) begin
                resolve(dwell, dwell.candidates[c]);
                break;
              end
        end
      end
      if (found < 0)
        fail($sformatf("STATUS shows PENDING 0 and FIRST_SEQ %0d, but no dwell with that number started after commit %0d",
                       first_seq, id));
    endfunction

    function void resolve(pac_dwell dwell, int id);
      if (dwell.set_id >= 0)
        return;
      dwell.set_id = id;
      dwell.set    = sets[id];
    endfunction

    // --------------------------------------------------------------------
    // Core reset and front end
    // --------------------------------------------------------------------

    function void core_reset();
      live    = 0;
      current = null;
      running = 0;
    endfunction

    // First beat cycle after the reset synchronizer lets go
    function void core_start(realtime time_now);
      bit unfinished;
      unfinished = 0;
      foreach (dwells[i])
        if (dwells[i].epoch == epoch && dwells[i].ended && !dwells[i].checked)
          unfinished = 1;
      if (unfinished)
        for (int s = 0; s < SLICES; s++)
          profile_known[s] = 0;
      epoch++;
      live          = 1;
      live_time     = time_now;
      aligned       = 0;
      aligned_count = 0;
      config_state  = 0;
      dwell_count   = 0;
      current       = null;
      running       = 0;
    endfunction

    // Sets that a dwell starting now can run
    function void pick_candidates(pac_dwell dwell, realtime time_now);
      int floor_id;
      int previous;
      floor_id = -1;
      for (int i = 0; i < sets.size(); i++)
        if (commit_time[i] < time_now - TRANSFER_MAX_NS)
          floor_id = i;
      previous = -1;
      if (dwells.size() > 0 && dwells[$].epoch == epoch && dwells[$].candidates.size() > 0)
        previous = dwells[$].candidates[0];
      if (previous > floor_id)
        floor_id = previous;
      if (floor_id >= 0)
        dwell.candidates.push_back(floor_id);
      for (int i = floor_id + 1; i < sets.size(); i++)
        if (commit_time[i] < time_now)
          dwell.candidates.push_back(i);
    endfunction

    function void beat(logic [23:0] data, bit strobe, realtime time_now);
      int next_count;
      if (!live)
        return;

      next_count = aligned ? (aligned_count + 1) % CHIPS : -1;
      if (strobe) begin
        if (running && (current.beats % CHIPS) != 0)
          realign_events++;
        else if (!running && next_count != 0)
          stray_strobes++;
        aligned       = 1;
        aligned_count = 0;
      end else if (aligned) begin
        aligned_count = next_count;
      end

      // the core cannot hold a set within 10 ns of leaving reset
      if (!running && aligned && aligned_count == 0) begin
        if (config_state == 2)
          start_dwell(time_now);
        else if (time_now > live_time + 10.0)
          fail("bench: an aligned beat arrived while it is unknown whether the core holds a set");
      end

      if (running) begin
        if (loose_beats)
          current.loose = 1;
        if (fast_beats)
          current.fast = 1;
        current.add_beat(data);
        if (current.last_beat_done()) begin
          current.ended    = 1;
          current.end_time = time_now;
          current          = null;
          running          = 0;
        end
      end
    endfunction

    function void start_dwell(realtime time_now);
      pac_dwell dwell;
      int       symbols;
      dwell = new(epoch, dwell_count, time_now, 16);
      pick_candidates(dwell, time_now);
      if (dwell.candidates.size() == 0) begin
        fail("bench: a dwell starts with no committed set");
        return;
      end
      if (dwell.candidates.size() > 2)
        fail("bench: more than two sets may reach one dwell");
      symbols = int'(sets[dwell.candidates[0]].symbols);
      foreach (dwell.candidates[i])
        if (int'(sets[dwell.candidates[i]].symbols) != symbols)
          fail("bench: the candidate sets of a dwell differ in length");
      dwell.symbols = symbols;
      if (dwell.candidates.size() == 1)
        resolve(dwell, dwell.candidates[0]);
      dwell_count++;
      dwells.push_back(dwell);
      current = dwell;
      running = 1;
    endfunction

    function int dwells_in_epoch();
      return dwell_count;
    endfunction

    function pac_dwell dwell_at(int epoch_number, int dwell_index);
      foreach (dwells[i])
        if (dwells[i].epoch == epoch_number && dwells[i].index == dwell_index)
          return dwells[i];
      return null;
    endfunction

    function bit has_dwell(int epoch_number, int dwell_index);
      foreach (dwells[i])
        if (dwells[i].epoch == epoch_number && dwells[i].index == dwell_index)
          return 1;
      return 0;
    endfunction

    function bit dwell_running();
      return running;
    endfunction

    // Beats still to come before the running dwell ends, 0 when none runs
    function int beats_left();
      if (!running)
        return 0;
      return current.symbols * CHIPS - current.beats;
    endfunction

    // --------------------------------------------------------------------
    // Result checker
    // --------------------------------------------------------------------

    function void observe(logic [63:0] word, realtime time_now);
      observed.push_back(word);
      observed_epoch.push_back(epoch);
      port_log.push_back(word);
      results_seen++;
      if (word[59])
        overrun_marks++;
      if (word[60])
        overflow_marks++;
    endfunction

    function bit loose_match(pac_dwell dwell, logic [63:0] expect_word, logic [63:0] word);
      int slice;
      slice = int'(expect_word[63:62]);
      return word[63:62] == expect_word[63:62] && word[60] == 1'b1 && word[4:0] == expect_word[4:0]
             && longint'(word[50:28]) <= dwell.largest[slice];
    endfunction

    // Beats one cycle apart may fill a queue, and only the OVERFLOW bit
    // tells whether an update was dropped
    function bit word_match(pac_dwell dwell, logic [63:0] expect_word, logic [63:0] word);
      if (dwell.fast && word[60] && word[63:62] == expect_word[63:62]) begin
        dwell.loose = 1;
        for (int s = 0; s < SLICES; s++)
          profile_known[s] = 0;
      end
      if (dwell.loose)
        return loose_match(dwell, expect_word, word);
      return {word[63:60], word[58:0]} == {expect_word[63:60], expect_word[58:0]};
    endfunction

    // The first result of a dwell proves its dumps complete
    function void dwell_reached(pac_dwell dwell);
      if (dwell.reached || !dwell.built)
        return;
      dwell.reached = 1;
      for (int s = 0; s < SLICES; s++)
        if (dwell.set.enable[s]) begin
          profile_known[s] = !dwell.loose;
          for (int j = 0; j < CELLS; j++)
            profile_cell[s][j] = dwell.profile[s][j];
        end
    endfunction

    // Expected word at (index, slot) of the result stream, 0 when not ready
    function int expectation(int index, int slot, output pac_dwell dwell, output logic [63:0] word);
      dwell = null;
      word  = '0;
      if (index >= dwells.size())
        return 0;
      dwell = dwells[index];
      if (!dwell.ended)
        return 0;
      if (dwell.set_id < 0)
        return -1;
      if (!dwell.built)
        dwell.build(sets[dwell.set_id], dwell.set_id);
      if (slot >= dwell.expected.size())
        return 2;
      word = dwell.expected[slot];
      return 1;
    endfunction

    // Step over dwells whose results are all accounted for
    function void settle(int word_epoch);
      pac_dwell    dwell;
      logic [63:0] word;
      int          state;
      forever begin
        if (check_index >= dwells.size())
          return;
        if (dwells[check_index].epoch < word_epoch) begin
          dwells[check_index].checked = 1;
          check_index++;
          check_slot = 0;
          continue;
        end
        state = expectation(check_index, check_slot, dwell, word);
        if (state != 2)
          return;
        dwell_reached(dwell);
        dwell.checked = 1;
        check_index++;
        check_slot = 0;
      end
    endfunction

    // Checks the oldest observed word; 0 while its expectation is not ready
    function bit check_one(realtime time_now);
      logic [63:0] word;
      logic [63:0] expect_word;
      pac_dwell    dwell;
      int          state;
      int          index;
      int          slot;
      int          skipped;
      bit          matched;

      word = observed[0];
      settle(observed_epoch[0]);
      state = expectation(check_index, check_slot, dwell, expect_word);
      if (state == -1) begin
        if (wait_since < 0)
          wait_since = time_now;
        if (time_now - wait_since > 20000.0) begin
          fail($sformatf("dwell %0d: the running set was never resolved (STATUS.PENDING stayed set)",
                         dwells[check_index].seq));
          wait_since = -1.0;
          dwells[check_index].set_id = dwells[check_index].candidates[0];
        end
        return 0;
      end
      wait_since = -1.0;

      if (state == 0 || check_index >= dwells.size() || dwells[check_index].epoch != observed_epoch[0]) begin
        fail($sformatf("result with no finished dwell to report: %s", word_text(word)));
        void'(observed.pop_front());
        void'(observed_epoch.pop_front());
        return 1;
      end

      matched = word_match(dwell, expect_word, word);
      skipped = 0;
      if (!matched && discard_allowed) begin
        index = check_index;
        slot  = check_slot + 1;
        forever begin
          state = expectation(index, slot, dwell, expect_word);
          if (state == 2) begin
            index++;
            slot = 0;
            continue;
          end
          if (state != 1 || dwell.epoch != observed_epoch[0])
            break;
          skipped++;
          if (word_match(dwell, expect_word, word)) begin
            matched = 1;
            break;
          end
          slot++;
        end
        if (matched) begin
          if (discard_events == 0)
            first_discard_at = checked_words;
          discarded += skipped;
          discard_events++;
          while (check_index != index) begin
            dwell_reached(dwells[check_index]);
            dwells[check_index].checked = 1;
            check_index++;
          end
          check_slot = slot;
          void'(expectation(check_index, check_slot, dwell, expect_word));
        end else begin
          skipped = 0;
          void'(expectation(check_index, check_slot, dwell, expect_word));
        end
      end

      if (!matched || word[59] != (skipped > 0) || skipped > 0)
        dwell.faults++;
      if (!matched) begin
        fail($sformatf("result mismatch in dwell %0d (epoch %0d)\n    expected %s\n    observed %s",
                       dwell.seq, dwell.epoch, word_text(expect_word), word_text(word)));
      end else if (word[59] != (skipped > 0)) begin
        fail($sformatf("OVERRUN bit %0d after %0d discarded results: %s", word[59], skipped, word_text(word)));
      end

      dwell_reached(dwell);
      check_slot++;
      checked_words++;
      void'(observed.pop_front());
      void'(observed_epoch.pop_front());
      settle(epoch);
      return 1;
    endfunction

    function void process(realtime time_now);
      while (observed.size() > 0)
        if (!check_one(time_now))
          return;
      settle(epoch);
    endfunction

    // True when every result of the epoch's first count dwells is accounted for
    function bit dwells_checked(int epoch_number, int count);
      int done;
      done = 0;
      foreach (dwells[i])
        if (dwells[i].epoch == epoch_number && dwells[i].index < count && dwells[i].checked)
          done++;
      return done == count;
    endfunction

    function bit all_checked();
      foreach (dwells[i])
        if (dwells[i].epoch == epoch && dwells[i].ended && !dwells[i].checked)
          return 0;
      return observed.size() == 0;
    endfunction

    function void final_check(realtime time_now);
      if (observed.size() > 0)
        fail($sformatf("%0d results left unchecked", observed.size()));
      foreach (dwells[i])
        if (dwells[i].epoch == epoch && dwells[i].ended && !dwells[i].checked)
          if (time_now - dwells[i].end_time > 8000.0)
            fail($sformatf("dwell %0d ended at %0t but not all of its results came out",
                           dwells[i].seq, dwells[i].end_time));
    endfunction
  endclass

endpackage
