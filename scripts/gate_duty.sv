// ------------------------------------------------------------------------
// gate_duty.sv
// Share of clock cycles in which each clock gate opens
// ------------------------------------------------------------------------

// Bound into every clock_gate of a bench run. At the end each gate prints
// the cycles in which it was open and the cycles counted, the reset's
// cycles left out.
module gate_duty_probe (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  longint unsigned open_cycles;
  longint unsigned cycles;

  initial begin
    open_cycles = 0;
    cycles      = 0;
  end

  always @(posedge clk) begin
    if ($realtime > 100.0) begin
      cycles <= cycles + 1;
      if (enable === 1'b1 || test_enable === 1'b1)
        open_cycles <= open_cycles + 1;
    end
  end

  final $display("GATE-DUTY %m %0d %0d", open_cycles, cycles);

endmodule

bind clock_gate gate_duty_probe u_duty_probe (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);
