// ------------------------------------------------------------------------
// pac_cfar.sv
// Cell-averaging CFAR and peak search over the profiles
// ------------------------------------------------------------------------

module pac_cfar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // snapshot of the dwell that ended
  input  logic             start,
  input  logic [3:0]       enable,
  input  logic [7:0]       scale,
  input  logic [1:0]       window,
  input  logic [1:0]       guard,
  input  logic [4:0]       dwell_seq,
  input  logic [3:0]       overflow,
  output logic             done,

  // profile reads
  output logic [3:0]       read,
  output logic [7:0]       read_cell,
  input  logic [3:0]       data_valid,
  input  logic [3:0][22:0] data,

  // results
  output logic             result_valid,
  output logic [63:0]      result
);

  localparam int CELLS        = 248;
  localparam int STAGES       = 8;

  // The last read reaches the peak registers 13 cycles after it is issued
  // (5 through the profile store, the input register and the delay line,
  // 8 in the pipeline), and the result is taken one cycle later.
  localparam int FLUSH_CYCLES = 14;

  typedef enum logic [1:0] {
    IDLE,
    SELECT,
    FETCH,
    FLUSH
  } state_t;

  state_t      state;
  logic [3:0]  remaining;
  logic [1:0]  slice;
  logic        profile_start;
  logic [8:0]  issued;
  logic [3:0]  flush_count;

  logic [4:0]  window_cells;
  logic [4:0]  span;
  logic [1:0]  run_window;
  logic [1:0]  run_guard;
  logic [7:0]  run_scale;
  logic [8:0]  reads_last;
  logic [7:0]  first_cell;
  logic [5:0]  right_out_at;
  logic [5:0]  left_in_at;
  logic [5:0]  left_out_at;
  logic [5:0]  centre_at;

  logic        sample_valid;
  logic [22:0] sample;
  logic [8:0]  shifted;
  logic        right_out_on;
  logic        left_in_on;
  logic        left_out_on;
  logic        centre_on;
  logic        line_clk;
  logic [22:0] right_line [16];
  logic [22:0] guard_line [7];
  logic [22:0] left_line  [16];
  logic [22:0] tap_right;
  logic [22:0] tap_centre;
  logic [22:0] tap_left_in;
  logic [22:0] tap_left_out;

  logic [23:0] right_difference;
  logic [23:0] left_difference;
  logic [26:0] right_sum;
  logic [26:0] left_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] reference_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [22:0] noise;
  logic [3:0][24:0] quarter;
  logic [22:0] quarter_noise;
  logic [26:0] half_low;
  logic [26:0] half_high;
  logic [22:0] half_noise;
  logic [30:0] product;
  logic [22:0] product_noise;
  logic        detect;
  logic [22:0] detect_noise;

  logic [STAGES-1:0] centre_valid;
  logic [22:0]       centre [STAGES];

  logic [7:0]  cell_index;
  logic [22:0] largest_value;
  logic [7:0]  largest_cell;
  logic [22:0] largest_noise;
  logic        found;
  logic [22:0] detected_value;
  logic [7:0]  detected_cell;
  logic [22:0] detected_noise;

  // ----------------------------------------------------------------------
  // Run control
  // ----------------------------------------------------------------------

  assign window_cells = 5'd4 << window;
  assign span         = {3'd0, guard} + window_cells;

  // The settings are copied at the start and stay fixed for the run. The
  // tap counts are one less than the shift at which each tap turns on.
  always_ff @(posedge clk)
    if (start) begin
      run_window   <= window;
      run_guard    <= guard;
      run_scale    <= scale;
      reads_last   <= 9'(CELLS - 1) + {3'd0, span, 1'b0};
      first_cell   <= 8'(CELLS) - {3'd0, span};
      right_out_at <= {1'b0, window_cells} - 6'd1;
      left_in_at   <= {1'b0, window_cells} + {3'd0, guard, 1'b0};
      left_out_at  <= {window_cells, 1'b0} + {3'd0, guard, 1'b0};
      centre_at    <= {span, 1'b0} - 6'd1;
    end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      remaining     <= 4'd0;
      slice         <= 2'd0;
      profile_start <= 1'b0;
      issued        <= 9'd0;
      flush_count   <= 4'd0;
      read          <= 4'd0;
      read_cell     <= 8'd0;
      result_valid  <= 1'b0;
      done          <= 1'b0;
    end else begin
      profile_start <= 1'b0;
      result_valid  <= 1'b0;
      done          <= 1'b0;
      read          <= 4'd0;
      case (state)
        IDLE: begin
          if (start) begin
            remaining <= enable;
            state     <= SELECT;
          end
        end

        SELECT: begin
          if (remaining == 4'd0) begin
            done  <= 1'b1;
            state <= IDLE;
          end else begin
            for (int s = 3; s >= 0; s--)
              if (remaining[s])
                slice <= 2'(s);
            remaining     <= remaining & (remaining - 4'd1);
            profile_start <= 1'b1;
            issued        <= 9'd0;
            read_cell     <= first_cell;
            state         <= FETCH;
          end
        end

        // cyclic order from cell -(G + W), then the wrap of the window
        FETCH: begin
          read[slice] <= 1'b1;
          if (read != 4'd0)
            read_cell <= read_cell == 8'(CELLS - 1) ? 8'd0 : read_cell + 8'd1;
          issued <= issued + 9'd1;
          if (issued == reads_last) begin
            flush_count <= 4'd0;
            state       <= FLUSH;
          end
        end

        FLUSH: begin
          flush_count <= flush_count + 4'd1;
          if (flush_count == 4'(FLUSH_CYCLES - 1)) begin
            result_valid <= 1'b1;
            state        <= SELECT;
          end
        end
      endcase
    end
  end

  // detected cell if any, else the largest cell
  always_ff @(posedge clk)
    if (state == FLUSH)
      result <= {slice,
                 found,
                 overflow[slice],
                 1'b0,
                 found ? detected_cell  : largest_cell,
                 found ? detected_value : largest_value,
                 found ? detected_noise : largest_noise,
                 dwell_seq};

  // ----------------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= data_valid != 4'd0;
  end

  always_ff @(posedge clk) begin
    sample <= 23'd0;
    for (int s = 0; s < 4; s++)
      if (data_valid[s])
        sample <= data[s];
  end

  // ----------------------------------------------------------------------
  // Window delay line
  // ----------------------------------------------------------------------

  // The line is three variable segments: W cells to the right edge, the
  // guard cells around the centre, and W cells to the left edge.
  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (sample_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_comb begin
    case (run_window)
      2'd0:    tap_right = right_line[3];
      2'd1:    tap_right = right_line[7];
      default: tap_right = right_line[15];
    endcase
    case (run_guard)
      2'd0:    tap_centre = tap_right;
      2'd1:    tap_centre = guard_line[0];
      2'd2:    tap_centre = guard_line[1];
      default: tap_centre = guard_line[2];
    endcase
    case (run_guard)
      2'd0:    tap_left_in = guard_line[0];
      2'd1:    tap_left_in = guard_line[2];
      2'd2:    tap_left_in = guard_line[4];
      default: tap_left_in = guard_line[6];
    endcase
    case (run_window)
      2'd0:    tap_left_out = left_line[3];
      2'd1:    tap_left_out = left_line[7];
      default: tap_left_out = left_line[15];
    endcase
  end

  always_ff @(posedge line_clk) begin
    right_line[0] <= sample;
    guard_line[0] <= tap_right;
    left_line[0]  <= tap_left_in;
    for (int i = 1; i < 16; i++)
      right_line[i] <= right_line[i-1];
    for (int i = 1; i < 7; i++)
      guard_line[i] <= guard_line[i-1];
    for (int i = 1; i < 16; i++)
      left_line[i] <= left_line[i-1];
  end

  // A tap counts only once a cell of this profile has reached it.
  always_ff @(posedge clk) begin
    if (profile_start) begin
      shifted      <= 9'd0;
      right_out_on <= 1'b0;
      left_in_on   <= 1'b0;
      left_out_on  <= 1'b0;
      centre_on    <= 1'b0;
    end else if (sample_valid) begin
      shifted <= shifted + 9'd1;
      if (shifted == {3'd0, right_out_at})
        right_out_on <= 1'b1;
      if (shifted == {3'd0, left_in_at})
        left_in_on <= 1'b1;
      if (shifted == {3'd0, left_out_at})
        left_out_on <= 1'b1;
      if (shifted == {3'd0, centre_at})
        centre_on <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Reference sum
  // ----------------------------------------------------------------------

  // The differences are 0 in a cycle without a shift, so the running sums
  // add every cycle.
  always_ff @(posedge clk) begin
    if (!sample_valid) begin
      right_difference <= 24'd0;
      left_difference  <= 24'd0;
    end else begin
      right_difference <= {1'b0, sample} - ({1'b0, tap_right} & {24{right_out_on}});
      left_difference  <= ({1'b0, tap_left_in} & {24{left_in_on}}) - ({1'b0, tap_left_out} & {24{left_out_on}});
    end
    centre[0] <= tap_centre;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      centre_valid <= '0;
    else
      centre_valid <= {centre_valid[STAGES-2:0], sample_valid && centre_on};
  end

  always_ff @(posedge clk) begin
    if (profile_start) begin
      right_sum <= 27'd0;
      left_sum  <= 27'd0;
    end else begin
      right_sum <= right_sum + {{3{right_difference[23]}}, right_difference};
      left_sum  <= left_sum + {{3{left_difference[23]}}, left_difference};
    end
  end

  always_ff @(posedge clk)
    reference_sum <= {1'b0, right_sum} + {1'b0, left_sum};

  // ----------------------------------------------------------------------
  // Noise and detection
  // ----------------------------------------------------------------------

  // NOISE = floor(S / 2W)
  always_ff @(posedge clk) begin
    case (run_window)
      2'd0:    noise <= reference_sum[25:3];
      2'd1:    noise <= reference_sum[26:4];
      default: noise <= reference_sum[27:5];
    endcase
  end

  // SCALE x NOISE from four 2-bit digits of the scale, one adder a stage
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      quarter[k] <= ({2'd0, noise} & {25{run_scale[2*k]}}) + ({1'd0, noise, 1'b0} & {25{run_scale[2*k+1]}});
    quarter_noise <= noise;
  end

  always_ff @(posedge clk) begin
    half_low   <= {2'd0, quarter[0]} + {quarter[1], 2'd0};
    half_high  <= {2'd0, quarter[2]} + {quarter[3], 2'd0};
    half_noise <= quarter_noise;
  end

  always_ff @(posedge clk) begin
    product       <= {4'd0, half_low} + {half_high, 4'd0};
    product_noise <= half_noise;
  end

  always_ff @(posedge clk) begin
    detect       <= {4'd0, centre[STAGES-2], 4'd0} > product;
    detect_noise <= product_noise;
  end

  for (genvar i = 1; i < STAGES; i++) begin : g_centre
    always_ff @(posedge clk)
      centre[i] <= centre[i-1];
  end

  // ----------------------------------------------------------------------
  // Peak search
  // ----------------------------------------------------------------------

  // Cells arrive in ascending order, so a strict compare keeps the lowest
  // cell of a tie.
  always_ff @(posedge clk) begin
    if (profile_start) begin
      cell_index <= 8'd0;
      found      <= 1'b0;
    end else if (centre_valid[STAGES-1]) begin
      cell_index <= cell_index + 8'd1;
      if (cell_index == 8'd0 || centre[STAGES-1] > largest_value) begin
        largest_value <= centre[STAGES-1];
        largest_cell  <= cell_index;
        largest_noise <= detect_noise;
      end
      if (detect && (!found || centre[STAGES-1] > detected_value)) begin
        found          <= 1'b1;
        detected_value <= centre[STAGES-1];
        detected_cell  <= cell_index;
        detected_noise <= detect_noise;
      end
    end
  end

endmodule
