// Quantizer lane

module mde_recon_quant (
  input  logic               clk,
  input  logic signed [11:0] coefficient,
  input  logic [23:0]        quant_scale,
  input  logic [21:0]        round_positive,
  input  logic [22:0]        round_negative,
  input  logic [22:0]        dequant_scale,
  output logic signed [13:0] dequantized
);

  // Add three vectors into a sum and a carry vector
  function automatic logic [1:0][34:0] compress(input logic [34:0] a, input logic [34:0] b, input logic [34:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  // Reduce 13 vectors to a sum and a carry vector in five adder levels
  function automatic logic [1:0][34:0] reduce(input logic [12:0][34:0] operand);
    logic [1:0][34:0] first [4];
    logic [1:0][34:0] second [3];
    logic [1:0][34:0] third [2];
    logic [1:0][34:0] fourth;

    for (int index = 0; index < 4; index++) begin
      first[index] = compress(operand[3 * index], operand[3 * index + 1], operand[3 * index + 2]);
    end
    second[0] = compress(first[0][0], first[0][1], first[1][0]);
    second[1] = compress(first[1][1], first[2][0], first[2][1]);
    second[2] = compress(first[3][0], first[3][1], operand[12]);
    third[0] = compress(second[0][0], second[0][1], second[1][0]);
    third[1] = compress(second[1][1], second[2][0], second[2][1]);
    fourth = compress(third[0][0], third[0][1], third[1][0]);
    return compress(fourth[0], fourth[1], third[1][1]);
  endfunction

  // Register the coefficient
  logic signed [11:0] coefficient_q;

  always_ff @(posedge clk) begin
    coefficient_q <= coefficient;
  end

  // Reduce the quantizer product. The scale and the offset come shifted so
  // that the level is always bits 34 to 23. The sign bit weighs -2^11, so
  // its term is the complemented scale, and the one that completes it is
  // folded into the negative offset.
  logic [12:0][34:0] quant_operand;
  logic [1:0][34:0] quant_reduced;
  logic [34:0] product_sum;
  logic [34:0] product_carry;

  for (genvar index = 0; index < 11; index++) begin : g_quant_partial
    assign quant_operand[index] = coefficient_q[index] ? 35'(quant_scale) << index : 35'd0;
  end

  assign quant_operand[11] = coefficient_q[11] ? ~(35'(quant_scale) << 11) : 35'd0;
  assign quant_operand[12] = coefficient_q[11] ? 35'(round_negative) : 35'(round_positive);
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

  // Reduce the dequantizer product, as above with the result in bits 27 to
  // 14 and the rounding at bit 13
  logic [12:0][34:0] dequant_operand;
  logic [1:0][34:0] dequant_reduced;
  logic [27:0] scaled_sum;
  logic [27:0] scaled_carry;

  for (genvar index = 0; index < 11; index++) begin : g_dequant_partial
    assign dequant_operand[index] = level[index] ? 35'(dequant_scale) << index : 35'd0;
  end

  assign dequant_operand[11] = level[11] ? ~(35'(dequant_scale) << 11) : 35'd0;
  assign dequant_operand[12] = {21'd0, 1'b1, 12'd0, level[11]};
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
