// ------------------------------------------------------------------------
// pac_acc_lane.sv
// Read-modify-write accumulate lane of one bank
// ------------------------------------------------------------------------

module pac_acc_lane #(
  parameter int WORDS = 13
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // queue head, taken in every cycle that it is valid
  input  logic        head_valid,
  input  logic [4:0]  head_address,
  input  logic [23:0] head_energy,

  // dwell start
  input  logic        clear_valid,
  input  logic        clear_buffer,

  // drain
  input  logic        drain_buffer,
  input  logic        dump_read,
  input  logic [4:0]  dump_address,
  output logic        old_busy,
  output logic [45:0] dump_word,

  // write port
  output logic        write_enable,
  output logic [4:0]  write_address
);

  localparam int VALID_WORDS = 2 * WORDS;

  function automatic logic [22:0] saturating_add(input logic [22:0] sum, input logic [11:0] energy);
    logic [23:0] total;
    total = {1'b0, sum} + {12'd0, energy};
    return total[23] ? {23{1'b1}} : total[22:0];
  endfunction

  function automatic logic in_upper_buffer(input logic [4:0] address);
    return address >= 5'(WORDS);
  endfunction

  logic                   issue;
  logic [4:0]             read_address;
  logic [45:0]            read_data;
  logic [VALID_WORDS-1:0] word_valid;
  logic [31:0]            word_valid_map;
  logic                   read_fresh;
  logic                   forward_write;
  logic                   forward_written;

  logic                   s_update;
  logic                   s_dump;
  logic [4:0]             s_address;
  logic [23:0]            s_energy;
  logic                   s_fresh;
  logic                   s_forward_write;
  logic                   s_forward_written;
  logic [45:0]            select_base;
  logic                   select_bypass;

  logic                   a_update;
  logic [4:0]             a_address;
  logic [23:0]            a_energy;
  logic [45:0]            a_base;
  logic                   a_bypass;
  logic [45:0]            add_operand;
  logic [45:0]            add_sum;

  logic                   w_update;
  logic [4:0]             w_address;
  logic [45:0]            w_sum;
  logic [45:0]            written_sum;

  logic                   select_clk;
  logic                   add_clk;
  logic                   write_clk;
  logic                   written_clk;

  // ----------------------------------------------------------------------
  // Read stage
  // ----------------------------------------------------------------------

  assign issue        = head_valid | dump_read;
  assign read_address = head_valid ? head_address : dump_address;

  // Updates own the read port, so the drain reads only with an empty queue
  acc_ram u_ram (
    .clk           (clk),
    .read_enable   (issue),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (w_update),
    .write_address (w_address),
    .write_data    (w_sum)
  );

  // The valid bit is set when an update issues, so a later update of the
  // same word takes the forwarded sum of the first one.
  assign word_valid_map = 32'(word_valid);
  assign read_fresh     = !word_valid_map[read_address];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else begin
      for (int w = 0; w < VALID_WORDS; w++) begin
        if (clear_valid && ((w >= WORDS) == clear_buffer))
          word_valid[w] <= 1'b0;
        else if (head_valid && head_address == 5'(w))
          word_valid[w] <= 1'b1;
      end
    end
  end

  // Compares for the select stage, made one cycle early
  assign forward_write   = head_valid && a_update && head_address == a_address;
  assign forward_written = head_valid && w_update && head_address == w_address;

  clock_gate u_gate_select (
    .clk         (clk),
    .enable      (issue | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_update <= 1'b0;
      s_dump   <= 1'b0;
    end else begin
      s_update <= head_valid;
      s_dump   <= dump_read && !head_valid;
    end
  end

  always_ff @(posedge select_clk) begin
    s_address         <= read_address;
    s_energy          <= head_energy;
    s_fresh           <= read_fresh;
    s_forward_write   <= forward_write;
    s_forward_written <= forward_written;
  end

  // ----------------------------------------------------------------------
  // Select stage
  // ----------------------------------------------------------------------

  // The sum in the write stage is newer than the one written at the edge
  // that sampled the read address, and both are newer than the macro.
  always_comb begin
    if (s_forward_write)
      select_base = w_sum;
    else if (s_forward_written)
      select_base = written_sum;
    else if (s_fresh)
      select_base = '0;
    else
      select_base = read_data;
  end

  // The update one stage ahead is still adding, so its sum is bypassed later
  assign select_bypass = s_update && a_update && s_address == a_address;

  clock_gate u_gate_add (
    .clk         (clk),
    .enable      (s_update | s_dump | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      a_update <= 1'b0;
    else
      a_update <= s_update;
  end

  always_ff @(posedge add_clk) begin
    a_address <= s_address;
    a_energy  <= s_energy;
    a_base    <= select_base;
    a_bypass  <= select_bypass;
  end

  // ----------------------------------------------------------------------
  // Add stage
  // ----------------------------------------------------------------------

  assign add_operand   = a_bypass ? w_sum : a_base;
  assign add_sum[22:0]  = saturating_add(add_operand[22:0], a_energy[11:0]);
  assign add_sum[45:23] = saturating_add(add_operand[45:23], a_energy[23:12]);

  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (a_update | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      w_update <= 1'b0;
    else
      w_update <= a_update;
  end

  always_ff @(posedge write_clk) begin
    w_address <= a_address;
    w_sum     <= add_sum;
  end

  // ----------------------------------------------------------------------
  // Write stage
  // ----------------------------------------------------------------------

  // Copy of the sum written at the last edge, for the read that edge sampled
  clock_gate u_gate_written (
    .clk         (clk),
    .enable      (w_update | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_sum <= w_sum;
  end

  assign write_enable  = w_update;
  assign write_address = w_address;

  // ----------------------------------------------------------------------
  // Drain
  // ----------------------------------------------------------------------

  assign old_busy = (s_update && in_upper_buffer(s_address) == drain_buffer)
                 || (a_update && in_upper_buffer(a_address) == drain_buffer)
                 || (w_update && in_upper_buffer(w_address) == drain_buffer);

  assign dump_word = a_base;

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  // Checks start one edge after the first reset, so a random power-up
  // state cannot fire them
  logic reset_seen;
  logic checks_armed;

  initial begin
    reset_seen   = 1'b0;
    checks_armed = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    checks_armed <= reset_seen;
  end

  // A dump read never meets an update of the drained dwell
  dump_read_after_updates : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_armed)
    dump_read |-> !head_valid && !old_busy
  );

  // The first update of a word in a dwell has nothing to forward
  fresh_update_alone : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_armed)
    s_update && s_fresh |-> !s_forward_write && !s_forward_written
  );

endmodule
