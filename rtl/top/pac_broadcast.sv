// ------------------------------------------------------------------------
// pac_broadcast.sv
// Centre register and slice repeaters of the beat bus
// ------------------------------------------------------------------------

module pac_broadcast (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // beat register of the front end
  input  logic             beat_valid,
  input  logic             beat_first,
  input  logic             beat_last,
  input  logic [6:0]       beat_chip,
  input  logic [23:0]      beat_energy,

  // core set, taken with the first beat of a dwell
  input  logic [3:0]       set_enable,
  input  logic [3:0][30:0] set_mask,

  // slice inputs
  output logic [3:0]       bc_valid,
  output logic [3:0]       bc_last,
  output logic [3:0][6:0]  bc_chip,
  output logic [3:0][23:0] bc_energy,
  output logic [3:0]       cfg_enable,
  output logic [3:0][30:0] cfg_mask
);

  logic             centre_valid;
  logic             centre_first;
  logic             centre_last;
  logic [6:0]       centre_chip;
  logic [23:0]      centre_energy;
  logic             centre_set_clk;
  logic [3:0]       centre_enable;
  logic [3:0][30:0] centre_mask;

  // ----------------------------------------------------------------------
  // Centre register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_valid <= 1'b0;
      centre_first <= 1'b0;
      centre_last  <= 1'b0;
    end else begin
      centre_valid <= beat_valid;
      centre_first <= beat_first;
      centre_last  <= beat_last;
    end
    centre_chip   <= beat_chip;
    centre_energy <= beat_energy;
  end

  // The set moves with the first beat of a dwell, through as many stages
  // as the beat, and holds for the rest of the dwell.
  clock_gate u_centre_set_gate (
    .clk         (clk),
    .enable      (beat_first || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (centre_set_clk)
  );

  always_ff @(posedge centre_set_clk) begin
    if (!rst_n) begin
      centre_enable <= '0;
      centre_mask   <= '0;
    end else begin
      centre_enable <= set_enable;
      centre_mask   <= set_mask;
    end
  end

  // ----------------------------------------------------------------------
  // Slice repeaters
  // ----------------------------------------------------------------------

  // Each slice has its own flops, placed next to its pins, so they must
  // not be merged with those of another slice.
  for (genvar s = 0; s < 4; s++) begin : g_repeater
    logic        repeat_valid;
    logic        repeat_last;
    logic [6:0]  repeat_chip;
    logic [23:0] repeat_energy;
    logic        repeat_set_clk;
    logic        repeat_enable;
    logic [30:0] repeat_mask;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        repeat_valid <= 1'b0;
        repeat_last  <= 1'b0;
      end else begin
        repeat_valid <= centre_valid;
        repeat_last  <= centre_last;
      end
      repeat_chip   <= centre_chip;
      repeat_energy <= centre_energy;
    end

    clock_gate u_set_gate (
      .clk         (clk),
      .enable      (centre_first || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (repeat_set_clk)
    );

    always_ff @(posedge repeat_set_clk) begin
      if (!rst_n) begin
        repeat_enable <= 1'b0;
        repeat_mask   <= '0;
      end else begin
        repeat_enable <= centre_enable[s];
        repeat_mask   <= centre_mask[s];
      end
    end

    assign bc_valid[s]   = repeat_valid;
    assign bc_last[s]    = repeat_last;
    assign bc_chip[s]    = repeat_chip;
    assign bc_energy[s]  = repeat_energy;
    assign cfg_enable[s] = repeat_enable;
    assign cfg_mask[s]   = repeat_mask;
  end

endmodule
