// ------------------------------------------------------------------------
// pac_front_end.sv
// Sample register, energy bins and dwell framing
// ------------------------------------------------------------------------

module pac_front_end (
  input  logic        clk,
  input  logic        rst_n,

  // sample port
  input  logic        smp_valid,
  input  logic [23:0] smp_data,
  input  logic        sym_strobe,

  // core set
  input  logic        configured,
  input  logic [7:0]  dwell_length,

  // beats of the running dwell
  output logic        beat_valid,
  output logic        beat_first,
  output logic        beat_last,
  output logic [6:0]  beat_chip,
  output logic [23:0] beat_energy,
  output logic        realign
);

  localparam logic [6:0] LAST_CHIP = 7'd123;

  logic               sample_valid;
  logic [23:0]        sample_data;
  logic               sample_strobe;

  logic signed [5:0]  i0;
  logic signed [5:0]  q0;
  logic signed [5:0]  i1;
  logic signed [5:0]  q1;
  logic signed [11:0] i0_square;
  logic signed [11:0] q0_square;
  logic signed [11:0] i1_square;
  logic signed [11:0] q1_square;
  logic [11:0]        energy0;
  logic [11:0]        energy1;

  logic               aligned;
  logic [6:0]         aligned_count;
  logic               running;
  logic [6:0]         dwell_chip;
  logic [7:0]         symbols_left;

  logic               count_wraps;
  logic               aligned_zero;
  logic               dwell_starts;
  logic               symbol_wraps;
  logic [6:0]         next_dwell_chip;
  logic               dwell_ends;
  logic               strobe_realigns;

  // ----------------------------------------------------------------------
  // Sample register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= smp_valid;
    sample_data   <= smp_data;
    sample_strobe <= sym_strobe;
  end

  // ----------------------------------------------------------------------
  // Square and sum
  // ----------------------------------------------------------------------

  assign i0 = sample_data[5:0];
  assign q0 = sample_data[11:6];
  assign i1 = sample_data[17:12];
  assign q1 = sample_data[23:18];

  assign i0_square = i0 * i0;
  assign q0_square = q0 * q0;
  assign i1_square = i1 * i1;
  assign q1_square = q1 * q1;

  // each square is at most 1,024, so the sum fits 12 bits unsigned
  assign energy0 = 12'(i0_square) + 12'(q0_square);
  assign energy1 = 12'(i1_square) + 12'(q1_square);

  // ----------------------------------------------------------------------
  // Symbol alignment
  // ----------------------------------------------------------------------

  assign count_wraps  = aligned_count == LAST_CHIP;
  assign aligned_zero = sample_strobe || (aligned && count_wraps);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned       <= 1'b0;
      aligned_count <= 7'd0;
    end else if (sample_valid) begin
      aligned <= aligned || sample_strobe;
      if (sample_strobe || count_wraps)
        aligned_count <= 7'd0;
      else
        aligned_count <= aligned_count + 7'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Dwell framing
  // ----------------------------------------------------------------------

  assign dwell_starts    = !running && aligned_zero && configured;
  assign symbol_wraps    = dwell_chip == LAST_CHIP;
  assign next_dwell_chip = symbol_wraps ? 7'd0 : dwell_chip + 7'd1;
  assign dwell_ends      = running && dwell_chip == LAST_CHIP - 7'd1 && symbols_left == 8'd0;
  assign strobe_realigns = running && sample_strobe && !symbol_wraps;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      dwell_chip <= 7'd0;
    end else if (sample_valid) begin
      if (dwell_starts) begin
        running    <= 1'b1;
        dwell_chip <= 7'd0;
      end else if (running) begin
        running    <= !dwell_ends;
        dwell_chip <= next_dwell_chip;
      end
    end
  end

  // The length is loaded one cycle after the start, at the edge where the
  // rest of the set is taken, so that a set arriving in between cannot mix.
  // The beat in that cycle is at most chip 1, so no symbol ends before it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      symbols_left <= 8'd0;
    else if (beat_first)
      symbols_left <= dwell_length - 8'd1;
    else if (sample_valid && running && symbol_wraps)
      symbols_left <= symbols_left - 8'd1;
  end

  // ----------------------------------------------------------------------
  // Beat register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last  <= 1'b0;
      realign    <= 1'b0;
    end else begin
      beat_valid <= sample_valid && (running || dwell_starts);
      beat_first <= sample_valid && dwell_starts;
      beat_last  <= sample_valid && dwell_ends;
      realign    <= sample_valid && strobe_realigns;
    end
    beat_chip   <= dwell_starts ? 7'd0 : next_dwell_chip;
    beat_energy <= {energy1, energy0};
  end

endmodule
