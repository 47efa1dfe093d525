// Original pixel store

module mde_origbuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,
  // round steps from the walk
  input  logic        step_read,
  input  logic        step_emit,
  input  logic [6:0]  step_addr,
  input  logic        step_half,
  input  logic        step_capture,
  input  logic [2:0]  step_row,
  output logic [31:0] lane_orig,
  // original pixels for the reconstruction
  output logic        orig_wr_valid,
  output logic [2:0]  orig_wr_row,
  output logic [1:0]  orig_wr_mask,
  output logic [63:0] orig_wr_pix,
  // block copy for a final reconstruction
  input  logic        copy_req,
  input  logic [1:0]  copy_slot,
  input  logic [1:0]  copy_block,
  output logic        copy_done,
  // header words
  input  logic        header_req,
  input  logic [1:0]  header_slot,
  output logic        header_done,
  output logic [63:0] header0,
  output logic [63:0] header1,
  // macroblock beats from mde_in
  input  logic        beat_valid,
  input  logic [6:0]  beat_addr,
  input  logic [63:0] beat_data,
  output logic        beat_ready
);

  // Round pipeline, frozen with the hub. The read is issued two stages after
  // the walk, the word is taken at stage four and its halves leave at stage
  // five, three cycles behind the patch row of the same step.
  typedef struct packed {
    logic       read;
    logic       emit;
    logic [6:0] addr;
    logic       half;
    logic       capture;
    logic [2:0] row;
  } orig_step_t;

  logic       stage_clk;
  orig_step_t [5:1] stage;
  orig_step_t stage_in;

  mde_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (!hold || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  assign stage_in.read    = step_read;
  assign stage_in.emit    = step_emit;
  assign stage_in.addr    = step_addr;
  assign stage_in.half    = step_half;
  assign stage_in.capture = step_capture;
  assign stage_in.row     = step_row;

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      for (int i = 1; i <= 5; i++) begin
        stage[i] <= '0;
      end
    end else begin
      stage[1] <= stage_in;
      for (int i = 2; i <= 5; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  // Port use in priority order: round read, block copy, header, beat write
  logic        round_read;
  logic        copy_read;
  logic        header_read;
  logic        ram_ce;
  logic        ram_we;
  logic [6:0]  ram_addr;
  logic [63:0] ram_rdata;
  logic [3:0]  copy_count;
  logic [1:0]  header_count;

  assign round_read  = stage[2].read && !hold;
  assign copy_read   = !round_read && copy_req && !copy_count[3];
  assign header_read = !round_read && !copy_read && header_req && !header_count[1];
  assign beat_ready  = !round_read && !copy_read && !header_read;

  always_comb begin
    ram_ce   = 1'b1;
    ram_we   = 1'b0;
    ram_addr = beat_addr;
    if (round_read) begin
      ram_addr = stage[2].addr;
    end else if (copy_read) begin
      ram_addr = {copy_slot, copy_block[1], copy_count[2:0], copy_block[0]};
    end else if (header_read) begin
      ram_addr = {2'b11, 2'b00, header_slot, header_count[0]};
    end else begin
      ram_ce = beat_valid;
      ram_we = beat_valid;
    end
  end

  mde_sram_128x64 u_orig (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (beat_data),
    .rdata (ram_rdata)
  );

  // Words read last cycle
  logic        round_read_q;
  logic        copy_read_q;
  logic        header_read_q;
  logic [2:0]  copy_row_q;
  logic        header_word_q;
  logic [63:0] round_word;
  logic [63:0] header0_n;
  logic [63:0] header1_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_read_q  <= 1'b0;
      copy_read_q   <= 1'b0;
      header_read_q <= 1'b0;
      copy_count    <= '0;
      header_count  <= '0;
    end else begin
      round_read_q  <= round_read;
      copy_read_q   <= copy_read;
      header_read_q <= header_read;
      if (!copy_req) begin
        copy_count <= '0;
      end else if (copy_read) begin
        copy_count <= copy_count + 4'd1;
      end
      if (!header_req) begin
        header_count <= '0;
      end else if (header_read) begin
        header_count <= header_count + 2'd1;
      end
    end
    copy_row_q    <= copy_count[2:0];
    header_word_q <= header_count[0];
    if (round_read_q) begin
      round_word <= ram_rdata;
    end
    if (header_read_q && !header_word_q) begin
      header0_n <= ~ram_rdata;
    end
    if (header_read_q && header_word_q) begin
      header1_n <= ~ram_rdata;
    end
  end

  // The headers are held inverted, so that the ports come straight from
  // the flops, which have only an inverted output
  assign header0 = ~header0_n;
  assign header1 = ~header1_n;

  // Copy and header completion, held until the request falls
  logic copy_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_done   <= 1'b0;
      header_done <= 1'b0;
      copy_last_q <= 1'b0;
    end else begin
      copy_last_q <= copy_read && copy_count[2:0] == 3'd7;
      if (!copy_req) begin
        copy_done <= 1'b0;
      end else if (copy_last_q) begin
        copy_done <= 1'b1;
      end
      if (!header_req) begin
        header_done <= 1'b0;
      end else if (header_read_q && header_word_q) begin
        header_done <= 1'b1;
      end
    end
  end

  // Broadcast word and its halves
  logic [63:0] bcast_word;

  always_ff @(posedge stage_clk) begin
    if (stage[4].read) begin
      bcast_word <= round_word;
    end
  end

  assign lane_orig = stage[5].half ? bcast_word[63:32] : bcast_word[31:0];

  // Original pixels for the reconstruction, copied blocks first, then the
  // intra block seen on the broadcast
  always_comb begin
    orig_wr_valid = 1'b0;
    orig_wr_row   = stage[5].row;
    orig_wr_mask  = stage[5].half ? 2'b10 : 2'b01;
    orig_wr_pix   = {lane_orig, lane_orig};
    if (copy_read_q) begin
      orig_wr_valid = 1'b1;
      orig_wr_row   = copy_row_q;
      orig_wr_mask  = 2'b11;
      orig_wr_pix   = ram_rdata;
    end else if (stage[5].capture && stage[5].emit && !hold) begin
      orig_wr_valid = 1'b1;
    end
  end

endmodule
