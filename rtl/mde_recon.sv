// Block reconstruction

module mde_recon
  import mde_recon_table_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               orig_wr_valid,
  input  logic [2:0]         orig_wr_row,
  input  logic [1:0]         orig_wr_mask,
  input  logic [63:0]        orig_wr_pix,
  input  logic               job_valid,
  input  logic [7:0]         job_valid_row,
  output logic               job_ready,
  input  logic [1:0]         job_kind,
  input  logic [1:0]         job_block,
  input  logic [5:0]         job_qp,
  input  logic [2:0]         job_mode,
  input  logic [127:0]       job_above,
  input  logic [63:0]        job_left,
  input  logic [63:0]        job_lower_left,
  input  logic [7:0]         job_corner,
  input  logic               job_corner_avail,
  input  logic               job_above_avail,
  input  logic               job_left_avail,
  input  logic signed [4:0]  job_dx,
  input  logic signed [4:0]  job_dy,
  output logic               patch_req_valid,
  input  logic               patch_req_ready,
  output logic [4:0]         patch_req_row,
  input  logic               patch_rsp_valid,
  input  logic [191:0]       patch_rsp_pix,
  output logic               rec_valid,
  output logic [1:0]         rec_block,
  output logic [63:0]        rec_right,
  output logic [63:0]        rec_bottom
);

  localparam logic [1:0] KIND_INTRA = 2'd0;
  localparam logic [1:0] KIND_SKIP = 2'd2;

  localparam logic [2:0] MODE_VERTICAL = 3'd0;
  localparam logic [2:0] MODE_HORIZONTAL = 3'd1;
  localparam logic [2:0] MODE_DC = 3'd2;
  localparam logic [2:0] MODE_DOWN_LEFT = 3'd3;
  localparam logic [2:0] MODE_DOWN_RIGHT = 3'd4;

  // Work array schedule in cycles from the first forward column read. The
  // edge is taken at cycle 29, its last two columns straight from the
  // inverse units.
  localparam logic [4:0] INVERSE_ROWS_START = 5'd16;
  localparam logic [4:0] INVERSE_COLUMNS_START = 5'd23;
  localparam logic [4:0] OUTPUT_START = 5'd29;
  localparam logic [4:0] WORK_IDLE = 5'd31;

  // The next block may write a row of the array only after the edge has
  // been taken. Intra pair p lands 5 + p cycles after the pairs start, and
  // a patch row at least 7 cycles after its request.
  localparam logic [4:0] INTRA_START = 5'd30;
  localparam logic [4:0] REQUEST_START = 5'd18;

  logic job_accept;
  logic fill_active;
  logic fill_done;
  logic [4:0] work_time;
  logic [4:0] work_time_next;

  assign job_accept = job_valid && job_ready;

  // Store the original pixels

  logic [63:0] original [8];
  logic [63:0] original_copy [8];

  for (genvar row = 0; row < 8; row++) begin : g_original
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic half_clk;
      logic [31:0] pixels;

      mde_clock_gate u_half_gate (
        .clk         (clk),
        .enable      (orig_wr_valid && orig_wr_row == row && orig_wr_mask[half]),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
      );

      always_ff @(posedge half_clk) begin
        pixels <= orig_wr_pix[32 * half +: 32];
      end

      assign original[row][32 * half +: 32] = pixels;
    end

    // Copy at acceptance, because the next block may be written at once.
    // Each row has its own copies of the valid and ready flops for its own
    // clock gate.
    logic ready_q;
    logic copy_clk;
    logic [63:0] copy_n;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_q <= 1'b0;
      end else begin
        ready_q <= !job_accept && (!fill_active || fill_done);
      end
    end

    mde_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (job_valid_row[row] && ready_q),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    // Hold the copy inverted, so that it loads from the flops' inverted
    // outputs without an inverter on every bit
    always_ff @(posedge copy_clk) begin
      copy_n <= ~original[row];
    end

    assign original_copy[row] = ~copy_n;
  end

  // Latch the job

  logic [1:0] fill_kind;
  logic [1:0] fill_block;
  logic [4:0] fill_mode;
  logic fill_above_avail;
  logic fill_left_avail;
  logic signed [5:0] fill_first_row;

  always_ff @(posedge clk) begin
    if (job_accept) begin
      fill_kind <= job_kind;
      fill_block <= job_block;
      fill_mode <= 5'b00001 << job_mode;
      fill_above_avail <= job_above_avail;
      fill_left_avail <= job_left_avail;
      fill_first_row <= 6'({job_block[1], 3'd2}) + 6'(job_dy >>> 2) + 6'(job_dy[1:0] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
    end else if (job_accept) begin
      fill_active <= 1'b1;
    end else if (fill_done) begin
      fill_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_ready <= 1'b0;
    end else begin
      job_ready <= !job_accept && (!fill_active || fill_done);
    end
  end

  // Predict intra blocks

  logic [7:0] above [16];
  logic [7:0] left [16];
  logic [7:0] source [17];
  logic [7:0] side [17];
  logic [7:0] filtered [9];
  logic [7:0] side_filtered [10];
  logic [7:0] down_left [9];
  logic [7:0] dc_pixel [2][8];
  logic [2:0] intra_pair;
  logic intra_go;
  logic [63:0] intra_row [2];

  for (genvar index = 0; index < 16; index++) begin : g_above
    assign above[index] = job_above[8 * index +: 8];
  end

  // Only block 0 has pixels below and to the left, and the other blocks
  // repeat L[7]
  for (genvar index = 0; index < 8; index++) begin : g_left
    assign left[index] = job_left[8 * index +: 8];
    assign left[8 + index] = (job_block == 2'd0) ? job_lower_left[8 * index +: 8] : job_left[63:56];
  end

  // Clock both edge lines through their own gates
  logic source_clk;
  logic side_clk;

  mde_clock_gate u_source_gate (
    .clk         (clk),
    .enable      (job_accept || (intra_go && !fill_mode[MODE_VERTICAL] && !fill_mode[MODE_DC])),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  mde_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (job_accept || intra_go),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  // Load the edge so that a shift by two pixels moves the prediction down
  // two rows. Vertical and down-left take A[0..15] with A[15] repeated,
  // horizontal and down-right take A[7..0], Q and L[0..7], and DC takes
  // the corner or A[0], then A[0..15]. Vertical and DC do not shift.
  for (genvar index = 0; index < 17; index++) begin : g_source
    logic [7:0] straight;
    logic [7:0] turned;
    logic [7:0] offset;
    logic [7:0] shifted;

    if (index < 16) begin : g_straight_above
      assign straight = above[index];
    end else begin : g_straight_repeat
      assign straight = above[15];
    end

    if (index < 8) begin : g_turned_above
      assign turned = above[7 - index];
    end else if (index == 8) begin : g_turned_corner
      assign turned = job_corner;
    end else begin : g_turned_left
      assign turned = left[index - 9];
    end

    if (index == 0) begin : g_offset_corner
      assign offset = job_corner_avail ? job_corner : above[0];
    end else begin : g_offset_above
      assign offset = above[index - 1];
    end

    if (index < 15) begin : g_next
      assign shifted = source[index + 2];
    end else begin : g_end
      assign shifted = 8'd0;
    end

    always_ff @(posedge source_clk) begin
      if (job_accept) begin
        if (job_mode == MODE_VERTICAL || job_mode == MODE_DOWN_LEFT) begin
          source[index] <= straight;
        end else if (job_mode == MODE_DC) begin
          source[index] <= offset;
        end else begin
          source[index] <= turned;
        end
      end else begin
        source[index] <= shifted;
      end
    end
  end

  // Load the left edge for DC and down-left, the corner or L[0], then
  // L[0..15], and repeat the last entry as it shifts
  for (genvar index = 0; index < 17; index++) begin : g_side
    logic [7:0] loaded;

    if (index == 0) begin : g_side_corner
      assign loaded = job_corner_avail ? job_corner : left[0];
    end else begin : g_side_left
      assign loaded = left[index - 1];
    end

    always_ff @(posedge side_clk) begin
      side[index] <= job_accept ? loaded : side[(index + 2 > 16) ? 16 : index + 2];
    end
  end

  // Filter the edges
  for (genvar index = 0; index < 9; index++) begin : g_filtered
    assign filtered[index] = 8'((10'(source[index]) + 10'({source[index + 1], 1'b0}) + 10'(source[index + 2])
                                 + 10'd2) >> 2);
  end

  for (genvar index = 0; index < 10; index++) begin : g_side_filtered
    assign side_filtered[index] = 8'((10'(side[index]) + 10'({side[index + 1], 1'b0}) + 10'(side[index + 2])
                                      + 10'd2) >> 2);
  end

  // Average the filtered edges along each diagonal of down-left
  for (genvar index = 0; index < 9; index++) begin : g_down_left
    assign down_left[index] = 8'((9'(filtered[index]) + 9'(side_filtered[index + 1])) >> 1);
  end

  // Form DC from the filtered column above and the filtered row to the left
  for (genvar slot = 0; slot < 2; slot++) begin : g_dc_row
    for (genvar column = 0; column < 8; column++) begin : g_dc_pixel
      logic [8:0] sum;

      assign sum = 9'(filtered[column]) + 9'(side_filtered[slot]);

      always_comb begin
        if (fill_above_avail && fill_left_avail) begin
          dc_pixel[slot][column] = sum[8:1];
        end else if (fill_above_avail) begin
          dc_pixel[slot][column] = filtered[column];
        end else if (fill_left_avail) begin
          dc_pixel[slot][column] = side_filtered[slot];
        end else begin
          dc_pixel[slot][column] = 8'd128;
        end
      end
    end
  end

  // Predict two rows
  for (genvar slot = 0; slot < 2; slot++) begin : g_intra_row
    for (genvar column = 0; column < 8; column++) begin : g_pixel
      assign intra_row[slot][8 * column +: 8] = ({8{fill_mode[MODE_VERTICAL]}} & source[column])
                                                | ({8{fill_mode[MODE_HORIZONTAL]}} & source[9 + slot])
                                                | ({8{fill_mode[MODE_DC]}} & dc_pixel[slot][column])
                                                | ({8{fill_mode[MODE_DOWN_LEFT]}} & down_left[column + slot])
                                                | ({8{fill_mode[MODE_DOWN_RIGHT]}} & filtered[7 - column + slot]);
    end
  end

  assign intra_go = fill_active && fill_kind == KIND_INTRA && intra_pair < 3'd4 && work_time >= INTRA_START;

  always_ff @(posedge clk) begin
    if (job_accept) begin
      intra_pair <= 3'd0;
    end else if (intra_go) begin
      intra_pair <= intra_pair + 3'd1;
    end
  end

  // Request patch rows

  logic [3:0] request_next;
  logic [1:0] outstanding;
  logic [1:0] outstanding_after;
  logic request_fire;
  logic request_open;
  logic response;

  assign request_fire = patch_req_valid && patch_req_ready;
  assign response = patch_rsp_valid;
  assign outstanding_after = outstanding + {1'b0, request_fire} - {1'b0, response};

  // Request patch row m only once array row m - 4 will be free on arrival.
  // A request opens only while none is waiting, so that the grant of the
  // read port stays out of this decision, and this also spaces the rows
  // two cycles apart.
  assign request_open = fill_active && fill_kind != KIND_INTRA && request_next < 4'd12
                        && !patch_req_valid && outstanding - {1'b0, response} < 2'd2
                        && (request_next < 4'd4 || work_time >= REQUEST_START + 5'(request_next));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 2'd0;
    end else begin
      outstanding <= outstanding_after;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      patch_req_valid <= 1'b0;
    end else if (request_open) begin
      patch_req_valid <= 1'b1;
    end else if (request_fire) begin
      patch_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_accept) begin
      request_next <= 4'd0;
    end else if (request_open) begin
      request_next <= request_next + 4'd1;
    end
  end

  // Clamp the rows that only taps of weight zero read into the patch
  logic signed [5:0] request_row;

  assign request_row = fill_first_row + 6'(request_next);

  always_ff @(posedge clk) begin
    if (request_open) begin
      patch_req_row <= request_row < 0 ? 5'd0 : request_row > 6'sd23 ? 5'd23 : 5'(request_row);
    end
  end

  // Interpolate inter blocks

  // A patch row comes at most every second cycle, so each row goes through
  // the filters in two halves of four columns. The row pass takes the full,
  // half or a quarter filter and the column pass does the same, except
  // that both take the half filter when both fractions are odd, where the
  // nearest integer sample is added. Every case is scaled to 1024.
  logic nearest_next;
  logic window_first;
  logic window_second;
  logic window_step;

  always_ff @(posedge clk) begin
    if (job_accept) begin
      nearest_next <= job_dx[1:0] == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_first <= 1'b0;
      window_second <= 1'b0;
    end else begin
      window_first <= response;
      window_second <= window_first;
    end
  end

  assign window_step = window_first || window_second;

  // Select nine pixels from the column before the first tap. The response
  // is held until the next one, so the second half reads it again four
  // pixels further on. Pixels beyond the patch read as zero, and only taps
  // of offsets that skip leaves out reach them.
  logic [71:0] patch_span;

  for (genvar group = 0; group < 3; group++) begin : g_span
    logic [3:0] base_q;
    logic [4:0] column_q;
    logic [207:0] padded;
    logic [207:0] by_sixteen;
    logic [207:0] by_eight;
    logic [207:0] by_four;
    logic [207:0] by_two;
    logic [71:0] shifted;

    (* keep *)
    always_ff @(posedge clk) begin
      if (job_accept) begin
        base_q <= 4'({job_block[0], 3'd3} + 5'(job_dx >>> 2));
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      column_q <= {1'b0, base_q} + (response ? 5'd4 : 5'd0);
    end

    assign padded = {8'd0, patch_rsp_pix, 8'd0};
    assign by_sixteen = column_q[4] ? padded >> 128 : padded;
    assign by_eight = column_q[3] ? by_sixteen >> 64 : by_sixteen;
    assign by_four = column_q[2] ? by_eight >> 32 : by_eight;
    assign by_two = column_q[1] ? by_four >> 16 : by_four;
    assign shifted = 72'(column_q[0] ? by_two >> 8 : by_two);
    assign patch_span[24 * group +: 24] = shifted[24 * group +: 24];
  end

  // Form the half samples and keep the integer samples of the half row.
  // Both load every cycle, because each half row is used only in the
  // cycle after it is formed.
  logic signed [12:0] half_sample [6];
  logic [7:0] whole_sample [5];

  for (genvar index = 0; index < 6; index++) begin : g_half_sample
    logic [8:0] inner;
    logic [8:0] outer;

    assign inner = {1'b0, patch_span[8 * index + 8 +: 8]} + {1'b0, patch_span[8 * index + 16 +: 8]};
    assign outer = {1'b0, patch_span[8 * index +: 8]} + {1'b0, patch_span[8 * index + 24 +: 8]};

    always_ff @(posedge clk) begin
      half_sample[index] <= $signed({2'b00, inner, 2'b00}) + $signed({4'd0, inner}) - $signed({4'd0, outer});
    end
  end

  for (genvar index = 0; index < 5; index++) begin : g_whole_sample
    always_ff @(posedge clk) begin
      whole_sample[index] <= patch_span[8 * index + 16 +: 8];
    end
  end

  // Filter four columns of the row as T + 7B + 8W + 56Z, where the
  // quarter filters take the half samples around the column for T and B
  // and the two integer samples for W and Z
  logic signed [16:0] horizontal [4];
  logic [7:0] nearest [4];

  for (genvar column = 0; column < 4; column++) begin : g_horizontal
    logic [3:0] filter;
    logic signed [16:0] outer_term;
    logic signed [16:0] inner_term;
    logic signed [16:0] eight_term;
    logic signed [16:0] fifty_six_term;

    // Copy the filter for each column, because it selects every term
    (* keep *)
    always_ff @(posedge clk) begin
      if (job_accept) begin
        filter <= job_dx[1:0] == 2'd0 ? 4'b0001
                : job_dx[1:0] == 2'd2 || job_dy[0] ? 4'b0010
                : job_dx[1:0] == 2'd1 ? 4'b0100 : 4'b1000;
      end
    end

    assign outer_term = filter[2] ? 17'(half_sample[column])
                      : filter[3] ? 17'(half_sample[column + 2])
                      : filter[1] ? 17'(half_sample[column + 1]) : 17'sd0;
    assign inner_term = filter[2] || filter[3] ? 17'(half_sample[column + 1]) : 17'sd0;
    assign eight_term = filter[2] ? 17'(whole_sample[column + 1])
                      : filter[3] || filter[0] ? 17'(whole_sample[column]) : 17'sd0;
    assign fifty_six_term = filter[2] ? 17'(whole_sample[column])
                          : filter[3] ? 17'(whole_sample[column + 1]) : 17'sd0;

    assign horizontal[column] = outer_term + (inner_term <<< 3) - inner_term + (eight_term <<< 3)
                                + (fifty_six_term <<< 6) - (fifty_six_term <<< 3);
    assign nearest[column] = nearest_next ? whole_sample[column + 1] : whole_sample[column];
  end

  // Hold the last four rows of both halves. A half row enters at every
  // step, so the rows of one half sit at every second position. The
  // integer sample nearest to the position follows each row to the
  // position that the odd fractions read.
  logic signed [16:0] stack [4][4];
  logic [7:0] stack_nearest [4];

  for (genvar column = 0; column < 4; column++) begin : g_stack
    logic stack_clk;
    logic [7:1][16:0] rows_q;
    logic [7:3][7:0] nearest_q;

    mde_clock_gate u_stack_gate (
      .clk         (clk),
      .enable      (window_step),
      .test_enable (scan_en),
      .gated_clk   (stack_clk)
    );

    always_ff @(posedge stack_clk) begin
      rows_q <= {horizontal[column], rows_q[7:2]};
      nearest_q <= {nearest[column], nearest_q[7:4]};
    end

    for (genvar row = 0; row < 4; row++) begin : g_row
      assign stack[row][column] = rows_q[2 * row + 1];
    end

    assign stack_nearest[column] = nearest_q[3];
  end

  // Track the rows through the column pass
  logic column_first;
  logic column_second;
  logic sum_first;
  logic sum_second;
  logic [3:0] stack_rows;
  logic [3:0] column_row;
  logic [3:0] sum_row;
  logic vertical_valid;
  logic [2:0] vertical_row;
  logic [63:0] inter_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_first <= 1'b0;
      column_second <= 1'b0;
      sum_first <= 1'b0;
      sum_second <= 1'b0;
      vertical_valid <= 1'b0;
    end else begin
      column_first <= window_first;
      column_second <= window_second;
      sum_first <= column_first;
      sum_second <= column_second;
      vertical_valid <= sum_second && sum_row >= 4'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (job_accept) begin
      stack_rows <= 4'd0;
    end else if (window_second) begin
      stack_rows <= stack_rows + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (window_second) begin
      column_row <= stack_rows;
    end
    if (column_second) begin
      sum_row <= column_row;
    end
    if (sum_second) begin
      vertical_row <= 3'(sum_row - 4'd4);
    end
  end

  // Filter the columns in two steps. The first forms the half sample
  // between the middle rows and the integer rows' own term, and the second
  // adds the half sample of the previous row, which the quarter filters
  // also need.
  logic [31:0] half_row_pixels;

  for (genvar column = 0; column < 4; column++) begin : g_vertical
    logic column_clk;
    logic signed [19:0] upper;
    logic signed [19:0] lower;
    logic signed [19:0] middle;
    logic signed [19:0] outer;
    logic signed [19:0] point_main;
    logic signed [19:0] point_side;
    logic signed [19:0] half_now;
    logic signed [19:0] half_step;
    logic signed [19:0] half_before;
    logic signed [19:0] point_sum;
    logic signed [19:0] alone;
    logic signed [19:0] sevenfold;
    logic signed [19:0] total;
    logic signed [10:0] scaled;
    logic full_q;
    logic half_q;
    logic left_q;
    logic right_q;
    logic odd_q;
    logic odd_late_q;
    logic quarter_q;

    // Copy the column filter for each column, because it selects every term
    (* keep *)
    always_ff @(posedge clk) begin
      if (job_accept) begin
        full_q <= job_dy[1:0] == 2'd0;
        half_q <= job_dy[1:0] == 2'd2;
        left_q <= job_dy[1:0] == 2'd1 && !job_dx[0];
        right_q <= job_dy[1:0] == 2'd3 && !job_dx[0];
        odd_q <= job_dx[0] && job_dy[0];
        odd_late_q <= job_dx[0] && job_dy[1:0] == 2'd3;
        quarter_q <= job_dx[0] && !job_dy[0];
      end
    end

    assign upper = 20'(stack[0][column]);
    assign middle = 20'(stack[1][column]);
    assign lower = 20'(stack[2][column]);
    assign outer = 20'(stack[3][column]);

    // Take the integer rows as 56 main + 8 side
    assign point_main = left_q || right_q ? middle : 20'sd0;
    assign point_side = left_q ? lower
                      : right_q ? upper
                      : full_q ? (quarter_q ? middle : middle <<< 4)
                      : odd_q ? 20'(stack_nearest[column]) <<< 6 : 20'sd0;

    mde_clock_gate u_column_gate (
      .clk         (clk),
      .enable      (column_first || column_second),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      half_now <= ((20'(middle) + 20'(lower)) <<< 2) + 20'(middle) + 20'(lower) - upper - outer;
      point_sum <= (point_main <<< 6) - (point_main <<< 3) + (point_side <<< 3);
      half_step <= half_now;
      half_before <= half_step;
    end

    assign alone = left_q ? half_before
                 : right_q ? half_now
                 : half_q ? (quarter_q ? half_now : half_now <<< 4)
                 : odd_q ? (odd_late_q ? half_before : half_now) <<< 3 : 20'sd0;
    assign sevenfold = left_q ? half_now : right_q ? half_before : 20'sd0;

    always_ff @(posedge clk) begin
      total <= alone + (sevenfold <<< 3) - sevenfold + point_sum;
    end

    assign scaled = 11'((total + 20'sd512) >>> 10);
    assign half_row_pixels[8 * column +: 8] = scaled < 0 ? 8'd0 : scaled > 255 ? 8'd255 : 8'(scaled);
  end

  // Keep the first half of the row until the second is formed
  logic [31:0] first_half;

  always_ff @(posedge clk) begin
    first_half <= half_row_pixels;
  end

  assign inter_row = {half_row_pixels, first_half};

  // Hold two predicted rows

  logic [63:0] fill_pred [2];
  logic [63:0] fill_original [2];
  logic [63:0] fill_pred_n [2];
  logic [63:0] fill_original_n [2];
  logic [7:0] fill_row_select [2];
  logic [1:0] fill_valid;
  logic [1:0] fill_transform;

  // Mark the rows that go through the forward unit in a flop of their own,
  // because the mark selects the inputs of both forward units
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 2'b00;
      fill_transform <= 2'b00;
    end else if (intra_go) begin
      fill_valid <= 2'b11;
      fill_transform <= {2{fill_kind != KIND_SKIP}};
    end else if (vertical_valid) begin
      fill_valid <= vertical_row[0] ? 2'b10 : 2'b01;
      fill_transform <= (vertical_row[0] ? 2'b10 : 2'b01) & {2{fill_kind != KIND_SKIP}};
    end else begin
      fill_valid <= 2'b00;
      fill_transform <= 2'b00;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_fill
    logic [2:0] row_next;

    assign row_next = intra_go ? {intra_pair[1:0], 1'(slot)} : vertical_row;

    // Load every cycle, because each row is used only in the cycle after
    // it is formed. A slot only ever carries rows of its own parity, so it
    // reads those four rows of the copy. The pixels are held inverted, so
    // that the forward units take the flops' inverted outputs directly.
    always_ff @(posedge clk) begin
      fill_pred_n[slot] <= ~(intra_go ? intra_row[slot] : inter_row);
      fill_original_n[slot] <= ~original_copy[{row_next[2:1], 1'(slot)}];
      fill_row_select[slot] <= 8'b1 << row_next;
    end

    assign fill_pred[slot] = ~fill_pred_n[slot];
    assign fill_original[slot] = ~fill_original_n[slot];
  end

  // Keep the prediction for the inverse columns

  logic [63:0] prediction_bottom;
  logic [6:0][7:0] prediction_right;

  // Keep only the bottom row and the right column, the pixels that the
  // inverse columns add back. The units are kept apart in synthesis, so
  // the other rows would stay as flops that nothing reads.
  for (genvar row = 0; row < 8; row++) begin : g_prediction
    logic row_clk;

    mde_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (fill_transform[row % 2] && fill_row_select[row % 2][row]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    if (row == 7) begin : g_bottom
      always_ff @(posedge row_clk) begin
        prediction_bottom <= fill_pred[1];
      end
    end else begin : g_right
      logic [7:0] pixel;

      always_ff @(posedge row_clk) begin
        pixel <= fill_pred[row % 2][63:56];
      end

      assign prediction_right[row] = pixel;
    end
  end

  // Schedule the work array

  logic signed [13:0] work [8][8];
  logic forward_columns;
  logic [7:0] forward_column;
  logic [3:0] inverse_row_pair;
  logic [3:0] inverse_column_pair;
  logic output_read;
  logic output_bypass;
  logic [1:0] inverse_rows_next;
  logic [1:0] inverse_columns_next;

  always_comb begin
    if (fill_done) begin
      work_time_next = fill_kind == KIND_SKIP ? OUTPUT_START : 5'd0;
    end else if (work_time != WORK_IDLE) begin
      work_time_next = work_time + 5'd1;
    end else begin
      work_time_next = work_time;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_time <= WORK_IDLE;
    end else begin
      work_time <= work_time_next;
    end
  end

  // Decode the schedule a cycle ahead, so reads select from registers
  assign inverse_rows_next = 2'(work_time_next - INVERSE_ROWS_START);
  assign inverse_columns_next = 2'(work_time_next - INVERSE_COLUMNS_START);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_columns <= 1'b0;
      forward_column <= '0;
      inverse_row_pair <= '0;
      inverse_column_pair <= '0;
      output_read <= 1'b0;
      output_bypass <= 1'b0;
    end else begin
      forward_columns <= work_time_next < 5'd8;
      forward_column <= work_time_next < 5'd8 ? 8'b1 << work_time_next[2:0] : 8'd0;
      inverse_row_pair <= work_time_next >= INVERSE_ROWS_START && work_time_next < INVERSE_ROWS_START + 5'd4
                          ? 4'b1 << inverse_rows_next : 4'd0;
      inverse_column_pair <= work_time_next >= INVERSE_COLUMNS_START && work_time_next < INVERSE_COLUMNS_START + 5'd4
                             ? 4'b1 << inverse_columns_next : 4'd0;
      output_read <= work_time_next == OUTPUT_START;
      output_bypass <= work_time_next == OUTPUT_START && !fill_done;
    end
  end

  // Copy the pair selects for each half of each inverse unit, where every
  // bit selects 120 work array entries
  logic [1:0][1:0][3:0] unit_row_pair;
  logic [1:0][1:0][3:0] unit_column_pair;

  for (genvar unit = 0; unit < 2; unit++) begin : g_unit_select
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic [3:0] row_q;
      logic [3:0] column_q;

      (* keep *)
      always_ff @(posedge clk) begin
        row_q <= work_time_next >= INVERSE_ROWS_START && work_time_next < INVERSE_ROWS_START + 5'd4
                 ? 4'b1 << inverse_rows_next : 4'd0;
        column_q <= work_time_next >= INVERSE_COLUMNS_START && work_time_next < INVERSE_COLUMNS_START + 5'd4
                    ? 4'b1 << inverse_columns_next : 4'd0;
      end

      assign unit_row_pair[unit][half]    = row_q;
      assign unit_column_pair[unit][half] = column_q;
    end
  end

  // Run the transform units

  logic [895:0] work_flat;
  logic forward_fill [2];
  logic forward_columns_late;
  logic forward_columns_read;
  logic forward_columns_second;
  logic [7:0] forward_select [2];
  logic [7:0][14:0] forward_out [2];
  logic forward_columns_first;
  logic [2:0] inverse_rows_stage;
  logic [2:0] inverse_columns_stage;
  logic [3:0] inverse_stage_pair [3];
  logic [7:0][14:0] inverse_row_result [2];
  logic [7:0][14:0] inverse_column_result [2];

  for (genvar row = 0; row < 8; row++) begin : g_flat
    for (genvar column = 0; column < 8; column++) begin : g_entry
      assign work_flat[14 * (8 * row + column) +: 14] = work[row][column];
    end
  end

  // Follow the passes through the units
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_columns_read <= 1'b0;
      forward_columns_first <= 1'b0;
      forward_columns_second <= 1'b0;
      forward_columns_late <= 1'b0;
      inverse_rows_stage <= '0;
      inverse_columns_stage <= '0;
    end else begin
      forward_columns_read <= forward_columns && !fill_transform[0];
      forward_columns_first <= forward_columns_read && !fill_transform[0];
      forward_columns_second <= forward_columns_first;
      forward_columns_late <= forward_columns_second;
      inverse_rows_stage <= {inverse_rows_stage[1:0], inverse_row_pair != 4'd0};
      inverse_columns_stage <= {inverse_columns_stage[1:0], inverse_column_pair != 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    inverse_stage_pair[0] <= inverse_row_pair | inverse_column_pair;
    inverse_stage_pair[1] <= inverse_stage_pair[0];
    inverse_stage_pair[2] <= inverse_stage_pair[1];
  end

  mde_recon_forward #(
    .COLUMNS (1'b1)
  ) u_forward_even (
    .clk         (clk),
    .rst_n       (rst_n),
    .fill        (fill_transform[0]),
    .fill_row    (fill_row_select[0]),
    .original    (fill_original[0]),
    .prediction  (fill_pred[0]),
    .columns     (forward_columns),
    .column      (forward_column),
    .work        (work_flat),
    .fill_out    (forward_fill[0]),
    .select_out  (forward_select[0]),
    .result      (forward_out[0])
  );

  mde_recon_forward #(
    .COLUMNS (1'b0)
  ) u_forward_odd (
    .clk         (clk),
    .rst_n       (rst_n),
    .fill        (fill_transform[1]),
    .fill_row    (fill_row_select[1]),
    .original    (fill_original[1]),
    .prediction  (fill_pred[1]),
    .columns     (1'b0),
    .column      (8'd0),
    .work        (work_flat),
    .fill_out    (forward_fill[1]),
    .select_out  (forward_select[1]),
    .result      (forward_out[1])
  );

  mde_recon_inverse #(
    .UNIT (0)
  ) u_inverse_even (
    .clk         (clk),
    .rst_n       (rst_n),
    .row_pair    (unit_row_pair[0]),
    .column_pair (unit_column_pair[0]),
    .work        (work_flat),
    .bottom      (prediction_bottom),
    .right       (prediction_right),
    .row_result    (inverse_row_result[0]),
    .column_result (inverse_column_result[0])
  );

  mde_recon_inverse #(
    .UNIT (1)
  ) u_inverse_odd (
    .clk         (clk),
    .rst_n       (rst_n),
    .row_pair    (unit_row_pair[1]),
    .column_pair (unit_column_pair[1]),
    .work        (work_flat),
    .bottom      (prediction_bottom),
    .right       (prediction_right),
    .row_result    (inverse_row_result[1]),
    .column_result (inverse_column_result[1])
  );

  // Quantize the forward columns

  logic [7:0] coefficient_column;
  logic coefficient_valid;
  logic [7:0] level_column;
  logic product_valid;
  logic [7:0] product_column;
  logic level_valid;
  logic [7:0] result_column;
  logic signed [13:0] dequantized [8];
  logic [5:0][11:0] block_scale;
  logic [5:0][13:0] block_triple;
  logic [17:0] quant_round;
  logic [17:0] quant_round_negative;
  logic [5:0] dequant_qp;
  logic [2:0] round_step;

  // Clock the block's factors through one gate
  logic factor_clk;

  mde_clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (fill_done),
    .test_enable (scan_en),
    .gated_clk   (factor_clk)
  );

  // Look up the block's factors when it enters the work array. The
  // quantizer factors depend on qp % 8 and the lanes shift the level by
  // qp / 8. DM is shifted by 14 - DS, so that the lanes take the
  // dequantized value from fixed bits. Each factor comes with its triple,
  // the hard multiple of the lanes' radix-8 recoding.
  for (genvar pair = 0; pair < 6; pair++) begin : g_block_scale
    logic [2:0] step_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (job_accept) begin
        step_q <= job_qp[2:0];
      end
    end

    always_ff @(posedge factor_clk) begin
      block_scale[pair] <= QUANT_SCALE[pair][step_q];
      block_triple[pair] <= QUANT_TRIPLE[pair][step_q];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (job_accept) begin
      dequant_qp <= job_qp;
      round_step <= job_qp[5:3];
    end
  end

  always_ff @(posedge factor_clk) begin
    quant_round <= QUANT_ROUND[round_step];
    quant_round_negative <= QUANT_ROUND_NEGATIVE[round_step];
  end

  // Select each row class's scale for the column that enters the lanes
  // next. Rows 1 and 3 and rows 5 and 7 share the odd class, so that every
  // copy feeds two lanes, as the shift copies do.
  logic [3:0][11:0] quant_scale_pair;
  logic [3:0][13:0] quant_triple_pair;
  logic [1:0][22:0] dequant_scale_half;
  logic [1:0][24:0] dequant_triple_half;
  logic [3:0][2:0] quant_step_pair;
  logic column_class_zero;
  logic column_class_two;

  assign column_class_zero = forward_select[0][0] || forward_select[0][4];
  assign column_class_two = forward_select[0][2] || forward_select[0][6];

  // Look up DM once for both halves
  logic [22:0] dequant_scale;
  logic [24:0] dequant_triple;

  assign dequant_scale = 23'(DEQUANT_SCALE[dequant_qp]) << (4'd14 - DEQUANT_SHIFT[dequant_qp]);
  assign dequant_triple = 25'(DEQUANT_TRIPLE[dequant_qp]) << (4'd14 - DEQUANT_SHIFT[dequant_qp]);

  for (genvar pair = 0; pair < 4; pair++) begin : g_scale
    localparam int ROW_CLASS = pair == 0 ? 0 : pair == 2 ? 2 : 1;
    localparam int CLASS_ZERO_PAIR = ROW_CLASS == 0 ? 0 : ROW_CLASS == 1 ? 1 : 2;
    localparam int CLASS_ONE_PAIR = ROW_CLASS == 0 ? 1 : ROW_CLASS == 1 ? 3 : 4;
    localparam int CLASS_TWO_PAIR = ROW_CLASS == 0 ? 2 : ROW_CLASS == 1 ? 4 : 5;

    logic [11:0] scale_n;
    logic [13:0] triple_n;
    logic [2:0] step_q;

    // Hold the factors inverted, so that the lanes take the flops'
    // inverted outputs without an inverter on every bit
    (* keep *)
    always_ff @(posedge clk) begin
      scale_n <= ~(column_class_zero ? block_scale[CLASS_ZERO_PAIR]
                   : column_class_two ? block_scale[CLASS_TWO_PAIR] : block_scale[CLASS_ONE_PAIR]);
      triple_n <= ~(column_class_zero ? block_triple[CLASS_ZERO_PAIR]
                    : column_class_two ? block_triple[CLASS_TWO_PAIR] : block_triple[CLASS_ONE_PAIR]);
    end

    (* keep *)
    always_ff @(posedge factor_clk) begin
      step_q <= round_step;
    end

    assign quant_scale_pair[pair] = ~scale_n;
    assign quant_triple_pair[pair] = ~triple_n;
    assign quant_step_pair[pair] = step_q;
  end

  // Register DM for each half of the lanes
  for (genvar half = 0; half < 2; half++) begin : g_dequant
    logic [22:0] scale_q;
    logic [24:0] triple_q;

    (* keep *)
    always_ff @(posedge factor_clk) begin
      scale_q <= dequant_scale;
      triple_q <= dequant_triple;
    end

    assign dequant_scale_half[half] = scale_q;
    assign dequant_triple_half[half] = triple_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coefficient_valid <= 1'b0;
      product_valid <= 1'b0;
      level_valid <= 1'b0;
    end else begin
      coefficient_valid <= forward_columns_late;
      product_valid <= coefficient_valid;
      level_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_columns_late) begin
      coefficient_column <= forward_select[0];
    end
    if (coefficient_valid) begin
      level_column <= coefficient_column;
    end
    if (product_valid) begin
      product_column <= level_column;
    end
    if (level_valid) begin
      result_column <= product_column;
    end
  end

  // Rows 0 and 4 take scale copy 0, rows 2 and 6 copy 2, rows 1 and 3
  // copy 1, and rows 5 and 7 copy 3
  for (genvar element = 0; element < 8; element++) begin : g_quantizer
    localparam int COPY = element % 4 == 0 ? 0 : element % 4 == 2 ? 2 : element < 4 ? 1 : 3;

    mde_recon_quant u_quant (
      .clk            (clk),
      .coefficient    (12'($signed(forward_out[0][element]) >>> 3)),
      .quant_scale    (quant_scale_pair[COPY]),
      .quant_triple   (quant_triple_pair[COPY]),
      .quant_round    (quant_round),
      .quant_round_negative (quant_round_negative),
      .quant_step     (quant_step_pair[element / 2]),
      .dequant_scale  (dequant_scale_half[element / 4]),
      .dequant_triple (dequant_triple_half[element / 4]),
      .dequantized    (dequantized[element])
    );
  end

  // Copy the level write for each row of the work array, where it reaches
  // the clock gates of eight entries
  logic [7:0] level_row_valid;

  for (genvar row = 0; row < 8; row++) begin : g_level_valid
    logic valid_q;

    (* keep *)
    always_ff @(posedge clk) begin
      valid_q <= level_valid;
    end

    assign level_row_valid[row] = valid_q;
  end

  // Write the work array

  // Merge the row writes of each unit once, ahead of its four rows. Row
  // writes never meet, not even on different rows of one unit, so the
  // sources are merged without priority.
  logic skip_fill [2];
  logic [7:0][13:0] row_source [2];

  for (genvar unit = 0; unit < 2; unit++) begin : g_row_source
    assign skip_fill[unit] = fill_valid[unit] && fill_kind == KIND_SKIP;

    for (genvar column = 0; column < 8; column++) begin : g_column
      assign row_source[unit][column] = ({14{skip_fill[unit]}} & {6'd0, fill_pred[unit][8 * column +: 8]})
                                        | ({14{forward_fill[unit]}} & forward_out[unit][column][13:0])
                                        | ({14{inverse_rows_stage[2]}} & inverse_row_result[unit][column][13:0]);
    end
  end

  for (genvar row = 0; row < 8; row++) begin : g_work_row
    logic skip_write;
    logic fill_write;
    logic inverse_write;
    logic row_write;

    assign skip_write = skip_fill[row % 2] && fill_row_select[row % 2][row];
    assign fill_write = forward_fill[row % 2] && forward_select[row % 2][row];
    assign inverse_write = inverse_rows_stage[2] && inverse_stage_pair[2][row / 2];
    assign row_write = skip_write || fill_write || inverse_write;

    for (genvar column = 0; column < 8; column++) begin : g_work_column
      logic quant_write;
      logic column_write;
      logic signed [13:0] column_value;
      logic signed [13:0] value;

      assign quant_write = level_row_valid[row] && result_column[column];
      // Write back only the inverse columns that the edge reads from the
      // array. The rest of the bottom row and the right column are taken
      // straight from the inverse units.
      if (row == 7 && column < 6) begin : g_column_write
        assign column_write = inverse_columns_stage[2] && inverse_stage_pair[2][column / 2];
        assign column_value = column_write ? inverse_column_result[column % 2][row][13:0] : dequantized[row];
      end else begin : g_no_column_write
        assign column_write = 1'b0;
        assign column_value = dequantized[row];
      end

      // Quantizer and inverse column writes never meet. Rows win where a
      // row and a column write would meet.
      assign value = row_write ? row_source[row % 2][column] : column_value;

      // Store the entry inverted. The flops have only an inverted output,
      // so the units read the array without an inverter on every bit.
      logic entry_clk;
      logic [13:0] entry_n;

      mde_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (row_write || quant_write || column_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_n <= ~value;
      end

      assign work[row][column] = ~entry_n;
    end
  end

  // Start the next block

  logic [1:0] work_block;
  logic fill_last_transform;
  logic fill_last_skip;

  assign fill_last_transform = forward_fill[1] && forward_select[1][7];
  assign fill_last_skip = fill_valid[1] && fill_kind == KIND_SKIP && fill_row_select[1][7];
  assign fill_done = fill_last_transform || fill_last_skip;

  always_ff @(posedge clk) begin
    if (fill_done) begin
      work_block <= fill_block;
    end
  end

  // Send the edge

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= output_read;
    end
  end

  // Clip a reconstructed pixel, which the array keeps unclipped so that
  // the inverse columns write it a few gates earlier
  function automatic logic [7:0] clip_pixel(input logic [13:0] value);
    return value[13] ? 8'd0 : value[12:8] != 5'd0 ? 8'd255 : value[7:0];
  endfunction

  // Take the last two columns from the inverse units, which write them into
  // the array in the same cycle. A skip block has them in the array.
  logic [63:0] rec_right_n;
  logic [63:0] rec_bottom_n;
  logic edge_clk;

  mde_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (output_read),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  for (genvar index = 0; index < 8; index++) begin : g_output
    logic [13:0] right_value;
    logic [13:0] bottom_value;

    assign right_value = output_bypass ? inverse_column_result[1][index][13:0] : work[index][7];

    if (index >= 6) begin : g_bottom_bypass
      assign bottom_value = output_bypass ? inverse_column_result[index % 2][7][13:0] : work[7][index];
    end else begin : g_bottom_array
      assign bottom_value = work[7][index];
    end

    // The edge is held inverted, so that the ports come straight from the
    // flops, which have only an inverted output
    always_ff @(posedge edge_clk) begin
      rec_right_n[8 * index +: 8] <= ~clip_pixel(right_value);
      rec_bottom_n[8 * index +: 8] <= ~clip_pixel(bottom_value);
    end
  end

  assign rec_right = ~rec_right_n;
  assign rec_bottom = ~rec_bottom_n;

  always_ff @(posedge edge_clk) begin
    rec_block <= work_block;
  end

endmodule
