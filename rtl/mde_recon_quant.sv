// Quantizer lane

module mde_recon_quant (
  input  logic               clk,
  input  logic signed [11:0] coefficient,
  input  logic [11:0]        quant_scale,
  input  logic [17:0]        quant_round,
  input  logic [17:0]        quant_round_negative,
  input  logic [2:0]         quant_step,
  input  logic [22:0]        dequant_scale,
  output logic signed [13:0] dequantized
);

  // Multiples in the rows are 13 bits for the quantizer and 24 bits for the
  // dequantizer
  localparam int QUANT_MULTIPLE = 13;
  localparam int DEQUANT_MULTIPLE = 24;

  // Rows of a radix-4 product sit at bits 2j to 2j + w with their sign bit
  // inverted, which adds 2^(w + 2j) to each, where w is the width of the
  // multiple. Their sum is taken off once, modulo 2^35.
  function automatic logic [34:0] row_bias(input int width);
    return 35'(36'd0 - (36'd1365 << width));
  endfunction

  // Add three vectors into a sum and a carry vector
  function automatic logic [1:0][34:0] compress(input logic [34:0] a, input logic [34:0] b, input logic [34:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  // Reduce eight vectors to a sum and a carry vector in four adder levels
  function automatic logic [1:0][34:0] reduce(input logic [7:0][34:0] operand);
    logic [1:0][34:0] first [2];
    logic [1:0][34:0] second [2];
    logic [1:0][34:0] third;

    first[0] = compress(operand[0], operand[1], operand[2]);
    first[1] = compress(operand[3], operand[4], operand[5]);
    second[0] = compress(first[0][0], first[0][1], first[1][0]);
    second[1] = compress(first[1][1], operand[6], operand[7]);
    third = compress(second[0][0], second[0][1], second[1][0]);
    return compress(third[0], third[1], second[1][1]);
  endfunction

  // Recode a signed 12-bit multiplier into six radix-4 digits and form a
  // row for each. A negative row is the complemented multiple, and the one
  // that completes it is placed at bit 2j of the next row, or of row 6 for
  // the last digit.
  function automatic logic [6:0][34:0] booth_rows(input logic [11:0] multiplier, input logic [34:0] multiplicand,
                                                  input int width);
    logic [12:0] bits;
    logic [34:0] mask;
    logic [6:0][34:0] row;

    bits = {multiplier, 1'b0};
    mask = (35'd1 << width) - 35'd1;
    row = '0;
    for (int digit = 0; digit < 6; digit++) begin
      logic one;
      logic two;
      logic negative;
      logic [34:0] multiple;

      one = bits[2 * digit + 1] ^ bits[2 * digit];
      two = bits[2 * digit + 2] & ~bits[2 * digit + 1] & ~bits[2 * digit]
            | ~bits[2 * digit + 2] & bits[2 * digit + 1] & bits[2 * digit];
      negative = bits[2 * digit + 2] & ~(bits[2 * digit + 1] & bits[2 * digit]);
      multiple = one ? multiplicand : two ? multiplicand << 1 : 35'd0;
      row[digit] = row[digit] | ((multiple ^ {35{negative}}) & mask | 35'(!negative) << width) << (2 * digit);
      row[digit + 1][2 * digit] = negative;
    end
    return row;
  endfunction

  // Register the coefficient
  logic signed [11:0] coefficient_q;

  always_ff @(posedge clk) begin
    coefficient_q <= coefficient;
  end

  // Reduce the quantizer product with its offset. Only bits 0 to 24 are
  // kept, which hold every product and offset. The offset reaches above
  // the row bias, so it takes a vector of its own.
  logic [6:0][34:0] quant_row;
  logic [7:0][34:0] quant_operand;
  logic [1:0][34:0] quant_reduced;
  logic [24:0] product_sum;
  logic [24:0] product_carry;

  assign quant_row = booth_rows(coefficient_q, 35'(quant_scale), QUANT_MULTIPLE);
  assign quant_operand[5:0] = quant_row[5:0];
  assign quant_operand[6] = row_bias(QUANT_MULTIPLE) | quant_row[6];
  assign quant_operand[7] = 35'(coefficient_q[11] ? quant_round_negative : quant_round);
  assign quant_reduced = reduce(quant_operand);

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
  // the rounding at bit 13. Bit 10 of the constant is free, so it takes
  // the one of the last row.
  logic [6:0][34:0] dequant_row;
  logic [7:0][34:0] dequant_operand;
  logic [1:0][34:0] dequant_reduced;
  logic [27:0] scaled_sum;
  logic [27:0] scaled_carry;

  assign dequant_row = booth_rows(level, 35'(dequant_scale), DEQUANT_MULTIPLE);
  assign dequant_operand[5:0] = dequant_row[5:0];
  assign dequant_operand[6] = row_bias(DEQUANT_MULTIPLE) | 35'd8192 | dequant_row[6];
  assign dequant_operand[7] = 35'd0;
  assign dequant_reduced = reduce(dequant_operand);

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
