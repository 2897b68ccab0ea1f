// ------------------------------------------------------------------------
// pac_apb_regs.sv
// APB4 register file with the staged set
// ------------------------------------------------------------------------

module pac_apb_regs (
  input  logic             pclk,
  input  logic             apb_rst_n,
  input  logic             core_ready,

  // APB4 slave
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]      apb_pwdata,
  input  logic [3:0]       apb_pstrb,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  // staged set
  output logic [3:0]       staged_enable,
  output logic [7:0]       staged_length,
  output logic [7:0]       staged_scale,
  output logic [1:0]       staged_window,
  output logic [1:0]       staged_guard,
  output logic [3:0][30:0] staged_mask,
  output logic             commit,
  output logic             clear,

  // status
  input  logic [4:0]       status_first_seq,
  input  logic             status_pending,
  input  logic             status_configured,
  input  logic [3:0]       status_overflow,
  input  logic             status_overrun,
  input  logic             status_realign,

  // profile window
  output logic             window_start,
  output logic [1:0]       window_slice,
  output logic [7:0]       window_cell,
  input  logic             window_done,
  input  logic [22:0]      window_data
);

  localparam logic [31:0] ID_VALUE = 32'h5041_4301;

  // register word offsets
  localparam logic [3:0] ID      = 4'h0;
  localparam logic [3:0] ENABLE  = 4'h1;
  localparam logic [3:0] DWELL   = 4'h2;
  localparam logic [3:0] CFAR    = 4'h3;
  localparam logic [3:0] MASK0   = 4'h4;
  localparam logic [3:0] MASK1   = 4'h5;
  localparam logic [3:0] MASK2   = 4'h6;
  localparam logic [3:0] MASK3   = 4'h7;
  localparam logic [3:0] COMMIT  = 4'h8;
  localparam logic [3:0] STATUS  = 4'h9;
  localparam logic [3:0] CLEAR   = 4'hA;
  localparam logic [3:0] PROFSEL = 4'hB;

  logic [1:0]  profile_select;
  logic        waiting;

  logic        setup;
  logic        finish;
  logic [3:0]  word;
  logic        in_registers;
  logic        in_window;
  logic        register_mapped;
  logic        window_mapped;
  logic        is_mask;
  logic [31:0] current;
  logic [31:0] merged;
  logic [5:0]  mask_ones;
  logic        value_error;
  logic        access_error;

  // ----------------------------------------------------------------------
  // Decode
  // ----------------------------------------------------------------------

  assign setup  = apb_psel && !apb_penable;
  assign finish = apb_psel && apb_penable && apb_pready;
  assign word   = apb_paddr[5:2];

  // registers at 0x000 to 0x02C, window at 0x400 to 0x7DC
  assign in_registers    = apb_paddr[11:6] == 6'd0;
  assign in_window       = apb_paddr[11:10] == 2'b01;
  assign register_mapped = in_registers && word <= PROFSEL;
  assign window_mapped   = in_window && apb_paddr[9:5] != 5'b11111;
  assign is_mask         = word[3:2] == 2'b01;

  always_comb begin
    current = 32'd0;
    case (word)
      ID:      current = ID_VALUE;
      ENABLE:  current = {28'd0, staged_enable};
      DWELL:   current = {24'd0, staged_length};
      CFAR:    current = {18'd0, staged_guard, 2'd0, staged_window, staged_scale};
      MASK0:   current = {1'b0, staged_mask[0]};
      MASK1:   current = {1'b0, staged_mask[1]};
      MASK2:   current = {1'b0, staged_mask[2]};
      MASK3:   current = {1'b0, staged_mask[3]};
      STATUS:  current = {10'd0,
                          status_realign,
                          status_overrun,
                          status_overflow,
                          5'd0,
                          status_configured,
                          core_ready,
                          status_pending,
                          3'd0,
                          status_first_seq};
      PROFSEL: current = {30'd0, profile_select};
      default: current = 32'd0;
    endcase
  end

  // ----------------------------------------------------------------------
  // Write checks
  // ----------------------------------------------------------------------

  // checks apply to the register as the write would leave it
  always_comb begin
    for (int b = 0; b < 4; b++)
      merged[8*b +: 8] = apb_pstrb[b] ? apb_pwdata[8*b +: 8] : current[8*b +: 8];
  end

  always_comb begin
    mask_ones = 6'd0;
    for (int i = 0; i < 31; i++)
      mask_ones = mask_ones + {5'd0, merged[i]};
  end

  always_comb begin
    value_error = 1'b0;
    if (is_mask)
      value_error = mask_ones > 6'd16;
    else if (word == DWELL)
      value_error = merged[7:0] < 8'd16 || merged[7:0] > 8'd128;
    else if (word == CFAR)
      value_error = merged[9:8] == 2'd3;
    else if (word == ID || word == STATUS)
      value_error = 1'b1;
  end

  // the profile window is read-only
  always_comb begin
    if (in_window)
      access_error = !window_mapped || apb_pwrite;
    else
      access_error = !register_mapped || (apb_pwrite && value_error);
  end

  // ----------------------------------------------------------------------
  // Response
  // ----------------------------------------------------------------------

  // The response is registered at the end of the setup phase, so every
  // register access completes in its first access cycle. A window read
  // holds PREADY low until the core answers or enters reset.
  assign window_start = setup && in_window && !access_error && core_ready;
  assign window_slice = profile_select;
  assign window_cell  = apb_paddr[9:2];

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
      waiting     <= 1'b0;
    end else if (setup) begin
      apb_pready  <= !window_start;
      apb_pslverr <= access_error || (in_window && !core_ready);
      apb_prdata  <= apb_pwrite || access_error || in_window ? 32'd0 : current;
      waiting     <= window_start;
    end else if (waiting) begin
      if (window_done) begin
        apb_pready <= 1'b1;
        apb_prdata <= {9'd0, window_data};
        waiting    <= 1'b0;
      end else if (!core_ready) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
        waiting     <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------

  assign commit = finish && apb_pwrite && !apb_pslverr && word == COMMIT && in_registers && apb_pstrb[0] && apb_pwdata[0];
  assign clear  = finish && apb_pwrite && !apb_pslverr && word == CLEAR && in_registers && apb_pstrb[0] && apb_pwdata[0];

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      staged_enable  <= 4'd0;
      staged_length  <= 8'd16;
      staged_scale   <= 8'h40;
      staged_window  <= 2'd1;
      staged_guard   <= 2'd1;
      staged_mask    <= '0;
      profile_select <= 2'd0;
    end else if (finish && apb_pwrite && !apb_pslverr && in_registers) begin
      case (word)
        ENABLE:  staged_enable  <= merged[3:0];
        DWELL:   staged_length  <= merged[7:0];
        CFAR: begin
          staged_scale  <= merged[7:0];
          staged_window <= merged[9:8];
          staged_guard  <= merged[13:12];
        end
        MASK0:   staged_mask[0] <= merged[30:0];
        MASK1:   staged_mask[1] <= merged[30:0];
        MASK2:   staged_mask[2] <= merged[30:0];
        MASK3:   staged_mask[3] <= merged[30:0];
        PROFSEL: profile_select <= merged[1:0];
        default: ;
      endcase
    end
  end

endmodule
