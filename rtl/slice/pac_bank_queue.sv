// ------------------------------------------------------------------------
// pac_bank_queue.sv
// Update queue of one accumulate bank
// ------------------------------------------------------------------------

module pac_bank_queue #(
  parameter  int DEPTH         = 8,
  parameter  int SLOTS         = 4,
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1),
  localparam int PUSH_WIDTH    = $clog2(SLOTS + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // distributor, entries in order, never more than the free space
  input  logic [PUSH_WIDTH-1:0]  push_count,
  input  logic [SLOTS-1:0][4:0]  push_address,
  input  logic [23:0]            push_energy,
  output logic [COUNT_WIDTH-1:0] count,

  // head, popped in every cycle that it is valid
  output logic                   head_valid,
  output logic [4:0]             head_address,
  output logic [23:0]            head_energy
);

  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer, input int step);
    int next;
    next = int'(pointer) + step;
    if (next >= DEPTH)
      next = next - DEPTH;
    return POINTER_WIDTH'(next);
  endfunction

  logic [POINTER_WIDTH-1:0] head;
  logic [POINTER_WIDTH-1:0] tail;
  logic [4:0]               stored_address [DEPTH];
  logic [23:0]              stored_energy  [DEPTH];

  // ----------------------------------------------------------------------
  // Storage
  // ----------------------------------------------------------------------

  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    int         offset;
    logic       write;
    logic [4:0] next_address;
    logic       entry_clk;
    logic [4:0] address;
    logic [23:0] energy;

    always_comb begin
      offset = (e >= int'(tail)) ? e - int'(tail) : e + DEPTH - int'(tail);
      write  = offset < int'(push_count);
      next_address = '0;
      for (int k = 0; k < SLOTS; k++)
        if (offset == k)
          next_address = push_address[k];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address <= next_address;
      energy  <= push_energy;
    end

    assign stored_address[e] = address;
    assign stored_energy[e]  = energy;
  end

  // ----------------------------------------------------------------------
  // Pointers
  // ----------------------------------------------------------------------

  assign head_valid   = count != '0;
  assign head_address = stored_address[head];
  assign head_energy  = stored_energy[head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      head  <= advance(head, int'(head_valid));
      tail  <= advance(tail, int'(push_count));
      count <= count + COUNT_WIDTH'(push_count) - COUNT_WIDTH'(head_valid);
    end
  end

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

  queue_never_overfilled : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_armed)
    int'(count) + int'(push_count) - int'(head_valid) <= DEPTH
  );

endmodule
