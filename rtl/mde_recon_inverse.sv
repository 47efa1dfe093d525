// Inverse transform unit

module mde_recon_inverse #(
  parameter int UNIT = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0][3:0]        row_pair,
  input  logic [1:0][3:0]        column_pair,
  input  logic [895:0]           work,
  input  logic [63:0]            bottom,
  input  logic [6:0][7:0]        right,
  output logic [7:0][14:0]       row_result,
  output logic [7:0][14:0]       column_result
);

  logic signed [13:0] x [8];
  logic signed [18:0] even [4];
  logic signed [16:0] odd [8];
  logic signed [18:0] round;
  logic columns_first;
  logic columns_second;
  logic [3:0] pair_first;
  logic [3:0] pair_second;
  logic [12:0] low [8];
  logic [8:0] high [8];
  logic [18:0] y [8];

  // Read row or column UNIT of the pair
  for (genvar element = 0; element < 8; element++) begin : g_input
    logic [13:0] value;

    always_comb begin
      value = '0;
      for (int pair = 0; pair < 4; pair++) begin
        value = value | ({14{row_pair[element / 4][pair]}} & work[14 * (8 * (2 * pair + UNIT) + element) +: 14])
                | ({14{column_pair[element / 4][pair]}} & work[14 * (8 * element + 2 * pair + UNIT) +: 14]);
      end
    end

    always_ff @(posedge clk) begin
      x[element] <= $signed(value);
    end
  end

  // Carry the pass through the stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      columns_first <= 1'b0;
      columns_second <= 1'b0;
    end else begin
      columns_first <= column_pair[0] != 4'd0;
      columns_second <= columns_first;
    end
  end

  assign round = columns_first ? 19'sd64 : 19'sd4;

  // Form the even parts and the factors of the odd matrix
  always_ff @(posedge clk) begin
    even[0] <= (19'(x[0]) <<< 3) + (19'(x[4]) <<< 3) + round;
    even[1] <= (19'(x[0]) <<< 3) - (19'(x[4]) <<< 3) + round;
    even[2] <= 19'sd10 * 19'(x[2]) + 19'sd4 * 19'(x[6]);
    even[3] <= 19'sd4 * 19'(x[2]) - 19'sd10 * 19'(x[6]);
  end

  always_ff @(posedge clk) begin
    odd[0] <= 17'sd5 * 17'(x[1]) + 17'(x[7]);
    odd[1] <= 17'sd3 * 17'(x[3]) + 17'sd2 * 17'(x[5]);
    odd[2] <= 17'sd3 * 17'(x[1]) - 17'sd2 * 17'(x[7]);
    odd[3] <= 17'(x[3]) + 17'sd5 * 17'(x[5]);
    odd[4] <= 17'sd2 * 17'(x[1]) + 17'sd3 * 17'(x[7]);
    odd[5] <= 17'sd5 * 17'(x[3]) - 17'(x[5]);
    odd[6] <= 17'(x[1]) - 17'sd5 * 17'(x[7]);
    odd[7] <= 17'sd2 * 17'(x[3]) - 17'sd3 * 17'(x[5]);
  end

  // Keep the column pair for the bias
  always_ff @(posedge clk) begin
    pair_first <= column_pair[1];
    pair_second <= pair_first;
  end

  // Sum each output as six terms, the low ten bits apart from the rest, so
  // that no carry runs through all 19 bits in one cycle. A subtracted term
  // is added as its complement, and its one is added to the low part. The
  // sums are kept modulo 2^19, which holds every row result (e) and every
  // column result (the pixel before the clip) with its sign.
  logic [18:0] even_term [4];
  logic [18:0] odd_once [8];
  logic [18:0] odd_twice [8];

  for (genvar index = 0; index < 4; index++) begin : g_even_term
    assign even_term[index] = even[index];
  end

  for (genvar index = 0; index < 8; index++) begin : g_odd_term
    assign odd_once[index] = 19'(odd[index]);
    assign odd_twice[index] = 19'(odd[index]) << 1;
  end

  for (genvar element = 0; element < 8; element++) begin : g_sum
    logic [7:0] pixel;
    logic [18:0] bias;
    logic [18:0] term [6];
    logic [1:0] ones;

    // Fold the prediction into the columns, scaled by the final shift. Of a
    // column only the bottom row is used, and all of column 7, so the other
    // rows take the prediction of column 7 or none.
    if (element == 7) begin : g_bottom
      always_comb begin
        pixel = '0;
        for (int pair = 0; pair < 4; pair++) begin
          pixel = pixel | ({8{pair_second[pair]}} & bottom[8 * (2 * pair + UNIT) +: 8]);
        end
      end
    end else if (UNIT == 1) begin : g_right
      assign pixel = {8{pair_second[3]}} & right[element];
    end else begin : g_unused
      assign pixel = 8'd0;
    end

    assign bias = columns_second ? {4'd0, pixel, 7'd0} : 19'd0;

    if (element == 0) begin : g_y0
      assign term = '{even_term[0], even_term[2], odd_twice[0], odd_twice[1], odd_once[1], bias};
      assign ones = 2'd0;
    end else if (element == 7) begin : g_y7
      assign term = '{even_term[0], even_term[2], ~odd_twice[0], ~odd_twice[1], ~odd_once[1], bias};
      assign ones = 2'd3;
    end else if (element == 1) begin : g_y1
      assign term = '{even_term[1], even_term[3], odd_twice[2], odd_once[2], ~odd_twice[3], bias};
      assign ones = 2'd1;
    end else if (element == 6) begin : g_y6
      assign term = '{even_term[1], even_term[3], ~odd_twice[2], ~odd_once[2], odd_twice[3], bias};
      assign ones = 2'd2;
    end else if (element == 2) begin : g_y2
      assign term = '{even_term[1], ~even_term[3], odd_twice[4], odd_once[4], ~odd_twice[5], bias};
      assign ones = 2'd2;
    end else if (element == 5) begin : g_y5
      assign term = '{even_term[1], ~even_term[3], ~odd_twice[4], ~odd_once[4], odd_twice[5], bias};
      assign ones = 2'd3;
    end else if (element == 3) begin : g_y3
      assign term = '{even_term[0], ~even_term[2], odd_twice[6], ~odd_twice[7], ~odd_once[7], bias};
      assign ones = 2'd3;
    end else begin : g_y4
      assign term = '{even_term[0], ~even_term[2], ~odd_twice[6], odd_twice[7], odd_once[7], bias};
      assign ones = 2'd2;
    end

    always_ff @(posedge clk) begin
      low[element] <= 13'(term[0][9:0]) + 13'(term[1][9:0]) + 13'(term[2][9:0]) + 13'(term[3][9:0])
                      + 13'(term[4][9:0]) + 13'(term[5][9:0]) + 13'(ones);
      high[element] <= term[0][18:10] + term[1][18:10] + term[2][18:10] + term[3][18:10] + term[4][18:10]
                       + term[5][18:10];
    end

    // Carry the low part into the rest
    assign y[element] = {high[element] + 9'(low[element][12:10]), low[element][9:0]};
  end

  // Scale the results of both passes. A row result fits 14 bits and a
  // reconstructed pixel lies within -1,311 to 1,566 before the clip.
  for (genvar element = 0; element < 8; element++) begin : g_result
    assign row_result[element] = 15'($signed(y[element][16:3]));
    assign column_result[element] = 15'($signed(y[element][18:7]));
  end

endmodule
