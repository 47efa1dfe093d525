// Inverse transform unit

module mde_recon_inverse #(
  parameter int UNIT = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0][3:0]        row_pair,
  input  logic [1:0][3:0]        column_pair,
  input  logic [1:0]             active,
  input  logic [959:0]           work,
  input  logic [511:0]           prediction,
  output logic [7:0][14:0]       row_result,
  output logic [7:0][14:0]       column_result
);

  logic signed [14:0] x [8];
  logic signed [18:0] even [4];
  logic signed [17:0] odd [8];
  logic signed [18:0] round;
  logic signed [20:0] bias [8];
  logic signed [20:0] y [8];
  logic columns_late;
  logic [1:0][3:0] pair_late;

  // Read row or column UNIT of the pair
  for (genvar element = 0; element < 8; element++) begin : g_input
    logic [14:0] value;

    always_comb begin
      value = '0;
      for (int pair = 0; pair < 4; pair++) begin
        value = value | ({15{row_pair[element / 4][pair]}} & work[15 * (8 * (2 * pair + UNIT) + element) +: 15])
                | ({15{column_pair[element / 4][pair]}} & work[15 * (8 * element + 2 * pair + UNIT) +: 15]);
      end
    end

    assign x[element] = $signed(value);
  end

  assign round = column_pair[0] != 4'd0 ? 19'sd32 : 19'sd4;

  // Form the even parts and the factors of the odd matrix
  always_ff @(posedge clk) begin
    if (active[0]) begin
      even[0] <= (19'(x[0]) <<< 3) + (19'(x[4]) <<< 3) + round;
      even[1] <= (19'(x[0]) <<< 3) - (19'(x[4]) <<< 3) + round;
      even[2] <= 19'sd10 * 19'(x[2]) + 19'sd4 * 19'(x[6]);
      even[3] <= 19'sd4 * 19'(x[2]) - 19'sd10 * 19'(x[6]);
    end
  end

  always_ff @(posedge clk) begin
    if (active[1]) begin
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      columns_late <= 1'b0;
    end else begin
      columns_late <= column_pair[0] != 4'd0;
    end
  end

  // Keep the pair for the bias, one copy for each half of the outputs
  for (genvar half = 0; half < 2; half++) begin : g_pair_late
    (* keep *)
    always_ff @(posedge clk) begin
      pair_late[half] <= row_pair[half] | column_pair[half];
    end
  end

  // Fold the prediction into the columns, scaled by the final shift
  for (genvar element = 0; element < 8; element++) begin : g_bias
    logic [7:0] pixel;

    always_comb begin
      pixel = '0;
      for (int pair = 0; pair < 4; pair++) begin
        pixel = pixel | ({8{pair_late[element / 4][pair]}} & prediction[64 * element + 8 * (2 * pair + UNIT) +: 8]);
      end
    end

    assign bias[element] = columns_late ? $signed({7'd0, pixel, 6'd0}) : 21'sd0;
  end

  // Add each output in one sum
  assign y[0] = 21'(even[0]) + 21'(even[2]) + 21'sd2 * 21'(odd[0]) + 21'sd3 * 21'(odd[1]) + bias[0];
  assign y[7] = 21'(even[0]) + 21'(even[2]) - 21'sd2 * 21'(odd[0]) - 21'sd3 * 21'(odd[1]) + bias[7];
  assign y[1] = 21'(even[1]) + 21'(even[3]) + 21'sd3 * 21'(odd[2]) - 21'sd2 * 21'(odd[3]) + bias[1];
  assign y[6] = 21'(even[1]) + 21'(even[3]) - 21'sd3 * 21'(odd[2]) + 21'sd2 * 21'(odd[3]) + bias[6];
  assign y[2] = 21'(even[1]) - 21'(even[3]) + 21'sd3 * 21'(odd[4]) - 21'sd2 * 21'(odd[5]) + bias[2];
  assign y[5] = 21'(even[1]) - 21'(even[3]) - 21'sd3 * 21'(odd[4]) + 21'sd2 * 21'(odd[5]) + bias[5];
  assign y[3] = 21'(even[0]) - 21'(even[2]) + 21'sd2 * 21'(odd[6]) - 21'sd3 * 21'(odd[7]) + bias[3];
  assign y[4] = 21'(even[0]) - 21'(even[2]) - 21'sd2 * 21'(odd[6]) + 21'sd3 * 21'(odd[7]) + bias[4];

  // Scale the results of both passes
  for (genvar element = 0; element < 8; element++) begin : g_result
    assign row_result[element] = 15'(y[element] >>> 3);
    assign column_result[element] = 15'(y[element] >>> 6);
  end

endmodule
