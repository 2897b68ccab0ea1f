// ------------------------------------------------------------------------
// scan_tb.sv
// Scan shift benches of the slice and top netlists
// ------------------------------------------------------------------------

`timescale 1ns/10ps

// Every chain gets its own random stream, and each cycle's inputs and
// outputs are written to the trace as two bit strings, chain 0 rightmost.
module scan_driver #(
  parameter int CHAINS = 8
) (
  input  logic              clk,
  input  logic [CHAINS-1:0] scan_out,
  output logic [CHAINS-1:0] scan_in
);

  int          cycles;
  int          trace;
  string       path;
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", path))
      $fatal(1, "scan bench: +cycles and +trace are needed");
    trace = $fopen(path, "w");
    if (trace == 0)
      $fatal(1, "scan bench: cannot write %s", path);
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));

    // Inputs change on the falling edge and outputs are read there, so
    // each row shows the chain after the rising edge that took its input.
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain]   = next_state(state[chain]);
        scan_in[chain] = state[chain][7];
      end
      @(posedge clk);
      @(negedge clk);
      $fwrite(trace, "%b %b\n", scan_in, scan_out);
    end
    $fclose(trace);
    $finish;
  end

endmodule

// ------------------------------------------------------------------------
// Slice
// ------------------------------------------------------------------------

module slice_scan_tb;

  logic       clk = 1'b0;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  always #5 clk = ~clk;

  pac_slice dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .bc_valid      (1'b0),
    .bc_energy     (24'd0),
    .bc_chip       (7'd0),
    .bc_last       (1'b0),
    .cfg_enable    (1'b0),
    .cfg_mask      (31'd0),
    .dump_valid    (),
    .dump_last     (),
    .dump_overflow (),
    .dump_phase    (),
    .dump_data     (),
    .sts_overflow  (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_driver #(.CHAINS(8)) u_driver (
    .clk      (clk),
    .scan_out (scan_out),
    .scan_in  (scan_in)
  );

endmodule

// ------------------------------------------------------------------------
// Top
// ------------------------------------------------------------------------

// Both clocks shift at 100 MHz on the same edges, as a tester drives them.
module top_scan_tb;

  logic       clk = 1'b0;
  logic [8:0] scan_in;
  wire  [8:0] scan_out;

  always #5 clk = ~clk;

  pac_top dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .smp_valid   (1'b0),
    .smp_data    (24'd0),
    .sym_strobe  (1'b0),
    .res_valid   (),
    .res_data    (),
    .res_ready   (1'b0),
    .pclk        (clk),
    .presetn     (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_driver #(.CHAINS(9)) u_driver (
    .clk      (clk),
    .scan_out (scan_out),
    .scan_in  (scan_in)
  );

endmodule
