// Small clocked layout

module layout_tiny (core_clk, data_in, gate_enable, data_out, sram_out);
  input core_clk;
  input data_in;
  input gate_enable;
  output data_out;
  output [3:0] sram_out;

  wire clk_root;
  wire clk_left;
  wire clk_right;
  wire clk_gated;
  wire zero;
  wire [59:0] sram_unused;
  wire q0_n;
  wire q1_n;
  wire q2_n;
  wire q3_n;
  wire q4_n;
  wire q5_n;
  wire q6_n;
  wire q7_n;
  wire q8_n;
  wire q9_n;
  wire q10_n;
  wire q11_n;
  wire q12_n;
  wire q13_n;
  wire q14_n;
  wire q15_n;
  wire d0;
  wire d1;
  wire d2;
  wire d3;
  wire d4;
  wire d5;
  wire d6;
  wire d7;
  wire d8;
  wire d9;
  wire d10;
  wire d11;
  wire d12;
  wire d13;
  wire d14;
  wire d15;

  TIELOx1_ASAP7_75t_L u_zero (.L(zero));

  // Clock tree
  BUFx4_ASAP7_75t_L u_clk_root (.Y(clk_root), .A(core_clk));
  BUFx4_ASAP7_75t_L u_clk_left (.Y(clk_left), .A(clk_root));
  BUFx4_ASAP7_75t_L u_clk_right (.Y(clk_right), .A(clk_root));
  ICGx2_ASAP7_75t_L u_clk_gate (.GCLK(clk_gated), .ENA(gate_enable), .SE(zero), .CLK(clk_right));

  // Shift register with feedback
  XOR2x1_ASAP7_75t_L u_feedback (.Y(d0), .A(data_in), .B(q15_n));
  DFFHQNx1_ASAP7_75t_L u_flop0 (.QN(q0_n), .D(d0), .CLK(clk_left));
  INVx1_ASAP7_75t_L u_stage1 (.Y(d1), .A(q0_n));
  DFFHQNx1_ASAP7_75t_L u_flop1 (.QN(q1_n), .D(d1), .CLK(clk_left));
  BUFx2_ASAP7_75t_L u_stage2 (.Y(d2), .A(q1_n));
  DFFHQNx1_ASAP7_75t_L u_flop2 (.QN(q2_n), .D(d2), .CLK(clk_left));
  INVx1_ASAP7_75t_L u_stage3 (.Y(d3), .A(q2_n));
  DFFHQNx1_ASAP7_75t_L u_flop3 (.QN(q3_n), .D(d3), .CLK(clk_left));
  BUFx2_ASAP7_75t_L u_stage4 (.Y(d4), .A(q3_n));
  DFFHQNx1_ASAP7_75t_L u_flop4 (.QN(q4_n), .D(d4), .CLK(clk_left));
  INVx1_ASAP7_75t_L u_stage5 (.Y(d5), .A(q4_n));
  DFFHQNx1_ASAP7_75t_L u_flop5 (.QN(q5_n), .D(d5), .CLK(clk_left));
  BUFx2_ASAP7_75t_L u_stage6 (.Y(d6), .A(q5_n));
  DFFHQNx1_ASAP7_75t_L u_flop6 (.QN(q6_n), .D(d6), .CLK(clk_left));
  INVx1_ASAP7_75t_L u_stage7 (.Y(d7), .A(q6_n));
  DFFHQNx1_ASAP7_75t_L u_flop7 (.QN(q7_n), .D(d7), .CLK(clk_left));
  BUFx2_ASAP7_75t_L u_stage8 (.Y(d8), .A(q7_n));
  DFFHQNx1_ASAP7_75t_L u_flop8 (.QN(q8_n), .D(d8), .CLK(clk_right));
  INVx1_ASAP7_75t_L u_stage9 (.Y(d9), .A(q8_n));
  DFFHQNx1_ASAP7_75t_L u_flop9 (.QN(q9_n), .D(d9), .CLK(clk_right));
  BUFx2_ASAP7_75t_L u_stage10 (.Y(d10), .A(q9_n));
  DFFHQNx1_ASAP7_75t_L u_flop10 (.QN(q10_n), .D(d10), .CLK(clk_right));
  INVx1_ASAP7_75t_L u_stage11 (.Y(d11), .A(q10_n));
  DFFHQNx1_ASAP7_75t_L u_flop11 (.QN(q11_n), .D(d11), .CLK(clk_right));
  BUFx2_ASAP7_75t_L u_stage12 (.Y(d12), .A(q11_n));
  DFFHQNx1_ASAP7_75t_L u_flop12 (.QN(q12_n), .D(d12), .CLK(clk_gated));
  INVx1_ASAP7_75t_L u_stage13 (.Y(d13), .A(q12_n));
  DFFHQNx1_ASAP7_75t_L u_flop13 (.QN(q13_n), .D(d13), .CLK(clk_gated));
  BUFx2_ASAP7_75t_L u_stage14 (.Y(d14), .A(q13_n));
  DFFHQNx1_ASAP7_75t_L u_flop14 (.QN(q14_n), .D(d14), .CLK(clk_gated));
  INVx1_ASAP7_75t_L u_stage15 (.Y(d15), .A(q14_n));
  DFFHQNx1_ASAP7_75t_L u_flop15 (.QN(q15_n), .D(d15), .CLK(clk_gated));
  BUFx2_ASAP7_75t_L u_data_out (.Y(data_out), .A(q15_n));

  // Memory on the right branch
  fakeram7_128x64 u_sram (.clk(clk_right), .ce_in(q3_n), .we_in(zero), .addr_in({q6_n, q5_n, q4_n, q3_n, q2_n, q1_n, q0_n}),
    .rd_out({sram_out, sram_unused}));

endmodule
