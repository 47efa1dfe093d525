// Forward transform unit

module mde_recon_forward #(
  parameter bit COLUMNS = 1'b1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   fill,
  input  logic [7:0]             fill_row,
  input  logic [63:0]            original,
  input  logic [63:0]            prediction,
  input  logic                   columns,
  input  logic [7:0]             column,
  input  logic [895:0]           work,
  output logic                   fill_out,
  output logic [7:0]             select_out,
  output logic [7:0][14:0]       result
);

  // A unit that takes rows alone sees residuals of 9 bits, so its sums
  // stop at 15 bits. The column pass needs the full widths.
  localparam int INPUT_BITS = COLUMNS ? 13 : 10;
  localparam int EVEN_BITS = INPUT_BITS + 1;
  localparam int ODD_BITS = INPUT_BITS + 3;
  localparam int SUM_BITS = COLUMNS ? 19 : 15;

  logic signed [12:0] x [8];
  logic signed [12:0] p [8];
  logic signed [INPUT_BITS-1:0] s [4];
  logic signed [INPUT_BITS-1:0] d [4];
  logic signed [EVEN_BITS-1:0] even [4];
  logic signed [ODD_BITS-1:0] odd [8];
  logic [SUM_BITS-1:0] round;
  logic active;
  logic columns_in;
  logic columns_read;
  logic [7:0] column_read;
  logic signed [12:0] column_x [8];
  logic fill_first;
  logic fill_second;
  logic columns_first;
  logic columns_second;
  logic [7:0] select_first;
  logic [7:0] select_second;
  logic [10:0] low [8];
  logic [SUM_BITS-10:0] high [8];

  assign columns_in = COLUMNS && columns && !fill;
  assign active = fill || columns_read;

  // Select a work array column a cycle ahead, or the row less its prediction
  for (genvar element = 0; element < 8; element++) begin : g_input
    logic [13:0] column_value;

    always_comb begin
      column_value = '0;
      for (int index = 0; index < 8; index++) begin
        column_value = column_value | ({14{column[index]}} & work[14 * (8 * element + index) +: 14]);
      end
    end

    always_ff @(posedge clk) begin
      column_x[element] <= $signed(column_value[12:0]);
    end

    if (COLUMNS) begin : g_both
      assign x[element] = fill ? $signed({5'd0, original[8 * element +: 8]}) : column_x[element];
    end else begin : g_fill_only
      assign x[element] = $signed({5'd0, original[8 * element +: 8]});
    end

    assign p[element] = fill ? $signed({5'd0, prediction[8 * element +: 8]}) : 13'sd0;
  end

  // Add and subtract mirrored inputs
  always_ff @(posedge clk) begin
    for (int element = 0; element < 4; element++) begin
      s[element] <= INPUT_BITS'(x[element] + x[7 - element] - p[element] - p[7 - element]);
      d[element] <= INPUT_BITS'(x[element] - x[7 - element] - p[element] + p[7 - element]);
    end
  end

  // Form the even butterflies and the factors of the odd matrix
  always_ff @(posedge clk) begin
    even[0] <= EVEN_BITS'(s[0]) + EVEN_BITS'(s[3]);
    even[1] <= EVEN_BITS'(s[1]) + EVEN_BITS'(s[2]);
    even[2] <= EVEN_BITS'(s[0]) - EVEN_BITS'(s[3]);
    even[3] <= EVEN_BITS'(s[1]) - EVEN_BITS'(s[2]);
    odd[0] <= ODD_BITS'(5) * ODD_BITS'(d[0]) + ODD_BITS'(d[3]);
    odd[1] <= ODD_BITS'(3) * ODD_BITS'(d[1]) + ODD_BITS'(2) * ODD_BITS'(d[2]);
    odd[2] <= ODD_BITS'(3) * ODD_BITS'(d[0]) - ODD_BITS'(2) * ODD_BITS'(d[3]);
    odd[3] <= ODD_BITS'(d[1]) + ODD_BITS'(5) * ODD_BITS'(d[2]);
    odd[4] <= ODD_BITS'(2) * ODD_BITS'(d[0]) + ODD_BITS'(3) * ODD_BITS'(d[3]);
    odd[5] <= ODD_BITS'(5) * ODD_BITS'(d[1]) - ODD_BITS'(d[2]);
    odd[6] <= ODD_BITS'(d[0]) - ODD_BITS'(5) * ODD_BITS'(d[3]);
    odd[7] <= ODD_BITS'(2) * ODD_BITS'(d[1]) - ODD_BITS'(3) * ODD_BITS'(d[2]);
  end

  // Sum each output with the rounding of the pass, the low nine bits apart
  // from the rest. A subtracted term is added as its complement, and its
  // one is added to the low part.
  logic [SUM_BITS-1:0] even_term [4];
  logic [SUM_BITS-1:0] odd_term [8];

  for (genvar index = 0; index < 4; index++) begin : g_even_term
    assign even_term[index] = SUM_BITS'(even[index]);
  end

  for (genvar index = 0; index < 8; index++) begin : g_odd_term
    assign odd_term[index] = SUM_BITS'(odd[index]);
  end

  assign round = columns_second ? SUM_BITS'(32) : SUM_BITS'(4);

  for (genvar element = 0; element < 8; element++) begin : g_sum
    logic [SUM_BITS-1:0] term [3];
    logic [1:0] ones;
    logic [SUM_BITS-1:0] sum;

    if (element == 0) begin : g_result0
      assign term = '{even_term[0] << 3, even_term[1] << 3, SUM_BITS'(0)};
      assign ones = 2'd0;
    end else if (element == 4) begin : g_result4
      assign term = '{even_term[0] << 3, ~(even_term[1] << 3), SUM_BITS'(0)};
      assign ones = 2'd1;
    end else if (element == 2) begin : g_result2
      assign term = '{even_term[2] << 3, even_term[2] << 1, even_term[3] << 2};
      assign ones = 2'd0;
    end else if (element == 6) begin : g_result6
      assign term = '{even_term[2] << 2, ~(even_term[3] << 3), ~(even_term[3] << 1)};
      assign ones = 2'd2;
    end else if (element == 1) begin : g_result1
      assign term = '{odd_term[0] << 1, odd_term[1] << 1, odd_term[1]};
      assign ones = 2'd0;
    end else if (element == 3) begin : g_result3
      assign term = '{odd_term[2] << 1, odd_term[2], ~(odd_term[3] << 1)};
      assign ones = 2'd1;
    end else if (element == 5) begin : g_result5
      assign term = '{odd_term[4] << 1, odd_term[4], ~(odd_term[5] << 1)};
      assign ones = 2'd1;
    end else begin : g_result7
      assign term = '{odd_term[6] << 1, ~(odd_term[7] << 1), ~odd_term[7]};
      assign ones = 2'd2;
    end

    always_ff @(posedge clk) begin
      low[element] <= 11'(term[0][8:0]) + 11'(term[1][8:0]) + 11'(term[2][8:0]) + 11'(round[8:0]) + 11'(ones);
      high[element] <= term[0][SUM_BITS-1:9] + term[1][SUM_BITS-1:9] + term[2][SUM_BITS-1:9] + round[SUM_BITS-1:9];
    end

    // Carry the low part into the rest. Only the sum without its three
    // fraction bits leaves the unit.
    assign sum = {high[element] + (SUM_BITS-9)'(low[element][10:9]), low[element][8:0]};
    assign result[element] = 15'($signed(sum) >>> 3);
  end

  // Carry the pass along
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_first <= 1'b0;
      fill_second <= 1'b0;
      fill_out <= 1'b0;
      columns_read <= 1'b0;
      columns_first <= 1'b0;
      columns_second <= 1'b0;
    end else begin
      fill_first <= fill;
      fill_second <= fill_first;
      fill_out <= fill_second;
      columns_read <= columns_in;
      columns_first <= columns_read && !fill;
      columns_second <= columns_first;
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
      select_second <= select_first;
    end
    if (fill_second || columns_second) begin
      select_out <= select_second;
    end
  end

endmodule
