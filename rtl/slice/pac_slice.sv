// ------------------------------------------------------------------------
// pac_slice.sv
// Correlator slice for one preamble code
// ------------------------------------------------------------------------

module pac_slice #(
  parameter int BANKS       = 12,
  parameter int QUEUE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // broadcast
  input  logic        bc_valid,
  input  logic [23:0] bc_energy,
  input  logic [6:0]  bc_chip,
  input  logic        bc_last,

  // configuration
  input  logic        cfg_enable,
  input  logic [30:0] cfg_mask,

  // dump
  output logic        dump_valid,
  output logic        dump_last,
  output logic        dump_overflow,
  output logic [6:0]  dump_phase,
  output logic [45:0] dump_data,

  // status
  output logic        sts_overflow,

  // scan
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int SLOTS       = (31 + BANKS - 1) / BANKS;
  localparam int WORDS       = (124 + BANKS - 1) / BANKS;
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int PUSH_WIDTH  = $clog2(SLOTS + 1);

  logic                                slice_rst_n;
  logic                                in_valid;
  logic [23:0]                         in_energy;
  logic [6:0]                          in_chip;
  logic                                in_last;
  logic                                in_enable;
  logic [30:0]                         in_mask;

  logic                                tg_valid;
  logic                                tg_start;
  logic                                tg_last;
  logic                                tg_enable;
  logic                                tg_buffer;
  logic [1:0]                          tg_residue;
  logic [23:0]                         tg_energy;
  logic [BANKS-1:0][SLOTS-1:0]         tg_slot;
  logic [BANKS-1:0][SLOTS-1:0]         tg_low;

  logic [BANKS-1:0][COUNT_WIDTH-1:0]   queue_count;
  logic [BANKS-1:0][PUSH_WIDTH-1:0]    push_count;
  logic [BANKS-1:0][SLOTS-1:0][4:0]    push_address;
  logic [1:0]                          dwell_overflow;

  logic [BANKS-1:0]                    queue_empty;
  logic [BANKS-1:0]                    lane_old_busy;
  logic [BANKS-1:0][45:0]              lane_dump_word;
  logic [BANKS-1:0]                    lane_write_enable;
  logic [BANKS-1:0][4:0]               lane_write_address;

  logic                                drain_active;
  logic                                drain_buffer;
  logic [BANKS-1:0]                    dump_read;
  logic [BANKS-1:0][4:0]               dump_address;
  logic [BANKS-1:0]                    bank_started;

  // ----------------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!slice_rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= bc_valid;
  end

  always_ff @(posedge clk) begin
    in_energy <= bc_energy;
    in_chip   <= bc_chip;
    in_last   <= bc_last;
    in_enable <= cfg_enable;
    in_mask   <= cfg_mask;
  end

  // ----------------------------------------------------------------------
  // Target generator and distributor
  // ----------------------------------------------------------------------

  pac_target_gen #(
    .BANKS (BANKS)
  ) u_target_gen (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_energy  (in_energy),
    .in_chip    (in_chip),
    .in_last    (in_last),
    .in_enable  (in_enable),
    .in_mask    (in_mask),
    .tg_valid   (tg_valid),
    .tg_start   (tg_start),
    .tg_last    (tg_last),
    .tg_enable  (tg_enable),
    .tg_buffer  (tg_buffer),
    .tg_residue (tg_residue),
    .tg_energy  (tg_energy),
    .tg_slot    (tg_slot),
    .tg_low     (tg_low)
  );

  pac_distributor #(
    .BANKS (BANKS),
    .DEPTH (QUEUE_DEPTH)
  ) u_distributor (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .tg_valid       (tg_valid),
    .tg_start       (tg_start),
    .tg_buffer      (tg_buffer),
    .tg_residue     (tg_residue),
    .tg_slot        (tg_slot),
    .tg_low         (tg_low),
    .queue_count    (queue_count),
    .push_count     (push_count),
    .push_address   (push_address),
    .dwell_overflow (dwell_overflow),
    .sts_overflow   (sts_overflow)
  );

  // ----------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------

  // Checks start one edge after the first reset, so a random power-up
  // state cannot fire them
  logic reset_seen;
  logic checks_armed;

  initial begin
    reset_seen   = 1'b0;
    checks_armed = 1'b0;
  end

  always @(posedge clk) begin
    if (!slice_rst_n)
      reset_seen <= 1'b1;
    checks_armed <= reset_seen;
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic        head_valid;
    logic [4:0]  head_address;
    logic [23:0] head_energy;

    pac_bank_queue #(
      .DEPTH (QUEUE_DEPTH),
      .SLOTS (SLOTS)
    ) u_queue (
      .clk          (clk),
      .rst_n        (slice_rst_n),
      .scan_en      (scan_en),
      .push_count   (push_count[b]),
      .push_address (push_address[b]),
      .push_energy  (tg_energy),
      .count        (queue_count[b]),
      .head_valid   (head_valid),
      .head_address (head_address),
      .head_energy  (head_energy)
    );

    assign queue_empty[b] = !head_valid;

    pac_acc_lane #(
      .WORDS (WORDS)
    ) u_lane (
      .clk           (clk),
      .rst_n         (slice_rst_n),
      .scan_en       (scan_en),
      .head_valid    (head_valid),
      .head_address  (head_address),
      .head_energy   (head_energy),
      .clear_valid   (tg_valid && tg_start),
      .clear_buffer  (tg_buffer),
      .drain_buffer  (drain_buffer),
      .dump_read     (dump_read[b]),
      .dump_address  (dump_address[b]),
      .old_busy      (lane_old_busy[b]),
      .dump_word     (lane_dump_word[b]),
      .write_enable  (lane_write_enable[b]),
      .write_address (lane_write_address[b])
    );

    // An entry that finds its queue empty, or follows one such entry of
    // the same beat, is written seven or eight cycles after its beat was
    // at the slice pins.
    logic            first_uncontended;
    logic            second_uncontended;
    logic [3:0]      first_pending;
    logic [4:0]      second_pending;
    logic [3:0][4:0] first_address;
    logic [4:0][4:0] second_address;

    assign first_uncontended  = push_count[b] >= PUSH_WIDTH'(1) && queue_count[b] <= COUNT_WIDTH'(1);
    assign second_uncontended = push_count[b] >= PUSH_WIDTH'(2) && queue_count[b] <= COUNT_WIDTH'(1);

    // Delay lines stand in for $past, which one simulator advances more
    // than once per edge among the gated clocks
    always_ff @(posedge clk) begin
      if (!slice_rst_n) begin
        first_pending  <= '0;
        second_pending <= '0;
      end else begin
        first_pending  <= {first_pending[2:0], first_uncontended};
        second_pending <= {second_pending[3:0], second_uncontended};
      end
    end

    always_ff @(posedge clk) begin
      first_address  <= {first_address[2:0], push_address[b][0]};
      second_address <= {second_address[3:0], push_address[b][1]};
    end

    first_entry_latency : assert property (
      @(posedge clk) disable iff (!slice_rst_n || !checks_armed)
      first_pending[3] |-> lane_write_enable[b] && lane_write_address[b] == first_address[3]
    );

    second_entry_latency : assert property (
      @(posedge clk) disable iff (!slice_rst_n || !checks_armed)
      second_pending[4] |-> lane_write_enable[b] && lane_write_address[b] == second_address[4]
    );

    // Once the dump has read a bank, no update of the drained dwell lands there
    no_write_behind_dump : assert property (
      @(posedge clk) disable iff (!slice_rst_n || !checks_armed)
      drain_active && lane_write_enable[b] && (lane_write_address[b] >= 5'(WORDS)) == drain_buffer
      |-> !bank_started[b]
    );
  end

  // ----------------------------------------------------------------------
  // Drain
  // ----------------------------------------------------------------------

  pac_dump_reader #(
    .BANKS (BANKS)
  ) u_dump_reader (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .drain_request  (tg_valid && tg_last && tg_enable),
    .request_buffer (tg_buffer),
    .dwell_overflow (dwell_overflow),
    .queue_empty    (queue_empty),
    .lane_old_busy  (lane_old_busy),
    .lane_dump_word (lane_dump_word),
    .drain_active   (drain_active),
    .drain_buffer   (drain_buffer),
    .dump_read      (dump_read),
    .dump_address   (dump_address),
    .bank_started   (bank_started),
    .dump_valid     (dump_valid),
    .dump_last      (dump_last),
    .dump_overflow  (dump_overflow),
    .dump_phase     (dump_phase),
    .dump_data      (dump_data)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  // No beat of the drained dwell is still ahead of the queues
  dump_after_targets : assert property (
    @(posedge clk) disable iff (!slice_rst_n || !checks_armed)
    dump_read != '0 |-> !(tg_valid && tg_buffer == drain_buffer)
  );

  // A dwell never ends, and never enters a buffer, while a drain is unfinished
  drain_before_next_end : assert property (
    @(posedge clk) disable iff (!slice_rst_n || !checks_armed)
    tg_valid && tg_last && tg_enable |-> !drain_active
  );

  enter_drained_buffer : assert property (
    @(posedge clk) disable iff (!slice_rst_n || !checks_armed)
    tg_valid && tg_start |-> !(drain_active && drain_buffer == tg_buffer)
  );

endmodule
