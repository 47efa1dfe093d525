// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_shift_sizes.svh"

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  wire  [PROBES-1:0] probe;

  // Shift mode with quiet functional inputs
  mde_top dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .ref_valid  (1'b0),
    .ref_first  (1'b0),
    .ref_tag    (4'd0),
    .ref_data   (256'd0),
    .ref_ready  (),
    .mb_valid   (1'b0),
    .mb_first   (1'b0),
    .mb_data    (64'd0),
    .mb_ready   (),
    .dec_valid  (),
    .dec_first  (),
    .dec_data   (),
    .dec_ready  (1'b1),
    .ring_clk   (clk),
    .ring_rst_n (1'b1),
    .cfg_in     (1'b0),
    .cfg_shift  (1'b0),
    .cfg_update (1'b0),
    .cfg_out    (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Scan input of every chain flop
  `include "scan_shift_probes.svh"

  // Both clocks at 10 ns, rising at 5 ns into each cycle
  always #5 clk = ~clk;

  // Apply one bit a chain each cycle and sample before the next edge
  initial begin
    $readmemb("scan_shift_patterns.mem", pattern);
    $display("scan_shift: shifting %0d cycles through %0d chains", CYCLES, CHAINS);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #2;
      $display("scan_shift: cycle %0d out %b probes %b", cycle, scan_out, probe);
      #8;
    end
    $display("scan_shift: done");
    $finish;
  end

endmodule
