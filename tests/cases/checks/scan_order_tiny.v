// Small stitched scan netlist on two clock leaves

module mde_top (core_clk, core_rst_n, ref_valid, ref_first, ref_tag, ref_data, ref_ready, mb_valid, mb_first,
  mb_data, mb_ready, dec_valid, dec_first, dec_data, dec_ready, ring_clk, ring_rst_n, cfg_in, cfg_shift,
  cfg_update, cfg_out, scan_en, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input ref_valid;
  input ref_first;
  input [3:0] ref_tag;
  input [255:0] ref_data;
  output ref_ready;
  input mb_valid;
  input mb_first;
  input [63:0] mb_data;
  output mb_ready;
  output dec_valid;
  output dec_first;
  output [127:0] dec_data;
  input dec_ready;
  input ring_clk;
  input ring_rst_n;
  input cfg_in;
  input cfg_shift;
  input cfg_update;
  output cfg_out;
  input scan_en;
  input [8:0] scan_in;
  output [8:0] scan_out;

  wire core_clk_root;
  wire scan_in_buffered_0;
  wire scan_in_buffered_1;
  wire scan_in_buffered_2;
  wire scan_in_buffered_3;
  wire scan_in_buffered_4;
  wire scan_in_buffered_5;
  wire scan_in_buffered_6;
  wire scan_in_buffered_7;
  wire scan_in_buffered_8;
  wire core_clk_leaf;
  wire clock_balance_net_0;
  wire core_clk_gated;
  wire ring_clk_root;
  wire gate_enable_n;
  wire gate_enable;
  wire hold_net;
  wire chain0_q0_n;
  wire chain0_q1_n;
  wire chain0_q2_n;
  wire chain1_q0_n;
  wire chain1_q1_n;
  wire chain1_q2_n;
  wire chain1_q3_n;
  wire chain2_q0_n;
  wire chain2_q1_n;
  wire chain3_q0_n;
  wire chain3_q1_n;
  wire chain3_q2_n;
  wire chain3_q3_n;
  wire chain3_q4_n;
  wire chain4_q0_n;
  wire chain4_q1_n;
  wire chain4_q2_n;
  wire chain5_q0_n;
  wire chain5_q1_n;
  wire chain6_q0_n;
  wire chain6_q1_n;
  wire chain6_q2_n;
  wire chain7_q0_n;
  wire chain7_q1_n;
  wire chain7_q2_n;
  wire chain7_q3_n;
  wire chain8_q0_n;
  wire chain8_q1_n;
  wire chain8_q2_n;
  wire chain8_q3_n;

  // Clock roots
  BUFx4f_ASAP7_75t_L u_core_root (.Y(core_clk_root), .A(core_clk));
  BUFx2_ASAP7_75t_L u_core_leaf (.Y(core_clk_leaf), .A(core_clk_root));
  BUFx2_ASAP7_75t_L clock_balance_0 (.Y(clock_balance_net_0), .A(core_clk_root));
  BUFx2_ASAP7_75t_L u_ring_root (.Y(ring_clk_root), .A(ring_clk));

  // Scan input buffers
  BUFx2_ASAP7_75t_L scan_in_buffer_0 (.Y(scan_in_buffered_0), .A(scan_in[0]));
  BUFx2_ASAP7_75t_L scan_in_buffer_1 (.Y(scan_in_buffered_1), .A(scan_in[1]));
  BUFx2_ASAP7_75t_L scan_in_buffer_2 (.Y(scan_in_buffered_2), .A(scan_in[2]));
  BUFx2_ASAP7_75t_L scan_in_buffer_3 (.Y(scan_in_buffered_3), .A(scan_in[3]));
  BUFx2_ASAP7_75t_L scan_in_buffer_4 (.Y(scan_in_buffered_4), .A(scan_in[4]));
  BUFx2_ASAP7_75t_L scan_in_buffer_5 (.Y(scan_in_buffered_5), .A(scan_in[5]));
  BUFx2_ASAP7_75t_L scan_in_buffer_6 (.Y(scan_in_buffered_6), .A(scan_in[6]));
  BUFx2_ASAP7_75t_L scan_in_buffer_7 (.Y(scan_in_buffered_7), .A(scan_in[7]));
  BUFx2_ASAP7_75t_L scan_in_buffer_8 (.Y(scan_in_buffered_8), .A(scan_in[8]));

  // Clock gate of chain 1, open in shift through its test enable
  DFFHQNx1_ASAP7_75t_L u_gate_enable (.QN(gate_enable_n), .D(mb_valid), .CLK(core_clk_root));
  INVx1_ASAP7_75t_L u_gate_enable_inv (.Y(gate_enable), .A(gate_enable_n));
  ICGx2_ASAP7_75t_L u_gate (.GCLK(core_clk_gated), .ENA(gate_enable), .SE(scan_en), .CLK(core_clk_root));

  // Chain 0
  SDFHx1_ASAP7_75t_SL u_chain0_flop0 (.QN(chain0_q0_n), .D(mb_data[0]), .SE(scan_en), .SI(scan_in_buffered_0), .CLK(core_clk_root));
  SDFHx2_ASAP7_75t_L u_chain0_flop1 (.QN(chain0_q1_n), .D(mb_data[1]), .SE(scan_en), .SI(chain0_q0_n), .CLK(core_clk_root));
  SDFHx1_ASAP7_75t_L u_chain0_flop2 (.QN(chain0_q2_n), .D(mb_data[2]), .SE(scan_en), .SI(chain0_q1_n), .CLK(core_clk_root));
  BUFx2_ASAP7_75t_L scan_out_buffer_0 (.Y(scan_out[0]), .A(chain0_q2_n));

  // Chain 1
  SDFHx2_ASAP7_75t_L u_chain1_flop0 (.QN(chain1_q0_n), .D(mb_data[8]), .SE(scan_en), .SI(scan_in_buffered_1), .CLK(core_clk_gated));
  SDFHx1_ASAP7_75t_L u_chain1_flop1 (.QN(chain1_q1_n), .D(mb_data[9]), .SE(scan_en), .SI(chain1_q0_n), .CLK(core_clk_gated));
  SDFHx2_ASAP7_75t_SL u_chain1_flop2 (.QN(chain1_q2_n), .D(mb_data[10]), .SE(scan_en), .SI(chain1_q1_n), .CLK(core_clk_gated));
  SDFHx1_ASAP7_75t_L u_chain1_flop3 (.QN(chain1_q3_n), .D(mb_data[11]), .SE(scan_en), .SI(chain1_q2_n), .CLK(core_clk_gated));
  BUFx2_ASAP7_75t_L scan_out_buffer_1 (.Y(scan_out[1]), .A(chain1_q3_n));

  // Chain 2
  SDFHx1_ASAP7_75t_L u_chain2_flop0 (.QN(chain2_q0_n), .D(mb_data[16]), .SE(scan_en), .SI(scan_in_buffered_2), .CLK(core_clk_root));
  SDFHx2_ASAP7_75t_SL u_chain2_flop1 (.QN(chain2_q1_n), .D(mb_data[17]), .SE(scan_en), .SI(chain2_q0_n), .CLK(core_clk_root));
  BUFx2_ASAP7_75t_L scan_out_buffer_2 (.Y(scan_out[2]), .A(chain2_q1_n));

  // Chain 3
  SDFHx2_ASAP7_75t_SL u_chain3_flop0 (.QN(chain3_q0_n), .D(mb_data[24]), .SE(scan_en), .SI(scan_in_buffered_3), .CLK(core_clk_root));
  SDFHx1_ASAP7_75t_L u_chain3_flop1 (.QN(chain3_q1_n), .D(mb_data[25]), .SE(scan_en), .SI(chain3_q0_n), .CLK(core_clk_root));
  SDFHx2_ASAP7_75t_L u_chain3_flop2 (.QN(chain3_q2_n), .D(mb_data[26]), .SE(scan_en), .SI(chain3_q1_n), .CLK(core_clk_root));
  SDFHx1_ASAP7_75t_SL u_chain3_flop3 (.QN(chain3_q3_n), .D(mb_data[27]), .SE(scan_en), .SI(chain3_q2_n), .CLK(clock_balance_net_0));
  SDFHx2_ASAP7_75t_L u_chain3_flop4 (.QN(chain3_q4_n), .D(mb_data[28]), .SE(scan_en), .SI(chain3_q3_n), .CLK(clock_balance_net_0));
  BUFx2_ASAP7_75t_L scan_out_buffer_3 (.Y(scan_out[3]), .A(chain3_q4_n));

  // Chain 4
  SDFHx1_ASAP7_75t_L u_chain4_flop0 (.QN(chain4_q0_n), .D(mb_data[32]), .SE(scan_en), .SI(scan_in_buffered_4), .CLK(core_clk_root));
  SDFHx2_ASAP7_75t_L u_chain4_flop1 (.QN(chain4_q1_n), .D(mb_data[33]), .SE(scan_en), .SI(chain4_q0_n), .CLK(core_clk_root));
  SDFHx1_ASAP7_75t_SL u_chain4_flop2 (.QN(chain4_q2_n), .D(mb_data[34]), .SE(scan_en), .SI(chain4_q1_n), .CLK(core_clk_root));
  BUFx2_ASAP7_75t_L scan_out_buffer_4 (.Y(scan_out[4]), .A(chain4_q2_n));

  // Chain 5
  SDFHx2_ASAP7_75t_L u_chain5_flop0 (.QN(chain5_q0_n), .D(mb_data[40]), .SE(scan_en), .SI(scan_in_buffered_5), .CLK(core_clk_root));
  BUFx2_ASAP7_75t_L u_hold_buffer (.Y(hold_net), .A(chain5_q0_n));
  SDFHx1_ASAP7_75t_SL u_chain5_flop1 (.QN(chain5_q1_n), .D(mb_data[41]), .SE(scan_en), .SI(hold_net), .CLK(core_clk_root));
  BUFx2_ASAP7_75t_L scan_out_buffer_5 (.Y(scan_out[5]), .A(chain5_q1_n));

  // Chain 6
  SDFHx1_ASAP7_75t_SL u_chain6_flop0 (.QN(chain6_q0_n), .D(mb_data[48]), .SE(scan_en), .SI(scan_in_buffered_6), .CLK(core_clk_leaf));
  SDFHx2_ASAP7_75t_L u_chain6_flop1 (.QN(chain6_q1_n), .D(mb_data[49]), .SE(scan_en), .SI(chain6_q0_n), .CLK(core_clk_leaf));
  SDFHx1_ASAP7_75t_L u_chain6_flop2 (.QN(chain6_q2_n), .D(mb_data[50]), .SE(scan_en), .SI(chain6_q1_n), .CLK(core_clk_leaf));
  BUFx2_ASAP7_75t_L scan_out_buffer_6 (.Y(scan_out[6]), .A(chain6_q2_n));

  // Chain 7
  SDFHx2_ASAP7_75t_L u_chain7_flop0 (.QN(chain7_q0_n), .D(mb_data[56]), .SE(scan_en), .SI(scan_in_buffered_7), .CLK(core_clk_leaf));
  SDFHx1_ASAP7_75t_L u_chain7_flop1 (.QN(chain7_q1_n), .D(mb_data[57]), .SE(scan_en), .SI(chain7_q0_n), .CLK(core_clk_leaf));
  SDFHx2_ASAP7_75t_SL u_chain7_flop2 (.QN(chain7_q2_n), .D(mb_data[58]), .SE(scan_en), .SI(chain7_q1_n), .CLK(core_clk_leaf));
  SDFHx1_ASAP7_75t_L u_chain7_flop3 (.QN(chain7_q3_n), .D(mb_data[59]), .SE(scan_en), .SI(chain7_q2_n), .CLK(core_clk_leaf));
  BUFx2_ASAP7_75t_L scan_out_buffer_7 (.Y(scan_out[7]), .A(chain7_q3_n));

  // Chain 8
  SDFHx1_ASAP7_75t_L \ring_q[0]$_DFF_P_ (.QN(chain8_q0_n), .D(cfg_in), .SE(scan_en), .SI(scan_in_buffered_8), .CLK(ring_clk_root));
  SDFHx2_ASAP7_75t_SL \ring_q[1]$_DFF_P_ (.QN(chain8_q1_n), .D(cfg_in), .SE(scan_en), .SI(chain8_q0_n), .CLK(ring_clk_root));
  SDFHx1_ASAP7_75t_L \ring_q[2]$_DFF_P_ (.QN(chain8_q2_n), .D(cfg_in), .SE(scan_en), .SI(chain8_q1_n), .CLK(ring_clk_root));
  SDFHx2_ASAP7_75t_L \ring_q[3]$_DFF_P_ (.QN(chain8_q3_n), .D(cfg_in), .SE(scan_en), .SI(chain8_q2_n), .CLK(ring_clk_root));
  BUFx2_ASAP7_75t_L scan_out_buffer_8 (.Y(scan_out[8]), .A(chain8_q3_n));

endmodule
