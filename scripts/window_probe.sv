// ------------------------------------------------------------------------
// window_probe.sv
// Beat times and a wire dump of one level
// ------------------------------------------------------------------------

// Bound into the testbench. Each beat that the bench counts (valid at a
// clock edge once the core is live) is printed with its edge time and the
// clock period before it, and so is each result word taken from the
// result port. The level's own wires go to the file of +window_vcd, one
// scope deep, so that the cells' internal nets stay out of it.
// +window_scope=slice dumps u_slice0, any other value the top.
module window_probe (
  input logic clk,
  input logic valid,
  input logic live,
  input logic result_valid,
  input logic result_ready
);

  longint unsigned beats;
  longint unsigned results;
  realtime         last_edge;
  string           vcd;
  string           scope;

  initial begin
    beats     = 0;
    results   = 0;
    last_edge = 0.0;
    if (!$value$plusargs("window_scope=%s", scope))
      scope = "top";
    if ($value$plusargs("window_vcd=%s", vcd)) begin
      $dumpfile(vcd);
      if (scope == "slice")
        $dumpvars(1, pac_top_tb.dut.u_slice0);
      else
        $dumpvars(1, pac_top_tb.dut);
    end
    $display("WINDOW-SCOPE %s", scope);
  end

  always @(posedge clk) begin
    if (valid === 1'b1 && live) begin
      beats <= beats + 1;
      $display("WINDOW-BEAT %0d %.4f %.4f", beats + 1, $realtime, $realtime - last_edge);
    end
    if (result_valid === 1'b1 && result_ready === 1'b1) begin
      results <= results + 1;
      $display("WINDOW-RESULT %0d %.4f", results + 1, $realtime);
    end
    last_edge <= $realtime;
  end

  final begin
    $dumpflush;
    $display("WINDOW-END %.4f %0d %0d", $realtime, beats, results);
  end

endmodule

bind pac_top_tb window_probe u_window_probe (
  .clk          (clk),
  .valid        (smp_valid),
  .live         (core_live),
  .result_valid (res_valid),
  .result_ready (res_ready)
);
