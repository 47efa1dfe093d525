// Forward transform unit

module mde_recon_forward #(
  parameter bit COLUMNS = 1'b1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   fill,
  input  logic [7:0]             fill_row,
  input  logic [511:0]           original,
  input  logic [63:0]            prediction,
  input  logic                   columns,
  input  logic [7:0]             column,
  input  logic [959:0]           work,
  output logic                   fill_out,
  output logic [7:0]             select_out,
  output logic [7:0][18:0]       result
);

  logic signed [12:0] x [8];
  logic signed [12:0] p [8];
  logic signed [12:0] s [4];
  logic signed [12:0] d [4];
  logic signed [13:0] even [4];
  logic signed [15:0] odd [8];
  logic signed [18:0] round;
  logic [63:0] original_row;
  logic active;
  logic columns_in;
  logic columns_read;
  logic [7:0] column_read;
  logic signed [12:0] column_x [8];
  logic fill_first;
  logic columns_first;
  logic columns_last;
  logic [7:0] select_first;

  assign columns_in = COLUMNS && columns && !fill;
  assign active = fill || columns_read;

  // Select the original row of the fill
  always_comb begin
    original_row = '0;
    for (int row = 0; row < 8; row++) begin
      original_row = original_row | ({64{fill_row[row]}} & original[64 * row +: 64]);
    end
  end

  // Select a work array column a cycle ahead, or the row less its prediction
  for (genvar element = 0; element < 8; element++) begin : g_input
    logic [14:0] column_value;

    always_comb begin
      column_value = '0;
      for (int index = 0; index < 8; index++) begin
        column_value = column_value | ({15{column[index]}} & work[15 * (8 * element + index) +: 15]);
      end
    end

    always_ff @(posedge clk) begin
      if (columns_in) begin
        column_x[element] <= $signed(column_value[12:0]);
      end
    end

    if (COLUMNS) begin : g_both
      assign x[element] = fill ? $signed({5'd0, original_row[8 * element +: 8]}) : column_x[element];
    end else begin : g_fill_only
      assign x[element] = $signed({5'd0, original_row[8 * element +: 8]});
    end

    assign p[element] = fill ? $signed({5'd0, prediction[8 * element +: 8]}) : 13'sd0;
  end

  // Add and subtract mirrored inputs
  always_ff @(posedge clk) begin
    if (active) begin
      for (int element = 0; element < 4; element++) begin
        s[element] <= x[element] + x[7 - element] - p[element] - p[7 - element];
        d[element] <= x[element] - x[7 - element] - p[element] + p[7 - element];
      end
    end
  end

  // Form the even butterflies and the factors of the odd matrix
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

  // Finish the outputs with the rounding of the pass
  assign round = columns_last ? 19'sd32 : 19'sd4;
  assign result[0] = (19'(even[0]) <<< 3) + (19'(even[1]) <<< 3) + round;
  assign result[4] = (19'(even[0]) <<< 3) - (19'(even[1]) <<< 3) + round;
  assign result[2] = 19'sd10 * 19'(even[2]) + 19'sd4 * 19'(even[3]) + round;
  assign result[6] = 19'sd4 * 19'(even[2]) - 19'sd10 * 19'(even[3]) + round;
  assign result[1] = 19'sd2 * 19'(odd[0]) + 19'sd3 * 19'(odd[1]) + round;
  assign result[3] = 19'sd3 * 19'(odd[2]) - 19'sd2 * 19'(odd[3]) + round;
  assign result[5] = 19'sd3 * 19'(odd[4]) - 19'sd2 * 19'(odd[5]) + round;
  assign result[7] = 19'sd2 * 19'(odd[6]) - 19'sd3 * 19'(odd[7]) + round;

  // Carry the pass along
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_first <= 1'b0;
      fill_out <= 1'b0;
      columns_read <= 1'b0;
      columns_first <= 1'b0;
      columns_last <= 1'b0;
    end else begin
      fill_first <= fill;
      fill_out <= fill_first;
      columns_read <= columns_in;
      columns_first <= columns_read && !fill;
      columns_last <= columns_first;
    end
  end

  always_ff @(posedge clk) begin
    if (columns_in) begin
      column_read <= column;
    end
    if (active) begin
      select_first <= fill ? fill_row : column_read;
    end
    if (fill_first || columns_first) begin
      select_out <= select_first;
    end
  end

endmodule
