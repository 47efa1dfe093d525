// Four-state reset testbench

`timescale 1ps / 1ps

module four_state_tb;

  localparam int CORE_LOW = 472;
  localparam int CORE_HIGH = 471;
  localparam int RING_HALF = 5000;
  localparam int RELEASE_TIME = 51234;
  localparam int CHECK_CYCLES = 200;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  wire          ref_ready;
  wire          mb_ready;
  wire          dec_valid;
  wire          dec_first;
  wire  [127:0] dec_data;
  wire          cfg_out;
  wire  [8:0]   scan_out;

  // Quiet inputs
  mde_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ref_valid  (1'b0),
    .ref_first  (1'b0),
    .ref_tag    (4'd0),
    .ref_data   (256'd0),
    .ref_ready  (ref_ready),
    .mb_valid   (1'b0),
    .mb_first   (1'b0),
    .mb_data    (64'd0),
    .mb_ready   (mb_ready),
    .dec_valid  (dec_valid),
    .dec_first  (dec_first),
    .dec_data   (dec_data),
    .dec_ready  (1'b1),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .cfg_in     (1'b0),
    .cfg_shift  (1'b0),
    .cfg_update (1'b0),
    .cfg_out    (cfg_out),
    .scan_en    (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  // Clocks
  always begin
    #CORE_LOW core_clk = 1'b1;
    #CORE_HIGH core_clk = 1'b0;
  end

  always #RING_HALF ring_clk = ~ring_clk;

  // Sample every output between core clock edges
  always @(negedge core_clk) begin
    $display("four_state: sample %0t ref_ready=%b mb_ready=%b dec_valid=%b dec_first=%b cfg_out=%b scan_out=%b dec_data=%b",
             $time, ref_ready, mb_ready, dec_valid, dec_first, cfg_out, scan_out, dec_data);
  end

  // Release both resets away from any clock edge
  initial begin
    $display("four_state: resets asserted at 0 ps, every register starts unknown");
    #RELEASE_TIME;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("four_state: resets released at %0t ps", $time);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    #1;
    $display("four_state: done at %0t ps", $time);
    $finish;
  end

endmodule
