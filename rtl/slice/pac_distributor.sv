// ------------------------------------------------------------------------
// pac_distributor.sv
// Target entries into the bank queues, overflow flags
// ------------------------------------------------------------------------

module pac_distributor #(
  parameter  int BANKS       = 10,
  parameter  int DEPTH       = 8,
  localparam int SLOTS       = (31 + BANKS - 1) / BANKS,
  localparam int WORDS       = (124 + BANKS - 1) / BANKS,
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1),
  localparam int PUSH_WIDTH  = $clog2(SLOTS + 1)
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // target register
  input  logic                                 tg_valid,
  input  logic                                 tg_start,
  input  logic                                 tg_buffer,
  input  logic [1:0]                           tg_residue,
  input  logic [BANKS-1:0][SLOTS-1:0]          tg_slot,
  input  logic [BANKS-1:0][SLOTS-1:0]          tg_low,

  // queues
  input  logic [BANKS-1:0][COUNT_WIDTH-1:0]    queue_count,
  output logic [BANKS-1:0][PUSH_WIDTH-1:0]     push_count,
  output logic [BANKS-1:0][SLOTS-1:0][4:0]     push_address,

  // overflow, one flag for each buffer's dwell
  output logic [1:0]                           dwell_overflow,
  output logic                                 sts_overflow
);

  function automatic int first_phase(input int residue, input int bank);
    return ((bank - 31 * residue) % BANKS + BANKS) % BANKS;
  endfunction

  function automatic int first_word(input int residue, input int bank);
    return (31 * residue + first_phase(residue, bank)) / BANKS;
  endfunction

  logic [BANKS-1:0][SLOTS-1:0][4:0] slot_address;
  logic [BANKS-1:0][SLOTS-1:0]      slot_valid;
  logic [BANKS-1:0]                 drop;
  logic                             any_drop;

  // ----------------------------------------------------------------------
  // Slot addresses
  // ----------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < SLOTS; j++) begin
        slot_address[b][j] = '0;
        for (int r = 0; r < 4; r++)
          if (tg_residue == 2'(r))
            slot_address[b][j] = 5'(first_word(r, b) + j + (tg_buffer ? WORDS : 0));
        slot_valid[b][j] = tg_valid && tg_slot[b][j];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Packing
  // ----------------------------------------------------------------------

  // Entries of a beat go in ascending code position k, which is the low
  // slots from the highest down, then the others from the highest down.
  // A full queue thus drops the updates of the highest k first. The head
  // leaves in the same cycle, so a full queue still takes one entry.
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic [SLOTS-1:0][SLOTS-1:0] ahead;
    int rank [SLOTS];
    int wanted;
    int free;

    always_comb begin
      for (int j = 0; j < SLOTS; j++) begin
        for (int i = 0; i < SLOTS; i++) begin
          if (tg_low[b][i] != tg_low[b][j])
            ahead[j][i] = tg_low[b][i];
          else
            ahead[j][i] = i > j;
        end
      end

      wanted = 0;
      for (int j = 0; j < SLOTS; j++) begin
        rank[j] = 0;
        for (int i = 0; i < SLOTS; i++)
          rank[j] = rank[j] + int'(slot_valid[b][i] && ahead[j][i]);
        wanted = wanted + int'(slot_valid[b][j]);
      end

      free = DEPTH - int'(queue_count[b]) + int'(queue_count[b] != '0);

      for (int k = 0; k < SLOTS; k++) begin
        push_address[b][k] = '0;
        for (int j = 0; j < SLOTS; j++)
          if (slot_valid[b][j] && rank[j] == k)
            push_address[b][k] = slot_address[b][j];
      end

      push_count[b] = PUSH_WIDTH'((wanted < free) ? wanted : free);
      drop[b]       = wanted > free;
    end
  end

  // ----------------------------------------------------------------------
  // Overflow flags
  // ----------------------------------------------------------------------

  assign any_drop = |drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dwell_overflow <= '0;
      sts_overflow   <= 1'b0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (tg_valid && tg_buffer == buffer[0] && any_drop)
          dwell_overflow[buffer] <= 1'b1;
        else if (tg_valid && tg_buffer == buffer[0] && tg_start)
          dwell_overflow[buffer] <= 1'b0;
      end
      if (any_drop)
        sts_overflow <= 1'b1;
    end
  end

endmodule
