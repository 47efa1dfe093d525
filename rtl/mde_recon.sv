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

  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_FORWARD_ROWS,
    PASS_FORWARD_COLUMNS,
    PASS_INVERSE_ROWS,
    PASS_INVERSE_COLUMNS
  } pass_t;

  localparam logic [1:0] KIND_INTRA = 2'd0;
  localparam logic [1:0] KIND_SKIP = 2'd2;

  localparam logic [2:0] MODE_VERTICAL = 3'd0;
  localparam logic [2:0] MODE_HORIZONTAL = 3'd1;
  localparam logic [2:0] MODE_DC = 3'd2;
  localparam logic [2:0] MODE_DOWN_LEFT = 3'd3;

  // Work array schedule, in cycles from the first forward column read.
  // The quantizer finishes column 7 at cycle 11, the inverse rows at 16
  // and the inverse columns at 21, when the output rows start.
  localparam logic [4:0] INVERSE_ROWS_START = 5'd11;
  localparam logic [4:0] INVERSE_COLUMNS_START = 5'd16;
  localparam logic [4:0] OUTPUT_START = 5'd21;
  localparam logic [4:0] OUTPUT_LAST = 5'd28;
  localparam logic [4:0] WORK_IDLE = 5'd31;

  // Earliest cycles at which the next block may start filling rows. Row r
  // of the array is read out at cycle 21 + r, and a fill writes it no
  // earlier than 3 + p cycles after its intra pair p starts, or 5 cycles
  // after its patch request.
  localparam logic [4:0] INTRA_START = 5'd23;
  localparam logic [4:0] REQUEST_START = 5'd13;

  logic job_accept;
  logic fill_active;
  logic fill_done;
  logic [4:0] work_time;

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
  logic [2:0] fill_mode;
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
      fill_mode <= job_mode;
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
  logic [10:0] above_sum;
  logic [10:0] left_sum;
  logic [11:0] both_sum;
  logic [7:0] dc_next;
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

  // Take the DC value from the ports at acceptance
  always_comb begin
    above_sum = '0;
    left_sum = '0;
    for (int index = 0; index < 8; index++) begin
      above_sum = above_sum + 11'(above[index]);
      left_sum = left_sum + 11'(left[index]);
    end
  end

  assign both_sum = 12'(above_sum) + 12'(left_sum) + 12'd8;

  always_comb begin
    if (job_above_avail && job_left_avail) begin
      dc_next = both_sum[11:4];
    end else if (job_above_avail) begin
      dc_next = 8'((above_sum + 11'd4) >> 3);
    end else if (job_left_avail) begin
      dc_next = 8'((left_sum + 11'd4) >> 3);
    end else begin
      dc_next = 8'd128;
    end
  end

  // Load the edge in scan order. Down-left and vertical take A[0..15] with
  // A[15] repeated. Horizontal and down-right take A[7..0], Q, L[0..7], so
  // that a shift by two pixels moves both predictions down two rows.
  for (genvar index = 0; index < 17; index++) begin : g_source
    logic [7:0] straight;
    logic [7:0] turned;
    logic [7:0] shifted;

    assign straight = index < 16 ? above[index] : above[15];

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
      end else if (intra_go && fill_mode != MODE_VERTICAL) begin
        source[index] <= shifted;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_accept) begin
      dc_value <= dc_next;
    end
  end

  // Filter the edge
  for (genvar index = 0; index < 9; index++) begin : g_filtered
    logic [9:0] sum;

    assign sum = 10'(source[index]) + 10'({source[index + 1], 1'b0}) + 10'(source[index + 2]) + 10'd2;
    assign filtered[index] = sum[9:2];
  end

  // Predict two rows
  for (genvar slot = 0; slot < 2; slot++) begin : g_intra_row
    for (genvar column = 0; column < 8; column++) begin : g_pixel
      logic [7:0] pixel;

      always_comb begin
        case (fill_mode)
          MODE_VERTICAL: pixel = source[column];
          MODE_HORIZONTAL: pixel = source[9 + slot];
          MODE_DC: pixel = dc_value;
          MODE_DOWN_LEFT: pixel = filtered[column + slot];
          default: pixel = filtered[7 - column + slot];
        endcase
      end

      assign intra_row[slot][8 * column +: 8] = pixel;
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

  // Apply the four taps of one fraction
  function automatic logic signed [16:0] taps(input logic [1:0] fraction, input logic signed [16:0] a,
                                              input logic signed [16:0] b, input logic signed [16:0] c,
                                              input logic signed [16:0] d);
    logic signed [16:0] b_main;
    logic signed [16:0] b_plus;
    logic signed [16:0] b_minus;
    logic signed [16:0] c_main;
    logic signed [16:0] c_plus;
    logic signed [16:0] c_minus;
    logic signed [16:0] outer;

    b_main = fraction == 2'd2 ? b <<< 2 : fraction == 2'd3 ? b <<< 1 : b <<< 3;
    b_plus = fraction[1] ? b : 17'sd0;
    b_minus = fraction == 2'd1 ? b : 17'sd0;
    c_main = fraction == 2'd1 ? c <<< 1 : fraction == 2'd2 ? c <<< 2 : fraction == 2'd3 ? c <<< 3 : 17'sd0;
    c_plus = fraction == 2'd1 || fraction == 2'd2 ? c : 17'sd0;
    c_minus = fraction == 2'd3 ? c : 17'sd0;
    outer = fraction != 2'd0 ? a : 17'sd0;
    return b_main + b_plus - b_minus + c_main + c_plus - c_minus - outer - (fraction != 2'd0 ? d : 17'sd0);
  endfunction

  logic [87:0] patch_window;
  logic patch_valid;
  logic signed [12:0] horizontal [8];
  logic signed [12:0] stack [4][8];
  logic stack_valid;
  logic [3:0] stack_rows;
  logic [63:0] inter_row;

  // Keep the 11 columns that the taps of this block reach
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      patch_valid <= 1'b0;
    end else begin
      patch_valid <= response;
    end
  end

  always_ff @(posedge clk) begin
    if (response) begin
      patch_window <= 88'(patch_rsp_pix >> {fill_column, 3'd0});
    end
  end

  for (genvar column = 0; column < 8; column++) begin : g_horizontal
    logic signed [9:0] tap [4];

    for (genvar index = 0; index < 4; index++) begin : g_tap
      assign tap[index] = $signed({2'b00, patch_window[8 * (column + index) +: 8]});
    end

    assign horizontal[column] = 13'(taps(fill_fraction_x, 17'(tap[0]), 17'(tap[1]), 17'(tap[2]), 17'(tap[3])));
  end

  // Hold the last four filtered rows
  always_ff @(posedge clk) begin
    if (patch_valid) begin
      stack[0] <= stack[1];
      stack[1] <= stack[2];
      stack[2] <= stack[3];
      stack[3] <= horizontal;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stack_valid <= 1'b0;
    end else begin
      stack_valid <= patch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (job_accept) begin
      stack_rows <= 4'd0;
    end else if (patch_valid) begin
      stack_rows <= stack_rows + 4'd1;
    end
  end

  for (genvar column = 0; column < 8; column++) begin : g_vertical
    logic signed [16:0] sum;
    logic signed [10:0] scaled;

    assign sum = taps(fill_fraction_y, 17'(stack[0][column]), 17'(stack[1][column]), 17'(stack[2][column]), 17'(stack[3][column]));
    assign scaled = 11'((sum + 17'sd32) >>> 6);
    assign inter_row[8 * column +: 8] = scaled < 0 ? 8'd0 : scaled > 255 ? 8'd255 : 8'(scaled);
  end


  //--------------------------------------------------------------------------
  // Fill register

  logic [63:0] fill_pred [2];
  logic [2:0] fill_row [2];
  logic [1:0] fill_valid;
  logic [3:0] inter_row_index;

  assign inter_row_index = stack_rows - 4'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 2'b00;
    end else if (intra_go) begin
      fill_valid <= 2'b11;
    end else if (stack_valid && stack_rows >= 4'd4) begin
      fill_valid <= inter_row_index[0] ? 2'b10 : 2'b01;
    end else begin
      fill_valid <= 2'b00;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_fill
    always_ff @(posedge clk) begin
      if (intra_go) begin
        fill_pred[slot] <= intra_row[slot];
        fill_row[slot] <= {intra_pair[1:0], 1'(slot)};
      end else if (stack_valid) begin
        fill_pred[slot] <= inter_row;
        fill_row[slot] <= inter_row_index[2:0];
      end
    end
  end

  //--------------------------------------------------------------------------
  // Prediction store

  logic [63:0] prediction [8];

  for (genvar row = 0; row < 8; row++) begin : g_prediction
    always_ff @(posedge clk) begin
      if (fill_valid[row % 2] && fill_row[row % 2] == row && fill_kind != KIND_SKIP) begin
        prediction[row] <= fill_pred[row % 2];
      end
    end
  end

  //--------------------------------------------------------------------------
  // Work array

  logic signed [14:0] work [8][8];
  logic signed [14:0] row_pair_read [2][8];
  logic signed [14:0] column_pair_read [2][8];
  logic [1:0] row_pair;
  logic [1:0] column_pair;
  logic [4:0] inverse_rows_step;
  logic [4:0] output_step;

  assign inverse_rows_step = work_time - INVERSE_ROWS_START;
  assign output_step = work_time - OUTPUT_START;
  assign row_pair = work_time >= OUTPUT_START ? output_step[2:1] : inverse_rows_step[1:0];
  assign column_pair = work_time < 5'd8 ? work_time[2:1] : work_time[1:0];

  for (genvar slot = 0; slot < 2; slot++) begin : g_read
    for (genvar index = 0; index < 8; index++) begin : g_element
      assign row_pair_read[slot][index] = work[2 * row_pair + slot][index];
      assign column_pair_read[slot][index] = work[index][2 * column_pair + slot];
    end
  end

  //--------------------------------------------------------------------------
  // Transform units
  // Each unit is a two-stage 8-point butterfly that runs either direction.
  // Forward: stage 1 forms sums and differences of mirrored inputs, stage 2
  // the even outputs and the odd matrix. Inverse: stage 1 forms the even
  // parts and the odd matrix, stage 2 the output butterflies. The odd
  // matrix is symmetric, so both directions share it.

  pass_t unit_pass [2];
  logic [2:0] unit_index [2];
  logic signed [21:0] unit_out [2][8];
  logic signed [14:0] row_result [2][8];
  logic [7:0] column_result [2][8];

  for (genvar unit = 0; unit < 2; unit++) begin : g_unit
    pass_t pass;
    logic [2:0] index;
    logic signed [15:0] x [8];
    logic signed [15:0] p [8];
    logic forward;
    logic signed [19:0] early_round;
    logic signed [19:0] u_next [8];
    logic signed [19:0] u [8];
    logic forward_late;
    logic signed [21:0] late_round;
    logic signed [19:0] odd_in [4];
    logic signed [21:0] odd_out [4];
    logic signed [21:0] odd_round;
    logic signed [21:0] bias [8];
    logic signed [21:0] y [8];
    logic [63:0] original_row;
    logic [4:0] inverse_columns_step;

    assign inverse_columns_step = work_time - INVERSE_COLUMNS_START;

    // Choose the pass
    always_comb begin
      pass = PASS_IDLE;
      index = 3'd0;
      if (fill_valid[unit] && fill_kind != KIND_SKIP) begin
        pass = PASS_FORWARD_ROWS;
        index = fill_row[unit];
      end else if (unit == 0 && work_time < 5'd8) begin
        pass = PASS_FORWARD_COLUMNS;
        index = work_time[2:0];
      end else if (work_time >= INVERSE_ROWS_START && work_time < INVERSE_ROWS_START + 5'd4) begin
        pass = PASS_INVERSE_ROWS;
        index = {inverse_rows_step[1:0], 1'(unit)};
      end else if (work_time >= INVERSE_COLUMNS_START && work_time < INVERSE_COLUMNS_START + 5'd4) begin
        pass = PASS_INVERSE_COLUMNS;
        index = {inverse_columns_step[1:0], 1'(unit)};
      end
    end

    assign original_row = original_copy[fill_row[unit]];

    // Select the input vector
    for (genvar element = 0; element < 8; element++) begin : g_input
      always_comb begin
        case (pass)
          PASS_FORWARD_ROWS: x[element] = $signed({8'd0, original_row[8 * element +: 8]});
          PASS_INVERSE_ROWS: x[element] = 16'(row_pair_read[unit][element]);
          PASS_FORWARD_COLUMNS: x[element] = 16'(column_pair_read[work_time[0]][element]);
          default: x[element] = 16'(column_pair_read[unit][element]);
        endcase
      end

      assign p[element] = pass == PASS_FORWARD_ROWS ? $signed({8'd0, fill_pred[unit][8 * element +: 8]}) : 16'sd0;
    end

    assign forward = pass == PASS_FORWARD_ROWS || pass == PASS_FORWARD_COLUMNS;
    assign early_round = pass == PASS_INVERSE_COLUMNS ? 20'sd32 : 20'sd4;

    // Stage 1, even half
    assign u_next[0] = (forward ? 20'(x[0]) : 20'(x[0]) <<< 3) + (forward ? 20'(x[7]) : 20'(x[4]) <<< 3)
                       - 20'(p[0]) - 20'(p[7]) + (forward ? 20'sd0 : early_round);
    assign u_next[1] = (forward ? 20'(x[1]) : 20'(x[0]) <<< 3) + (forward ? 20'(x[6]) : 20'sd0)
                       - (forward ? 20'sd0 : 20'(x[4]) <<< 3) - 20'(p[1]) - 20'(p[6])
                       + (forward ? 20'sd0 : early_round);
    assign u_next[2] = (forward ? 20'(x[2]) : 20'(x[2]) <<< 3) + (forward ? 20'(x[5]) : 20'(x[2]) <<< 1)
                       + (forward ? 20'sd0 : 20'(x[6]) <<< 2) - 20'(p[2]) - 20'(p[5]);
    assign u_next[3] = (forward ? 20'(x[3]) : 20'(x[2]) <<< 2) + (forward ? 20'(x[4]) : 20'sd0)
                       - (forward ? 20'sd0 : 20'(x[6]) <<< 3) - (forward ? 20'sd0 : 20'(x[6]) <<< 1)
                       - 20'(p[3]) - 20'(p[4]);

    // Stage 1, odd half: differences forward, odd matrix inverse
    for (genvar element = 0; element < 4; element++) begin : g_odd_first
      assign u_next[4 + element] = forward
                                   ? 20'(x[element]) - 20'(x[7 - element]) - 20'(p[element]) + 20'(p[7 - element])
                                   : 20'(odd_out[element]);
    end

    always_ff @(posedge clk) begin
      if (pass != PASS_IDLE) begin
        u <= u_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        unit_pass[unit] <= PASS_IDLE;
      end else begin
        unit_pass[unit] <= pass;
      end
    end

    always_ff @(posedge clk) begin
      if (pass != PASS_IDLE) begin
        unit_index[unit] <= index;
      end
    end

    assign forward_late = unit_pass[unit] == PASS_FORWARD_ROWS || unit_pass[unit] == PASS_FORWARD_COLUMNS;
    assign late_round = unit_pass[unit] == PASS_FORWARD_COLUMNS ? 22'sd32 : 22'sd4;

    // Odd matrix, shared by forward stage 2 and inverse stage 1
    for (genvar element = 0; element < 4; element++) begin : g_odd_in
      assign odd_in[element] = forward_late ? u[4 + element] : 20'(x[2 * element + 1]);
    end

    assign odd_round = forward_late ? late_round : 22'sd0;
    assign odd_out[0] = 22'sd10 * 22'(odd_in[0]) + 22'sd9 * 22'(odd_in[1]) + 22'sd6 * 22'(odd_in[2])
                        + 22'sd2 * 22'(odd_in[3]) + odd_round;
    assign odd_out[1] = 22'sd9 * 22'(odd_in[0]) - 22'sd2 * 22'(odd_in[1]) - 22'sd10 * 22'(odd_in[2])
                        - 22'sd6 * 22'(odd_in[3]) + odd_round;
    assign odd_out[2] = 22'sd6 * 22'(odd_in[0]) - 22'sd10 * 22'(odd_in[1]) + 22'sd2 * 22'(odd_in[2])
                        + 22'sd9 * 22'(odd_in[3]) + odd_round;
    assign odd_out[3] = 22'sd2 * 22'(odd_in[0]) - 22'sd6 * 22'(odd_in[1]) + 22'sd9 * 22'(odd_in[2])
                        - 22'sd10 * 22'(odd_in[3]) + odd_round;

    // Fold the prediction into the inverse columns, scaled by the final shift
    for (genvar element = 0; element < 8; element++) begin : g_bias
      assign bias[element] = unit_pass[unit] == PASS_INVERSE_COLUMNS
                             ? $signed({8'd0, prediction[element][8 * unit_index[unit] +: 8], 6'd0})
                             : 22'sd0;
    end

    // Stage 2, even outputs
    assign y[0] = (forward_late ? 22'(u[0]) <<< 3 : 22'(u[0])) + (forward_late ? 22'(u[2]) <<< 3 : 22'(u[2]))
                  + (forward_late ? 22'(u[1]) <<< 3 : 22'(u[4])) + (forward_late ? 22'(u[3]) <<< 3 : bias[0])
                  + (forward_late ? late_round : 22'sd0);
    assign y[4] = (forward_late ? 22'(u[0]) <<< 3 : 22'(u[0])) - (forward_late ? 22'(u[2]) <<< 3 : 22'(u[2]))
                  - (forward_late ? 22'(u[1]) <<< 3 : 22'(u[7])) + (forward_late ? 22'(u[3]) <<< 3 : bias[4])
                  + (forward_late ? late_round : 22'sd0);
    assign y[2] = (forward_late ? 22'(u[0]) <<< 3 : 22'(u[1])) + (forward_late ? 22'(u[0]) <<< 1 : 22'sd0)
                  + (forward_late ? 22'(u[1]) <<< 2 : 22'(u[6])) - (forward_late ? 22'(u[2]) <<< 2 : 22'(u[3]))
                  - (forward_late ? 22'(u[3]) <<< 3 : 22'sd0) - (forward_late ? 22'(u[3]) <<< 1 : 22'sd0)
                  + (forward_late ? late_round : bias[2]);
    assign y[6] = (forward_late ? 22'(u[0]) <<< 2 : 22'(u[1])) - (forward_late ? 22'(u[1]) <<< 3 : 22'sd0)
                  - (forward_late ? 22'(u[1]) <<< 1 : 22'sd0) + (forward_late ? 22'(u[2]) <<< 3 : 22'(u[3]))
                  + (forward_late ? 22'(u[2]) <<< 1 : 22'sd0) - (forward_late ? 22'(u[3]) <<< 2 : 22'(u[5]))
                  + (forward_late ? late_round : bias[6]);

    // Stage 2, odd outputs
    assign y[1] = forward_late ? odd_out[0] : 22'(u[1]) + 22'(u[3]) + 22'(u[5]) + bias[1];
    assign y[3] = forward_late ? odd_out[1] : 22'(u[0]) - 22'(u[2]) + 22'(u[7]) + bias[3];
    assign y[5] = forward_late ? odd_out[2] : 22'(u[1]) - 22'(u[3]) - 22'(u[6]) + bias[5];
    assign y[7] = forward_late ? odd_out[3] : 22'(u[0]) + 22'(u[2]) - 22'(u[4]) + bias[7];

    // Scale the results
    for (genvar element = 0; element < 8; element++) begin : g_result
      logic signed [15:0] fine;

      assign unit_out[unit][element] = y[element];
      assign row_result[unit][element] = 15'(y[element] >>> 3);
      assign fine = 16'(y[element] >>> 6);
      assign column_result[unit][element] = fine < 0 ? 8'd0 : fine > 255 ? 8'd255 : 8'(fine);
    end
  end

  //--------------------------------------------------------------------------
  // Quantizer

  logic [13:0] quant_scale;
  logic [4:0] dequant_scale;
  logic [22:0] quant_round;
  logic [3:0] work_qp_div;
  logic [2:0] work_qp_rem;
  logic signed [11:0] coefficient [8];
  logic [2:0] coefficient_column;
  logic coefficient_valid;
  logic [9:0] level_high [8];
  logic level_negative [8];
  logic [2:0] level_column;
  logic level_valid;
  logic signed [11:0] dequantized [8];

  always_ff @(posedge clk) begin
    if (fill_done) begin
      work_qp_div <= fill_qp_div;
      work_qp_rem <= fill_qp_rem;
    end
  end

  always_comb begin
    case (work_qp_rem)
      3'd0: quant_scale = 14'd13107;
      3'd1: quant_scale = 14'd11916;
      3'd2: quant_scale = 14'd10082;
      3'd3: quant_scale = 14'd9362;
      3'd4: quant_scale = 14'd8192;
      default: quant_scale = 14'd7282;
    endcase
  end

  always_comb begin
    case (work_qp_rem)
      3'd0: dequant_scale = 5'd12;
      3'd1: dequant_scale = 5'd13;
      3'd2: dequant_scale = 5'd15;
      3'd3: dequant_scale = 5'd17;
      3'd4: dequant_scale = 5'd19;
      default: dequant_scale = 5'd21;
    endcase
  end

  // (1 << (15 + qp / 6)) / 3 is the bit pattern 1010... cut to length
  assign quant_round = 23'h2aaaaa >> (4'd8 - work_qp_div);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coefficient_valid <= 1'b0;
      level_valid <= 1'b0;
    end else begin
      coefficient_valid <= unit_pass[0] == PASS_FORWARD_COLUMNS;
      level_valid <= coefficient_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_pass[0] == PASS_FORWARD_COLUMNS) begin
      coefficient_column <= unit_index[0];
    end
    if (coefficient_valid) begin
      level_column <= coefficient_column;
    end
  end

  for (genvar element = 0; element < 8; element++) begin : g_quantizer
    logic negative;
    logic [10:0] magnitude_low;
    logic [24:0] product;
    logic [9:0] magnitude;
    logic signed [10:0] signed_level;
    logic signed [16:0] scaled;
    logic signed [21:0] shifted;

    always_ff @(posedge clk) begin
      if (unit_pass[0] == PASS_FORWARD_COLUMNS) begin
        coefficient[element] <= 12'(unit_out[0][element] >>> 6);
      end
    end

    // Quantize the magnitude. For a negative coefficient the complement
    // is |c| - 1, so one more scale is added.
    assign negative = coefficient[element][11];
    assign magnitude_low = 11'(negative ? ~coefficient[element] : coefficient[element]);
    assign product = 25'(magnitude_low) * 25'(quant_scale) + (negative ? 25'(quant_scale) : 25'd0) + 25'(quant_round);

    always_ff @(posedge clk) begin
      if (coefficient_valid) begin
        level_high[element] <= product[24:15];
        level_negative[element] <= negative;
      end
    end

    // Dequantize with the sign, then round, shift and clip
    assign magnitude = level_high[element] >> work_qp_div;
    assign signed_level = level_negative[element] ? ~$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
    assign scaled = 17'(signed_level) * $signed({12'd0, dequant_scale})
                    + (level_negative[element] ? $signed({12'd0, dequant_scale}) : 17'sd0)
                    + (work_qp_div == 4'd0 ? 17'sd2 : work_qp_div == 4'd1 ? 17'sd1 : 17'sd0);
    assign shifted = work_qp_div == 4'd0 ? 22'(scaled >>> 2)
                   : work_qp_div == 4'd1 ? 22'(scaled >>> 1)
                   : 22'(scaled) <<< (work_qp_div - 4'd2);
    assign dequantized[element] = shifted > 22'sd2047 ? 12'sd2047 : shifted < -22'sd2048 ? -12'sd2048 : 12'(shifted);
  end

  //--------------------------------------------------------------------------
  // Work array writes

  for (genvar row = 0; row < 8; row++) begin : g_work_row
    logic row_write;
    logic skip_write;

    assign skip_write = fill_valid[row % 2] && fill_row[row % 2] == row && fill_kind == KIND_SKIP;
    assign row_write = (unit_pass[row % 2] == PASS_FORWARD_ROWS || unit_pass[row % 2] == PASS_INVERSE_ROWS)
                       && unit_index[row % 2] == row;

    for (genvar column = 0; column < 8; column++) begin : g_work_column
      logic quant_write;
      logic column_write;

      assign quant_write = level_valid && level_column == column;
      assign column_write = unit_pass[column % 2] == PASS_INVERSE_COLUMNS && unit_index[column % 2] == column;

      always_ff @(posedge clk) begin
        if (skip_write) begin
          work[row][column] <= $signed({7'd0, fill_pred[row % 2][8 * column +: 8]});
        end else if (row_write) begin
          work[row][column] <= row_result[row % 2][column];
        end else if (quant_write) begin
          work[row][column] <= 15'(dequantized[row]);
        end else if (column_write) begin
          work[row][column] <= $signed({7'd0, column_result[column % 2][row]});
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Work block sequence

  logic [1:0] work_block;
  logic fill_last_transform;
  logic fill_last_skip;

  assign fill_last_transform = unit_pass[1] == PASS_FORWARD_ROWS && unit_index[1] == 3'd7;
  assign fill_last_skip = fill_valid[1] && fill_row[1] == 3'd7 && fill_kind == KIND_SKIP;
  assign fill_done = fill_last_transform || fill_last_skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_time <= WORK_IDLE;
    end else if (fill_done) begin
      work_time <= fill_kind == KIND_SKIP ? OUTPUT_START : 5'd0;
    end else if (work_time != WORK_IDLE) begin
      work_time <= work_time + 5'd1;
    end
  end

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
      rec_valid <= work_time >= OUTPUT_START && work_time <= OUTPUT_LAST;
      rec_last <= work_time == OUTPUT_LAST;
    end
  end

  always_ff @(posedge clk) begin
    if (work_time >= OUTPUT_START && work_time <= OUTPUT_LAST) begin
      rec_block <= work_block;
      rec_row <= output_step[2:0];
      for (int column = 0; column < 8; column++) begin
        rec_pix[8 * column +: 8] <= 8'(row_pair_read[output_step[0]][column]);
      end
    end
  end

endmodule
