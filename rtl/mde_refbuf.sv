// Reference patch banks

module mde_refbuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hold,
  // patch rows from mde_in
  input  logic         write_valid,
  input  logic [0:0]   write_bank,
  input  logic [5:0]   write_addr,
  input  logic [191:0] write_pix,
  // round reads
  input  logic         round_read,
  input  logic [0:0]   round_bank,
  input  logic [5:0]   round_addr,
  // intra predictions of the step one stage before the broadcast
  input  logic [3:0]   intra_step,
  input  logic [159:0] intra_pix,
  output logic [191:0] lane_row_pix,
  // patch rows of the final reconstruction
  input  logic [0:0]   recon_bank,
  input  logic         recon_patch,
  input  logic         patch_req_valid,
  output logic         patch_req_ready,
  input  logic [4:0]   patch_req_row,
  output logic         patch_rsp_valid,
  output logic [191:0] patch_rsp_pix
);

  // Bank ports. mde_in only writes a bank that nothing else reads. After an
  // early skip a round of the decided macroblock may still read the bank
  // that its final reconstruction reads, so the round read goes first and
  // the patch request waits.
  logic [1:0]       bank_ce;
  logic [1:0]       bank_we;
  logic [1:0][5:0]  bank_addr;
  logic [1:0][255:0] bank_rdata;
  logic [5:0]       recon_addr;

  assign recon_addr = recon_patch ? (6'(patch_req_row) + 6'd24) : 6'(patch_req_row);
  assign patch_req_ready = !(round_read && round_bank == recon_bank)
                        && !(write_valid && write_bank == recon_bank);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_ce[b]   = 1'b0;
      bank_we[b]   = 1'b0;
      bank_addr[b] = recon_addr;
      if (write_valid && write_bank == 1'(b)) begin
        bank_ce[b]   = 1'b1;
        bank_we[b]   = 1'b1;
        bank_addr[b] = write_addr;
      end else if (round_read && round_bank == 1'(b)) begin
        bank_ce[b]   = 1'b1;
        bank_addr[b] = round_addr;
      end else if (patch_req_valid && patch_req_ready && recon_bank == 1'(b)) begin
        bank_ce[b] = 1'b1;
      end
    end
  end

  mde_sram_64x256 u_ref0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata ({64'd0, write_pix}),
    .rdata (bank_rdata[0])
  );

  mde_sram_64x256 u_ref1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata ({64'd0, write_pix}),
    .rdata (bank_rdata[1])
  );

  // Broadcast register of the round rows, or of the intra predictions
  localparam int GROUPS = 4;

  logic bcast_clk;

  mde_clock_gate u_bcast_gate (
    .clk         (clk),
    .enable      (!hold),
    .test_enable (scan_en),
    .gated_clk   (bcast_clk)
  );

  // Copy the bank selects for each 48-bit group of the read multiplexers,
  // which sit in the channel between the banks
  logic [GROUPS-1:0] read_bank_q;
  logic [GROUPS-1:0] recon_read_q;
  logic [GROUPS-1:0] recon_bank_q;

  for (genvar g = 0; g < GROUPS; g++) begin : g_select
    logic read_bank_copy;
    logic recon_read_copy;
    logic recon_bank_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (round_read) begin
        read_bank_copy <= round_bank;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      recon_read_copy <= patch_req_valid && patch_req_ready;
      recon_bank_copy <= recon_bank;
    end

    assign read_bank_q[g]  = read_bank_copy;
    assign recon_read_q[g] = recon_read_copy;
    assign recon_bank_q[g] = recon_bank_copy;
  end

  // Both read registers hold their pixels inverted. The flops have only an
  // inverted output, so the ports come straight from the flops.
  logic [191:0] lane_row_pix_n;
  logic [191:0] patch_rsp_pix_n;

  always_ff @(posedge bcast_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (intra_step[g]) begin
        lane_row_pix_n[48*g +: 48] <= ~48'({32'd0, intra_pix} >> (48 * g));
      end else begin
        lane_row_pix_n[48*g +: 48] <= ~(read_bank_q[g] ? bank_rdata[1][48*g +: 48] : bank_rdata[0][48*g +: 48]);
      end
    end
  end

  assign lane_row_pix = ~lane_row_pix_n;

  // Second read register for the final reconstruction
  logic recon_read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recon_read_valid <= 1'b0;
      patch_rsp_valid  <= 1'b0;
    end else begin
      recon_read_valid <= patch_req_valid && patch_req_ready;
      patch_rsp_valid  <= recon_read_valid;
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (recon_read_q[g]) begin
        patch_rsp_pix_n[48*g +: 48] <= ~(recon_bank_q[g] ? bank_rdata[1][48*g +: 48] : bank_rdata[0][48*g +: 48]);
      end
    end
  end

  assign patch_rsp_pix = ~patch_rsp_pix_n;

endmodule
