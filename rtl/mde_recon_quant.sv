// Quantizer lane

module mde_recon_quant (
  input  logic               clk,
  input  logic signed [11:0] coefficient,
  input  logic [11:0]        quant_scale,
  input  logic [13:0]        quant_triple,
  input  logic [17:0]        quant_round,
  input  logic [17:0]        quant_round_negative,
  input  logic [2:0]         quant_step,
  input  logic [22:0]        dequant_scale,
  input  logic [24:0]        dequant_triple,
  output logic signed [13:0] dequantized
);

  // Widths of the largest multiple, four times the factor
  localparam int QUANT_MULTIPLE = 14;
  localparam int DEQUANT_MULTIPLE = 25;

  // Rows of a radix-8 product sit at bits 3j to 3j + w with their sign bit
  // inverted, which adds 2^(w + 3j) to each, where w is the width of the
  // multiple. Their sum is taken off once, modulo 2^35.
  function automatic logic [34:0] row_bias(input int width);
    return 35'(36'd0 - (36'd585 << width));
  endfunction

  // Add three vectors into a sum and a carry vector
  function automatic logic [1:0][34:0] compress(input logic [34:0] a, input logic [34:0] b, input logic [34:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  // Recode a signed 12-bit multiplier into four radix-8 digits and form a
  // row for each from 0, 1, 2, 3 or 4 times the multiplicand. Three times
  // comes in ready, once per block. A negative row is the complemented
  // multiple, and the one that completes it is placed at bit 3j of row 4.
  function automatic logic [4:0][34:0] booth_rows(input logic [11:0] multiplier, input logic [34:0] single,
                                                  input logic [34:0] triple, input int width);
    logic [12:0] bits;
    logic [34:0] mask;
    logic [4:0][34:0] row;

    bits = {multiplier, 1'b0};
    mask = (35'd1 << width) - 35'd1;
    row = '0;
    for (int digit = 0; digit < 4; digit++) begin
      logic [3:0] code;
      logic negative;
      logic [34:0] multiple;

      code = bits[3 * digit +: 4];
      negative = code[3] & ~(code[2] & code[1] & code[0]);
      case (code)
        4'b0001, 4'b0010, 4'b1101, 4'b1110: multiple = single;
        4'b0011, 4'b0100, 4'b1011, 4'b1100: multiple = single << 1;
        4'b0101, 4'b0110, 4'b1001, 4'b1010: multiple = triple;
        4'b0111, 4'b1000: multiple = single << 2;
        default: multiple = 35'd0;
      endcase
      row[digit] = row[digit] | ((multiple ^ {35{negative}}) & mask | 35'(!negative) << width) << (3 * digit);
      row[4][3 * digit] = negative;
    end
    return row;
  endfunction

  // Register the coefficient
  logic signed [11:0] coefficient_q;

  always_ff @(posedge clk) begin
    coefficient_q <= coefficient;
  end

  // Reduce the quantizer product with its offset in three adder levels.
  // Only bits 0 to 24 are kept, which hold every product and offset. The
  // offset reaches above the row bias, so it takes a vector of its own.
  logic [4:0][34:0] quant_row;
  logic [1:0][34:0] quant_first;
  logic [1:0][34:0] quant_second;
  logic [1:0][34:0] quant_third;
  logic [1:0][34:0] quant_reduced;
  logic [24:0] product_sum;
  logic [24:0] product_carry;

  assign quant_row = booth_rows(coefficient_q, 35'(quant_scale), 35'(quant_triple), QUANT_MULTIPLE);
  assign quant_first = compress(quant_row[0], quant_row[1], quant_row[2]);
  assign quant_second = compress(quant_row[3], row_bias(QUANT_MULTIPLE) | quant_row[4],
                                 35'(coefficient_q[11] ? quant_round_negative : quant_round));
  assign quant_third = compress(quant_first[0], quant_first[1], quant_second[0]);
  assign quant_reduced = compress(quant_third[0], quant_third[1], quant_second[1]);

  always_ff @(posedge clk) begin
    product_sum <= quant_reduced[0][24:0];
    product_carry <= quant_reduced[1][24:0];
  end

  // Add bits 11 to 24 with the carry out of the low 11, then shift right by
  // qp / 8
  logic [11:0] low_total;
  logic [13:0] high_plain;
  logic [13:0] high_plus;
  logic [13:0] high_total;
  logic signed [11:0] level;

  assign low_total = {1'b0, product_sum[10:0]} + {1'b0, product_carry[10:0]};
  assign high_plain = product_sum[24:11] + product_carry[24:11];
  assign high_plus = product_sum[24:11] + product_carry[24:11] + 14'd1;
  assign high_total = low_total[11] ? high_plus : high_plain;

  always_ff @(posedge clk) begin
    level <= 12'($signed(high_total) >>> quant_step);
  end

  // Reduce the dequantizer product, with the result in bits 27 to 14 and
  // the rounding at bit 13
  logic [4:0][34:0] dequant_row;
  logic [1:0][34:0] dequant_first;
  logic [1:0][34:0] dequant_second;
  logic [1:0][34:0] dequant_reduced;
  logic [27:0] scaled_sum;
  logic [27:0] scaled_carry;

  assign dequant_row = booth_rows(level, 35'(dequant_scale), 35'(dequant_triple), DEQUANT_MULTIPLE);
  assign dequant_first = compress(dequant_row[0], dequant_row[1], dequant_row[2]);
  assign dequant_second = compress(dequant_first[0], dequant_first[1], dequant_row[3]);
  assign dequant_reduced = compress(dequant_second[0], dequant_second[1],
                                    row_bias(DEQUANT_MULTIPLE) | 35'd8192 | dequant_row[4]);

  always_ff @(posedge clk) begin
    scaled_sum <= dequant_reduced[0][27:0];
    scaled_carry <= dequant_reduced[1][27:0];
  end

  // Add the carry out of the low 14 bits as the value is written
  logic [14:0] scaled_low;
  logic [13:0] scaled_plain;
  logic [13:0] scaled_plus;

  assign scaled_low = {1'b0, scaled_sum[13:0]} + {1'b0, scaled_carry[13:0]};
  assign scaled_plain = scaled_sum[27:14] + scaled_carry[27:14];
  assign scaled_plus = scaled_sum[27:14] + scaled_carry[27:14] + 14'd1;
  assign dequantized = $signed(scaled_low[14] ? scaled_plus : scaled_plain);

endmodule
