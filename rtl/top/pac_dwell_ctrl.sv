// ------------------------------------------------------------------------
// pac_dwell_ctrl.sv
// Dwell snapshots, sequence numbers and drain wait
// ------------------------------------------------------------------------

module pac_dwell_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  // dwell framing
  input  logic       beat_first,
  input  logic       beat_last,

  // core set
  input  logic [3:0] set_enable,
  input  logic [7:0] set_scale,
  input  logic [1:0] set_window,
  input  logic [1:0] set_guard,
  input  logic       set_waiting,
  output logic [4:0] first_seq,

  // drains
  input  logic [3:0] drain_done,
  input  logic [3:0] drain_overflow,

  // CFAR run over the dwell that ended
  output logic       cfar_start,
  input  logic       cfar_done,
  output logic [3:0] ended_enable,
  output logic [7:0] ended_scale,
  output logic [1:0] ended_window,
  output logic [1:0] ended_guard,
  output logic [4:0] ended_seq,
  output logic [3:0] ended_overflow
);

  logic [4:0] next_seq;

  logic [3:0] running_enable;
  logic [7:0] running_scale;
  logic [1:0] running_window;
  logic [1:0] running_guard;
  logic [4:0] running_seq;

  logic       draining;
  logic       searching;
  logic [3:0] drain_wait;

  // ----------------------------------------------------------------------
  // Dwell start
  // ----------------------------------------------------------------------

  // Every part of the set is taken at this one edge, one cycle after the
  // start decision, so the dwell runs entirely with one set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq  <= 5'd0;
      first_seq <= 5'd0;
    end else if (beat_first) begin
      next_seq <= next_seq + 5'd1;
      if (set_waiting)
        first_seq <= next_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_enable <= 4'd0;
      running_scale  <= 8'd0;
      running_window <= 2'd0;
      running_guard  <= 2'd0;
      running_seq    <= 5'd0;
    end else if (beat_first) begin
      running_enable <= set_enable;
      running_scale  <= set_scale;
      running_window <= set_window;
      running_guard  <= set_guard;
      running_seq    <= next_seq;
    end
  end

  // ----------------------------------------------------------------------
  // Dwell end and drain wait
  // ----------------------------------------------------------------------

  // A slice that the snapshot enabled is waited for even if the set now
  // running has disabled it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended_enable <= 4'd0;
      ended_scale  <= 8'd0;
      ended_window <= 2'd0;
      ended_guard  <= 2'd0;
      ended_seq    <= 5'd0;
    end else if (beat_last) begin
      ended_enable <= running_enable;
      ended_scale  <= running_scale;
      ended_window <= running_window;
      ended_guard  <= running_guard;
      ended_seq    <= running_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining       <= 1'b0;
      searching      <= 1'b0;
      drain_wait     <= 4'd0;
      ended_overflow <= 4'd0;
      cfar_start     <= 1'b0;
    end else begin
      cfar_start <= draining && drain_wait == 4'd0;
      if (beat_last) begin
        draining       <= 1'b1;
        drain_wait     <= running_enable;
        ended_overflow <= 4'd0;
      end else if (draining) begin
        drain_wait     <= drain_wait & ~drain_done;
        ended_overflow <= ended_overflow | (drain_done & drain_overflow);
        if (drain_wait == 4'd0)
          draining <= 1'b0;
      end
      if (draining && drain_wait == 4'd0)
        searching <= 1'b1;
      else if (cfar_done)
        searching <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // checks start after a real reset
  logic [1:0] reset_cycles;
  logic       reset_seen;

  initial
    reset_cycles = 2'd0;

  always @(posedge clk)
    if (!rst_n && !reset_seen)
      reset_cycles <= reset_cycles + 2'd1;

  assign reset_seen = reset_cycles == 2'd3;

  // The CFAR run takes about 1,300 cycles and the shortest dwell 4,464, so
  // a dwell never ends while the one before it is still being searched.
  ended_dwell_finished : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    beat_last |-> !draining && !searching);
`endif

endmodule
