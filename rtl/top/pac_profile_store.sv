// ------------------------------------------------------------------------
// pac_profile_store.sv
// Dump writer and port arbiter of one profile macro
// ------------------------------------------------------------------------

module pac_profile_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        scan_en,

  // slice dump port
  input  logic        dump_valid,
  input  logic        dump_last,
  input  logic        dump_overflow,
  input  logic [6:0]  dump_phase,
  input  logic [45:0] dump_data,
  output logic        drain_done,
  output logic        drain_overflow,

  // CFAR reads
  input  logic        cfar_read,
  input  logic [7:0]  cfar_cell,
  output logic        cfar_valid,

  // profile window reads
  input  logic        window_read,
  input  logic [7:0]  window_cell,
  output logic        window_valid,

  output logic [22:0] read_data
);

  logic        word_clk;
  logic        word_valid;
  logic        word_second;
  logic        word_last;
  logic        word_overflow;
  logic [6:0]  word_phase;
  logic [45:0] word_data;

  logic        window_pending;
  logic [7:0]  window_address;

  logic        write_now;
  logic        cfar_now;
  logic        window_now;

  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_address;
  logic [22:0] port_data;
  logic        port_cfar;
  logic        port_window;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] macro_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        macro_cfar;
  logic        macro_window;

  // ----------------------------------------------------------------------
  // Dump word
  // ----------------------------------------------------------------------

  // The slice sends a word at most every second cycle, and the word is
  // held for its two half-chip writes.
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (dump_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_last     <= dump_last;
    word_overflow <= dump_overflow;
    word_phase    <= dump_phase;
    word_data     <= dump_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid  <= 1'b0;
      word_second <= 1'b0;
      drain_done  <= 1'b0;
    end else begin
      word_valid  <= dump_valid;
      word_second <= word_valid;
      drain_done  <= word_second && word_last;
    end
  end

  assign drain_overflow = word_overflow;

  // ----------------------------------------------------------------------
  // Port arbiter
  // ----------------------------------------------------------------------

  // A window read waits here for a cycle that the dump writes and the
  // CFAR reads leave free.
  always_ff @(posedge clk) begin
    if (!link_rst_n)
      window_pending <= 1'b0;
    else if (window_read)
      window_pending <= 1'b1;
    else if (window_now)
      window_pending <= 1'b0;
  end

  always_ff @(posedge clk)
    if (window_read)
      window_address <= window_cell;

  assign write_now  = word_valid || word_second;
  assign cfar_now   = cfar_read && !write_now;
  assign window_now = window_pending && !write_now && !cfar_read;

  // cell 2p + h
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write  <= 1'b0;
    end else begin
      port_enable <= write_now || cfar_read || window_pending;
      port_write  <= write_now;
    end
    if (write_now)
      port_address <= {word_phase, word_second};
    else if (cfar_read)
      port_address <= cfar_cell;
    else
      port_address <= window_address;
    port_data <= word_second ? word_data[45:23] : word_data[22:0];
  end

  profile_ram u_ram (
    .clk          (clk),
    .enable       (port_enable),
    .write_enable (port_write),
    .address      (port_address),
    .write_data   ({9'd0, port_data}),
    .read_data    (macro_data)
  );

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_cfar  <= 1'b0;
      macro_cfar <= 1'b0;
      cfar_valid <= 1'b0;
    end else begin
      port_cfar  <= cfar_now;
      macro_cfar <= port_cfar;
      cfar_valid <= macro_cfar;
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      port_window  <= 1'b0;
      macro_window <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      port_window  <= window_now;
      macro_window <= port_window;
      window_valid <= macro_window;
    end
  end

  always_ff @(posedge clk)
    if (macro_cfar || macro_window)
      read_data <= macro_data[22:0];

endmodule
