// ------------------------------------------------------------------------
// pac_status_transfer.sv
// Sticky flags, status handshake and clear command
// ------------------------------------------------------------------------

module pac_status_transfer (
  // core clock
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       core_link_rst_n,
  input  logic [4:0] first_seq,
  input  logic [2:0] received_tag,
  input  logic       waiting,
  input  logic       configured,
  input  logic [3:0] overflow_event,
  input  logic       overrun_event,
  input  logic       realign_event,

  // APB clock
  input  logic       pclk,
  input  logic       apb_link_rst_n,
  input  logic       clear,
  output logic [4:0] status_first_seq,
  output logic [2:0] status_tag,
  output logic       status_waiting,
  output logic       status_configured,
  output logic [3:0] status_overflow,
  output logic       status_overrun,
  output logic       status_realign
);

  localparam int STATUS_BITS = 17;

  logic [3:0]             overflow;
  logic                   overrun;
  logic                   realign;

  logic                   clear_request;
  logic                   clear_seen;
  logic                   clear_done;
  logic                   clear_flags;

  logic [STATUS_BITS-1:0] snapshot;
  logic [STATUS_BITS-1:0] held;
  logic                   request;
  logic                   acknowledge_seen;
  logic                   busy;

  logic                   request_seen;
  logic                   acknowledge;
  logic                   capture;
  logic                   held_after_clear;

  // ----------------------------------------------------------------------
  // Sticky flags
  // ----------------------------------------------------------------------

  sync_cell u_clear_sync (
    .clk   (clk),
    .rst_n (core_link_rst_n),
    .d     (clear_request),
    .q     (clear_seen)
  );

  assign clear_flags = clear_seen != clear_done;

  always_ff @(posedge clk) begin
    if (!core_link_rst_n)
      clear_done <= 1'b0;
    else
      clear_done <= clear_seen;
  end

  // an event in the cycle of a clear wins
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      overflow <= 4'd0;
      overrun  <= 1'b0;
      realign  <= 1'b0;
    end else begin
      overflow <= (overflow & {4{!clear_flags}}) | overflow_event;
      overrun  <= (overrun && !clear_flags) || overrun_event;
      realign  <= (realign && !clear_flags) || realign_event;
    end
  end

  // ----------------------------------------------------------------------
  // Status request side
  // ----------------------------------------------------------------------

  // The snapshot carries the clear toggle that it has seen, so that the
  // pclk side can tell a status taken before a clear from one after it.
  assign snapshot = {clear_done, realign, overrun, overflow, configured, waiting, received_tag, first_seq};

  assign busy = request != acknowledge_seen;

  always_ff @(posedge clk) begin
    if (!core_link_rst_n)
      request <= 1'b0;
    else if (!busy)
      request <= !request;
  end

  always_ff @(posedge clk)
    if (!busy)
      held <= snapshot;

  sync_cell u_acknowledge_sync (
    .clk   (clk),
    .rst_n (core_link_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // ----------------------------------------------------------------------
  // Status capture side
  // ----------------------------------------------------------------------

  sync_cell u_request_sync (
    .clk   (pclk),
    .rst_n (apb_link_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign capture          = request_seen != acknowledge;
  assign held_after_clear = held[16] == clear_request;

  always_ff @(posedge pclk) begin
    if (!apb_link_rst_n) begin
      acknowledge       <= 1'b0;
      status_first_seq  <= 5'd0;
      status_tag        <= 3'd0;
      status_waiting    <= 1'b0;
      status_configured <= 1'b0;
    end else if (capture) begin
      acknowledge       <= request_seen;
      status_first_seq  <= held[4:0];
      status_tag        <= held[7:5];
      status_waiting    <= held[8];
      status_configured <= held[9];
    end
  end

  // A clear empties the flags at once and they stay empty until a status
  // taken after the core applied the clear arrives.
  always_ff @(posedge pclk) begin
    if (!apb_link_rst_n) begin
      clear_request   <= 1'b0;
      status_overflow <= 4'd0;
      status_overrun  <= 1'b0;
      status_realign  <= 1'b0;
    end else if (clear) begin
      clear_request   <= !clear_request;
      status_overflow <= 4'd0;
      status_overrun  <= 1'b0;
      status_realign  <= 1'b0;
    end else if (capture && held_after_clear) begin
      status_overflow <= held[13:10];
      status_overrun  <= held[14];
      status_realign  <= held[15];
    end
  end

endmodule
