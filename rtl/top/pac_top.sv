// ------------------------------------------------------------------------
// pac_top.sv
// Rajkot-PAC top level
// ------------------------------------------------------------------------

module pac_top (
  // core
  input  logic        clk,
  input  logic        rst_n,

  // sample port
  input  logic        smp_valid,
  input  logic [23:0] smp_data,
  input  logic        sym_strobe,

  // result port
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,

  // APB4
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // scan
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // resets
  logic             core_rst_n;
  logic [3:0]       slice_rst_n;
  logic             core_link_rst_n;
  logic             apb_rst_n;
  logic             core_ready;
  logic             apb_link_rst_n;

  // beat register
  logic             beat_valid;
  logic             beat_first;
  logic             beat_last;
  logic [6:0]       beat_chip;
  logic [23:0]      beat_energy;
  logic             realign_event;

  // slice ports
  logic [3:0]       bc_valid;
  logic [3:0]       bc_last;
  logic [3:0][6:0]  bc_chip;
  logic [3:0][23:0] bc_energy;
  logic [3:0]       cfg_enable;
  logic [3:0][30:0] cfg_mask;
  logic [3:0]       dump_valid;
  logic [3:0]       dump_last;
  logic [3:0]       dump_overflow;
  logic [3:0][6:0]  dump_phase;
  logic [3:0][45:0] dump_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       sts_overflow;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0][7:0]  scan_chain;

  // staged and core sets
  logic [3:0]       staged_enable;
  logic [7:0]       staged_length;
  logic [7:0]       staged_scale;
  logic [1:0]       staged_window;
  logic [1:0]       staged_guard;
  logic [3:0][30:0] staged_mask;
  logic             commit;
  logic             clear;
  logic             configured;
  logic             waiting;
  logic [2:0]       received_tag;
  logic [3:0]       set_enable;
  logic [7:0]       set_length;
  logic [7:0]       set_scale;
  logic [1:0]       set_window;
  logic [1:0]       set_guard;
  logic [3:0][30:0] set_mask;

  // status
  logic [4:0]       first_seq;
  logic [4:0]       status_first_seq;
  logic [2:0]       status_tag;
  logic             status_waiting;
  logic             status_configured;
  logic             status_pending;
  logic [3:0]       status_overflow;
  logic             status_overrun;
  logic             status_realign;
  logic             overrun_event;

  // profile window
  logic             window_start;
  logic [1:0]       window_select;
  logic [7:0]       window_address;
  logic             window_done;
  logic [22:0]      window_result;
  logic             window_read;
  logic [1:0]       window_slice;
  logic [7:0]       window_cell;

  // profiles and CFAR
  logic [3:0]       drain_done;
  logic [3:0]       drain_overflow;
  logic [3:0]       cfar_read;
  logic [7:0]       cfar_cell;
  logic [3:0]       cfar_valid;
  logic [3:0]       window_valid;
  logic [3:0][22:0] profile_data;
  logic             cfar_start;
  logic             cfar_done;
  logic [3:0]       ended_enable;
  logic [7:0]       ended_scale;
  logic [1:0]       ended_window;
  logic [1:0]       ended_guard;
  logic [4:0]       ended_seq;
  logic [3:0]       ended_overflow;
  logic             result_push;
  logic [63:0]      result_word;

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  pac_reset_ctrl u_reset_ctrl (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .core_rst_n      (core_rst_n),
    .slice_rst_n     (slice_rst_n),
    .core_link_rst_n (core_link_rst_n),
    .apb_rst_n       (apb_rst_n),
    .core_ready      (core_ready),
    .apb_link_rst_n  (apb_link_rst_n)
  );

  // ----------------------------------------------------------------------
  // Sample front end and broadcast
  // ----------------------------------------------------------------------

  pac_front_end u_front_end (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .sym_strobe   (sym_strobe),
    .configured   (configured),
    .dwell_length (set_length),
    .beat_valid   (beat_valid),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_chip    (beat_chip),
    .beat_energy  (beat_energy),
    .realign      (realign_event)
  );

  pac_broadcast u_broadcast (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_last   (beat_last),
    .beat_chip   (beat_chip),
    .beat_energy (beat_energy),
    .set_enable  (set_enable),
    .set_mask    (set_mask),
    .bc_valid    (bc_valid),
    .bc_last     (bc_last),
    .bc_chip     (bc_chip),
    .bc_energy   (bc_energy),
    .cfg_enable  (cfg_enable),
    .cfg_mask    (cfg_mask)
  );

  // ----------------------------------------------------------------------
  // Slices
  // ----------------------------------------------------------------------

  // Chain i runs through chain i of every slice in turn. The top's own
  // flops and chain 8 on pclk are stitched in the layout.
  assign scan_chain[0] = scan_in[7:0];
  assign scan_out[7:0] = scan_chain[4];
  assign scan_out[8]   = 1'b0;

  pac_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_rst_n[0]),
    .bc_valid      (bc_valid[0]),
    .bc_energy     (bc_energy[0]),
    .bc_chip       (bc_chip[0]),
    .bc_last       (bc_last[0]),
    .cfg_enable    (cfg_enable[0]),
    .cfg_mask      (cfg_mask[0]),
    .dump_valid    (dump_valid[0]),
    .dump_last     (dump_last[0]),
    .dump_overflow (dump_overflow[0]),
    .dump_phase    (dump_phase[0]),
    .dump_data     (dump_data[0]),
    .sts_overflow  (sts_overflow[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[0]),
    .scan_out      (scan_chain[1])
  );

  pac_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_rst_n[1]),
    .bc_valid      (bc_valid[1]),
    .bc_energy     (bc_energy[1]),
    .bc_chip       (bc_chip[1]),
    .bc_last       (bc_last[1]),
    .cfg_enable    (cfg_enable[1]),
    .cfg_mask      (cfg_mask[1]),
    .dump_valid    (dump_valid[1]),
    .dump_last     (dump_last[1]),
    .dump_overflow (dump_overflow[1]),
    .dump_phase    (dump_phase[1]),
    .dump_data     (dump_data[1]),
    .sts_overflow  (sts_overflow[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[1]),
    .scan_out      (scan_chain[2])
  );

  pac_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_rst_n[2]),
    .bc_valid      (bc_valid[2]),
    .bc_energy     (bc_energy[2]),
    .bc_chip       (bc_chip[2]),
    .bc_last       (bc_last[2]),
    .cfg_enable    (cfg_enable[2]),
    .cfg_mask      (cfg_mask[2]),
    .dump_valid    (dump_valid[2]),
    .dump_last     (dump_last[2]),
    .dump_overflow (dump_overflow[2]),
    .dump_phase    (dump_phase[2]),
    .dump_data     (dump_data[2]),
    .sts_overflow  (sts_overflow[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[2]),
    .scan_out      (scan_chain[3])
  );

  pac_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_rst_n[3]),
    .bc_valid      (bc_valid[3]),
    .bc_energy     (bc_energy[3]),
    .bc_chip       (bc_chip[3]),
    .bc_last       (bc_last[3]),
    .cfg_enable    (cfg_enable[3]),
    .cfg_mask      (cfg_mask[3]),
    .dump_valid    (dump_valid[3]),
    .dump_last     (dump_last[3]),
    .dump_overflow (dump_overflow[3]),
    .dump_phase    (dump_phase[3]),
    .dump_data     (dump_data[3]),
    .sts_overflow  (sts_overflow[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[3]),
    .scan_out      (scan_chain[4])
  );

  // ----------------------------------------------------------------------
  // Profile stores
  // ----------------------------------------------------------------------

  for (genvar s = 0; s < 4; s++) begin : g_profile
    pac_profile_store u_store (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .link_rst_n     (core_link_rst_n),
      .scan_en        (scan_en),
      .dump_valid     (dump_valid[s]),
      .dump_last      (dump_last[s]),
      .dump_overflow  (dump_overflow[s]),
      .dump_phase     (dump_phase[s]),
      .dump_data      (dump_data[s]),
      .drain_done     (drain_done[s]),
      .drain_overflow (drain_overflow[s]),
      .cfar_read      (cfar_read[s]),
      .cfar_cell      (cfar_cell),
      .cfar_valid     (cfar_valid[s]),
      .window_read    (window_read && window_slice == 2'(s)),
      .window_cell    (window_cell),
      .window_valid   (window_valid[s]),
      .read_data      (profile_data[s])
    );
  end

  // ----------------------------------------------------------------------
  // Dwell control, CFAR and results
  // ----------------------------------------------------------------------

  pac_dwell_ctrl u_dwell_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .set_enable     (set_enable),
    .set_scale      (set_scale),
    .set_window     (set_window),
    .set_guard      (set_guard),
    .set_waiting    (waiting),
    .first_seq      (first_seq),
    .drain_done     (drain_done),
    .drain_overflow (drain_overflow),
    .cfar_start     (cfar_start),
    .cfar_done      (cfar_done),
    .ended_enable   (ended_enable),
    .ended_scale    (ended_scale),
    .ended_window   (ended_window),
    .ended_guard    (ended_guard),
    .ended_seq      (ended_seq),
    .ended_overflow (ended_overflow)
  );

  pac_cfar u_cfar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (cfar_start),
    .enable       (ended_enable),
    .scale        (ended_scale),
    .window       (ended_window),
    .guard        (ended_guard),
    .dwell_seq    (ended_seq),
    .overflow     (ended_overflow),
    .done         (cfar_done),
    .read         (cfar_read),
    .read_cell    (cfar_cell),
    .data_valid   (cfar_valid),
    .data         (profile_data),
    .result_valid (result_push),
    .result       (result_word)
  );

  pac_result_queue u_result_queue (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .push          (result_push),
    .push_data     (result_word),
    .overrun_event (overrun_event),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready)
  );

  // ----------------------------------------------------------------------
  // APB register file and crossings
  // ----------------------------------------------------------------------

  pac_apb_regs u_apb_regs (
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .core_ready        (core_ready),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .staged_enable     (staged_enable),
    .staged_length     (staged_length),
    .staged_scale      (staged_scale),
    .staged_window     (staged_window),
    .staged_guard      (staged_guard),
    .staged_mask       (staged_mask),
    .commit            (commit),
    .clear             (clear),
    .status_first_seq  (status_first_seq),
    .status_pending    (status_pending),
    .status_configured (status_configured),
    .status_overflow   (status_overflow),
    .status_overrun    (status_overrun),
    .status_realign    (status_realign),
    .window_start      (window_start),
    .window_slice      (window_select),
    .window_cell       (window_address),
    .window_done       (window_done),
    .window_data       (window_result)
  );

  pac_cfg_transfer u_cfg_transfer (
    .scan_en           (scan_en),
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .apb_link_rst_n    (apb_link_rst_n),
    .core_ready        (core_ready),
    .commit            (commit),
    .staged_enable     (staged_enable),
    .staged_length     (staged_length),
    .staged_scale      (staged_scale),
    .staged_window     (staged_window),
    .staged_guard      (staged_guard),
    .staged_mask       (staged_mask),
    .status_configured (status_configured),
    .status_waiting    (status_waiting),
    .status_tag        (status_tag),
    .pending           (status_pending),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .core_link_rst_n   (core_link_rst_n),
    .apply             (beat_first),
    .configured        (configured),
    .waiting           (waiting),
    .received_tag      (received_tag),
    .set_enable        (set_enable),
    .set_length        (set_length),
    .set_scale         (set_scale),
    .set_window        (set_window),
    .set_guard         (set_guard),
    .set_mask          (set_mask)
  );

  pac_status_transfer u_status_transfer (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .core_link_rst_n   (core_link_rst_n),
    .first_seq         (first_seq),
    .received_tag      (received_tag),
    .waiting           (waiting),
    .configured        (configured),
    .overflow_event    (drain_done & drain_overflow),
    .overrun_event     (overrun_event),
    .realign_event     (realign_event),
    .pclk              (pclk),
    .apb_link_rst_n    (apb_link_rst_n),
    .clear             (clear),
    .status_first_seq  (status_first_seq),
    .status_tag        (status_tag),
    .status_waiting    (status_waiting),
    .status_configured (status_configured),
    .status_overflow   (status_overflow),
    .status_overrun    (status_overrun),
    .status_realign    (status_realign)
  );

  pac_profile_access u_profile_access (
    .pclk            (pclk),
    .apb_link_rst_n  (apb_link_rst_n),
    .read_start      (window_start),
    .read_slice      (window_select),
    .read_cell       (window_address),
    .read_done       (window_done),
    .read_data       (window_result),
    .clk             (clk),
    .core_link_rst_n (core_link_rst_n),
    .window_read     (window_read),
    .window_slice    (window_slice),
    .window_cell     (window_cell),
    .window_valid    (window_valid),
    .window_data     (profile_data)
  );

  // ----------------------------------------------------------------------
  // Broadcast latency
  // ----------------------------------------------------------------------

`ifndef SYNTHESIS
  // Checks start once the reset has been low for three cycles, longer
  // than the synchronizer can hold a random start state.
  logic [1:0] reset_cycles;
  logic       reset_seen;

  initial
    reset_cycles = 2'd0;

  always @(posedge clk)
    if (!core_rst_n && !reset_seen)
      reset_cycles <= reset_cycles + 2'd1;

  assign reset_seen = reset_cycles == 2'd3;

  // A beat taken into a dwell is in the beat register one cycle after the
  // pins are sampled and at every slice input two cycles later, 4 cycles
  // from the pins against the limit of 6.
  for (genvar s = 0; s < 4; s++) begin : g_latency
    beat_reaches_slice : assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen)
      $past(beat_valid, 2) |-> bc_valid[s]
                               && bc_energy[s] == $past(beat_energy, 2)
                               && bc_chip[s] == $past(beat_chip, 2)
                               && bc_last[s] == $past(beat_last, 2));

    no_stray_beat : assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen)
      bc_valid[s] |-> $past(beat_valid, 2));
  end
`endif

endmodule
