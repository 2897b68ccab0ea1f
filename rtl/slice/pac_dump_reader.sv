// ------------------------------------------------------------------------
// pac_dump_reader.sv
// Drain of the finished dwell onto the dump port
// ------------------------------------------------------------------------

module pac_dump_reader #(
  parameter  int BANKS       = 10,
  localparam int WORDS       = (124 + BANKS - 1) / BANKS,
  localparam int INDEX_WIDTH = $clog2(WORDS + 1),
  localparam int BANK_WIDTH  = $clog2(BANKS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // last beat of an enabled dwell, leaving the target register
  input  logic                    drain_request,
  input  logic                    request_buffer,
  input  logic [1:0]              dwell_overflow,

  // banks
  input  logic [BANKS-1:0]        queue_empty,
  input  logic [BANKS-1:0]        lane_old_busy,
  input  logic [BANKS-1:0][45:0]  lane_dump_word,
  output logic                    drain_active,
  output logic                    drain_buffer,
  output logic [BANKS-1:0]        dump_read,
  output logic [BANKS-1:0][4:0]   dump_address,
  output logic [BANKS-1:0]        bank_started,

  // dump port
  output logic                    dump_valid,
  output logic                    dump_last,
  output logic                    dump_overflow,
  output logic [6:0]              dump_phase,
  output logic [45:0]             dump_data
);

  function automatic int bank_words(input int bank);
    return (124 - bank + BANKS - 1) / BANKS;
  endfunction

  logic [BANKS-1:0][INDEX_WIDTH-1:0] word_index;
  logic [6:0]                        issued;
  logic                              spacing;
  logic [BANKS-1:0]                  eligible;
  logic                              issue;
  logic [BANK_WIDTH-1:0]             issue_bank;
  logic [INDEX_WIDTH-1:0]            issue_word;
  logic                              issue_last;

  logic                              d1_valid;
  logic [BANK_WIDTH-1:0]             d1_bank;
  logic [INDEX_WIDTH-1:0]            d1_word;
  logic                              d1_last;
  logic                              d1_overflow;
  logic [6:0]                        d1_index;
  logic [1:0]                        d1_residue;
  logic [4:0]                        d1_position;

  logic                              d2_valid;
  logic [BANKS-1:0]                  d2_select;
  logic [6:0]                        d2_phase;
  logic                              d2_last;
  logic                              d2_overflow;
  logic [45:0]                       d2_word;
  logic                              output_clk;

  // ----------------------------------------------------------------------
  // Read issue
  // ----------------------------------------------------------------------

  // A bank is read only in a cycle without an update at its read port and
  // with no update of the drained dwell left in its lane. Reads are two
  // cycles apart, which spaces the words on the dump port.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      eligible[b]     = drain_active && !spacing && queue_empty[b] && !lane_old_busy[b]
                     && int'(word_index[b]) != bank_words(b);
      dump_address[b] = 5'(int'(word_index[b]) + (drain_buffer ? WORDS : 0));
      bank_started[b] = drain_active && word_index[b] != '0;
    end
  end

  always_comb begin
    dump_read  = '0;
    issue_bank = '0;
    issue_word = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (eligible[b]) begin
        dump_read  = BANKS'(1) << b;
        issue_bank = BANK_WIDTH'(b);
        issue_word = word_index[b];
      end
    end
  end

  assign issue      = |eligible;
  assign issue_last = issued == 7'd123;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_buffer <= 1'b0;
      word_index   <= '0;
      issued       <= '0;
      spacing      <= 1'b0;
    end else if (drain_request) begin
      drain_active <= 1'b1;
      drain_buffer <= request_buffer;
      word_index   <= '0;
      issued       <= '0;
      spacing      <= 1'b0;
    end else begin
      spacing <= issue;
      if (issue) begin
        word_index[issue_bank] <= word_index[issue_bank] + 1'b1;
        issued                 <= issued + 1'b1;
        if (issue_last)
          drain_active <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Phase of the word
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      d1_valid <= 1'b0;
    else
      d1_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      d1_bank     <= issue_bank;
      d1_word     <= issue_word;
      d1_last     <= issue_last;
      d1_overflow <= dwell_overflow[drain_buffer];
    end
  end

  // i = word * BANKS + bank, r = i div 31, q = i mod 31, p = 4q + r
  assign d1_index = 7'(int'(d1_word) * BANKS + int'(d1_bank));

  always_comb begin
    if (d1_index >= 7'd93)
      d1_residue = 2'd3;
    else if (d1_index >= 7'd62)
      d1_residue = 2'd2;
    else if (d1_index >= 7'd31)
      d1_residue = 2'd1;
    else
      d1_residue = 2'd0;
  end

  assign d1_position = 5'(d1_index - 7'(31 * int'(d1_residue)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2_valid  <= 1'b0;
      d2_select <= '0;
    end else begin
      d2_valid  <= d1_valid;
      d2_select <= d1_valid ? BANKS'(1) << d1_bank : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (d1_valid) begin
      d2_phase    <= {d1_position, d1_residue};
      d2_last     <= d1_last;
      d2_overflow <= d1_overflow;
    end
  end

  // ----------------------------------------------------------------------
  // Dump port
  // ----------------------------------------------------------------------

  // The word waits in the add stage register of its lane
  always_comb begin
    d2_word = '0;
    for (int b = 0; b < BANKS; b++)
      if (d2_select[b])
        d2_word = d2_word | lane_dump_word[b];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_valid    <= 1'b0;
      dump_last     <= 1'b0;
      dump_overflow <= 1'b0;
    end else begin
      dump_valid    <= d2_valid;
      dump_last     <= d2_valid && d2_last;
      dump_overflow <= d2_valid && d2_last && d2_overflow;
    end
  end

  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (d2_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n)
      dump_phase <= '0;
    else
      dump_phase <= d2_phase;
    dump_data <= d2_word;
  end

endmodule
