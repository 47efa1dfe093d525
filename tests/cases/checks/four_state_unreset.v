// Ring output flop without a reset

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

  wire one;
  wire zero;
  wire meta_n;
  wire meta;
  wire core_rst_sync_q_n;
  wire core_rst_sync_n;
  wire ref_ready_n;
  wire mb_ready_n;
  wire dec_valid_n;
  wire dec_first_n;
  wire cfg_out_n;

  TIEHIx1_ASAP7_75t_L u_one (.H(one));
  TIELOx1_ASAP7_75t_L u_zero (.L(zero));

  // Core reset synchronizer
  DFFASRHQNx1_ASAP7_75t_L u_core_meta (.QN(meta_n), .D(one), .RESETN(core_rst_n), .SETN(one), .CLK(core_clk));
  INVx1_ASAP7_75t_L u_meta_inv (.Y(meta), .A(meta_n));
  DFFASRHQNx1_ASAP7_75t_L u_core_sync (.QN(core_rst_sync_q_n), .D(meta), .RESETN(core_rst_n), .SETN(one), .CLK(core_clk));
  INVx1_ASAP7_75t_L u_sync_inv (.Y(core_rst_sync_n), .A(core_rst_sync_q_n));

  // Port flops with an asynchronous clear
  DFFASRHQNx1_ASAP7_75t_L u_ref_ready (.QN(ref_ready_n), .D(core_rst_sync_n), .RESETN(core_rst_n), .SETN(one), .CLK(core_clk));
  INVx1_ASAP7_75t_L u_ref_ready_inv (.Y(ref_ready), .A(ref_ready_n));
  DFFASRHQNx1_ASAP7_75t_L u_mb_ready (.QN(mb_ready_n), .D(core_rst_sync_n), .RESETN(core_rst_n), .SETN(one), .CLK(core_clk));
  INVx1_ASAP7_75t_L u_mb_ready_inv (.Y(mb_ready), .A(mb_ready_n));
  DFFASRHQNx1_ASAP7_75t_L u_dec_valid (.QN(dec_valid_n), .D(zero), .RESETN(core_rst_n), .SETN(one), .CLK(core_clk));
  INVx1_ASAP7_75t_L u_dec_valid_inv (.Y(dec_valid), .A(dec_valid_n));

  // Decision marker
  DFFHQNx1_ASAP7_75t_L u_dec_first (.QN(dec_first_n), .D(zero), .CLK(core_clk));
  INVx1_ASAP7_75t_L u_dec_first_inv (.Y(dec_first), .A(dec_first_n));

  // Ring output holds its unknown start, because no reset reaches it
  DFFHQNx1_ASAP7_75t_SL u_cfg_out (.QN(cfg_out_n), .D(cfg_out), .CLK(ring_clk));
  INVx1_ASAP7_75t_SL u_cfg_out_inv (.Y(cfg_out), .A(cfg_out_n));

  assign scan_out = 9'b000000000;

endmodule
