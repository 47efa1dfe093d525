// Macroblock sequencer and round walk

module mde_ctrl
  import mde_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  // paired bursts from mde_in
  input  logic                    pair_valid,
  input  logic [0:0]              pair_bank,
  input  logic [1:0]              pair_slot,
  output logic                    pair_take,
  // header words of the slot
  output logic                    header_req,
  output logic [1:0]              header_slot,
  input  logic                    header_done,
  input  logic [63:0]             header0,
  input  logic [63:0]             header1,
  // neighbor words
  output logic                    load_req,
  output logic [7:0]              load_mb_x,
  output logic                    load_above,
  output logic                    load_above_right,
  output logic                    load_left,
  input  logic                    load_done,
  input  nbr_word_t               load_word_above,
  input  nbr_word_t               load_word_above_right,
  input  nbr_word_t               load_word_above_left,
  // intra neighbor set of the current macroblock
  input  logic                    set_ready,
  input  logic [1:0]              set_block,
  // table from the ring
  input  logic [63:0]             pending_table,
  input  logic                    pending_valid,
  output logic                    pending_take,
  // output FIFO room
  input  logic [2:0]              out_free,
  // cost unit
  output logic                    ctx_load,
  output logic [1:0]              ctx_id,
  output mb_ctx_t                 ctx,
  output logic                    round_push,
  output round_t                  round_out,
  input  logic [1:0]              info_id,
  input  logic                    info_valid,
  input  logic                    skip_test,
  input  logic                    skip_cand,
  input  logic [4:0]              skip_dx,
  input  logic [4:0]              skip_dy,
  input  logic [1:0]              best_valid,
  input  logic [1:0][4:0]         best_dx,
  input  logic [1:0][4:0]         best_dy,
  input  logic                    intra_known,
  input  logic                    intra_run,
  input  logic                    skip_known,
  input  logic                    decided,
  input  logic                    push,
  // stall terms
  output logic                    stall_term,
  output logic                    hold,
  // round reads
  output logic                    row_read,
  output logic [0:0]              row_bank,
  output logic [5:0]              row_addr,
  output logic                    orig_read,
  output logic [6:0]              orig_addr,
  output logic                    orig_half,
  output logic                    orig_step,
  output logic                    orig_capture,
  output logic [2:0]              orig_row,
  // intra step one stage before the broadcast
  output logic [3:0]              intra_step,
  output logic [3:0][2:0]         intra_y,
  output logic [3:0]              intra_half,
  output logic [2:0]              intra_next_y,
  output logic                    intra_next_half,
  // lane broadcast
  output logic [5:0]              lane_row_write,
  output lane_step_t              lane_step,
  output lane_job_t [LANES-1:0]   lane_jobs
);

  localparam int STEP1_ROUNDS = (9 + LANES - 1) / LANES;
  localparam int INTRA_ROUNDS = (5 + LANES - 1) / LANES;

  // Offsets of the first and second steps
  function automatic logic [9:0] step1_offset(input int index);
    case (index)
      1:       return {5'(-2), 5'(-2)};
      2:       return {5'(0), 5'(-2)};
      3:       return {5'(2), 5'(-2)};
      4:       return {5'(-2), 5'(0)};
      5:       return {5'(2), 5'(0)};
      6:       return {5'(-2), 5'(2)};
      7:       return {5'(0), 5'(2)};
      8:       return {5'(2), 5'(2)};
      default: return {5'(0), 5'(0)};
    endcase
  endfunction

  function automatic logic [9:0] step2_offset(input int index);
    case (index)
      0:       return {5'(-1), 5'(-1)};
      1:       return {5'(0), 5'(-1)};
      2:       return {5'(1), 5'(-1)};
      3:       return {5'(-1), 5'(0)};
      4:       return {5'(1), 5'(0)};
      5:       return {5'(-1), 5'(1)};
      6:       return {5'(0), 5'(1)};
      default: return {5'(1), 5'(1)};
    endcase
  endfunction

  // Stall terms. The output term is computed from registered counts one
  // cycle ahead and reaches the hub through one more register.
  logic       term_q;
  logic       hold_q;
  logic [2:0] in_flight;
  logic       start_now;
  logic signed [4:0] room_ahead;

  assign room_ahead = $signed({2'b00, out_free}) - $signed({2'b00, in_flight}) - $signed(5'(start_now));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_q    <= 1'b0;
      hold_q    <= 1'b0;
      in_flight <= '0;
    end else begin
      term_q    <= (room_ahead < 5'sd1);
      hold_q    <= term_q;
      in_flight <= in_flight + 3'(start_now) - 3'(push);
    end
  end

  assign stall_term = term_q;
  assign hold       = hold_q;

  // Sequencer registers freeze with the hub
  logic seq_clk;

  mde_clock_gate u_seq_gate (
    .clk         (clk),
    .enable      (!hold_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (seq_clk)
  );

  // Active table and the link to the previous macroblocks
  table_t active_table;
  logic   linked;

  // Macroblock start
  typedef enum logic [2:0] {
    START_IDLE,
    START_HEADER,
    START_TABLE,
    START_LOAD,
    START_READY
  } start_state_t;

  start_state_t start_state;
  logic [0:0]   take_bank;
  logic [1:0]   take_slot;
  logic [63:0]  header0_q;
  logic [63:0]  header1_q;
  logic         frame_start;
  logic [7:0]   head_mb_x;
  logic [7:0]   head_mb_y;
  logic [1:0]   head_roi;
  logic [5:0]   head_qp;
  mb_ctx_t      new_ctx;
  logic [$bits(mb_ctx_t)-1:0] ctx_n;
  logic         mb_busy;
  logic [1:0]   mb_id;
  logic         ctx_load_q;

  assign frame_start = header0_q[20];
  assign head_mb_x   = header0_q[11:4];
  assign head_mb_y   = header0_q[19:12];
  assign head_roi    = header0_q[22:21];
  assign head_qp     = header0_q[28:23];

  always_comb begin
    logic [7:0] lambda;
    case (head_roi)
      2'd1:    lambda = active_table.lambda1;
      2'd2:    lambda = active_table.lambda2;
      2'd3:    lambda = active_table.lambda3;
      default: lambda = active_table.lambda0;
    endcase
    new_ctx = '0;
    new_ctx.tag             = header0_q[3:0];
    new_ctx.mb_x            = head_mb_x;
    new_ctx.mb_y            = head_mb_y;
    new_ctx.roi             = head_roi;
    new_ctx.qp              = head_qp;
    new_ctx.cand0_x         = header1_q[8:0];
    new_ctx.cand0_y         = header1_q[17:9];
    new_ctx.cand1_x         = header1_q[26:18];
    new_ctx.cand1_y         = header1_q[35:27];
    new_ctx.lambda          = lambda;
    new_ctx.skip_threshold  = active_table.skip_threshold;
    new_ctx.intra_threshold = active_table.intra_threshold;
    new_ctx.has_left        = linked && (head_mb_x != 8'd0);
    new_ctx.has_above       = linked && (head_mb_y != 8'd0);
    new_ctx.has_above_right = linked && (head_mb_y != 8'd0) && (head_mb_x < active_table.width_minus_1);
    new_ctx.has_above_left  = linked && (head_mb_y != 8'd0) && (head_mb_x != 8'd0);
    new_ctx.above           = load_word_above;
    new_ctx.above_right     = load_word_above_right;
    new_ctx.above_left      = load_word_above_left;
    new_ctx.bank            = take_bank;
    new_ctx.slot            = take_slot;
  end

  assign pair_take        = (start_state == START_IDLE) && !mb_busy && pair_valid && !hold_q;
  assign header_req       = (start_state == START_HEADER);
  assign header_slot      = take_slot;
  assign pending_take     = (start_state == START_TABLE) && frame_start && pending_valid && !hold_q;
  assign load_req         = (start_state == START_LOAD);
  assign load_mb_x        = head_mb_x;
  assign load_above       = new_ctx.has_above;
  assign load_above_right = new_ctx.has_above_right;
  assign load_left        = new_ctx.has_left;
  assign start_now        = (start_state == START_READY) && !mb_busy && !hold_q;

  // Only mde_cost takes the context load, and its clock stops with the
  // hold, so the load carries no hold term. That keeps the hold off the
  // enables of the whole next context.
  assign ctx_load = ctx_load_q;

  always_ff @(posedge seq_clk) begin
    if (!rst_n) begin
      start_state  <= START_IDLE;
      ctx_load_q   <= 1'b0;
      active_table <= TABLE_DEFAULT;
      linked       <= 1'b0;
      mb_id        <= '0;
    end else begin
      ctx_load_q <= start_now;
      case (start_state)
        START_IDLE: begin
          if (pair_take) begin
            start_state <= START_HEADER;
          end
        end
        START_HEADER: begin
          if (header_done) begin
            start_state <= START_TABLE;
          end
        end
        START_TABLE: begin
          if (frame_start) begin
            linked <= 1'b1;
            if (pending_valid) begin
              active_table <= pending_table;
            end
          end
          start_state <= START_LOAD;
        end
        START_LOAD: begin
          if (load_done) begin
            start_state <= START_READY;
          end
        end
        default: begin
          if (start_now) begin
            start_state <= START_IDLE;
            mb_id       <= mb_id + 2'd1;
          end
        end
      endcase
    end
    if (pair_take) begin
      take_bank <= pair_bank;
      take_slot <= pair_slot;
    end
  end

  // Header and context registers
  // These load through clock gates rather than a hold multiplexer on every
  // flop. The header gate repeats the sequencer gate's term, which start_now
  // already implies.
  logic header_clk;
  logic context_clk;

  mde_clock_gate u_header_gate (
    .clk         (clk),
    .enable      ((start_state == START_HEADER) && header_done && (!hold_q || !rst_n)),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  mde_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (start_now),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge header_clk) begin
    header0_q <= header0;
    header1_q <= header1;
  end

  always_ff @(posedge context_clk) begin
    ctx_n <= ~new_ctx;
  end

  // The context is held inverted, so that the port to mde_cost comes
  // straight from the flops, which have only an inverted output
  assign ctx = mb_ctx_t'(~ctx_n);

  assign ctx_id = mb_id - 2'd1;

  // Round schedule of the running macroblock
  typedef enum logic [2:0] {
    PHASE_STEP1,
    PHASE_GATE,
    PHASE_INTRA,
    PHASE_STEP2,
    PHASE_END
  } phase_t;

  phase_t     phase;
  logic       phase_cand;
  logic [1:0] phase_slot;
  logic [1:0] phase_round;
  logic [1:0] run_id;
  logic       run_fg;
  logic       intra_wanted;
  logic       info_mine;
  logic       gate_open;
  logic       round_ready;
  logic       round_issue;
  logic       walk_free;
  logic       mb_stop;
  round_t     next_round;
  lane_job_t  job_list [LANES];
  lane_job_t [LANES-1:0] round_jobs;
  logic [4:0] mode_avail;
  logic       intra_last_round;
  logic [1:0] job_round;

  assign info_mine = info_valid && (info_id == run_id);
  assign mb_stop   = mb_busy && info_mine && decided;
  assign gate_open = info_mine && intra_known && (!skip_test || skip_known);
  assign job_round = (phase == PHASE_STEP2) ? {1'b0, phase_slot[0]} : phase_round;

  // Modes whose neighbors exist for the block of this intra round
  always_comb begin
    logic above;
    logic left;
    above = 1'b1;
    left  = 1'b1;
    if (phase_slot == 2'd0 || phase_slot == 2'd1) begin
      above = ctx.has_above;
    end
    if (phase_slot == 2'd0 || phase_slot == 2'd2) begin
      left = ctx.has_left;
    end
    mode_avail[0] = above;
    mode_avail[1] = left;
    mode_avail[2] = 1'b1;
    mode_avail[3] = above && left;
    mode_avail[4] = above && left;
    intra_last_round = (32'(phase_round) == INTRA_ROUNDS - 1)
                    || ((INTRA_ROUNDS == 2) && !mode_avail[4]);
  end

  // Jobs of the next round
  always_comb begin
    next_round = '0;
    next_round.mb_id = run_id;
    next_round.cand  = phase_cand;
    next_round.block = phase_slot;
    case (phase)
      PHASE_STEP1: begin
        next_round.kind     = ROUND_STEP1;
        next_round.cand_end = (32'(phase_round) == STEP1_ROUNDS - 1);
        next_round.mb_end   = next_round.cand_end && !run_fg;
      end
      PHASE_INTRA: begin
        next_round.kind      = ROUND_INTRA;
        next_round.block_end = intra_last_round;
      end
      default: begin
        next_round.kind   = ROUND_STEP2;
        next_round.cand   = phase_slot[1];
        next_round.mb_end = (phase_slot == 2'd3);
      end
    endcase
    next_round.jobs = round_jobs;
  end

  for (genvar j = 0; j < LANES; j++) begin : g_job
    always_comb begin
      int         index;
      logic [9:0] offset;
      index = 32'(job_round) * LANES + j;
      offset = '0;
      job_list[j] = '0;
      case (phase)
        PHASE_STEP1: begin
          if (index < 9) begin
            offset = step1_offset(index);
            job_list[j].kind = JOB_INTER;
            job_list[j].dx   = offset[9:5];
            job_list[j].dy   = offset[4:0];
          end else if (index == 9 && skip_test && (skip_cand == phase_cand)) begin
            job_list[j].kind = JOB_SKIP;
            job_list[j].dx   = skip_dx;
            job_list[j].dy   = skip_dy;
          end
        end
        PHASE_INTRA: begin
          if (index < 5) begin
            if (mode_avail[index]) begin
              job_list[j].kind = JOB_INTRA;
              job_list[j].dx   = 5'(index);
            end
          end
        end
        default: begin
          if (index < 8) begin
            offset = step2_offset(index);
            job_list[j].kind = JOB_INTER;
            job_list[j].dx   = best_dx[phase_slot[1]] + offset[9:5];
            job_list[j].dy   = best_dy[phase_slot[1]] + offset[4:0];
          end
        end
      endcase
    end

    assign round_jobs[j] = job_list[j];
  end

  // Wait for what the next round needs. The last first-step round of a
  // candidate may hold the skip job, so it waits for the predicted vector.
  always_comb begin
    case (phase)
      PHASE_STEP1: round_ready = (32'(phase_round) != STEP1_ROUNDS - 1) || info_mine;
      PHASE_INTRA: round_ready = (phase_round != 2'd0) || (set_ready && (set_block == phase_slot));
      PHASE_STEP2: round_ready = best_valid[phase_slot[1]] && info_mine;
      default:     round_ready = 1'b0;
    endcase
  end

  assign round_issue = mb_busy && !mb_stop && round_ready && walk_free;

  // Only the round queue of mde_cost takes the push, and it stops with the
  // hold on its own
  assign round_push = round_issue;
  assign round_out  = next_round;

  // Step through the schedule
  always_ff @(posedge seq_clk) begin
    if (!rst_n) begin
      mb_busy      <= 1'b0;
      phase        <= PHASE_STEP1;
      phase_cand   <= 1'b0;
      phase_slot   <= '0;
      phase_round  <= '0;
      run_id       <= '0;
      run_fg       <= 1'b0;
      intra_wanted <= 1'b0;
    end else if (start_now) begin
      mb_busy      <= 1'b1;
      phase        <= PHASE_STEP1;
      phase_cand   <= 1'b0;
      phase_slot   <= '0;
      phase_round  <= '0;
      run_id       <= mb_id;
      run_fg       <= (new_ctx.roi != 2'd0);
      intra_wanted <= 1'b0;
    end else if (mb_stop || (mb_busy && phase == PHASE_END)) begin
      mb_busy <= 1'b0;
      phase   <= PHASE_END;
    end else if (phase == PHASE_GATE) begin
      if (gate_open) begin
        intra_wanted <= intra_run;
        if (intra_run) begin
          phase <= PHASE_INTRA;
        end else begin
          phase <= PHASE_STEP2;
        end
      end
    end else if (round_issue) begin
      case (phase)
        PHASE_STEP1: begin
          if (32'(phase_round) != STEP1_ROUNDS - 1) begin
            phase_round <= phase_round + 2'd1;
          end else if (run_fg && !phase_cand) begin
            phase_cand  <= 1'b1;
            phase_round <= '0;
          end else if (run_fg) begin
            phase       <= PHASE_GATE;
            phase_round <= '0;
          end else begin
            phase <= PHASE_END;
          end
        end
        PHASE_INTRA: begin
          if (intra_last_round) begin
            phase       <= PHASE_STEP2;
            phase_round <= '0;
          end else begin
            phase_round <= phase_round + 2'd1;
          end
        end
        default: begin
          if (phase_slot == 2'd3) begin
            phase <= PHASE_END;
          end else begin
            phase_slot  <= phase_slot + 2'd1;
            phase_round <= '0;
            if (intra_wanted) begin
              phase <= PHASE_INTRA;
            end
          end
        end
      endcase
    end
  end

  // Walk of the round in flight. An inter round refills rows 0 to 5 of the
  // window unless the last inter round left this patch's rows there.
  logic       walk_active;
  logic       walk_intra;
  logic [6:0] walk_count;
  logic [6:0] walk_length;
  logic [2:0] walk_fill;
  logic [0:0] walk_bank;
  logic       walk_cand;
  logic [1:0] walk_slot;
  logic [1:0] walk_block;
  logic       walk_capture;
  logic       window_valid;
  logic [0:0] window_bank;
  logic       window_cand;
  logic       window_match;
  lane_job_t [LANES-1:0] walk_jobs;

  assign window_match = window_valid && (window_bank == ctx.bank) && (window_cand == next_round.cand);
  assign walk_free    = !walk_active || (walk_count == walk_length);

  always_ff @(posedge seq_clk) begin
    if (!rst_n) begin
      walk_active  <= 1'b0;
      walk_count   <= '0;
      window_valid <= 1'b0;
    end else if (round_issue) begin
      walk_active <= 1'b1;
      walk_count  <= '0;
      if (next_round.kind != ROUND_INTRA) begin
        window_valid <= 1'b1;
      end
    end else if (walk_active) begin
      if (walk_count == walk_length) begin
        walk_active <= 1'b0;
      end
      walk_count <= walk_count + 7'd1;
    end

    // Drop the window at a macroblock start. A discarded patch burst can
    // give the new macroblock the bank and patch of the last round.
    if (start_now) begin
      window_valid <= 1'b0;
    end

    if (round_issue) begin
      walk_intra   <= (next_round.kind == ROUND_INTRA);
      walk_fill    <= ((next_round.kind == ROUND_INTRA) || window_match) ? 3'd0 : 3'd5;
      walk_length  <= (next_round.kind == ROUND_INTRA) ? 7'd15 : (window_match ? 7'd75 : 7'd80);
      walk_bank    <= ctx.bank;
      walk_cand    <= next_round.cand;
      walk_slot    <= ctx.slot;
      walk_block   <= phase_slot;
      walk_capture <= (next_round.kind == ROUND_INTRA) && (phase_round == 2'd0);
      walk_jobs    <= next_round.jobs;
      if (next_round.kind != ROUND_INTRA) begin
        window_bank <= ctx.bank;
        window_cand <= next_round.cand;
      end
    end
  end

  // Current walk step
  logic        step_on;
  logic [6:0]  step_k;
  logic        step_up;
  logic signed [5:0] step_y;
  lane_step_t  step_now;
  logic        row_on;
  logic [4:0]  row_index;

  assign step_k  = walk_count - 7'(walk_fill);
  assign step_on = walk_active && (walk_count >= 7'(walk_fill));
  assign step_up = !walk_intra && (step_k >= 7'd38);

  always_comb begin
    if (walk_intra) begin
      step_y = 6'(step_k[6:1]);
    end else if (!step_up) begin
      step_y = 6'(step_k[6:1]) - 6'sd3;
    end else begin
      step_y = 6'sd18 - 6'(step_k[6:1] - 6'd19);
    end
    step_now = '0;
    step_now.valid  = step_on;
    step_now.half   = step_k[0];
    step_now.strip  = step_up;
    step_now.up     = step_up;
    step_now.base   = 3'((step_up ? 7'(step_y) : 7'(step_y + 6'sd3)) % 7'd6);
    step_now.emit   = step_on && (step_y >= 6'sd0) && (step_y <= 6'sd15);
    step_now.line   = step_y[1:0];
    step_now.last   = step_now.emit && (step_up ? (step_y[1:0] == 2'd0) : (step_y[1:0] == 2'd3));
    step_now.quad   = {!walk_intra && (step_y >= 6'sd8), step_up};
    step_now.finish = step_on && (step_k == (walk_intra ? 7'd15 : 7'd75));
  end

  // Patch row read with this step
  always_comb begin
    row_on    = 1'b0;
    row_index = '0;
    if (walk_active && !walk_intra) begin
      if (walk_count < 7'(walk_fill)) begin
        row_on    = 1'b1;
        row_index = 5'(walk_count);
      end else if (step_k == 7'd0 && walk_fill != 3'd0) begin
        row_on    = 1'b1;
        row_index = 5'd5;
      end else if (!step_k[0] && step_k >= 7'd2 && step_k <= 7'd36) begin
        row_on    = 1'b1;
        row_index = 5'(step_k[6:1]) + 5'd5;
      end else if (!step_k[0] && step_k >= 7'd40 && step_k <= 7'd74) begin
        row_on    = 1'b1;
        row_index = 5'(step_y);
      end
    end
  end

  assign row_read = row_on && !hold_q;
  assign row_bank = walk_bank;
  assign row_addr = walk_cand ? (6'(row_index) + 6'd24) : 6'(row_index);

  // Original pixels of this step
  logic [3:0] orig_y;

  assign orig_y       = walk_intra ? {walk_block[1], step_y[2:0]} : step_y[3:0];
  assign orig_read    = step_now.emit && !step_now.half;
  assign orig_step    = step_now.emit;
  assign orig_half    = step_now.half;
  assign orig_addr    = {walk_slot, orig_y, walk_intra ? walk_block[0] : step_up};
  assign orig_capture = walk_intra && walk_capture;
  assign orig_row     = step_y[2:0];

  // One stage for the row read, then the broadcast registers
  lane_step_t d1_step;
  logic [5:0] d1_row_write;
  lane_job_t [LANES-1:0] d1_jobs;
  logic [$bits(lane_job_t)*LANES-1:0] lane_jobs_n;

  always_ff @(posedge seq_clk) begin
    if (!rst_n) begin
      d1_step        <= '0;
      d1_row_write   <= '0;
      lane_step      <= '0;
      lane_row_write <= '0;
    end else begin
      d1_step        <= step_now;
      d1_row_write   <= row_on ? 6'(1 << (row_index % 5'd6)) : 6'd0;
      lane_step      <= d1_step;
      lane_row_write <= d1_row_write;
    end
    d1_jobs   <= walk_jobs;
    lane_jobs_n <= ~d1_jobs;
  end

  // The broadcast jobs are held inverted for the same reason as the context
  assign lane_jobs = ~lane_jobs_n;

  // Copy the intra step for each 48-bit group of the broadcast register,
  // and its position for each pixel of the predictions, where it selects
  // among the smoothed edge pixels
  for (genvar j = 0; j < 4; j++) begin : g_intra_position
    logic       step_q;
    logic [2:0] y_q;
    logic       half_q;

    (* keep *)
    always_ff @(posedge seq_clk) begin
      step_q <= walk_active && walk_intra && step_on;
      half_q <= step_now.half;
      y_q    <= step_y[2:0];
    end

    assign intra_step[j] = step_q;
    assign intra_y[j]    = y_q;
    assign intra_half[j] = half_q;
  end

  // Position of the next step, which mde_intra registers its DC pixels
  // for. An intra walk has no warm-up, so its count is that position and
  // leaves the step arithmetic out of the path.
  assign intra_next_y    = walk_count[3:1];
  assign intra_next_half = walk_count[0];

endmodule
