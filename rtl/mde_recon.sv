// Block reconstruction

module mde_recon (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               orig_wr_valid,
  input  logic [2:0]         orig_wr_row,
  input  logic [1:0]         orig_wr_mask,
  input  logic [63:0]        orig_wr_pix,
  input  logic               job_valid,
  output logic               job_ready,
  input  logic [1:0]         job_kind,
  input  logic [1:0]         job_block,
  input  logic [5:0]         job_qp,
  input  logic [2:0]         job_mode,
  input  logic [127:0]       job_above,
  input  logic [63:0]        job_left,
  input  logic [7:0]         job_corner,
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
  output logic [2:0]         rec_row,
  output logic [63:0]        rec_pix,
  output logic               rec_last
);

  localparam logic [1:0] KIND_INTRA = 2'd0;
  localparam logic [1:0] KIND_SKIP = 2'd2;

  localparam logic [2:0] MODE_VERTICAL = 3'd0;
  localparam logic [2:0] MODE_HORIZONTAL = 3'd1;
  localparam logic [2:0] MODE_DC = 3'd2;
  localparam logic [2:0] MODE_DOWN_LEFT = 3'd3;
  localparam logic [2:0] MODE_DOWN_RIGHT = 3'd4;

  // Work array schedule, in cycles from the first forward column read.
  // The quantizer writes column 7 at cycle 12, the inverse rows end at 17
  // and the inverse columns at 22. The first output row is taken at cycle
  // 21, with its last two pixels straight from the inverse units.
  localparam logic [4:0] INVERSE_ROWS_START = 5'd12;
  localparam logic [4:0] INVERSE_COLUMNS_START = 5'd17;
  localparam logic [4:0] OUTPUT_START = 5'd21;
  localparam logic [4:0] OUTPUT_LAST = 5'd28;
  localparam logic [4:0] WORK_IDLE = 5'd31;

  // Earliest points at which the next block may fill the array. Array row
  // r is read out at cycle 21 + r. Intra pair p is written 4 + p cycles
  // after the pairs start, and a patch row at least 6 cycles after its
  // request register is set.
  localparam logic [4:0] INTRA_START = 5'd22;
  localparam logic [4:0] REQUEST_START = 5'd12;

  logic job_accept;
  logic fill_active;
  logic fill_done;
  logic [4:0] work_time;
  logic [4:0] work_time_next;

  assign job_accept = job_valid && job_ready;

  //--------------------------------------------------------------------------
  // Original pixels

  logic [63:0] original [8];
  logic [63:0] original_copy [8];

  for (genvar row = 0; row < 8; row++) begin : g_original
    always_ff @(posedge clk) begin
      if (orig_wr_valid && orig_wr_row == row && orig_wr_mask[0]) begin
        original[row][31:0] <= orig_wr_pix[31:0];
      end
      if (orig_wr_valid && orig_wr_row == row && orig_wr_mask[1]) begin
        original[row][63:32] <= orig_wr_pix[63:32];
      end
    end

    // Copy at acceptance, because the next block may be written at once
    always_ff @(posedge clk) begin
      if (job_accept) begin
        original_copy[row] <= original[row];
      end
    end
  end

  //--------------------------------------------------------------------------
  // Job registers

  logic [1:0] fill_kind;
  logic [1:0] fill_block;
  logic [4:0] fill_mode;
  logic fill_above_avail;
  logic fill_left_avail;
  logic [3:0] fill_qp_div;
  logic [2:0] fill_qp_rem;
  logic [1:0] fill_fraction_x;
  logic [1:0] fill_fraction_y;
  logic [3:0] fill_column;
  logic [4:0] fill_first_row;
  logic [3:0] qp_div;
  logic [5:0] qp_six;

  // Split qp into qp / 6 and qp % 6
  always_comb begin
    qp_div = 4'd0;
    for (int step = 1; step <= 8; step++) begin
      if (job_qp >= 6'(6 * step)) begin
        qp_div = 4'(step);
      end
    end
  end

  assign qp_six = 6'(qp_div * 6);

  always_ff @(posedge clk) begin
    if (job_accept) begin
      fill_kind <= job_kind;
      fill_block <= job_block;
      fill_mode <= 5'b00001 << job_mode;
      fill_above_avail <= job_above_avail;
      fill_left_avail <= job_left_avail;
      fill_qp_div <= qp_div;
      fill_qp_rem <= 3'(job_qp - qp_six);
      fill_fraction_x <= job_dx[1:0];
      fill_fraction_y <= job_dy[1:0];
      fill_column <= 4'({job_block[0], 3'd3} + 5'(job_dx >>> 2));
      fill_first_row <= {job_block[1], 3'd3} + 5'(job_dy >>> 2);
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

  //--------------------------------------------------------------------------
  // Intra prediction

  logic [7:0] above [16];
  logic [7:0] left [8];
  logic [10:0] above_sum_next;
  logic [10:0] left_sum_next;
  logic [10:0] above_sum;
  logic [10:0] left_sum;
  logic [7:0] dc_value;
  logic [7:0] source [17];
  logic [7:0] filtered [9];
  logic [2:0] intra_pair;
  logic intra_go;
  logic [63:0] intra_row [2];

  for (genvar index = 0; index < 16; index++) begin : g_above
    assign above[index] = job_above[8 * index +: 8];
  end

  for (genvar index = 0; index < 8; index++) begin : g_left
    assign left[index] = job_left[8 * index +: 8];
  end

  // Sum the edges at acceptance and finish DC when the pairs run
  always_comb begin
    above_sum_next = '0;
    left_sum_next = '0;
    for (int index = 0; index < 8; index++) begin
      above_sum_next = above_sum_next + 11'(above[index]);
      left_sum_next = left_sum_next + 11'(left[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (job_accept) begin
      above_sum <= above_sum_next;
      left_sum <= left_sum_next;
    end
  end

  always_comb begin
    if (fill_above_avail && fill_left_avail) begin
      dc_value = 8'((12'(above_sum) + 12'(left_sum) + 12'd8) >> 4);
    end else if (fill_above_avail) begin
      dc_value = 8'((above_sum + 11'd4) >> 3);
    end else if (fill_left_avail) begin
      dc_value = 8'((left_sum + 11'd4) >> 3);
    end else begin
      dc_value = 8'd128;
    end
  end

  // Load the edge in scan order. Down-left and vertical take A[0..15] with
  // A[15] repeated. Horizontal and down-right take A[7..0], Q, L[0..7], so
  // that a shift by two pixels moves both predictions down two rows.
  for (genvar index = 0; index < 17; index++) begin : g_source
    logic [7:0] straight;
    logic [7:0] turned;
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

    if (index < 15) begin : g_next
      assign shifted = source[index + 2];
    end else begin : g_end
      assign shifted = 8'd0;
    end

    always_ff @(posedge clk) begin
      if (job_accept) begin
        source[index] <= (job_mode == MODE_VERTICAL || job_mode == MODE_DOWN_LEFT) ? straight : turned;
      end else if (intra_go && !fill_mode[MODE_VERTICAL]) begin
        source[index] <= shifted;
      end
    end
  end

  // Filter the edge
  for (genvar index = 0; index < 9; index++) begin : g_filtered
    assign filtered[index] = 8'((10'(source[index]) + 10'({source[index + 1], 1'b0}) + 10'(source[index + 2]) + 10'd2) >> 2);
  end

  // Predict two rows
  for (genvar slot = 0; slot < 2; slot++) begin : g_intra_row
    for (genvar column = 0; column < 8; column++) begin : g_pixel
      assign intra_row[slot][8 * column +: 8] = ({8{fill_mode[MODE_VERTICAL]}} & source[column])
                                                | ({8{fill_mode[MODE_HORIZONTAL]}} & source[9 + slot])
                                                | ({8{fill_mode[MODE_DC]}} & dc_value)
                                                | ({8{fill_mode[MODE_DOWN_LEFT]}} & filtered[column + slot])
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

  //--------------------------------------------------------------------------
  // Patch requests

  logic [3:0] request_next;
  logic [1:0] outstanding;
  logic [1:0] outstanding_after;
  logic request_fire;
  logic request_open;
  logic response;

  assign request_fire = patch_req_valid && patch_req_ready;
  assign response = patch_rsp_valid;
  assign outstanding_after = outstanding + {1'b0, request_fire} - {1'b0, response};

  // Request patch row m only once array row m - 3 will be free on arrival
  assign request_open = fill_active && fill_kind != KIND_INTRA && request_next < 4'd11
                        && outstanding_after < 2'd2 && !(patch_req_valid && !patch_req_ready)
                        && (request_next < 4'd3 || work_time >= REQUEST_START + 5'(request_next));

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

  always_ff @(posedge clk) begin
    if (request_open) begin
      patch_req_row <= fill_first_row + 5'(request_next);
    end
  end

  //--------------------------------------------------------------------------
  // Interpolation

  // Apply the vertical taps of one fraction to four filtered rows
  function automatic logic signed [16:0] vertical_taps(input logic [1:0] fraction, input logic signed [12:0] h0,
                                                       input logic signed [12:0] h1, input logic signed [12:0] h2,
                                                       input logic signed [12:0] h3);
    logic signed [16:0] upper;
    logic signed [16:0] upper_fix;
    logic signed [16:0] lower;
    logic signed [16:0] lower_fix;
    logic signed [16:0] outer_top;
    logic signed [16:0] outer_bottom;

    upper = fraction == 2'd2 ? 17'(h1) <<< 2 : fraction == 2'd3 ? 17'(h1) <<< 1 : 17'(h1) <<< 3;
    upper_fix = fraction == 2'd1 ? ~17'(h1) : fraction[1] ? 17'(h1) : 17'sd0;
    lower = fraction == 2'd1 ? 17'(h2) <<< 1 : fraction == 2'd2 ? 17'(h2) <<< 2 : fraction == 2'd3 ? 17'(h2) <<< 3 : 17'sd0;
    lower_fix = fraction == 2'd3 ? ~17'(h2) : fraction != 2'd0 ? 17'(h2) : 17'sd0;
    outer_top = fraction != 2'd0 ? 17'(h0) : 17'sd0;
    outer_bottom = fraction != 2'd0 ? 17'(h3) : 17'sd0;
    return upper + upper_fix + 17'(fraction == 2'd1) + lower + lower_fix + 17'(fraction == 2'd3) - outer_top - outer_bottom;
  endfunction

  logic [87:0] patch_span;
  logic window_valid;
  logic [7:0] centre [8];
  logic signed [8:0] step [10];
  logic signed [12:0] horizontal [8];
  logic signed [12:0] stack [4][8];
  logic stack_valid;
  logic [3:0] stack_rows;
  logic signed [16:0] vertical [8];
  logic vertical_valid;
  logic [2:0] vertical_row;
  logic [63:0] inter_row;

  // Keep the 11 columns that the taps of this block reach, as centre
  // pixels and steps between neighbours, since three outputs share a step
  assign patch_span = 88'(patch_rsp_pix >> {fill_column, 3'd0});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= response;
    end
  end

  for (genvar index = 0; index < 10; index++) begin : g_step
    always_ff @(posedge clk) begin
      if (response) begin
        step[index] <= $signed({1'b0, patch_span[8 * index + 8 +: 8]}) - $signed({1'b0, patch_span[8 * index +: 8]});
      end
    end
  end

  for (genvar column = 0; column < 8; column++) begin : g_centre
    always_ff @(posedge clk) begin
      if (response) begin
        centre[column] <= patch_span[8 * column + 8 +: 8];
      end
    end
  end

  // Filter the row as 8b + (b - a) - (d - c) + 2f (c - b)
  for (genvar column = 0; column < 8; column++) begin : g_horizontal
    assign horizontal[column] = $signed({2'b00, centre[column], 3'd0})
                                + (fill_fraction_x != 2'd0 ? 13'(step[column]) : 13'sd0)
                                - (fill_fraction_x != 2'd0 ? 13'(step[column + 2]) : 13'sd0)
                                + (fill_fraction_x[0] ? 13'(step[column + 1]) <<< 1 : 13'sd0)
                                + (fill_fraction_x[1] ? 13'(step[column + 1]) <<< 2 : 13'sd0);
  end

  // Hold the last four filtered rows
  always_ff @(posedge clk) begin
    if (window_valid) begin
      stack[0] <= stack[1];
      stack[1] <= stack[2];
      stack[2] <= stack[3];
      stack[3] <= horizontal;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stack_valid <= 1'b0;
      vertical_valid <= 1'b0;
    end else begin
      stack_valid <= window_valid;
      vertical_valid <= stack_valid && stack_rows >= 4'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (job_accept) begin
      stack_rows <= 4'd0;
    end else if (window_valid) begin
      stack_rows <= stack_rows + 4'd1;
    end
  end

  // Filter the columns
  for (genvar column = 0; column < 8; column++) begin : g_vertical
    logic signed [10:0] scaled;

    always_ff @(posedge clk) begin
      if (stack_valid) begin
        vertical[column] <= vertical_taps(fill_fraction_y, stack[0][column], stack[1][column], stack[2][column],
                                          stack[3][column]);
      end
    end

    assign scaled = 11'((vertical[column] + 17'sd32) >>> 6);
    assign inter_row[8 * column +: 8] = scaled < 0 ? 8'd0 : scaled > 255 ? 8'd255 : 8'(scaled);
  end

  always_ff @(posedge clk) begin
    if (stack_valid) begin
      vertical_row <= 3'(stack_rows - 4'd4);
    end
  end

  //--------------------------------------------------------------------------
  // Fill register

  logic [63:0] fill_pred [2];
  logic [7:0] fill_row_select [2];
  logic [1:0] fill_valid;
  logic [1:0] fill_transform;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 2'b00;
    end else if (intra_go) begin
      fill_valid <= 2'b11;
    end else if (vertical_valid) begin
      fill_valid <= vertical_row[0] ? 2'b10 : 2'b01;
    end else begin
      fill_valid <= 2'b00;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_fill
    logic [2:0] row_next;

    assign row_next = intra_go ? {intra_pair[1:0], 1'(slot)} : vertical_row;

    always_ff @(posedge clk) begin
      if (intra_go || vertical_valid) begin
        fill_pred[slot] <= intra_go ? intra_row[slot] : inter_row;
        fill_row_select[slot] <= 8'b1 << row_next;
      end
    end

    assign fill_transform[slot] = fill_valid[slot] && fill_kind != KIND_SKIP;
  end

  //--------------------------------------------------------------------------
  // Prediction store

  logic [63:0] prediction [8];

  for (genvar row = 0; row < 8; row++) begin : g_prediction
    always_ff @(posedge clk) begin
      if (fill_transform[row % 2] && fill_row_select[row % 2][row]) begin
        prediction[row] <= fill_pred[row % 2];
      end
    end
  end

  //--------------------------------------------------------------------------
  // Work array and its schedule

  logic signed [14:0] work [8][8];
  logic forward_columns;
  logic [7:0] forward_column;
  logic [3:0] inverse_row_pair;
  logic [3:0] inverse_column_pair;
  logic output_read;
  logic output_end;
  logic output_bypass;
  logic [7:0] output_row;
  logic [2:0] output_index;
  logic [1:0] inverse_rows_next;
  logic [2:0] output_next;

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
  assign output_next = 3'(work_time_next - OUTPUT_START);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_columns <= 1'b0;
      forward_column <= '0;
      inverse_row_pair <= '0;
      inverse_column_pair <= '0;
      output_read <= 1'b0;
      output_end <= 1'b0;
      output_bypass <= 1'b0;
      output_row <= '0;
    end else begin
      forward_columns <= work_time_next < 5'd8;
      forward_column <= work_time_next < 5'd8 ? 8'b1 << work_time_next[2:0] : 8'd0;
      inverse_row_pair <= work_time_next >= INVERSE_ROWS_START && work_time_next < INVERSE_ROWS_START + 5'd4
                          ? 4'b1 << inverse_rows_next : 4'd0;
      inverse_column_pair <= work_time_next >= INVERSE_COLUMNS_START && work_time_next < INVERSE_COLUMNS_START + 5'd4
                             ? 4'b1 << (work_time_next[1:0] - 2'd1) : 4'd0;
      output_read <= work_time_next >= OUTPUT_START && work_time_next <= OUTPUT_LAST;
      output_end <= work_time_next == OUTPUT_LAST;
      output_bypass <= work_time_next == OUTPUT_START && !fill_done;
      output_row <= work_time_next >= OUTPUT_START && work_time_next <= OUTPUT_LAST ? 8'b1 << output_next : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    output_index <= output_next;
  end

  //--------------------------------------------------------------------------
  // Forward transform units
  // Stage 1 takes sums and differences of mirrored inputs, with the
  // prediction subtracted on the way. Stage 2 forms the even butterflies
  // and the odd matrix in factors, 2(5a + d) + 3(3b + 2c) and the like,
  // so that stage 3 adds no more than five terms.

  logic forward_fill [2];
  logic [7:0] forward_select [2];
  logic forward_columns_late;
  logic signed [18:0] forward_out [2][8];

  for (genvar unit = 0; unit < 2; unit++) begin : g_forward
    logic signed [12:0] x [8];
    logic signed [12:0] p [8];
    logic signed [12:0] s [4];
    logic signed [12:0] d [4];
    logic signed [13:0] even [4];
    logic signed [15:0] odd [8];
    logic signed [18:0] round;
    logic signed [18:0] y [8];
    logic [63:0] original_row;
    logic active;
    logic fill_first;
    logic fill_second;
    logic columns_first;
    logic columns_second;
    logic [7:0] select_first;
    logic [7:0] select_second;

    // Select the original row of the fill, or a work array column
    always_comb begin
      original_row = '0;
      for (int row = 0; row < 8; row++) begin
        original_row = original_row | ({64{fill_row_select[unit][row]}} & original_copy[row]);
      end
    end

    for (genvar element = 0; element < 8; element++) begin : g_input
      logic signed [14:0] column_value;

      always_comb begin
        column_value = '0;
        for (int column = 0; column < 8; column++) begin
          column_value = column_value | ({15{forward_column[column]}} & work[element][column]);
        end
      end

      if (unit == 0) begin : g_both
        assign x[element] = fill_transform[unit] ? $signed({5'd0, original_row[8 * element +: 8]}) : 13'(column_value);
      end else begin : g_fill_only
        assign x[element] = $signed({5'd0, original_row[8 * element +: 8]});
      end

      assign p[element] = fill_transform[unit] ? $signed({5'd0, fill_pred[unit][8 * element +: 8]}) : 13'sd0;
    end

    assign active = fill_transform[unit] || (unit == 0 && forward_columns);

    // Stage 1
    always_ff @(posedge clk) begin
      if (active) begin
        for (int element = 0; element < 4; element++) begin
          s[element] <= x[element] + x[7 - element] - p[element] - p[7 - element];
          d[element] <= x[element] - x[7 - element] - p[element] + p[7 - element];
        end
      end
    end

    // Stage 2
    always_ff @(posedge clk) begin
      if (fill_first || columns_first) begin
        even[0] <= 14'(s[0]) + 14'(s[3]);
        even[1] <= 14'(s[1]) + 14'(s[2]);
        even[2] <= 14'(s[0]) - 14'(s[3]);
        even[3] <= 14'(s[1]) - 14'(s[2]);
        odd[0] <= 16'sd5 * 16'(d[0]) + 16'(d[3]);
        odd[1] <= 16'sd3 * 16'(d[1]) + 16'sd2 * 16'(d[2]);
        odd[2] <= 16'sd3 * 16'(d[0]) - 16'sd2 * 16'(d[3]);
        odd[3] <= 16'(d[1]) + 16'sd5 * 16'(d[2]);
        odd[4] <= 16'sd2 * 16'(d[0]) + 16'sd3 * 16'(d[3]);
        odd[5] <= 16'sd5 * 16'(d[1]) - 16'(d[2]);
        odd[6] <= 16'(d[0]) - 16'sd5 * 16'(d[3]);
        odd[7] <= 16'sd2 * 16'(d[1]) - 16'sd3 * 16'(d[2]);
      end
    end

    // Stage 3, with the rounding of the pass
    assign round = columns_second ? 19'sd32 : 19'sd4;
    assign y[0] = (19'(even[0]) <<< 3) + (19'(even[1]) <<< 3) + round;
    assign y[4] = (19'(even[0]) <<< 3) - (19'(even[1]) <<< 3) + round;
    assign y[2] = 19'sd10 * 19'(even[2]) + 19'sd4 * 19'(even[3]) + round;
    assign y[6] = 19'sd4 * 19'(even[2]) - 19'sd10 * 19'(even[3]) + round;
    assign y[1] = 19'sd2 * 19'(odd[0]) + 19'sd3 * 19'(odd[1]) + round;
    assign y[3] = 19'sd3 * 19'(odd[2]) - 19'sd2 * 19'(odd[3]) + round;
    assign y[5] = 19'sd3 * 19'(odd[4]) - 19'sd2 * 19'(odd[5]) + round;
    assign y[7] = 19'sd2 * 19'(odd[6]) - 19'sd3 * 19'(odd[7]) + round;

    assign forward_out[unit] = y;

    // Carry the pass along
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_first <= 1'b0;
        fill_second <= 1'b0;
        columns_first <= 1'b0;
        columns_second <= 1'b0;
      end else begin
        fill_first <= fill_transform[unit];
        fill_second <= fill_first;
        columns_first <= unit == 0 && forward_columns && !fill_transform[unit];
        columns_second <= columns_first;
      end
    end

    always_ff @(posedge clk) begin
      if (active) begin
        select_first <= fill_transform[unit] ? fill_row_select[unit] : forward_column;
      end
      if (fill_first || columns_first) begin
        select_second <= select_first;
      end
    end

    assign forward_fill[unit] = fill_second;
    assign forward_select[unit] = select_second;

    if (unit == 0) begin : g_columns_late
      assign forward_columns_late = columns_second;
    end
  end

  //--------------------------------------------------------------------------
  // Inverse transform units
  // Stage 1 forms the even parts and the factors of the odd matrix from a
  // row or column of the work array. Stage 2 adds each output in one sum.

  logic inverse_rows_stage;
  logic inverse_columns_stage;
  logic [3:0] inverse_stage_pair;
  logic signed [20:0] inverse_out [2][8];
  logic [7:0] rebuilt [2][8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inverse_rows_stage <= 1'b0;
      inverse_columns_stage <= 1'b0;
    end else begin
      inverse_rows_stage <= inverse_row_pair != 4'd0;
      inverse_columns_stage <= inverse_column_pair != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    inverse_stage_pair <= inverse_row_pair | inverse_column_pair;
  end

  for (genvar unit = 0; unit < 2; unit++) begin : g_inverse
    logic signed [14:0] x [8];
    logic signed [18:0] even [4];
    logic signed [17:0] odd [8];
    logic signed [18:0] round;
    logic signed [20:0] bias [8];
    logic signed [20:0] y [8];
    logic active;

    // Read a row or a column of the pair
    for (genvar element = 0; element < 8; element++) begin : g_input
      always_comb begin
        x[element] = '0;
        for (int pair = 0; pair < 4; pair++) begin
          x[element] = x[element] | ({15{inverse_row_pair[pair]}} & work[2 * pair + unit][element])
                       | ({15{inverse_column_pair[pair]}} & work[element][2 * pair + unit]);
        end
      end
    end

    assign active = inverse_row_pair != 4'd0 || inverse_column_pair != 4'd0;
    assign round = inverse_column_pair != 4'd0 ? 19'sd32 : 19'sd4;

    // Stage 1
    always_ff @(posedge clk) begin
      if (active) begin
        even[0] <= (19'(x[0]) <<< 3) + (19'(x[4]) <<< 3) + round;
        even[1] <= (19'(x[0]) <<< 3) - (19'(x[4]) <<< 3) + round;
        even[2] <= 19'sd10 * 19'(x[2]) + 19'sd4 * 19'(x[6]);
        even[3] <= 19'sd4 * 19'(x[2]) - 19'sd10 * 19'(x[6]);
        odd[0] <= 18'sd5 * 18'(x[1]) + 18'(x[7]);
        odd[1] <= 18'sd3 * 18'(x[3]) + 18'sd2 * 18'(x[5]);
        odd[2] <= 18'sd3 * 18'(x[1]) - 18'sd2 * 18'(x[7]);
        odd[3] <= 18'(x[3]) + 18'sd5 * 18'(x[5]);
        odd[4] <= 18'sd2 * 18'(x[1]) + 18'sd3 * 18'(x[7]);
        odd[5] <= 18'sd5 * 18'(x[3]) - 18'(x[5]);
        odd[6] <= 18'(x[1]) - 18'sd5 * 18'(x[7]);
        odd[7] <= 18'sd2 * 18'(x[3]) - 18'sd3 * 18'(x[5]);
      end
    end

    // Fold the prediction into the inverse columns, scaled by the final shift
    for (genvar element = 0; element < 8; element++) begin : g_bias
      logic [7:0] pixel;

      always_comb begin
        pixel = '0;
        for (int pair = 0; pair < 4; pair++) begin
          pixel = pixel | ({8{inverse_stage_pair[pair]}} & prediction[element][8 * (2 * pair + unit) +: 8]);
        end
      end

      assign bias[element] = inverse_columns_stage ? $signed({7'd0, pixel, 6'd0}) : 21'sd0;
    end

    // Stage 2
    assign y[0] = 21'(even[0]) + 21'(even[2]) + 21'sd2 * 21'(odd[0]) + 21'sd3 * 21'(odd[1]) + bias[0];
    assign y[7] = 21'(even[0]) + 21'(even[2]) - 21'sd2 * 21'(odd[0]) - 21'sd3 * 21'(odd[1]) + bias[7];
    assign y[1] = 21'(even[1]) + 21'(even[3]) + 21'sd3 * 21'(odd[2]) - 21'sd2 * 21'(odd[3]) + bias[1];
    assign y[6] = 21'(even[1]) + 21'(even[3]) - 21'sd3 * 21'(odd[2]) + 21'sd2 * 21'(odd[3]) + bias[6];
    assign y[2] = 21'(even[1]) - 21'(even[3]) + 21'sd3 * 21'(odd[4]) - 21'sd2 * 21'(odd[5]) + bias[2];
    assign y[5] = 21'(even[1]) - 21'(even[3]) - 21'sd3 * 21'(odd[4]) + 21'sd2 * 21'(odd[5]) + bias[5];
    assign y[3] = 21'(even[0]) - 21'(even[2]) + 21'sd2 * 21'(odd[6]) - 21'sd3 * 21'(odd[7]) + bias[3];
    assign y[4] = 21'(even[0]) - 21'(even[2]) - 21'sd2 * 21'(odd[6]) + 21'sd3 * 21'(odd[7]) + bias[4];

    assign inverse_out[unit] = y;

    // Clip the reconstructed pixels
    for (genvar element = 0; element < 8; element++) begin : g_rebuilt
      logic signed [14:0] fine;

      assign fine = 15'(y[element] >>> 6);
      assign rebuilt[unit][element] = fine[14] ? 8'd0 : fine[13:8] != 6'd0 ? 8'd255 : fine[7:0];
    end
  end

  //--------------------------------------------------------------------------
  // Quantizer

  logic [13:0] quant_scale;
  logic [22:0] quant_round;
  logic [9:0] level_mask;
  logic dequant_sixteen;
  logic [1:0] dequant_middle;
  logic [1:0] dequant_low;
  logic [10:0] coefficient [8];
  logic coefficient_negative [8];
  logic [7:0] coefficient_column;
  logic coefficient_valid;
  logic [9:0] level_high [8];
  logic level_negative [8];
  logic [7:0] level_column;
  logic level_valid;
  logic signed [11:0] dequantized [8];

  // Take the block's constants when it enters the work array. DQ is split
  // into 8 or 16, plus 0, 2 or 4, plus 0, 1 or -1.
  always_ff @(posedge clk) begin
    if (fill_done) begin
      case (fill_qp_rem)
        3'd0: quant_scale <= 14'd13107;
        3'd1: quant_scale <= 14'd11916;
        3'd2: quant_scale <= 14'd10082;
        3'd3: quant_scale <= 14'd9362;
        3'd4: quant_scale <= 14'd8192;
        default: quant_scale <= 14'd7282;
      endcase
      case (fill_qp_rem)
        3'd0: {dequant_sixteen, dequant_middle, dequant_low} <= {1'b0, 2'd2, 2'd0};
        3'd1: {dequant_sixteen, dequant_middle, dequant_low} <= {1'b0, 2'd2, 2'd1};
        3'd2: {dequant_sixteen, dequant_middle, dequant_low} <= {1'b1, 2'd0, 2'd2};
        3'd3: {dequant_sixteen, dequant_middle, dequant_low} <= {1'b1, 2'd0, 2'd1};
        3'd4: {dequant_sixteen, dequant_middle, dequant_low} <= {1'b1, 2'd1, 2'd1};
        default: {dequant_sixteen, dequant_middle, dequant_low} <= {1'b1, 2'd2, 2'd1};
      endcase
      // (1 << (15 + qp / 6)) / 3 is the bit pattern 1010... cut to length
      quant_round <= 23'h2aaaaa >> (4'd8 - fill_qp_div);
      level_mask <= 10'h3ff << fill_qp_div;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coefficient_valid <= 1'b0;
      level_valid <= 1'b0;
    end else begin
      coefficient_valid <= forward_columns_late;
      level_valid <= coefficient_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_columns_late) begin
      coefficient_column <= forward_select[0];
    end
    if (coefficient_valid) begin
      level_column <= coefficient_column;
    end
  end

  for (genvar element = 0; element < 8; element++) begin : g_quantizer
    logic signed [11:0] value;
    logic [9:0] level_next;
    logic [9:0] magnitude;
    logic [13:0] major;
    logic [13:0] middle;
    logic [13:0] minor;
    logic minor_negative;
    logic signed [15:0] scaled;
    logic signed [13:0] shifted;

    // Keep the coefficient as sign and complement. For a negative value
    // the complement is |c| - 1, so the quantizer adds one more scale.
    assign value = 12'(forward_out[0][element] >>> 6);

    always_ff @(posedge clk) begin
      if (forward_columns_late) begin
        coefficient[element] <= 11'(value[11] ? ~value : value);
        coefficient_negative[element] <= value[11];
      end
    end

    // Quantize the magnitude
    assign level_next = 10'((25'(coefficient[element]) * 25'(quant_scale)
                             + (coefficient_negative[element] ? 25'(quant_scale) : 25'd0) + 25'(quant_round)) >> 15);

    always_ff @(posedge clk) begin
      if (coefficient_valid) begin
        level_high[element] <= level_next;
        level_negative[element] <= coefficient_negative[element];
      end
    end

    // Dequantize. The level shifted back left by qp / 6 is the product with
    // its low qp / 6 bits cleared, so no shifter is needed. Each term of
    // the scale is negated as its complement plus one.
    assign magnitude = level_high[element] & level_mask;
    assign major = dequant_sixteen ? {magnitude, 4'd0} : {1'b0, magnitude, 3'd0};
    assign middle = dequant_middle == 2'd2 ? {2'd0, magnitude, 2'd0}
                  : dequant_middle == 2'd1 ? {3'd0, magnitude, 1'b0} : 14'd0;
    assign minor = dequant_low != 2'd0 ? {4'd0, magnitude} : 14'd0;
    assign minor_negative = level_negative[element] ^ (dequant_low == 2'd2);
    assign scaled = $signed({2'b00, major} ^ {16{level_negative[element]}})
                    + $signed({2'b00, middle} ^ {16{level_negative[element]}})
                    + $signed({2'b00, minor} ^ {16{minor_negative}})
                    + 16'sd2 + 16'(level_negative[element]) + 16'(level_negative[element]) + 16'(minor_negative);
    assign shifted = 14'(scaled >>> 2);
    assign dequantized[element] = shifted > 14'sd2047 ? 12'sd2047 : shifted < -14'sd2048 ? -12'sd2048 : 12'(shifted);
  end

  //--------------------------------------------------------------------------
  // Work array writes

  for (genvar row = 0; row < 8; row++) begin : g_work_row
    logic skip_write;
    logic fill_write;
    logic inverse_write;

    assign skip_write = fill_valid[row % 2] && fill_kind == KIND_SKIP && fill_row_select[row % 2][row];
    assign fill_write = forward_fill[row % 2] && forward_select[row % 2][row];
    assign inverse_write = inverse_rows_stage && inverse_stage_pair[row / 2];

    for (genvar column = 0; column < 8; column++) begin : g_work_column
      logic quant_write;
      logic column_write;
      logic signed [14:0] row_value;
      logic signed [14:0] column_value;
      logic signed [14:0] value;

      assign quant_write = level_valid && level_column[column];
      assign column_write = inverse_columns_stage && inverse_stage_pair[column / 2];

      // Writes of one kind never meet, so each kind is merged without
      // priority. A row of the next block may land on the first output
      // row while the last inverse columns are written, after that row has
      // been taken, so rows win.
      assign row_value = ({15{skip_write}} & $signed({7'd0, fill_pred[row % 2][8 * column +: 8]}))
                         | ({15{fill_write}} & 15'(forward_out[row % 2][column] >>> 3))
                         | ({15{inverse_write}} & 15'(inverse_out[row % 2][column] >>> 3));
      assign column_value = ({15{quant_write}} & 15'(dequantized[row]))
                            | ({15{column_write}} & $signed({7'd0, rebuilt[column % 2][row]}));
      assign value = skip_write || fill_write || inverse_write ? row_value : column_value;

      always_ff @(posedge clk) begin
        if (skip_write || fill_write || inverse_write || quant_write || column_write) begin
          work[row][column] <= value;
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Work block sequence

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

  //--------------------------------------------------------------------------
  // Output rows

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_last <= 1'b0;
    end else begin
      rec_valid <= output_read;
      rec_last <= output_end;
    end
  end

  // Take the first row's last two pixels from the inverse units, which
  // write them into the array in the same cycle
  for (genvar column = 0; column < 8; column++) begin : g_output
    logic [7:0] pixel;

    always_comb begin
      pixel = '0;
      for (int row = 0; row < 8; row++) begin
        pixel = pixel | ({8{output_row[row]}} & work[row][column][7:0]);
      end
    end

    always_ff @(posedge clk) begin
      if (output_read) begin
        if (column >= 6 && output_bypass) begin
          rec_pix[8 * column +: 8] <= rebuilt[column % 2][0];
        end else begin
          rec_pix[8 * column +: 8] <= pixel;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_read) begin
      rec_block <= work_block;
      rec_row <= output_index;
    end
  end

endmodule
