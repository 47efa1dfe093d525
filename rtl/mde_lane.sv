// SATD lane

module mde_lane
  import mde_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall,
  input  logic [5:0]   row_write,
  input  logic [191:0] row_pix,
  input  lane_step_t   step,
  input  logic [31:0]  orig_pix,
  input  lane_job_t    job,
  output logic         result_valid,
  output logic [71:0]  result_sums
);

  localparam int WINDOW_ROWS = 6;

  // Four-tap filter, exact in integers. With reverse set the taps are
  // applied in the opposite order, which serves the upward walk.
  function automatic logic signed [16:0] filter_tap4(
    input logic [1:0]         frac,
    input logic               reverse,
    input logic signed [16:0] p0,
    input logic signed [16:0] p1,
    input logic signed [16:0] p2,
    input logic signed [16:0] p3
  );
    logic signed [16:0] sum_mid;
    logic signed [16:0] diff_mid;
    logic signed [16:0] sum_out;
    logic signed [16:0] near;
    logic signed [16:0] far;
    sum_mid = p1 + p2;
    diff_mid = reverse ? (p2 - p1) : (p1 - p2);
    sum_out = p0 + p3;
    near = (frac == 2'd0) ? (diff_mid <<< 2) : (sum_mid - sum_out);
    case (frac)
      2'd1:    far = diff_mid <<< 1;
      2'd3:    far = -(diff_mid <<< 1);
      default: far = '0;
    endcase
    return (sum_mid <<< 2) + near + far;
  endfunction

  // Stall register and lane clock
  logic stall_q;
  logic lane_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall;
    end
  end

  mde_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (!stall_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Window rows take the broadcast row directly, each through its own gate
  logic [WINDOW_ROWS-1:0][191:0] window;

  for (genvar r = 0; r < WINDOW_ROWS; r++) begin : g_window
    logic row_clk;

    mde_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (!stall_q && row_write[r]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    logic [191:0] row_q;

    always_ff @(posedge row_clk) begin
      row_q <= row_pix;
    end

    assign window[r] = row_q;
  end

  // Select this lane's intra mode from the five broadcast predictions
  logic [31:0] intra_mode_pix;

  always_comb begin
    case (job.dx[2:0])
      3'd1:    intra_mode_pix = row_pix[63:32];
      3'd2:    intra_mode_pix = row_pix[95:64];
      3'd3:    intra_mode_pix = row_pix[127:96];
      3'd4:    intra_mode_pix = row_pix[159:128];
      default: intra_mode_pix = row_pix[31:0];
    endcase
  end

  // Input edge for the step, the job, the original pixels and the intra
  // prediction of this lane's mode
  lane_step_t in_step;
  lane_job_t  in_job;
  logic [31:0] in_orig;
  logic [31:0] in_intra;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      in_step <= '0;
    end else begin
      in_step <= step;
    end
    in_job   <= job;
    in_orig  <= orig_pix;
    in_intra <= intra_mode_pix;
  end

  // Integer part of the offset selects the row and column
  logic job_intra;

  assign job_intra = (in_job.kind == JOB_INTRA);

  // Decode the window read from the step and the job as they enter, so the
  // selects come straight from flops. A row select reaches 192 multiplexer
  // inputs, so it has one copy for each 48-bit column group, and each of
  // the 18 start pixels selects one 56-bit segment.
  localparam int GROUPS = 4;
  localparam int STARTS = 18;

  logic signed [4:0] enter_dx_whole;
  logic signed [4:0] enter_dy_whole;
  logic [2:0]        enter_col_offset;
  logic [2:0]        enter_row_offset;
  logic [3:0]        enter_slot_sum;
  logic [2:0]        enter_slot;
  logic [1:0]        enter_group;
  logic [5:0]        enter_row_select;
  logic [STARTS-1:0] enter_start_select;

  assign enter_dx_whole   = job.dx >>> 2;
  assign enter_dy_whole   = job.dy >>> 2;
  assign enter_col_offset = enter_dx_whole[2:0] + 3'd3;
  assign enter_row_offset = enter_dy_whole[2:0] + 3'd3;
  assign enter_slot_sum   = 4'(step.base) + 4'(enter_row_offset);
  assign enter_slot       = (enter_slot_sum >= 4'd6) ? 3'(enter_slot_sum - 4'd6) : enter_slot_sum[2:0];
  assign enter_group      = {step.strip, step.half};

  always_comb begin
    for (int r = 0; r < WINDOW_ROWS; r++) begin
      enter_row_select[r] = (enter_slot == 3'(r));
    end
    for (int p = 0; p < STARTS; p++) begin
      enter_start_select[p] = (enter_col_offset < 3'd6)
                              && ((5'(enter_group) << 2) + 5'(enter_col_offset) == 5'(p));
    end
  end

  logic [GROUPS-1:0][5:0] row_select;
  logic [STARTS-1:0]      start_select;

  for (genvar g = 0; g < GROUPS; g++) begin : g_row_select
    logic [5:0] select_q;

    (* keep *)
    always_ff @(posedge lane_clk) begin
      select_q <= enter_row_select;
    end

    assign row_select[g] = select_q;
  end

  always_ff @(posedge lane_clk) begin
    start_select <= enter_start_select;
  end

  // Read the one window row this step adds to the filter, then its 7 pixels
  logic [191:0] read_row;
  logic [55:0]  read_segment;
  logic [55:0]  segment;

  always_comb begin
    read_row = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int r = 0; r < WINDOW_ROWS; r++) begin
        read_row[48*g +: 48] = read_row[48*g +: 48] | (window[r][48*g +: 48] & {48{row_select[g][r]}});
      end
    end
    read_segment = '0;
    for (int p = 0; p < STARTS; p++) begin
      read_segment = read_segment | (56'(read_row >> (8 * p)) & {56{start_select[p]}});
    end
  end

  assign segment = job_intra ? {16'd0, in_intra, 8'd0} : read_segment;

  // Pipeline control
  typedef struct packed {
    lane_step_t step;
    logic       intra;
    logic [1:0] frac_x;
    logic [1:0] frac_y;
  } lane_ctl_t;

  lane_ctl_t s1_ctl;
  lane_ctl_t s2_ctl;
  lane_ctl_t s3_ctl;
  lane_ctl_t s4_ctl;
  lane_ctl_t s5_ctl;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      s1_ctl <= '0;
      s2_ctl <= '0;
      s3_ctl <= '0;
      s4_ctl <= '0;
      s5_ctl <= '0;
    end else begin
      s1_ctl <= {in_step, job_intra, in_job.dx[1:0], in_job.dy[1:0]};
      s2_ctl <= s1_ctl;
      s3_ctl <= s2_ctl;
      s4_ctl <= s3_ctl;
      s5_ctl <= s4_ctl;
    end
  end

  // Register the seven pixels
  logic [7:0] s1_pix [7];

  always_ff @(posedge lane_clk) begin
    for (int c = 0; c < 7; c++) begin
      s1_pix[c] <= segment[8*c +: 8];
    end
  end

  // Filter horizontally. Intra steps use fraction 0, which scales by 8.
  logic [1:0]         h_frac;
  logic signed [12:0] s2_row [4];

  assign h_frac = s1_ctl.intra ? 2'd0 : s1_ctl.frac_x;

  always_ff @(posedge lane_clk) begin
    for (int j = 0; j < 4; j++) begin
      s2_row[j] <= 13'(filter_tap4(h_frac, 1'b0,
                                   17'(s1_pix[j]), 17'(s1_pix[j+1]),
                                   17'(s1_pix[j+2]), 17'(s1_pix[j+3])));
    end
  end

  // Keep the last three filtered rows of each half. Halves alternate on
  // every step, so the rows of this step's half sit at every second place.
  logic                 cache_clk;
  logic [5:0][3:0][12:0] cache;
  logic [5:0][3:0][12:0] cache_q;

  mde_clock_gate u_cache_gate (
    .clk         (clk),
    .enable      (!stall_q && s2_ctl.step.valid),
    .test_enable (scan_en),
    .gated_clk   (cache_clk)
  );

  // Every second place holds its rows inverted. The flops have only an
  // inverted output, so each place loads from the one before it without an
  // inverter, and the filters read the inverted places directly.
  always_ff @(posedge cache_clk) begin
    for (int j = 0; j < 4; j++) begin
      cache_q[0][j] <= ~s2_row[j];
    end
    for (int i = 1; i < 6; i++) begin
      cache_q[i] <= ~cache_q[i-1];
    end
  end

  for (genvar i = 0; i < 6; i++) begin : g_cache
    if (i % 2 == 0) begin : g_inverted
      assign cache[i] = ~cache_q[i];
    end else begin : g_straight
      assign cache[i] = cache_q[i];
    end
  end

  // Weights of the two middle rows of the vertical filter for a fraction and
  // walk direction, as one-hot selects of a shifted term (by 8, 4 or 2) and
  // of a single term that is added or subtracted. Fraction 0 passes one of
  // the rows scaled by 8.
  typedef struct packed {
    logic by_eight;
    logic by_four;
    logic by_two;
    logic add;
    logic subtract;
  } weight_t;

  function automatic weight_t weight_of(input logic [3:0] weight);
    weight_t selects;
    selects.by_eight = (weight == 4'd7) || (weight == 4'd8);
    selects.by_four  = (weight == 4'd5);
    selects.by_two   = (weight == 4'd3);
    selects.add      = (weight == 4'd3) || (weight == 4'd5);
    selects.subtract = (weight == 4'd7);
    return selects;
  endfunction

  function automatic logic [3:0] upper_weight(input logic [1:0] frac, input logic up);
    case ({frac, up})
      3'b010:  return 4'd7;
      3'b011:  return 4'd3;
      3'b110:  return 4'd3;
      3'b111:  return 4'd7;
      3'b100:  return 4'd5;
      3'b101:  return 4'd5;
      3'b001:  return 4'd0;
      default: return 4'd8;
    endcase
  endfunction

  function automatic logic [3:0] lower_weight(input logic [1:0] frac, input logic up);
    case ({frac, up})
      3'b010:  return 4'd3;
      3'b011:  return 4'd7;
      3'b110:  return 4'd7;
      3'b111:  return 4'd3;
      3'b100:  return 4'd5;
      3'b101:  return 4'd5;
      3'b001:  return 4'd8;
      default: return 4'd0;
    endcase
  endfunction

  function automatic logic signed [16:0] weigh(input weight_t selects, input logic signed [16:0] row);
    return ({17{selects.by_eight}} & (row <<< 3)) | ({17{selects.by_four}} & (row <<< 2))
           | ({17{selects.by_two}} & (row <<< 1));
  endfunction

  // Decode the weights for each column as the step enters the lane, and
  // keep the phase of the step in the filter. The middle taps of a step are
  // weighed for the step after it, and the upper one a step earlier still,
  // so the selects of the upper row are used as they enter and those of the
  // lower row one stage later.
  weight_t [3:0]   upper_select;
  weight_t [3:0]   lower_select;
  logic [3:0][1:0] next_frac_y;

  for (genvar j = 0; j < 4; j++) begin : g_phase
    weight_t    upper_q;
    weight_t    lower_entry_q;
    weight_t    lower_q;
    logic [1:0] frac_q;

    (* keep *)
    always_ff @(posedge lane_clk) begin
      upper_q       <= weight_of(upper_weight(job.dy[1:0], step.up));
      lower_entry_q <= weight_of(lower_weight(job.dy[1:0], step.up));
      lower_q       <= lower_entry_q;
      frac_q        <= s1_ctl.frac_y;
    end

    assign upper_select[j] = upper_q;
    assign lower_select[j] = lower_q;
    assign next_frac_y[j]  = frac_q;
  end

  // Filter vertically. The new row always takes tap -1 or 0, so the two
  // middle taps of the next step of each half are summed one step early
  // from the rows one place nearer the head of the cache, and the step
  // itself only subtracts its new row. The upper middle row is weighed one
  // step before that, as it enters the place it is read from, so that each
  // step weighs only for the fraction and direction that will use it. The
  // upward walk applies the taps in the opposite order.
  logic signed [16:0] upper_weighted [4];
  logic signed [16:0] taps [4];
  logic signed [16:0] partial [4];
  logic signed [16:0] vertical [4];

  always_ff @(posedge cache_clk) begin
    for (int j = 0; j < 4; j++) begin
      logic signed [16:0] upper_row;
      logic signed [16:0] lower_row;
      upper_row = 17'($signed(cache[0][j]));
      lower_row = 17'(s2_row[j]);
      upper_weighted[j] <= weigh(upper_select[j], upper_row) + (upper_select[j].add ? upper_row : 17'sd0)
                           - (upper_select[j].subtract ? upper_row : 17'sd0);
      taps[j] <= upper_weighted[j] + weigh(lower_select[j], lower_row) + (lower_select[j].add ? lower_row : 17'sd0)
                 - (lower_select[j].subtract ? lower_row : 17'sd0);
      if (next_frac_y[j] == 2'd0) begin
        partial[j] <= taps[j];
      end else begin
        partial[j] <= taps[j] - 17'($signed(cache[4][j]));
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (s2_ctl.intra) begin
        vertical[j] = 17'(s2_row[j]) <<< 3;
      end else if (s2_ctl.frac_y == 2'd0) begin
        vertical[j] = partial[j];
      end else begin
        vertical[j] = partial[j] - 17'(s2_row[j]);
      end
    end
  end

  logic signed [16:0] s3_sum [4];

  always_ff @(posedge lane_clk) begin
    for (int j = 0; j < 4; j++) begin
      s3_sum[j] <= vertical[j];
    end
  end

  // Round, clip and subtract from the original
  logic signed [8:0] diff [4];
  logic signed [8:0] s4_diff [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic signed [16:0] rounded;
      logic [7:0]         pred;
      rounded = (s3_sum[j] + 17'sd32) >>> 6;
      if (rounded < 0) begin
        pred = 8'd0;
      end else if (rounded > 255) begin
        pred = 8'd255;
      end else begin
        pred = rounded[7:0];
      end
      diff[j] = $signed({1'b0, in_orig[8*j +: 8]}) - $signed({1'b0, pred});
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int j = 0; j < 4; j++) begin
      s4_diff[j] <= diff[j];
    end
  end

  // Transform the row
  logic signed [9:0]  sum01;
  logic signed [9:0]  dif01;
  logic signed [9:0]  sum23;
  logic signed [9:0]  dif23;
  logic signed [10:0] s5_row [4];

  assign sum01 = 10'(s4_diff[0]) + 10'(s4_diff[1]);
  assign dif01 = 10'(s4_diff[0]) - 10'(s4_diff[1]);
  assign sum23 = 10'(s4_diff[2]) + 10'(s4_diff[3]);
  assign dif23 = 10'(s4_diff[2]) - 10'(s4_diff[3]);

  always_ff @(posedge lane_clk) begin
    s5_row[0] <= 11'(sum01) + 11'(sum23);
    s5_row[1] <= 11'(dif01) + 11'(dif23);
    s5_row[2] <= 11'(sum01) - 11'(sum23);
    s5_row[3] <= 11'(dif01) - 11'(dif23);
  end

  // Store transformed rows, two 4x4 blocks for each half
  logic row_store;
  logic [1:0] fill_bank;
  logic [16*44-1:0] block_rows;

  assign row_store = s5_ctl.step.valid && s5_ctl.step.emit;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar b = 0; b < 2; b++) begin : g_bank
      for (genvar l = 0; l < 4; l++) begin : g_line
        logic line_clk;

        mde_clock_gate u_line_gate (
          .clk         (clk),
          .enable      (!stall_q && row_store && (s5_ctl.step.half == 1'(h))
                        && (fill_bank[h] == 1'(b)) && (s5_ctl.step.line == 2'(l))),
          .test_enable (scan_en),
          .gated_clk   (line_clk)
        );

        logic [43:0] line_n;

        // Store the line inverted. The flops have only an inverted output,
        // so the column multiplexer then takes it without an inverter.
        always_ff @(posedge line_clk) begin
          line_n <= ~{s5_row[3], s5_row[2], s5_row[1], s5_row[0]};
        end

        assign block_rows[44*(8*h + 4*b + l) +: 44] = ~line_n;
      end
    end
  end

  // Queue finished blocks for the column engine
  typedef struct packed {
    logic       valid;
    logic       half;
    logic       bank;
    logic [1:0] quad;
    logic       finish;
  } block_event_t;

  block_event_t block_done;
  block_event_t pending;
  block_event_t active;
  logic [1:0]   column;
  logic         engine_free;

  assign block_done.valid  = row_store && s5_ctl.step.last;
  assign block_done.half   = s5_ctl.step.half;
  assign block_done.bank   = fill_bank[s5_ctl.step.half];
  assign block_done.quad   = s5_ctl.step.quad;
  assign block_done.finish = s5_ctl.step.finish;
  assign engine_free       = !active.valid || (column == 2'd3);

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      fill_bank <= '0;
      pending   <= '0;
      active    <= '0;
      column    <= '0;
    end else begin
      if (block_done.valid) begin
        fill_bank[s5_ctl.step.half] <= !fill_bank[s5_ctl.step.half];
      end
      if (engine_free) begin
        column <= '0;
        if (pending.valid) begin
          active  <= pending;
          pending <= block_done;
        end else begin
          active  <= block_done;
          pending <= '0;
        end
      end else begin
        column <= column + 2'd1;
        if (block_done.valid) begin
          pending <= block_done;
        end
      end
    end
  end

  // Transform one column a cycle
  logic signed [10:0] col_in [4];
  logic signed [11:0] e1_sum01;
  logic signed [11:0] e1_dif01;
  logic signed [11:0] e1_sum23;
  logic signed [11:0] e1_dif23;
  block_event_t       e1_event;
  logic               e1_last;

  logic [3:0] block_select;
  logic [3:0] column_select;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      block_select[i]  = ({active.half, active.bank} == 2'(i));
      column_select[i] = (column == 2'(i));
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [43:0] line_bits;
      logic [10:0] value;
      line_bits = '0;
      for (int i = 0; i < 4; i++) begin
        line_bits = line_bits | (block_rows[44*(4*i + l) +: 44] & {44{block_select[i]}});
      end
      value = '0;
      for (int i = 0; i < 4; i++) begin
        value = value | (line_bits[11*i +: 11] & {11{column_select[i]}});
      end
      col_in[l] = $signed(value);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      e1_event <= '0;
    end else begin
      e1_event <= active;
    end
    e1_last  <= (column == 2'd3);
    e1_sum01 <= 12'(col_in[0]) + 12'(col_in[1]);
    e1_dif01 <= 12'(col_in[0]) - 12'(col_in[1]);
    e1_sum23 <= 12'(col_in[2]) + 12'(col_in[3]);
    e1_dif23 <= 12'(col_in[2]) - 12'(col_in[3]);
  end

  logic signed [12:0] col_out [4];
  logic [12:0]        e2_mag [4];
  block_event_t       e2_event;
  logic               e2_last;

  assign col_out[0] = 13'(e1_sum01) + 13'(e1_sum23);
  assign col_out[1] = 13'(e1_dif01) + 13'(e1_dif23);
  assign col_out[2] = 13'(e1_sum01) - 13'(e1_sum23);
  assign col_out[3] = 13'(e1_dif01) - 13'(e1_dif23);

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      e2_event <= '0;
    end else begin
      e2_event <= e1_event;
    end
    e2_last <= e1_last;
    for (int k = 0; k < 4; k++) begin
      e2_mag[k] <= col_out[k][12] ? 13'(-col_out[k]) : 13'(col_out[k]);
    end
  end

  // Sum the column
  logic [14:0]  e3_sum;
  block_event_t e3_event;
  logic         e3_last;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      e3_event <= '0;
    end else begin
      e3_event <= e2_event;
    end
    e3_last <= e2_last;
    e3_sum  <= (15'(e2_mag[0]) + 15'(e2_mag[1])) + (15'(e2_mag[2]) + 15'(e2_mag[3]));
  end

  // Quadrant sums, handed over at the end of the round
  logic        round_done;
  logic [17:0] quad_sum [4];
  logic [17:0] quad_next [4];
  logic [71:0] result_sums_n;

  assign round_done = e3_event.valid && e3_last && e3_event.finish;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quad_next[q] = quad_sum[q];
      if (e3_event.valid && e3_event.quad == 2'(q)) begin
        quad_next[q] = quad_sum[q] + 18'(e3_sum);
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      for (int q = 0; q < 4; q++) begin
        quad_sum[q] <= '0;
      end
    end else begin
      result_valid <= round_done;
      for (int q = 0; q < 4; q++) begin
        quad_sum[q] <= round_done ? 18'd0 : quad_next[q];
      end
    end
    if (round_done) begin
      result_sums_n <= ~{quad_next[3], quad_next[2], quad_next[1], quad_next[0]};
    end
  end

  // Hold the sums inverted, so that the port comes straight from the flops'
  // inverted outputs
  assign result_sums = ~result_sums_n;

endmodule
