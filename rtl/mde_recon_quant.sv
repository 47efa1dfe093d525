// Quantizer lane

module mde_recon_quant (
  input  logic               clk,
  input  logic signed [11:0] coefficient,
  input  logic [23:0]        quant_scale,
  input  logic [21:0]        quant_round,
  input  logic [22:0]        dequant_scale,
  output logic signed [13:0] dequantized
);

  // Rows of a radix-4 product sit at bits 2j to 2j + 25 with their sign
  // bit inverted, which adds 2^(25 + 2j) to each. Their sum is taken off
  // here once, modulo 2^35.
  localparam logic [35:0] ROW_WEIGHT = 36'd1365 << 25;
  localparam logic [34:0] ROW_BIAS = 35'(36'd0 - ROW_WEIGHT);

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
  function automatic logic [6:0][34:0] booth_rows(input logic [11:0] multiplier, input logic [24:0] multiplicand);
    logic [12:0] bits;
    logic [6:0][34:0] row;

    bits = {multiplier, 1'b0};
    row = '0;
    for (int digit = 0; digit < 6; digit++) begin
      logic one;
      logic two;
      logic negative;
      logic [24:0] multiple;

      one = bits[2 * digit + 1] ^ bits[2 * digit];
      two = bits[2 * digit + 2] & ~bits[2 * digit + 1] & ~bits[2 * digit]
            | ~bits[2 * digit + 2] & bits[2 * digit + 1] & bits[2 * digit];
      negative = bits[2 * digit + 2] & ~(bits[2 * digit + 1] & bits[2 * digit]);
      multiple = one ? multiplicand : two ? multiplicand << 1 : 25'd0;
      row[digit] = row[digit] | 35'({~negative, multiple ^ {25{negative}}}) << (2 * digit);
      row[digit + 1][2 * digit] = negative;
    end
    return row;
  endfunction

  // Register the coefficient
  logic signed [11:0] coefficient_q;

  always_ff @(posedge clk) begin
    coefficient_q <= coefficient;
  end

  // Reduce the quantizer product. The scale and the offset come shifted so
  // that the level is always bits 34 to 23. A negative coefficient takes
  // the complemented offset, which rounds its magnitude as the positive
  // one would.
  logic [6:0][34:0] quant_row;
  logic [7:0][34:0] quant_operand;
  logic [1:0][34:0] quant_reduced;
  logic [34:0] product_sum;
  logic [34:0] product_carry;

  assign quant_row = booth_rows(coefficient_q, 25'(quant_scale));
  assign quant_operand[5:0] = quant_row[5:0];
  assign quant_operand[6] = quant_row[6];
  assign quant_operand[7] = ROW_BIAS | 35'(23'(quant_round) ^ {23{coefficient_q[11]}});
  assign quant_reduced = reduce(quant_operand);

  always_ff @(posedge clk) begin
    product_sum <= quant_reduced[0];
    product_carry <= quant_reduced[1];
  end

  // Finish the level from the carry out of the low 23 bits
  logic [23:0] low_total;
  logic [11:0] level_plain;
  logic [11:0] level_plus;
  logic signed [11:0] level;

  assign low_total = {1'b0, product_sum[22:0]} + {1'b0, product_carry[22:0]};
  assign level_plain = product_sum[34:23] + product_carry[34:23];
  assign level_plus = product_sum[34:23] + product_carry[34:23] + 12'd1;

  always_ff @(posedge clk) begin
    level <= low_total[23] ? level_plus : level_plain;
  end

  // Reduce the dequantizer product, with the result in bits 27 to 14 and
  // the rounding at bit 13. Bit 10 of the constant is free, so it takes
  // the one of the last row.
  logic [6:0][34:0] dequant_row;
  logic [7:0][34:0] dequant_operand;
  logic [1:0][34:0] dequant_reduced;
  logic [27:0] scaled_sum;
  logic [27:0] scaled_carry;

  assign dequant_row = booth_rows(level, 25'(dequant_scale));
  assign dequant_operand[5:0] = dequant_row[5:0];
  assign dequant_operand[6] = ROW_BIAS | 35'd8192 | dequant_row[6];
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
