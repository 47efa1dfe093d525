// Quantizer lane

module mde_recon_quant (
  input  logic               clk,
  input  logic signed [11:0] coefficient,
  input  logic [13:0]        quant_scale,
  input  logic [22:0]        quant_round,
  input  logic [9:0]         level_mask,
  input  logic               dequant_sixteen,
  input  logic [1:0]         dequant_middle,
  input  logic [1:0]         dequant_low,
  output logic signed [11:0] dequantized
);

  logic [10:0] magnitude_low;
  logic negative;
  logic [24:0] product_sum;
  logic [24:0] product_carry;
  logic product_negative;
  logic [15:0] low_total;
  logic [9:0] high_total;
  logic [9:0] high_total_plus;
  logic [9:0] level_next;
  logic [9:0] level_high;
  logic level_negative;
  logic [9:0] magnitude;
  logic [13:0] major;
  logic [13:0] middle;
  logic [13:0] minor;
  logic minor_negative;
  logic signed [15:0] scaled;
  logic [15:0] scaled_term [3];
  logic [2:0] scaled_ones;
  logic [9:0] scaled_low;
  logic [7:0] scaled_high;
  logic signed [13:0] shifted;

  // Keep the coefficient as sign and complement. For a negative value the
  // complement is |c| - 1, so the product takes one more scale. Each
  // coefficient is used once, in the next cycle, so the flops have no load
  // enable.
  always_ff @(posedge clk) begin
    magnitude_low <= 11'(coefficient[11] ? ~coefficient : coefficient);
    negative <= coefficient[11];
  end

  // Add three vectors into a sum and a carry vector
  function automatic logic [1:0][24:0] compress(input logic [24:0] a, input logic [24:0] b, input logic [24:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  // Reduce the partial products of the quantizer to a sum and a carry
  // vector. The reduction is written out, because a product that synthesis
  // builds itself ends in a carry chain over all 25 bits in the same cycle.
  logic [24:0] operand [13];
  logic [1:0][24:0] first [4];
  logic [1:0][24:0] second [3];
  logic [1:0][24:0] third [2];
  logic [1:0][24:0] fourth;
  logic [1:0][24:0] last;

  for (genvar index = 0; index < 11; index++) begin : g_partial
    assign operand[index] = magnitude_low[index] ? 25'(quant_scale) << index : 25'd0;
  end

  assign operand[11] = negative ? 25'(quant_scale) : 25'd0;
  assign operand[12] = 25'(quant_round);

  for (genvar index = 0; index < 4; index++) begin : g_first
    assign first[index] = compress(operand[3 * index], operand[3 * index + 1], operand[3 * index + 2]);
  end

  assign second[0] = compress(first[0][0], first[0][1], first[1][0]);
  assign second[1] = compress(first[1][1], first[2][0], first[2][1]);
  assign second[2] = compress(first[3][0], first[3][1], operand[12]);
  assign third[0] = compress(second[0][0], second[0][1], second[1][0]);
  assign third[1] = compress(second[1][1], second[2][0], second[2][1]);
  assign fourth = compress(third[0][0], third[0][1], third[1][0]);
  assign last = compress(fourth[0], fourth[1], third[1][1]);

  always_ff @(posedge clk) begin
    product_sum <= last[0];
    product_carry <= last[1];
    product_negative <= negative;
  end

  // Finish the product as level = product >> 15, with the upper bits
  // summed for either carry out of the lower ones
  assign low_total = {1'b0, product_sum[14:0]} + {1'b0, product_carry[14:0]};
  assign high_total = product_sum[24:15] + product_carry[24:15];
  assign high_total_plus = product_sum[24:15] + product_carry[24:15] + 10'd1;
  assign level_next = low_total[15] ? high_total_plus : high_total;

  always_ff @(posedge clk) begin
    level_high <= level_next;
    level_negative <= product_negative;
  end

  // Dequantize. The level shifted back left by qp / 6 is the product with
  // its low qp / 6 bits cleared, so no shifter is needed. Each term of the
  // scale is negated as its complement plus one.
  assign magnitude = level_high & level_mask;
  assign major = dequant_sixteen ? {magnitude, 4'd0} : {1'b0, magnitude, 3'd0};
  assign middle = dequant_middle == 2'd2 ? {2'd0, magnitude, 2'd0}
                : dequant_middle == 2'd1 ? {3'd0, magnitude, 1'b0} : 14'd0;
  assign minor = dequant_low != 2'd0 ? {4'd0, magnitude} : 14'd0;
  assign minor_negative = level_negative ^ (dequant_low == 2'd2);
  assign scaled_term[0] = {2'b00, major} ^ {16{level_negative}};
  assign scaled_term[1] = {2'b00, middle} ^ {16{level_negative}};
  assign scaled_term[2] = {2'b00, minor} ^ {16{minor_negative}};
  assign scaled_ones = 3'd2 + 3'(level_negative) + 3'(level_negative) + 3'(minor_negative);

  // Sum the low eight bits apart from the rest, and add their carry with
  // the clip as the value is written
  always_ff @(posedge clk) begin
    scaled_low <= 10'(scaled_term[0][7:0]) + 10'(scaled_term[1][7:0]) + 10'(scaled_term[2][7:0]) + 10'(scaled_ones);
    scaled_high <= scaled_term[0][15:8] + scaled_term[1][15:8] + scaled_term[2][15:8];
  end

  assign scaled = $signed({scaled_high + 8'(scaled_low[9:8]), scaled_low[7:0]});
  assign shifted = 14'(scaled >>> 2);
  assign dequantized = shifted > 14'sd2047 ? 12'sd2047 : shifted < -14'sd2048 ? -12'sd2048 : 12'(shifted);

endmodule
