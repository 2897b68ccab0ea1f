// ------------------------------------------------------------------------
// reset_tb.sv
// Control outputs known after the shortest resets
// ------------------------------------------------------------------------

`timescale 1ns/1ps

// The configuration registers behind hand-placed clock gates reach no
// output while the inputs are idle, so they are watched too, from the
// third clk edge after the release, when the core has left reset through
// its synchronizer. A sample on an edge reads the state before that edge.

// ------------------------------------------------------------------------
// Top
// ------------------------------------------------------------------------

module top_reset_tb;

  localparam real CLK_HALF  = 0.44515;
  localparam real PCLK_HALF = 5.0;

  logic        clk   = 1'b0;
  logic        pclk  = 1'b0;
  logic        rst_n   = 1'b0;
  logic        presetn = 1'b0;
  logic        watching = 1'b0;
  logic        settled  = 1'b0;
  logic        res_valid;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [63:0] res_data;
  logic [31:0] apb_prdata;
  logic [8:0]  scan_out;
  int          reset_pclk = 4;
  int          reset_clk  = 16;
  int          hold_pclk  = 64;
  int          unknown_clk  = 0;
  int          unknown_pclk = 0;
  int          samples_clk  = 0;
  int          samples_pclk = 0;

  always #(CLK_HALF) clk = ~clk;

  // pclk starts a quarter period late, so its edges fall between clk's
  initial begin
    #(PCLK_HALF / 2);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  pac_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (1'b0),
    .smp_data    (24'd0),
    .sym_strobe  (1'b0),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (1'b0),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  // Control outputs of the core clock, the slices' dump flags included
  wire [8:0] core_controls = {
    res_valid,
    dut.u_slice3.dump_last, dut.u_slice3.dump_valid,
    dut.u_slice2.dump_last, dut.u_slice2.dump_valid,
    dut.u_slice1.dump_last, dut.u_slice1.dump_valid,
    dut.u_slice0.dump_last, dut.u_slice0.dump_valid
  };
  wire [1:0] apb_controls = {apb_pslverr, apb_pready};

  // Gated configuration: the core's set and each slice's dwell shadow
  wire [255:0] gated_state = {
    dut.u_cfg_transfer.set_enable, dut.u_cfg_transfer.set_mask,
    dut.u_slice3.u_target_gen.enable_shadow, dut.u_slice3.u_target_gen.mask_shadow,
    dut.u_slice2.u_target_gen.enable_shadow, dut.u_slice2.u_target_gen.mask_shadow,
    dut.u_slice1.u_target_gen.enable_shadow, dut.u_slice1.u_target_gen.mask_shadow,
    dut.u_slice0.u_target_gen.enable_shadow, dut.u_slice0.u_target_gen.mask_shadow
  };

  always @(posedge clk)
    if (watching) begin
      samples_clk++;
      if ($isunknown(core_controls)) begin
        if (unknown_clk < 8)
          $display("reset: unknown at %0.3f ns, res_valid u_slice3..0 last,valid = %b", $realtime, core_controls);
        unknown_clk++;
      end
      if (settled && $isunknown(gated_state)) begin
        if (unknown_clk < 8)
          $display("reset: unknown at %0.3f ns, gated configuration = %h", $realtime, gated_state);
        unknown_clk++;
      end
    end

  always @(posedge pclk)
    if (watching) begin
      samples_pclk++;
      if ($isunknown(apb_controls)) begin
        if (unknown_pclk < 8)
          $display("reset: unknown at %0.3f ns, apb_pslverr apb_pready = %b", $realtime, apb_controls);
        unknown_pclk++;
      end
    end

  initial begin
    void'($value$plusargs("reset_pclk=%d", reset_pclk));
    void'($value$plusargs("reset_clk=%d", reset_clk));
    void'($value$plusargs("hold_pclk=%d", hold_pclk));

    // Both counts of rising edges must pass before the release
    fork
      repeat (reset_pclk) @(posedge pclk);
      repeat (reset_clk) @(posedge clk);
    join
    #0.1;
    rst_n    = 1'b1;
    presetn  = 1'b1;
    watching = 1'b1;
    $display("reset: released at %0.3f ns after %0d pclk and %0d clk edges", $realtime, reset_pclk, reset_clk);
    fork
      begin
        repeat (3) @(posedge clk);
        settled = 1'b1;
      end
    join_none

    repeat (hold_pclk) @(posedge pclk);
    #0.1;
    $display("reset: %0d clk samples, %0d unknown; %0d pclk samples, %0d unknown",
             samples_clk, unknown_clk, samples_pclk, unknown_pclk);
    if (unknown_clk + unknown_pclk > 0)
      $error("reset: FAIL, control outputs unknown after reset");
    else
      $display("reset: PASS, pac_top control outputs known from the release on");
    $finish;
  end

endmodule

// ------------------------------------------------------------------------
// Slice
// ------------------------------------------------------------------------

// The slice reset is synchronous at the pin and as long as the core reset
// at the top pin, so it is released after exactly that many edges.
module slice_reset_tb;

  localparam real CLK_HALF = 0.44515;

  logic        clk      = 1'b0;
  logic        rst_n    = 1'b0;
  logic        watching = 1'b0;
  logic        settled  = 1'b0;
  logic        dump_valid;
  logic        dump_last;
  logic        dump_overflow;
  logic        sts_overflow;
  logic [6:0]  dump_phase;
  logic [45:0] dump_data;
  logic [7:0]  scan_out;
  int          reset_clk = 16;
  int          hold_clk  = 600;
  int          unknown   = 0;
  int          samples   = 0;

  always #(CLK_HALF) clk = ~clk;

  pac_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .bc_valid      (1'b0),
    .bc_energy     (24'd0),
    .bc_chip       (7'd0),
    .bc_last       (1'b0),
    .cfg_enable    (1'b0),
    .cfg_mask      (31'd0),
    .dump_valid    (dump_valid),
    .dump_last     (dump_last),
    .dump_overflow (dump_overflow),
    .dump_phase    (dump_phase),
    .dump_data     (dump_data),
    .sts_overflow  (sts_overflow),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  wire [1:0]  controls    = {dump_last, dump_valid};
  wire [31:0] gated_state = {dut.u_target_gen.enable_shadow, dut.u_target_gen.mask_shadow};

  always @(posedge clk)
    if (watching) begin
      samples++;
      if ($isunknown(controls)) begin
        if (unknown < 8)
          $display("reset: unknown at %0.3f ns, dump_last dump_valid = %b", $realtime, controls);
        unknown++;
      end
      if (settled && $isunknown(gated_state)) begin
        if (unknown < 8)
          $display("reset: unknown at %0.3f ns, gated configuration = %h", $realtime, gated_state);
        unknown++;
      end
    end

  initial begin
    void'($value$plusargs("reset_clk=%d", reset_clk));
    void'($value$plusargs("hold_clk=%d", hold_clk));
    repeat (reset_clk) @(posedge clk);
    #0.1;
    rst_n    = 1'b1;
    watching = 1'b1;
    $display("reset: released at %0.3f ns after %0d clk edges", $realtime, reset_clk);
    fork
      begin
        repeat (3) @(posedge clk);
        settled = 1'b1;
      end
    join_none

    repeat (hold_clk) @(posedge clk);
    #0.1;
    $display("reset: %0d clk samples, %0d unknown", samples, unknown);
    if (unknown > 0)
      $error("reset: FAIL, control outputs unknown after reset");
    else
      $display("reset: PASS, pac_slice control outputs known from the release on");
    $finish;
  end

endmodule
