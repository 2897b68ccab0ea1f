// ------------------------------------------------------------------------
// store_check.sv
// Formal harness of the 128x64 profile store
// ------------------------------------------------------------------------

module store_check (
  input logic        clk,
  input logic        rst_n,
  input logic        link_rst_n,
  input logic        dump_valid,
  input logic        dump_last,
  input logic        dump_overflow,
  input logic [6:0]  dump_phase,
  input logic [45:0] dump_data,
  input logic        cfar_read,
  input logic [7:0]  cfar_cell,
  input logic        window_read,
  input logic [7:0]  window_cell
);

  // ----------------------------------------------------------------------
  // Store
  // ----------------------------------------------------------------------

  logic        drain_done;
  logic        drain_overflow;
  logic        cfar_valid;
  logic        window_valid;
  logic [22:0] read_data;

  // scan_en low, the func mode of the specification (section 7.1)
  pac_profile_store u_store (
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

  // ----------------------------------------------------------------------
  // Cell under check
  // ----------------------------------------------------------------------

  // The proof script drives this wire from an anyconst.
  wire [7:0] target;

  logic        started = 1'b0;
  logic        dump_before = 1'b0;
  logic        writing = 1'b0;
  logic        written = 1'b0;
  logic [22:0] shadow;

  // A beat is written two edges after it is sampled, unless a core reset
  // comes between, which also clears the written flag.
  always_ff @(posedge clk) begin
    started     <= 1'b1;
    dump_before <= dump_valid;
    writing     <= dump_valid && rst_n;
    if (!rst_n) begin
      written <= 1'b0;
    end else if (dump_valid && dump_phase == target[7:1]) begin
      written <= 1'b1;
      shadow  <= target[0] ? dump_data[45:23] : dump_data[22:0];
    end
  end

  // ----------------------------------------------------------------------
  // Requests
  // ----------------------------------------------------------------------

  // A read returns the cell as the beats before its port cycle left it.
  // A CFAR read takes the port in its request cycle, and a window read in
  // the first cycle after its request with neither a write nor a CFAR
  // read.
  logic [2:0]       cfar_due = '0;
  logic [2:0]       cfar_mine = '0;
  logic [2:0][22:0] cfar_expected;

  always_ff @(posedge clk) begin
    cfar_due      <= {cfar_due[1:0] & {2{rst_n}}, cfar_read && rst_n};
    cfar_mine     <= {cfar_mine[1:0], cfar_read && cfar_cell == target && written};
    cfar_expected <= {cfar_expected[1:0], shadow};
  end

  logic        window_open = 1'b0;
  logic        window_waiting = 1'b0;
  logic        window_cell_mine;
  logic        window_grant;
  logic [2:0]  window_due = '0;
  logic        window_mine = 1'b0;
  logic [22:0] window_expected;

  assign window_grant = window_waiting && !writing && !cfar_read;

  // A link reset drops a waiting window read without an answer.
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      window_open    <= 1'b0;
      window_waiting <= 1'b0;
    end else if (window_read) begin
      window_open      <= 1'b1;
      window_waiting   <= 1'b1;
      window_cell_mine <= window_cell == target;
    end else begin
      if (window_grant)
        window_waiting <= 1'b0;
      if (window_valid)
        window_open <= 1'b0;
    end
    window_due <= {window_due[1:0] & {2{link_rst_n}}, window_grant && link_rst_n};
    if (window_grant) begin
      window_mine     <= window_cell_mine && written;
      window_expected <= shadow;
    end
  end

  // ----------------------------------------------------------------------
  // Assumptions
  // ----------------------------------------------------------------------

  always_comb begin
    // Rajkot-PAC specification, section 7.2: both resets are asserted
    // first. Either may be asserted again at any later cycle.
    reset_first: assume (started || (!rst_n && !link_rst_n));

    // pac_reset_ctrl: the link reset is the core reset and the APB reset
    // as the core sees it
    link_with_core: assume (rst_n || !link_rst_n);

    // Specification, section 4: a word at most every second cycle, with a
    // phase of 0 to 123
    dump_spacing: assume (!(dump_valid && dump_before));
    dump_range:   assume (!dump_valid || dump_phase < 7'd124);

    // Specification, section 5.3: the CFAR never meets a dump. The store
    // needs no CFAR read in the cycle after a beat that it sampled.
    cfar_apart: assume (!(cfar_read && writing));

    // Specification, section 5.1: cells 0 to 247
    cfar_range:   assume (!cfar_read || cfar_cell < 8'd248);
    window_range: assume (!window_read || window_cell < 8'd248);
    target_range: assume (target < 8'd248);

    // pac_profile_access: a window read only after the answer to the last
    // one, and not in the cycle of that answer
    window_single: assume (!(window_read && window_open));
  end

  // ----------------------------------------------------------------------
  // Properties
  // ----------------------------------------------------------------------

  always_comb begin
    if (started) begin
      cfar_answer:    assert (!cfar_due[2] || cfar_valid);
      cfar_request:   assert (!cfar_valid || cfar_due[2]);
      cfar_data:      assert (!(cfar_valid && cfar_mine[2]) || read_data == cfar_expected[2]);
      window_answer:  assert (!window_due[2] || window_valid);
      window_request: assert (!window_valid || window_due[2]);
      window_data:    assert (!(window_valid && window_mine) || read_data == window_expected);
    end
  end

  // ----------------------------------------------------------------------
  // Lemmas
  // ----------------------------------------------------------------------

  // Induction needs the state that a read can wait on for any number of
  // cycles: the waiting window read, its address and the target's word,
  // which a beat reaches through the word register.
  function automatic logic [22:0] half(input logic [45:0] word, input logic upper);
    return upper ? word[45:23] : word[22:0];
  endfunction

  logic        word_target;
  logic        port_target;
  logic [45:0] target_word;

  assign word_target = u_store.word_valid && u_store.word_phase == target[7:1];
  assign port_target = u_store.port_enable && u_store.port_write && u_store.port_address == target[7:1];
  assign target_word = word_target || port_target ? u_store.word_data
                                                  : u_store.u_ram.u_macro.mem[target[7:1]][45:0];

  always_comb begin
    if (started) begin
      window_held:  assert (!(window_waiting || window_due != 3'd0) || window_open);
      pending_held: assert (u_store.window_pending == window_waiting);
      address_held: assert (!window_waiting || window_cell_mine == (u_store.window_address == target));
      word_held:    assert (!written || half(target_word, target[0]) == shadow);
    end
  end

endmodule
