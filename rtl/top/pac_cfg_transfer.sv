// ------------------------------------------------------------------------
// pac_cfg_transfer.sv
// Committed set and its handshake to the core
// ------------------------------------------------------------------------

module pac_cfg_transfer (
  input  logic             scan_en,

  // APB clock
  input  logic             pclk,
  input  logic             apb_rst_n,
  input  logic             apb_link_rst_n,
  input  logic             core_ready,
  input  logic             commit,
  input  logic [3:0]       staged_enable,
  input  logic [7:0]       staged_length,
  input  logic [7:0]       staged_scale,
  input  logic [1:0]       staged_window,
  input  logic [1:0]       staged_guard,
  input  logic [3:0][30:0] staged_mask,
  input  logic             status_configured,
  input  logic             status_waiting,
  input  logic [2:0]       status_tag,
  output logic             pending,

  // core clock
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             core_link_rst_n,
  input  logic             apply,
  output logic             configured,
  output logic             waiting,
  output logic [2:0]       received_tag,
  output logic [3:0]       set_enable,
  output logic [7:0]       set_length,
  output logic [7:0]       set_scale,
  output logic [1:0]       set_window,
  output logic [1:0]       set_guard,
  output logic [3:0][30:0] set_mask
);

  localparam int SET_BITS = 148;

  // ENABLE 0, DWELL 16, CFAR 0x1140, masks 0
  localparam logic [SET_BITS-1:0] RESET_SET = {124'd0, 2'd1, 2'd1, 8'h40, 8'd16, 4'd0};

  logic [SET_BITS-1:0] staged_set;
  logic [SET_BITS-1:0] committed_set;
  logic                committed_valid;
  logic                send_pending;
  logic                commit_clk;

  logic [SET_BITS-1:0] held_set;
  logic [2:0]          held_tag;
  logic [2:0]          sent_tag;
  logic                held_clk;
  logic                request;
  logic                acknowledge_seen;
  logic                busy;
  logic                send;
  logic                delivered;

  logic                request_seen;
  logic                acknowledge;
  logic                capture;
  logic [SET_BITS-1:0] received_set;
  logic                received_clk;

  assign staged_set = {staged_mask, staged_guard, staged_window, staged_scale, staged_length, staged_enable};

  // ----------------------------------------------------------------------
  // Committed set
  // ----------------------------------------------------------------------

  clock_gate u_commit_gate (
    .clk         (pclk),
    .enable      (commit || !apb_rst_n),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (!apb_rst_n)
      committed_set <= RESET_SET;
    else
      committed_set <= staged_set;
  end

  // A commit made while the core is in reset, and the last set when the
  // core leaves reset, wait here until the handshake is free.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      committed_valid <= 1'b0;
      send_pending    <= 1'b0;
    end else begin
      if (commit)
        committed_valid <= 1'b1;
      if (commit)
        send_pending <= 1'b1;
      else if (!core_ready)
        send_pending <= committed_valid;
      else if (send)
        send_pending <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Request side
  // ----------------------------------------------------------------------

  assign busy = request != acknowledge_seen;
  assign send = send_pending && !busy && apb_link_rst_n;

  clock_gate u_held_gate (
    .clk         (pclk),
    .enable      (send || !apb_rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // held until the acknowledge returns
  always_ff @(posedge held_clk) begin
    held_set <= committed_set;
    held_tag <= sent_tag + 3'd1;
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n)
      sent_tag <= 3'd0;
    else if (send)
      sent_tag <= sent_tag + 3'd1;
  end

  always_ff @(posedge pclk) begin
    if (!apb_link_rst_n)
      request <= 1'b0;
    else if (send)
      request <= !request;
  end

  sync_cell u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_link_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // The tag tells a status taken after the newest set arrived from an
  // older one. Sets move one at a time, so three bits cannot wrap within
  // one status round trip.
  assign delivered = core_ready && !send_pending && !busy && status_configured && !status_waiting && status_tag == sent_tag;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n)
      pending <= 1'b0;
    else if (commit)
      pending <= 1'b1;
    else if (delivered)
      pending <= 1'b0;
  end

  // ----------------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------------

  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (core_link_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign capture = request_seen != acknowledge;

  always_ff @(posedge clk) begin
    if (!core_link_rst_n) begin
      acknowledge  <= 1'b0;
      received_tag <= 3'd0;
    end else if (capture) begin
      acknowledge  <= request_seen;
      received_tag <= held_tag;
    end
  end

  // The held set is stable while the request is seen, so it is taken
  // without a synchronizer.
  clock_gate u_received_gate (
    .clk         (clk),
    .enable      (capture || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (received_clk)
  );

  always_ff @(posedge received_clk)
    received_set <= held_set;

  // A set that arrives in the cycle of a dwell start waits for the next.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      configured <= 1'b0;
      waiting    <= 1'b0;
    end else begin
      if (capture)
        configured <= 1'b1;
      if (capture)
        waiting <= 1'b1;
      else if (apply)
        waiting <= 1'b0;
    end
  end

  assign set_enable = received_set[3:0];
  assign set_length = received_set[11:4];
  assign set_scale  = received_set[19:12];
  assign set_window = received_set[21:20];
  assign set_guard  = received_set[23:22];
  assign set_mask   = received_set[147:24];

endmodule
