// Quantizer lane

module mde_recon_quant (
  input  logic               clk,
  input  logic               load_coefficient,
  input  logic signed [11:0] coefficient,
  input  logic               load_level,
  input  logic [13:0]        quant_scale,
  input  logic [22:0]        quant_round,
  input  logic [9:0]         level_mask,
  input  logic               dequant_sixteen,
  input  logic [1:0]         dequant_middle,
  input  logic [1:0]         dequant_low,
  input  logic               load_result,
  output logic signed [11:0] dequantized
);

  logic [10:0] magnitude_low;
  logic negative;
  logic [9:0] level_next;
  logic [9:0] level_high;
  logic level_negative;
  logic [9:0] magnitude;
  logic [13:0] major;
  logic [13:0] middle;
  logic [13:0] minor;
  logic minor_negative;
  logic signed [15:0] scaled;
  logic signed [13:0] shifted;

  // Keep the coefficient as sign and complement. For a negative value the
  // complement is |c| - 1, so the product takes one more scale.
  always_ff @(posedge clk) begin
    if (load_coefficient) begin
      magnitude_low <= 11'(coefficient[11] ? ~coefficient : coefficient);
      negative <= coefficient[11];
    end
  end

  // Quantize the magnitude
  assign level_next = 10'((25'(magnitude_low) * 25'(quant_scale) + (negative ? 25'(quant_scale) : 25'd0)
                           + 25'(quant_round)) >> 15);

  always_ff @(posedge clk) begin
    if (load_level) begin
      level_high <= level_next;
      level_negative <= negative;
    end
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
  assign scaled = $signed({2'b00, major} ^ {16{level_negative}}) + $signed({2'b00, middle} ^ {16{level_negative}})
                  + $signed({2'b00, minor} ^ {16{minor_negative}})
                  + 16'sd2 + 16'(level_negative) + 16'(level_negative) + 16'(minor_negative);
  assign shifted = 14'(scaled >>> 2);

  always_ff @(posedge clk) begin
    if (load_result) begin
      dequantized <= shifted > 14'sd2047 ? 12'sd2047 : shifted < -14'sd2048 ? -12'sd2048 : 12'(shifted);
    end
  end

endmodule
