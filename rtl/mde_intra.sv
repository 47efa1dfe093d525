// Neighbor stores and intra loop

module mde_intra
  import mde_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  // neighbor words for a starting macroblock
  input  logic          load_req,
  input  logic [7:0]    load_mb_x,
  input  logic          load_above,
  input  logic          load_above_right,
  input  logic          load_left,
  output logic          load_done,
  output nbr_word_t     word_above,
  output nbr_word_t     word_above_right,
  output nbr_word_t     word_above_left,
  // neighbor set of the current block
  output logic          set_ready,
  output logic [1:0]    set_block,
  // predictions of the five modes for one broadcast step
  input  logic [3:0][2:0] intra_y,
  input  logic [3:0]    intra_half,
  input  logic [2:0]    intra_next_y,
  input  logic          intra_next_half,
  input  logic          hold,
  output logic [159:0]  intra_pix,
  // chosen intra modes and decisions
  input  logic          choice_valid,
  input  logic [1:0]    choice_block,
  input  logic [2:0]    choice_mode,
  input  logic [5:0]    choice_qp,
  input  logic          decision_valid,
  input  decision_t     decision,
  // original pixels of a final reconstruction block
  output logic          copy_req,
  output logic [1:0]    copy_slot,
  output logic [1:0]    copy_block,
  input  logic          copy_done,
  // reconstruction jobs
  output logic          job_valid,
  output logic [7:0]    job_valid_row,
  input  logic          job_ready,
  output logic [1:0]    job_kind,
  output logic [1:0]    job_block,
  output logic [5:0]    job_qp,
  output logic [2:0]    job_mode,
  output logic [127:0]  job_above,
  output logic [63:0]   job_left,
  output logic [63:0]   job_lower_left,
  output logic [7:0]    job_corner,
  output logic          job_corner_avail,
  output logic          job_above_avail,
  output logic          job_left_avail,
  output logic [4:0]    job_dx,
  output logic [4:0]    job_dy,
  output logic [0:0]    recon_bank,
  output logic          recon_patch,
  input  logic          patch_rsp_valid,
  input  logic          rec_valid,
  input  logic [1:0]    rec_block,
  input  logic [63:0]   rec_right,
  input  logic [63:0]   rec_bottom,
  // stores released for refill
  output logic          bank_release,
  output logic [0:0]    release_bank,
  output logic          slot_release,
  output logic [1:0]    release_slot
);

  // Three-tap low-pass filter of the edges
  function automatic logic [7:0] smooth(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c);
    logic [9:0] sum;
    sum = 10'(a) + {1'b0, b, 1'b0} + 10'(c) + 10'd2;
    return 8'(sum >> 2);
  endfunction

  // Stores
  logic         row_ce;
  logic         row_we;
  logic [7:0]   row_addr;
  logic [127:0] row_wdata;
  logic [127:0] row_rdata;
  logic         nbr_ce;
  logic         nbr_we;
  logic [7:0]   nbr_addr;
  logic [63:0]  nbr_wdata;
  logic [63:0]  nbr_rdata;
  logic [63:0]  word_above_n;
  logic [63:0]  word_above_right_n;

  mde_sram_256x128 u_rowabove (
    .clk   (clk),
    .ce    (row_ce),
    .we    (row_we),
    .addr  (row_addr),
    .wdata (row_wdata),
    .rdata (row_rdata)
  );

  mde_sram_256x64 u_nbr (
    .clk   (clk),
    .ce    (nbr_ce),
    .we    (nbr_we),
    .addr  (nbr_addr),
    .wdata (nbr_wdata),
    .rdata (nbr_rdata)
  );

  // Macroblocks loaded but not yet finished, in load order
  logic [1:0]      open_count;
  logic [2:0][7:0] open_x;
  logic            mb_finish;
  logic            load_accept;
  logic            load_hazard;

  always_comb begin
    load_hazard = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (2'(i) < open_count) begin
        if (load_above && open_x[i] == load_mb_x) begin
          load_hazard = 1'b1;
        end
        if (load_above_right && open_x[i] == load_mb_x + 8'd1) begin
          load_hazard = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count <= '0;
    end else begin
      open_count <= open_count + 2'(load_accept) - 2'(mb_finish);
    end
    if (mb_finish) begin
      open_x[0] <= open_x[1];
      open_x[1] <= open_x[2];
    end
    if (load_accept) begin
      open_x[open_count - 2'(mb_finish)] <= load_mb_x;
    end
  end

  // Store port use: pending writes first, then the load reads
  typedef enum logic [2:0] {
    LOAD_IDLE,
    LOAD_READ0,
    LOAD_READ1,
    LOAD_TAKE1,
    LOAD_DONE
  } load_state_t;

  load_state_t  load_state;
  logic         nbr_write_pending;
  logic [7:0]   nbr_write_x;
  logic [63:0]  nbr_write_data;
  logic         row_write_pending;
  logic [7:0]   row_write_x;
  logic         row_write_now;
  logic         nbr_write_now;
  logic [127:0] bottom_row;
  logic [127:0] above_row;
  logic [63:0]  above_right_row;
  logic [7:0]   held_pixel;

  // Hold a pending write through the second load read. The accept checks
  // only its own cycle, and the above-right words must not lose their read.
  assign nbr_write_now = nbr_write_pending && (load_state != LOAD_READ0);
  assign row_write_now = row_write_pending && (load_state != LOAD_READ0);
  assign load_accept   = (load_state == LOAD_IDLE) && load_req && !load_hazard
                      && !nbr_write_pending && !row_write_pending;

  always_comb begin
    row_ce    = 1'b0;
    row_we    = 1'b0;
    row_addr  = load_mb_x;
    row_wdata = bottom_row;
    nbr_ce    = 1'b0;
    nbr_we    = 1'b0;
    nbr_addr  = load_mb_x;
    nbr_wdata = nbr_write_data;
    if (row_write_now) begin
      row_ce   = 1'b1;
      row_we   = 1'b1;
      row_addr = row_write_x;
    end else if (load_accept || load_state == LOAD_READ0) begin
      row_ce   = 1'b1;
      row_addr = (load_state == LOAD_READ0) ? load_mb_x + 8'd1 : load_mb_x;
    end
    if (nbr_write_now) begin
      nbr_ce   = 1'b1;
      nbr_we   = 1'b1;
      nbr_addr = nbr_write_x;
    end else if (load_accept || load_state == LOAD_READ0) begin
      nbr_ce   = 1'b1;
      nbr_addr = (load_state == LOAD_READ0) ? load_mb_x + 8'd1 : load_mb_x;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (load_accept) begin
            load_state <= LOAD_READ0;
          end
        end
        LOAD_READ0: begin
          load_state <= LOAD_READ1;
        end
        LOAD_READ1: begin
          load_state <= LOAD_TAKE1;
        end
        LOAD_TAKE1: begin
          load_state <= LOAD_DONE;
        end
        default: begin
          if (!load_req) begin
            load_state <= LOAD_IDLE;
          end
        end
      endcase
    end
    if (load_accept) begin
      held_pixel      <= above_row[127:120];
      word_above_left <= word_above;
    end
  end

  // Words read for a starting macroblock
  // Each read lands through its own clock gate rather than a hold
  // multiplexer on every flop.
  logic above_clk;
  logic above_right_clk;

  mde_clock_gate u_above_gate (
    .clk         (clk),
    .enable      (load_state == LOAD_READ0),
    .test_enable (scan_en),
    .gated_clk   (above_clk)
  );

  mde_clock_gate u_above_right_gate (
    .clk         (clk),
    .enable      (load_state == LOAD_READ1),
    .test_enable (scan_en),
    .gated_clk   (above_right_clk)
  );

  always_ff @(posedge above_clk) begin
    above_row    <= row_rdata;
    word_above_n <= ~nbr_rdata;
  end

  always_ff @(posedge above_right_clk) begin
    above_right_row    <= row_rdata[63:0];
    word_above_right_n <= ~nbr_rdata;
  end

  // The words above and above right are held inverted, so that the ports
  // come straight from the flops, which have only an inverted output
  assign word_above       = nbr_word_t'(~word_above_n);
  assign word_above_right = nbr_word_t'(~word_above_right_n);

  assign load_done = (load_state == LOAD_DONE);

  // Availability of the loaded macroblock's neighbors
  logic has_above;
  logic has_above_right;
  logic has_left;

  always_ff @(posedge clk) begin
    if (load_accept) begin
      has_above       <= load_above;
      has_above_right <= load_above_right;
      has_left        <= load_left;
    end
  end

  // Final reconstruction in progress
  logic final_busy;

  // Reconstructed edges
  logic [127:0] left_column;
  logic [7:0]   left_corner;
  logic [63:0]  block0_right;
  logic [63:0]  block0_bottom;
  logic [63:0]  block1_bottom;
  logic [63:0]  block2_right;
  logic         out_intra;

  // Take each block's edges through that block's clock gate
  logic [3:0] edge_clk;

  for (genvar b = 0; b < 4; b++) begin : g_edge
    mde_clock_gate u_edge_gate (
      .clk         (clk),
      .enable      (rec_valid && (rec_block == 2'(b))),
      .test_enable (scan_en),
      .gated_clk   (edge_clk[b])
    );
  end

  always_ff @(posedge edge_clk[0]) begin
    block0_right  <= rec_right;
    block0_bottom <= rec_bottom;
  end

  always_ff @(posedge edge_clk[1]) begin
    left_column[63:0] <= rec_right;
    block1_bottom     <= rec_bottom;
    if (out_intra) begin
      left_corner <= left_column[63:56];
    end
  end

  always_ff @(posedge edge_clk[2]) begin
    block2_right     <= rec_right;
    bottom_row[63:0] <= rec_bottom;
  end

  always_ff @(posedge edge_clk[3]) begin
    left_column[127:64] <= rec_right;
    bottom_row[127:64]  <= rec_bottom;
  end

  // Neighbor set of the current block. The pixels above and to the right
  // repeat the last pixel above where they do not exist.
  logic [15:0][7:0] set_above;
  logic [7:0][7:0]  set_left;
  logic [7:0]       set_corner;
  logic             set_has_above;
  logic             set_has_left;
  logic             set_has_corner;

  // Chosen mode, registered before the set is taken for its job
  logic       choice_seen;
  logic [1:0] choice_block_q;
  logic [2:0] choice_mode_q;
  logic [5:0] choice_qp_q;
  logic [1:0] set_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_seen <= 1'b0;
    end else begin
      choice_seen <= choice_valid;
    end
    if (choice_valid) begin
      choice_block_q <= choice_block;
      choice_mode_q  <= choice_mode;
      choice_qp_q    <= choice_qp;
    end
  end

  assign set_select = choice_seen ? choice_block_q : set_block;

  always_comb begin
    set_has_above  = 1'b1;
    set_has_left   = 1'b1;
    set_has_corner = 1'b1;
    case (set_select)
      2'd0: begin
        set_above      = above_row;
        set_left       = left_column[63:0];
        set_corner     = held_pixel;
        set_has_above  = has_above;
        set_has_left   = has_left;
        set_has_corner = has_above && has_left;
      end
      2'd1: begin
        set_above[7:0] = above_row[127:64];
        if (has_above_right) begin
          set_above[15:8] = above_right_row;
        end else begin
          set_above[15:8] = {8{above_row[127:120]}};
        end
        set_left       = block0_right;
        set_corner     = above_row[63:56];
        set_has_above  = has_above;
        set_has_corner = has_above;
      end
      2'd2: begin
        set_above      = {block1_bottom, block0_bottom};
        set_left       = left_column[127:64];
        set_corner     = left_corner;
        set_has_left   = has_left;
        set_has_corner = has_left;
      end
      default: begin
        set_above  = {{8{block1_bottom[63:56]}}, block1_bottom};
        set_left   = block2_right;
        set_corner = block0_bottom[63:56];
      end
    endcase
  end

  // Registered copy of the set. The filters read this copy, so the set
  // multiplexer stays out of their paths.
  logic [15:0][7:0] set_above_q;
  logic [7:0][7:0]  set_left_q;
  logic             set_lower_q;
  logic [7:0]       set_corner_q;
  logic             set_has_above_q;
  logic             set_has_left_q;
  logic             set_has_corner_q;

  always_ff @(posedge clk) begin
    set_above_q      <= set_above;
    set_left_q       <= set_left;
    set_lower_q      <= (set_select == 2'd0);
    set_corner_q     <= set_corner;
    set_has_above_q  <= set_has_above;
    set_has_left_q   <= set_has_left;
    set_has_corner_q <= set_has_corner;
  end

  // Filter both edges. Entry 0 of each line is the corner where it exists
  // and the first pixel otherwise, and entry 17 repeats entry 16. Below the
  // block, block 0 reads rows 8 to 15 of the left macroblock straight from
  // their edge register, which holds them from the final reconstruction of
  // that macroblock to the edge of block 3, and the other blocks repeat
  // their last left pixel.
  logic [17:0][7:0] top_line;
  logic [17:0][7:0] side_line;
  logic [16:1][7:0] top_filtered;
  logic [16:1][7:0] side_filtered;

  always_comb begin
    top_line[0]     = set_has_corner_q ? set_corner_q : set_above_q[0];
    top_line[16:1]  = set_above_q;
    top_line[17]    = set_above_q[15];
    side_line[0]    = set_has_corner_q ? set_corner_q : set_left_q[0];
    side_line[8:1]  = set_left_q;
    side_line[16:9] = set_lower_q ? left_column[127:64] : {8{set_left_q[7]}};
    side_line[17]   = side_line[16];
    for (int k = 1; k <= 16; k++) begin
      top_filtered[k]  = smooth(top_line[k-1], top_line[k], top_line[k+1]);
      side_filtered[k] = smooth(side_line[k-1], side_line[k], side_line[k+1]);
    end
  end

  // Register the filtered pixels that the broadcast selects from. The
  // filtered left pixels are forced to 128 without a left edge, so that
  // DC without any edge needs no term of its own.
  logic [7:0][7:0]  dc_top;
  logic [7:0][7:0]  dc_left;
  logic [14:0][7:0] down_left;
  logic [14:0][7:0] down_left_n;
  logic [7:0]       corner_filtered;
  logic             dc_both;
  logic             dc_above;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      dc_top[k]  <= top_filtered[k+1];
      dc_left[k] <= set_has_left_q ? side_filtered[k+1] : 8'd128;
    end
    for (int k = 0; k < 15; k++) begin
      down_left_n[k] <= ~8'((9'(top_filtered[k+2]) + 9'(side_filtered[k+2])) >> 1);
    end
    corner_filtered <= smooth(set_left_q[0], set_corner_q, set_above_q[0]);
    dc_both         <= set_has_above_q && set_has_left_q;
    dc_above        <= set_has_above_q;
  end

  // Down-left is held inverted, so that the broadcast takes the flops'
  // inverted outputs without an inverter on every bit
  assign down_left = ~down_left_n;

  // Filtered line of down right, left pixels upwards, corner, pixels above
  logic [14:0][7:0] down_right;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      down_right[6 - k] = dc_left[k];
      down_right[8 + k] = dc_top[k];
    end
    down_right[7] = corner_filtered;
  end

  // Register the DC pixels of the next step whenever the sequencer's
  // position flops load, so that DC reaches the broadcast register from
  // flops. The position flops start the critical path into that register,
  // and an adder behind them would lengthen it.
  logic [3:0][7:0] dc_pixel;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      logic [2:0] x;
      logic [8:0] sum;
      x = {intra_next_half, 2'(j)};
      sum = 9'(dc_top[x]) + 9'(dc_left[intra_next_y]);
      if (!hold) begin
        if (dc_both) begin
          dc_pixel[j] <= sum[8:1];
        end else if (dc_above) begin
          dc_pixel[j] <= dc_top[x];
        end else begin
          dc_pixel[j] <= dc_left[intra_next_y];
        end
      end
    end
  end

  // Five predictions of four pixels for the step at (intra_y, intra_half)
  always_comb begin
    intra_pix = '0;
    for (int j = 0; j < 4; j++) begin
      logic [2:0] x;
      logic [3:0] diag;
      logic [3:0] anti;
      x = {intra_half[j], 2'(j)};
      diag = 4'(x) + 4'(intra_y[j]);
      anti = 4'(x) + 4'd7 - 4'(intra_y[j]);
      intra_pix[8*j +: 8]       = set_above_q[x];
      intra_pix[32 + 8*j +: 8]  = set_left_q[intra_y[j]];
      intra_pix[64 + 8*j +: 8]  = dc_pixel[j];
      intra_pix[96 + 8*j +: 8]  = down_left[diag];
      intra_pix[128 + 8*j +: 8] = down_right[anti];
    end
  end

  // Loop progress of the loaded macroblock
  logic set_ready_next;
  logic [1:0] set_ready_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_block      <= '0;
      set_ready_next <= 1'b0;
      set_ready      <= 1'b0;
      set_ready_delay <= '0;
    end else begin
      set_ready_delay <= {set_ready_delay[0], set_ready_next};
      set_ready       <= set_ready_next && set_ready_delay[0] && set_ready_delay[1];
      if (load_accept) begin
        set_block      <= '0;
        set_ready_next <= 1'b0;
      end else if (rec_valid && out_intra && rec_block != 2'd3) begin
        set_block      <= rec_block + 2'd1;
        set_ready_next <= 1'b1;
      end else if (set_block == 2'd0 && open_count == 2'd1 && !final_busy && load_state == LOAD_IDLE) begin
        set_ready_next <= 1'b1;
      end
    end
  end

  // Decisions waiting for their final reconstruction
  typedef struct packed {
    logic [7:0]      mb_x;
    logic [5:0]      qp;
    logic [0:0]      bank;
    logic [1:0]      slot;
    logic [1:0]      mb_type;
    logic [3:1]      cands;
    logic [3:1][4:0] offset_x;
    logic [3:1][4:0] offset_y;
  } finish_t;

  finish_t    queue [2];
  logic [1:0] queue_count;
  logic       queue_pop;
  finish_t    head;
  finish_t    arriving;

  always_comb begin
    arriving.mb_x     = decision.mb_x;
    arriving.qp       = decision.qp;
    arriving.bank     = decision.bank;
    arriving.slot     = decision.slot;
    arriving.mb_type  = decision.mb_type;
    arriving.cands    = decision.cands[3:1];
    arriving.offset_x = {decision.offset_x[3], decision.offset_x[2], decision.offset_x[1]};
    arriving.offset_y = {decision.offset_y[3], decision.offset_y[2], decision.offset_y[1]};
  end

  assign head = queue[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(decision_valid) - 2'(queue_pop);
    end
    if (queue_pop) begin
      queue[0] <= queue[1];
    end
    if (decision_valid) begin
      queue[1'(queue_count - 2'(queue_pop))] <= arriving;
    end
  end

  // Neighbor word of each decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nbr_write_pending <= 1'b0;
    end else if (decision_valid) begin
      nbr_write_pending <= 1'b1;
    end else if (nbr_write_now) begin
      nbr_write_pending <= 1'b0;
    end
    if (decision_valid) begin
      nbr_write_x    <= decision.mb_x;
      nbr_write_data <= {8'd0, decision.vectors[3], decision.vectors[2],
                         decision.modes[3], decision.modes[2], decision.mb_type};
    end
  end

  // Intra job of a chosen mode. The job is offered in the cycle after the
  // choice when the port is free, and its neighbors are taken from the set
  // multiplexer in that cycle.
  logic        intra_pending;
  logic [1:0]  intra_block;
  logic [2:0]  intra_mode;
  logic [5:0]  intra_qp;
  logic [127:0] intra_above_n;
  logic [63:0]  intra_left_n;
  logic [7:0]   intra_corner_n;
  logic         intra_has_above;
  logic         intra_has_left;
  logic         intra_has_corner;
  logic        job_from_intra;
  logic        job_from_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intra_pending <= 1'b0;
    end else if (choice_seen && !job_from_intra) begin
      intra_pending <= 1'b1;
    end else if (job_from_intra) begin
      intra_pending <= 1'b0;
    end
  end

  // Take the job's neighbors through a clock gate of their own
  logic choice_clk;

  mde_clock_gate u_choice_gate (
    .clk         (clk),
    .enable      (choice_seen),
    .test_enable (scan_en),
    .gated_clk   (choice_clk)
  );

  always_ff @(posedge choice_clk) begin
    intra_block      <= choice_block_q;
    intra_mode       <= choice_mode_q;
    intra_qp         <= choice_qp_q;
    intra_above_n    <= ~set_above;
    intra_left_n     <= ~set_left;
    intra_corner_n   <= ~set_corner;
    intra_has_above  <= set_has_above;
    intra_has_left   <= set_has_left;
    intra_has_corner <= set_has_corner;
  end

  // Final reconstruction of blocks 1 to 3. A block's job is issued as soon
  // as the reconstruction takes it, so the three jobs overlap there.
  typedef enum logic [1:0] {
    FINAL_IDLE,
    FINAL_JOB,
    FINAL_LAST,
    FINAL_INTRA
  } final_state_t;

  final_state_t final_state;
  logic [1:0]   final_block;
  logic         final_copied;
  logic [1:0]   jobs_out;
  logic         job_kind_is_intra;
  logic         job_taken;
  logic         finish_now;
  logic [5:0]   rows_read;
  logic         bank_freed;
  logic         free_bank_now;
  logic         free_slot_now;

  assign job_taken      = job_valid && job_ready;
  assign final_busy     = (final_state != FINAL_IDLE) || (queue_count != 2'd0);
  assign job_from_intra = (choice_seen || intra_pending) && !job_valid && (jobs_out == 2'd0);
  assign job_from_final = (final_state == FINAL_JOB) && final_copied && !choice_seen && !intra_pending && !job_valid;
  assign copy_req       = (final_state == FINAL_JOB) && !final_copied;
  assign copy_slot      = head.slot;
  assign copy_block     = final_block;
  assign finish_now     = ((final_state == FINAL_LAST) || (final_state == FINAL_INTRA))
                       && !intra_pending && !job_valid && (jobs_out == 2'd0);

  // Free the bank once the last block has read its twelve patch rows, or
  // when the macroblock finishes, and the slot after the last block copy
  assign free_bank_now  = !bank_freed && (final_state != FINAL_IDLE)
                       && ((final_state == FINAL_INTRA) || (rows_read == 6'd36) || finish_now);
  assign free_slot_now  = ((final_state == FINAL_IDLE) && (queue_count != 2'd0) && (head.mb_type == TYPE_INTRA))
                       || (job_taken && !job_kind_is_intra && (final_block == 2'd3));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_state  <= FINAL_IDLE;
      final_block  <= 2'd1;
      final_copied <= 1'b0;
      rows_read    <= '0;
      bank_freed   <= 1'b0;
    end else begin
      if (free_bank_now) begin
        bank_freed <= 1'b1;
      end
      if (patch_rsp_valid && (final_state == FINAL_JOB || final_state == FINAL_LAST)) begin
        rows_read <= rows_read + 6'd1;
      end
      case (final_state)
        FINAL_IDLE: begin
          final_block  <= 2'd1;
          final_copied <= 1'b0;
          rows_read    <= '0;
          bank_freed   <= 1'b0;
          if (queue_count != 2'd0) begin
            final_state <= (head.mb_type == TYPE_INTRA) ? FINAL_INTRA : FINAL_JOB;
          end
        end
        FINAL_JOB: begin
          if (copy_done) begin
            final_copied <= 1'b1;
          end
          if (job_taken && !job_kind_is_intra) begin
            final_copied <= 1'b0;
            if (final_block == 2'd3) begin
              final_state <= FINAL_LAST;
            end else begin
              final_block <= final_block + 2'd1;
            end
          end
        end
        default: begin
          if (finish_now) begin
            final_state <= FINAL_IDLE;
          end
        end
      endcase
    end
  end

  // A held write is never replaced before it reaches the store
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(decision_valid && nbr_write_pending && !nbr_write_now));
      assert (!(finish_now && row_write_pending && !row_write_now));
    end
  end

  // Finish the head macroblock
  assign queue_pop = finish_now;
  assign mb_finish = finish_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write_pending <= 1'b0;
      bank_release      <= 1'b0;
      slot_release      <= 1'b0;
    end else begin
      bank_release <= free_bank_now;
      slot_release <= free_slot_now;
      if (finish_now) begin
        row_write_pending <= 1'b1;
      end else if (row_write_now) begin
        row_write_pending <= 1'b0;
      end
    end
    if (finish_now) begin
      row_write_x <= head.mb_x;
    end
    release_bank <= head.bank;
    release_slot <= head.slot;
  end

  // Job port to the reconstruction, and the kind of each job in flight so
  // that its rows are told apart. The neighbor fields matter for intra jobs
  // only and come straight from the registers of the pending intra job.
  // The neighbors of the job are held inverted, so that the ports come
  // straight from the flops, which have only an inverted output
  assign job_above        = ~intra_above_n;
  assign job_left         = ~intra_left_n;
  assign job_lower_left   = left_column[127:64];
  assign job_corner       = ~intra_corner_n;
  assign job_above_avail  = intra_has_above;
  assign job_left_avail   = intra_has_left;
  assign job_corner_avail = intra_has_corner;

  logic [1:0] kind_fifo;

  assign out_intra = kind_fifo[0];

  // Copy the job valid flop for each row of the reconstruction's original
  // copy, which acceptance loads as a whole. The copies need no reset,
  // because job_ready clears them in the second cycle after reset, long
  // before a job can be offered, and a stray load of the idle copy is
  // harmless.
  for (genvar row = 0; row < 8; row++) begin : g_job_valid
    logic valid_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (job_from_intra || job_from_final) begin
        valid_q <= 1'b1;
      end else if (job_ready) begin
        valid_q <= 1'b0;
      end
    end

    assign job_valid_row[row] = valid_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      jobs_out  <= '0;
    end else begin
      if (job_from_intra || job_from_final) begin
        job_valid <= 1'b1;
      end else if (job_ready) begin
        job_valid <= 1'b0;
      end
      jobs_out <= jobs_out + 2'(job_taken) - 2'(rec_valid);
    end
    if (job_taken && (jobs_out == 2'd0 || (jobs_out == 2'd1 && rec_valid))) begin
      kind_fifo[0] <= job_kind_is_intra;
    end else if (rec_valid) begin
      kind_fifo[0] <= kind_fifo[1];
    end
    if (job_taken) begin
      kind_fifo[1] <= job_kind_is_intra;
    end
    if (job_from_intra) begin
      job_kind_is_intra <= 1'b1;
      job_kind          <= RECON_INTRA;
      job_block         <= intra_pending ? intra_block : choice_block_q;
      job_qp            <= intra_pending ? intra_qp : choice_qp_q;
      job_mode          <= intra_pending ? intra_mode : choice_mode_q;
      job_dx            <= '0;
      job_dy            <= '0;
    end else if (job_from_final) begin
      job_kind_is_intra <= 1'b0;
      job_kind          <= (head.mb_type == TYPE_SKIP) ? RECON_SKIP : RECON_INTER;
      job_block         <= final_block;
      job_qp            <= head.qp;
      job_mode          <= '0;
      job_dx            <= head.offset_x[final_block];
      job_dy            <= head.offset_y[final_block];
    end
    if (job_taken && !job_kind_is_intra) begin
      recon_bank  <= head.bank;
      recon_patch <= head.cands[final_block];
    end
  end

endmodule
