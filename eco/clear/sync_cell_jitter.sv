// ------------------------------------------------------------------------
// sync_cell_jitter.sv
// Synchronizer model that may resolve one edge late
// ------------------------------------------------------------------------

module sync_cell #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic        stage1;
  logic        stage2;
  logic        pending;
  bit          late;
  int unsigned state;

  // Seed, mixed with the instance name so that every cell draws its own
  // stream. The stream runs on across resets.
  initial begin
    string       name;
    int unsigned seed;

    seed = 1;
    void'($value$plusargs("sync_seed=%d", seed));
    name  = $sformatf("%m");
    state = 32'h811c_9dc5;
    for (int i = 0; i < name.len(); i++)
      state = (state ^ name[i]) * 32'h0100_0193;
    state = state ^ (seed * 32'h9e37_79b9);
    if (state == 0)
      state = 1;
    repeat (8)
      void'(draw());
  end

  // xorshift32, whose top bit makes a change late one time in two
  function automatic bit draw();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[31];
  endfunction

  // A change that resolves late leaves stage1 at its old value for one
  // edge and takes the sampled value at the next, whatever d is then, so
  // that no value is skipped. A further change on that next edge is then
  // one edge late too.
  always @(posedge clk) begin
    if (!rst_n) begin
      stage1  <= RESET_VALUE;
      stage2  <= RESET_VALUE;
      pending <= RESET_VALUE;
      late    <= 1'b0;
    end else begin
      pending <= d;
      if (late) begin
        stage1 <= pending;
        late   <= (d ^ pending) === 1'b1;
      end else if ((d ^ stage1) === 1'b1 && draw()) begin
        late <= 1'b1;
      end else begin
        stage1 <= d;
      end
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
