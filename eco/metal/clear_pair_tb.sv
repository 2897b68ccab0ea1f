// ------------------------------------------------------------------------
// clear_pair_tb.sv
// Two CLEAR pulses against the status transfer (erratum 2)
// ------------------------------------------------------------------------

`timescale 1ns/1ps

module clear_pair_tb;

  logic       clk = 1'b0;
  logic       pclk = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       core_link_rst_n = 1'b0;
  logic       apb_link_rst_n = 1'b0;
  logic       clear = 1'b0;
  logic       detect_event = 1'b0;
  logic [4:0] status_first_seq;
  logic [2:0] status_tag;
  logic       status_waiting;
  logic       status_configured;
  logic [3:0] status_overflow;
  logic       status_overrun;
  logic       status_realign;
  logic       status_detected;

  pac_status_transfer dut (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .core_link_rst_n   (core_link_rst_n),
    .first_seq         (5'd0),
    .received_tag      (3'd0),
    .waiting           (1'b0),
    .configured        (1'b0),
    .overflow_event    (4'd0),
    .overrun_event     (1'b0),
    .realign_event     (1'b0),
    .detect_event      (detect_event),
    .pclk              (pclk),
    .apb_link_rst_n    (apb_link_rst_n),
    .clear             (clear),
    .status_first_seq  (status_first_seq),
    .status_tag        (status_tag),
    .status_waiting    (status_waiting),
    .status_configured (status_configured),
    .status_overflow   (status_overflow),
    .status_overrun    (status_overrun),
    .status_realign    (status_realign),
    .status_detected   (status_detected)
  );

  // The two periods share no small multiple, so successive trials meet
  // the status round trip at ever new alignments.
  always #0.44515 clk = !clk;
  always #5.0 pclk = !pclk;

  // One trial: the flag set and seen, then two CLEAR pulses GAP pclk
  // cycles apart; the flag must stay 0 for 20 pclk cycles after them.
  task automatic trial(input int gap, input int settle, output bit stale);
    stale = 1'b0;
    @(posedge clk);
    detect_event <= 1'b1;
    @(posedge clk);
    detect_event <= 1'b0;
    repeat (settle) @(posedge pclk);
    @(negedge pclk) clear = 1'b1;
    @(negedge pclk) clear = 1'b0;
    repeat (gap - 1) @(negedge pclk);
    clear = 1'b1;
    @(negedge pclk) clear = 1'b0;
    repeat (20) begin
      @(posedge pclk);
      #0.001;
      if (status_detected)
        stale = 1'b1;
    end
  endtask

  int trials;
  int failed [2:6];
  bit stale;

  initial begin
    if (!$value$plusargs("trials=%d", trials))
      trials = 64;
    repeat (40) @(posedge clk);
    core_rst_n = 1'b1;
    core_link_rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    apb_link_rst_n = 1'b1;
    for (int gap = 2; gap <= 6; gap++) begin
      failed[gap] = 0;
      for (int i = 0; i < trials; i++) begin
        trial(gap, 30 + i % 16, stale);
        if (stale)
          failed[gap]++;
      end
      $display("clear pair: gap %0d pclk, %0d of %0d trials read a cleared flag", gap, failed[gap], trials);
    end

    // Erratum 2 as published: pulses 2 cycles apart can fail, and pulses
    // 3 or more apart never do
    if (failed[2] == 0)
      $error("clear pair: no failure 2 cycles apart, erratum 2 not shown");
    for (int gap = 3; gap <= 6; gap++)
      if (failed[gap] != 0)
        $error("clear pair: %0d failures %0d cycles apart", failed[gap], gap);
    $finish;
  end

endmodule
