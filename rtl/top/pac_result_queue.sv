// ------------------------------------------------------------------------
// pac_result_queue.sv
// Eight-entry result queue in front of the result port
// ------------------------------------------------------------------------

module pac_result_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] push_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        overrun_event,

  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready
);

  // The output register is the eighth entry, so res_data comes straight
  // from a flop.
  localparam int ENTRIES = 7;

  logic [ENTRIES-1:0][63:0] entry;
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [2:0]  stored;
  logic        overrun_mark;

  logic        take;
  logic        full;
  logic        accept;
  logic [63:0] word;
  logic [63:0] head;
  logic        output_free;
  logic        from_entry;
  logic        direct;
  logic        entry_write;

  // ----------------------------------------------------------------------
  // Occupancy
  // ----------------------------------------------------------------------

  // An entry taken in the cycle of a push makes room for it.
  assign take        = res_valid && res_ready;
  assign full        = res_valid && stored == 3'(ENTRIES) && !take;
  assign accept      = push && !full;
  assign output_free = !res_valid || take;
  assign from_entry  = output_free && stored != 3'd0;
  assign direct      = output_free && stored == 3'd0 && accept;
  assign entry_write = accept && !direct;
  assign word        = {push_data[63:60], overrun_mark, push_data[58:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index   <= 3'd0;
      read_index    <= 3'd0;
      stored        <= 3'd0;
      overrun_mark  <= 1'b0;
      overrun_event <= 1'b0;
      res_valid     <= 1'b0;
    end else begin
      if (entry_write)
        write_index <= write_index == 3'(ENTRIES - 1) ? 3'd0 : write_index + 3'd1;
      if (from_entry)
        read_index <= read_index == 3'(ENTRIES - 1) ? 3'd0 : read_index + 3'd1;
      stored <= stored + 3'(entry_write) - 3'(from_entry);

      if (push && full)
        overrun_mark <= 1'b1;
      else if (accept)
        overrun_mark <= 1'b0;
      overrun_event <= push && full;

      if (output_free)
        res_valid <= stored != 3'd0 || accept;
    end
  end

  // ----------------------------------------------------------------------
  // Storage
  // ----------------------------------------------------------------------

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [63:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((entry_write && write_index == 3'(e)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= word;

    assign entry[e] = value;
  end

  // the read index never passes the last entry
  always_comb begin
    head = 64'd0;
    for (int e = 0; e < ENTRIES; e++)
      if (read_index == 3'(e))
        head = entry[e];
  end

  always_ff @(posedge clk) begin
    if (from_entry)
      res_data <= head;
    else if (direct)
      res_data <= word;
  end

endmodule
