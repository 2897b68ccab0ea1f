// ------------------------------------------------------------------------
// pac_target_gen.sv
// Dwell tracking and target phases of each beat
// ------------------------------------------------------------------------

module pac_target_gen #(
  parameter  int BANKS = 10,
  localparam int SLOTS = (31 + BANKS - 1) / BANKS
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // slice input register
  input  logic                         in_valid,
  input  logic [23:0]                  in_energy,
  input  logic [6:0]                   in_chip,
  input  logic                         in_last,
  input  logic                         in_enable,
  input  logic [30:0]                  in_mask,

  // target register
  output logic                         tg_valid,
  output logic                         tg_start,
  output logic                         tg_last,
  output logic                         tg_enable,
  output logic                         tg_buffer,
  output logic [1:0]                   tg_residue,
  output logic [23:0]                  tg_energy,
  output logic [BANKS-1:0][SLOTS-1:0]  tg_slot,
  output logic [BANKS-1:0][SLOTS-1:0]  tg_low
);

  // Phases q of residue r sit at i = 31r + q, bank i mod BANKS. Slot j of
  // a bank is its j-th phase in increasing q.
  function automatic int first_phase(input int residue, input int bank);
    return ((bank - 31 * residue) % BANKS + BANKS) % BANKS;
  endfunction

  function automatic logic slot_exists(input int residue, input int bank, input int slot);
    return first_phase(residue, bank) + slot * BANKS <= 30;
  endfunction

  logic                        dwell_open;
  logic                        buffer_current;
  logic                        enable_shadow;
  logic [30:0]                 mask_shadow;
  logic                        shadow_clk;

  logic                        start;
  logic                        beat_enable;
  logic [30:0]                 beat_mask;
  logic                        beat_buffer;

  logic [4:0]                  position;
  logic [30:0]                 rotate [6];
  logic [30:0]                 hit;
  logic [BANKS-1:0][SLOTS-1:0] slot_hit;
  logic [BANKS-1:0][SLOTS-1:0] slot_low;
  logic                        target_clk;

  // ----------------------------------------------------------------------
  // Dwell tracking
  // ----------------------------------------------------------------------

  assign start       = in_valid && !dwell_open;
  assign beat_enable = start ? in_enable : enable_shadow;
  assign beat_mask   = start ? in_mask : mask_shadow;
  assign beat_buffer = start ? !buffer_current : buffer_current;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dwell_open     <= 1'b0;
      buffer_current <= 1'b1;
    end else if (in_valid) begin
      dwell_open     <= !in_last;
      buffer_current <= beat_buffer;
    end
  end

  clock_gate u_gate_shadow (
    .clk         (clk),
    .enable      (start | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      enable_shadow <= 1'b0;
      mask_shadow   <= '0;
    end else begin
      enable_shadow <= in_enable;
      mask_shadow   <= in_mask;
    end
  end

  // ----------------------------------------------------------------------
  // Targets
  // ----------------------------------------------------------------------

  // Chip n hits q = (n div 4 - k) mod 31 for mask bit k, so the hits are
  // the reversed mask rotated up by n div 4.
  assign position = in_chip[6:2];

  always_comb begin
    for (int x = 0; x < 31; x++)
      rotate[0][x] = beat_mask[(31 - x) % 31];
    for (int s = 0; s < 5; s++)
      for (int x = 0; x < 31; x++)
        rotate[s + 1][x] = position[s] ? rotate[s][(x - (1 << s) + 31) % 31] : rotate[s][x];
  end

  assign hit = rotate[5];

  // A slot is low when its q is at most n div 4, so its code position
  // k = n div 4 - q needs no wrap. The distributor orders entries by k.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < SLOTS; j++) begin
        slot_hit[b][j] = 1'b0;
        slot_low[b][j] = 1'b0;
        for (int r = 0; r < 4; r++) begin
          if (in_chip[1:0] == 2'(r) && slot_exists(r, b, j)) begin
            slot_hit[b][j] = hit[first_phase(r, b) + j * BANKS];
            slot_low[b][j] = first_phase(r, b) + j * BANKS <= int'(position);
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Target register
  // ----------------------------------------------------------------------

  clock_gate u_gate_target (
    .clk         (clk),
    .enable      (in_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      tg_valid <= 1'b0;
    else
      tg_valid <= in_valid;
  end

  always_ff @(posedge target_clk) begin
    tg_start   <= start;
    tg_last    <= in_last;
    tg_enable  <= beat_enable;
    tg_buffer  <= beat_buffer;
    tg_residue <= in_chip[1:0];
    tg_energy  <= in_energy;
    tg_slot    <= beat_enable ? slot_hit : '0;
    tg_low     <= slot_low;
  end

endmodule
