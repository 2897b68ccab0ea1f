// ------------------------------------------------------------------------
// pac_profile_access.sv
// Profile window read handshake between the clocks
// ------------------------------------------------------------------------

module pac_profile_access (
  // APB clock
  input  logic             pclk,
  input  logic             apb_link_rst_n,
  input  logic             read_start,
  input  logic [1:0]       read_slice,
  input  logic [7:0]       read_cell,
  output logic             read_done,
  output logic [22:0]      read_data,

  // core clock
  input  logic             clk,
  input  logic             core_link_rst_n,
  output logic             window_read,
  output logic [1:0]       window_slice,
  output logic [7:0]       window_cell,
  input  logic [3:0]       window_valid,
  input  logic [3:0][22:0] window_data
);

  logic        request;
  logic        acknowledge_seen;
  logic        waiting;
  logic [1:0]  held_slice;
  logic [7:0]  held_cell;

  logic        request_seen;
  logic        acknowledge;
  logic        in_service;
  logic        accept;
  logic        answer;
  logic [22:0] answer_data;
  logic [22:0] response;

  // ----------------------------------------------------------------------
  // Request side
  // ----------------------------------------------------------------------

  // Four-phase handshake: a core reset clears the acknowledge, and a
  // cleared acknowledge can never complete a read, where a toggle could.
  always_ff @(posedge pclk) begin
    if (!apb_link_rst_n) begin
      request <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (read_start)
        waiting <= 1'b1;
      else if (read_done)
        waiting <= 1'b0;
      if (read_done)
        request <= 1'b0;
      else if (waiting && !acknowledge_seen)
        request <= 1'b1;
    end
  end

  always_ff @(posedge pclk)
    if (read_start) begin
      held_slice <= read_slice;
      held_cell  <= read_cell;
    end

  sync_cell u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_link_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // the response is stable once the acknowledge is seen
  assign read_done = waiting && request && acknowledge_seen;
  assign read_data = response;

  // ----------------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------------

  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (core_link_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign accept = request_seen && !acknowledge && !in_service;
  assign answer = in_service && window_valid != 4'd0;

  always_comb begin
    answer_data = 23'd0;
    for (int s = 0; s < 4; s++)
      answer_data = answer_data | (window_data[s] & {23{window_valid[s]}});
  end

  always_ff @(posedge clk) begin
    if (!core_link_rst_n) begin
      acknowledge <= 1'b0;
      in_service  <= 1'b0;
      window_read <= 1'b0;
    end else begin
      window_read <= accept;
      if (accept)
        in_service <= 1'b1;
      else if (answer)
        in_service <= 1'b0;
      if (answer)
        acknowledge <= 1'b1;
      else if (!request_seen)
        acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      window_slice <= held_slice;
      window_cell  <= held_cell;
    end
    if (answer)
      response <= answer_data;
  end

endmodule
