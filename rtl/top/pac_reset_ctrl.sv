// ------------------------------------------------------------------------
// pac_reset_ctrl.sv
// Reset synchronizers and reset copies of both clocks
// ------------------------------------------------------------------------

module pac_reset_ctrl (
  input  logic       clk,
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       presetn,

  output logic       core_rst_n,
  output logic [3:0] slice_rst_n,
  output logic       core_link_rst_n,

  output logic       apb_rst_n,
  output logic       core_ready,
  output logic       apb_link_rst_n
);

  logic apb_seen_in_core;

  // ----------------------------------------------------------------------
  // Core clock
  // ----------------------------------------------------------------------

  // The pins reach only these synchronizers, so that every flop behind
  // them can use a synchronous reset.
  sync_cell u_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_rst_n)
  );

  sync_cell u_apb_seen_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (apb_seen_in_core)
  );

  // one registered copy for each slice
  always_ff @(posedge clk)
    slice_rst_n <= {4{core_rst_n}};

  // The core side of each crossing is reset by either reset. It always
  // enters and leaves reset before the pclk side does, because its
  // synchronizer runs on the faster clock.
  assign core_link_rst_n = core_rst_n & apb_seen_in_core;

  // ----------------------------------------------------------------------
  // APB clock
  // ----------------------------------------------------------------------

  sync_cell u_apb_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (apb_rst_n)
  );

  sync_cell u_core_seen_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_ready)
  );

  assign apb_link_rst_n = apb_rst_n & core_ready;

endmodule
