// Cost and decision

module mde_cost
  import mde_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   hold,
  input  logic                   ctx_load,
  input  logic [1:0]             ctx_id,
  input  mb_ctx_t                ctx_in,
  input  logic                   round_push,
  input  round_t                 round_in,
  input  logic                   result_valid,
  input  logic [LANES-1:0][71:0] result_sums,
  output logic [1:0]             info_id,
  output logic                   info_valid,
  output logic                   skip_test,
  output logic                   skip_cand,
  output logic [4:0]             skip_dx,
  output logic [4:0]             skip_dy,
  output logic [1:0]             best_valid,
  output logic [1:0][4:0]        best_dx,
  output logic [1:0][4:0]        best_dy,
  output logic                   intra_known,
  output logic                   intra_run,
  output logic                   skip_known,
  output logic                   decided,
  output logic                   choice_valid,
  output logic [1:0]             choice_block,
  output logic [2:0]             choice_mode,
  output logic [5:0]             choice_qp,
  output logic                   decision_valid,
  output decision_t              decision,
  output logic                   push,
  output logic [255:0]           push_data
);

  localparam int FIFO_DEPTH = 4;

  // Length of the signed Exp-Golomb code of a vector difference
  function automatic logic [4:0] se_bits(input logic signed [12:0] value);
    logic [12:0] magnitude;
    logic [3:0]  top;
    magnitude = value[12] ? 13'(-value) : 13'(value);
    top = '0;
    for (int i = 0; i < 13; i++) begin
      if (magnitude[i]) begin
        top = 4'(i + 1);
      end
    end
    return {top, 1'b1};
  endfunction

  // Candidate vector in quarter pixels
  function automatic logic signed [11:0] quarter(input logic signed [8:0] full);
    return 12'(full) <<< 2;
  endfunction

  // Median of three, with every comparison made in parallel
  function automatic logic signed [11:0] median3(
    input logic signed [11:0] a,
    input logic signed [11:0] b,
    input logic signed [11:0] c
  );
    logic a_below_b;
    logic a_below_c;
    logic b_below_c;
    logic c_below_a;
    logic c_below_b;
    a_below_b = (a < b);
    a_below_c = (a < c);
    b_below_c = (b < c);
    c_below_a = (c < a);
    c_below_b = (c < b);
    if (a_below_b) begin
      return b_below_c ? b : (c_below_a ? a : c);
    end
    return a_below_c ? a : (c_below_b ? b : c);
  endfunction

  // Cost registers freeze with the rest of the round pipeline
  logic cost_clk;

  mde_clock_gate u_cost_gate (
    .clk         (clk),
    .enable      (!hold || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (cost_clk)
  );

  // Next macroblock and the one being costed
  mb_ctx_t    next_ctx;
  logic [1:0] next_id;
  logic       next_valid;
  mb_ctx_t    cur;
  logic [1:0] cur_id;
  logic       cur_valid;
  logic       cur_done;
  logic       promote;

  // Left neighbor as decided
  logic [1:0]         left_type;
  logic [2:0]         left_mode1;
  logic [2:0]         left_mode3;
  logic signed [11:0] left_vec_x;
  logic signed [11:0] left_vec_y;

  // Per-macroblock constants
  logic signed [11:0] pred_x;
  logic signed [11:0] pred_y;
  logic [COST_BITS-1:0] rate1;
  logic [COST_BITS-1:0] rate3;
  logic [COST_BITS-1:0] rate4;
  logic [COST_BITS-1:0] rate5;
  logic [COST_BITS-1:0] rate7;
  logic [15:0] skip_limit;
  logic [15:0] intra_limit;
  logic        foreground;

  // Predicted vector of the macroblock being promoted
  logic signed [11:0] vec_a_x;
  logic signed [11:0] vec_a_y;
  logic signed [11:0] vec_b_x;
  logic signed [11:0] vec_b_y;
  logic signed [11:0] vec_c_x;
  logic signed [11:0] vec_c_y;
  logic signed [11:0] new_pred_x;
  logic signed [11:0] new_pred_y;
  logic signed [12:0] skip_d0_x;
  logic signed [12:0] skip_d0_y;
  logic signed [12:0] skip_d1_x;
  logic signed [12:0] skip_d1_y;
  logic               skip_in0;
  logic               skip_in1;

  // Keep an offset whose reconstruction reads only the patch. The
  // standard's quarter-sample taps reach one sample further than the
  // costing taps, so an edge offset of -11 or 11 is allowed only when the
  // other component is odd.
  function automatic logic skip_inside(input logic signed [12:0] dx, input logic signed [12:0] dy);
    logic edge_x;
    logic edge_y;

    edge_x = dx == -13'sd11 || dx == 13'sd11;
    edge_y = dy == -13'sd11 || dy == 13'sd11;
    return dx >= -13'sd12 && dx <= 13'sd11 && dy >= -13'sd12 && dy <= 13'sd11
           && !(edge_x && !dy[0]) && !(edge_y && !dx[0]);
  endfunction

  always_comb begin
    vec_a_x = '0;
    vec_a_y = '0;
    if (next_ctx.has_left && left_type != TYPE_INTRA) begin
      vec_a_x = left_vec_x;
      vec_a_y = left_vec_y;
    end
    vec_b_x = '0;
    vec_b_y = '0;
    if (next_ctx.has_above && next_ctx.above.mb_type != TYPE_INTRA) begin
      vec_b_x = next_ctx.above.vec2_x;
      vec_b_y = next_ctx.above.vec2_y;
    end
    vec_c_x = '0;
    vec_c_y = '0;
    if (next_ctx.has_above_right) begin
      if (next_ctx.above_right.mb_type != TYPE_INTRA) begin
        vec_c_x = next_ctx.above_right.vec2_x;
        vec_c_y = next_ctx.above_right.vec2_y;
      end
    end else if (next_ctx.has_above_left) begin
      if (next_ctx.above_left.mb_type != TYPE_INTRA) begin
        vec_c_x = next_ctx.above_left.vec3_x;
        vec_c_y = next_ctx.above_left.vec3_y;
      end
    end
  end

  assign new_pred_x = median3(vec_a_x, vec_b_x, vec_c_x);
  assign new_pred_y = median3(vec_a_y, vec_b_y, vec_c_y);
  assign skip_d0_x  = 13'(pred_x) - 13'(quarter(cur.cand0_x));
  assign skip_d0_y  = 13'(pred_y) - 13'(quarter(cur.cand0_y));
  assign skip_d1_x  = 13'(pred_x) - 13'(quarter(cur.cand1_x));
  assign skip_d1_y  = 13'(pred_y) - 13'(quarter(cur.cand1_y));
  assign skip_in0   = skip_inside(skip_d0_x, skip_d0_y);
  assign skip_in1   = (cur.roi != 2'd0) && skip_inside(skip_d1_x, skip_d1_y);

  // Promote the next macroblock once the current one is decided
  assign promote = next_valid && (!cur_valid || cur_done);

  logic promote_q;
  logic info_ready;

  always_ff @(posedge cost_clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      cur_valid  <= 1'b0;
      promote_q  <= 1'b0;
      info_ready <= 1'b0;
    end else begin
      promote_q <= promote;
      if (promote) begin
        info_ready <= 1'b0;
      end else if (promote_q) begin
        info_ready <= 1'b1;
      end
      if (ctx_load) begin
        next_valid <= 1'b1;
      end else if (promote) begin
        next_valid <= 1'b0;
      end
      if (promote) begin
        cur_valid <= 1'b1;
      end
    end
    if (promote_q) begin
      skip_test <= skip_in0 || skip_in1;
      skip_cand <= !skip_in0;
      skip_dx   <= skip_in0 ? skip_d0_x[4:0] : skip_d1_x[4:0];
      skip_dy   <= skip_in0 ? skip_d0_y[4:0] : skip_d1_y[4:0];
    end
  end

  // Next and current contexts
  // These load through clock gates rather than a hold multiplexer on every
  // flop. Each enable repeats the term of the cost gate.
  logic next_clk;
  logic cur_clk;

  mde_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (ctx_load && (!hold || !rst_n)),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  mde_clock_gate u_cur_gate (
    .clk         (clk),
    .enable      (promote && (!hold || !rst_n)),
    .test_enable (scan_en),
    .gated_clk   (cur_clk)
  );

  always_ff @(posedge next_clk) begin
    next_ctx <= ctx_in;
    next_id  <= ctx_id;
  end

  always_ff @(posedge cur_clk) begin
    cur         <= next_ctx;
    cur_id      <= next_id;
    pred_x      <= new_pred_x;
    pred_y      <= new_pred_y;
    rate1       <= COST_BITS'(next_ctx.lambda >> 4);
    rate3       <= COST_BITS'((10'(next_ctx.lambda) * 10'd3) >> 4);
    rate4       <= COST_BITS'(next_ctx.lambda >> 2);
    rate5       <= COST_BITS'((11'(next_ctx.lambda) * 11'd5) >> 4);
    rate7       <= COST_BITS'((11'(next_ctx.lambda) * 11'd7) >> 4);
    skip_limit  <= {next_ctx.skip_threshold, 4'd0};
    intra_limit <= {next_ctx.intra_threshold, 4'd0};
    foreground  <= (next_ctx.roi != 2'd0);
  end

  // Round descriptors in issue order
  round_t     fifo [FIFO_DEPTH];
  logic [1:0] fifo_write;
  logic [1:0] fifo_read;
  logic [2:0] fifo_count;
  logic       fifo_pop;

  always_ff @(posedge cost_clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else begin
      if (round_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(round_push) - 3'(fifo_pop);
    end
    if (round_push) begin
      fifo[fifo_write] <= round_in;
    end
  end

  // Take a round of results and walk its jobs one a cycle. The lanes hold
  // their sums until the next round ends, at least 16 cycles later.
  round_t                 round_now;
  logic                   walking;
  logic [2:0]             job_index;
  logic                   round_live;

  assign fifo_pop   = result_valid && (fifo_count != 3'd0);
  assign round_live = cur_valid && !cur_done && (round_now.mb_id == cur_id);

  always_ff @(posedge cost_clk) begin
    if (!rst_n) begin
      walking   <= 1'b0;
      job_index <= '0;
    end else if (fifo_pop) begin
      walking   <= 1'b1;
      job_index <= '0;
    end else if (walking) begin
      if (job_index == 3'(LANES - 1)) begin
        walking <= 1'b0;
      end
      job_index <= job_index + 3'd1;
    end
    if (fifo_pop) begin
      round_now <= fifo[fifo_read];
    end
  end

  // Job stage 0: take the lane's sums and job
  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [1:0] round_kind;
    logic       cand;
    logic [1:0] block;
    logic [4:0] dx;
    logic [4:0] dy;
    logic       cand_end;
    logic       block_end;
    logic       mb_end;
  } job_meta_t;

  lane_job_t   job_now;
  logic [71:0] quads_now;
  logic        last_job;
  job_meta_t   j0_meta;
  logic [71:0] j0_quads;
  logic signed [12:0] j0_mvd_x;
  logic signed [12:0] j0_mvd_y;
  logic signed [11:0] cand_x;
  logic signed [11:0] cand_y;

  assign cand_x = round_now.cand ? quarter(cur.cand1_x) : quarter(cur.cand0_x);
  assign cand_y = round_now.cand ? quarter(cur.cand1_y) : quarter(cur.cand0_y);

  always_comb begin
    job_now   = round_now.jobs[0];
    quads_now = result_sums[0];
    for (int i = 1; i < LANES; i++) begin
      if (job_index == 3'(i)) begin
        job_now   = round_now.jobs[i];
        quads_now = result_sums[i];
      end
    end
    last_job = (job_index == 3'(LANES - 1));
  end

  always_ff @(posedge cost_clk) begin
    if (!rst_n) begin
      j0_meta <= '0;
    end else begin
      j0_meta.valid      <= walking && round_live;
      j0_meta.kind       <= job_now.kind;
      j0_meta.round_kind <= round_now.kind;
      j0_meta.cand       <= round_now.cand;
      j0_meta.block      <= round_now.block;
      j0_meta.dx         <= job_now.dx;
      j0_meta.dy         <= job_now.dy;
      j0_meta.cand_end   <= round_now.cand_end && last_job;
      j0_meta.block_end  <= round_now.block_end && last_job;
      j0_meta.mb_end     <= round_now.mb_end && last_job;
    end
    j0_quads <= quads_now;
    j0_mvd_x <= 13'(cand_x) + 13'(job_now.dx) - 13'(pred_x);
    j0_mvd_y <= 13'(cand_y) + 13'(job_now.dy) - 13'(pred_y);
  end

  // Job stage 1: vector bits
  logic [5:0]         bits_now;
  job_meta_t          j1_meta;
  logic [5:0]         j1_bits;
  logic [71:0]        j1_quads;
  logic [71:0]        j1_quads_n;

  assign bits_now = 6'(se_bits(j0_mvd_x)) + 6'(se_bits(j0_mvd_y));

  always_ff @(posedge cost_clk) begin
    if (!rst_n) begin
      j1_meta <= '0;
    end else begin
      j1_meta <= j0_meta;
    end
    j1_bits  <= bits_now;
    j1_quads_n <= ~j0_quads;
  end

  // The quadrant sums of stage 1 are held inverted. The flops have only an
  // inverted output, so stage 1 loads from stage 0 without an inverter.
  assign j1_quads = ~j1_quads_n;

  // Intra modes chosen so far and the predicted mode of each block
  logic [3:0][2:0] modes;
  logic [2:0]      predicted_mode;
  logic [2:0]      mode_left;
  logic [2:0]      mode_above;
  logic            have_left_mode;
  logic            have_above_mode;

  always_comb begin
    have_left_mode  = 1'b1;
    have_above_mode = 1'b1;
    mode_left       = '0;
    mode_above      = '0;
    case (j1_meta.block)
      2'd0: begin
        have_left_mode  = cur.has_left && (left_type == TYPE_INTRA);
        mode_left       = left_mode1;
        have_above_mode = cur.has_above && (cur.above.mb_type == TYPE_INTRA);
        mode_above      = cur.above.mode2;
      end
      2'd1: begin
        mode_left       = modes[0];
        have_above_mode = cur.has_above && (cur.above.mb_type == TYPE_INTRA);
        mode_above      = cur.above.mode3;
      end
      2'd2: begin
        have_left_mode  = cur.has_left && (left_type == TYPE_INTRA);
        mode_left       = left_mode3;
        mode_above      = modes[0];
      end
      default: begin
        mode_left       = modes[2];
        mode_above      = modes[1];
      end
    endcase
    if (have_left_mode && have_above_mode) begin
      predicted_mode = (mode_left < mode_above) ? mode_left : mode_above;
    end else begin
      predicted_mode = 3'd2;
    end
  end

  // Job rate stage: vector rate, mode rate and partition sums
  logic [17:0]          quad [4];
  job_meta_t            jr_meta;
  logic [9:0]           jr_rate;
  logic [COST_BITS-1:0] jr_mode_rate;
  logic [19:0]          jr_part [9];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quad[q] = j1_quads[18*q +: 18];
    end
  end

  always_ff @(posedge cost_clk) begin
    if (!rst_n) begin
      jr_meta <= '0;
    end else begin
      jr_meta <= j1_meta;
    end
    jr_rate      <= 10'((14'(cur.lambda) * 14'(j1_bits)) >> 4);
    jr_mode_rate <= (j1_meta.dx[2:0] == predicted_mode) ? rate1 : rate4;
    jr_part[0]   <= (20'(quad[0]) + 20'(quad[1])) + (20'(quad[2]) + 20'(quad[3]));
    jr_part[1]   <= 20'(quad[0]) + 20'(quad[1]);
    jr_part[2]   <= 20'(quad[2]) + 20'(quad[3]);
    jr_part[3]   <= 20'(quad[0]) + 20'(quad[2]);
    jr_part[4]   <= 20'(quad[1]) + 20'(quad[3]);
    for (int q = 0; q < 4; q++) begin
      jr_part[5+q] <= 20'(quad[q]);
    end
  end

  // Job stage 2: costs
  job_meta_t   j2_meta;
  logic [19:0] j2_part [9];
  logic [19:0] j2_cost16;
  logic [19:0] j2_skip;
  logic [19:0] j2_intra;

  always_ff @(posedge cost_clk) begin
    if (!rst_n) begin
      j2_meta <= '0;
    end else begin
      j2_meta <= jr_meta;
    end
    for (int p = 0; p < 9; p++) begin
      j2_part[p] <= jr_part[p] + 20'(jr_rate);
    end
    j2_cost16 <= jr_part[0] + 20'(jr_rate) + rate3;
    j2_skip   <= jr_part[0] + rate1;
    j2_intra  <= jr_part[0] + jr_mode_rate;
  end

  // Job stage 3: keep the best of every part, first step and block
  logic [19:0]     part_cost [9];
  logic            part_cand [9];
  logic [4:0]      part_dx [9];
  logic [4:0]      part_dy [9];
  logic            part_set;
  logic [8:0]      part_update;
  logic [19:0]     best_cost16 [2];
  logic [1:0]      best_set;
  logic            best_update;
  logic [19:0]     best_after0;
  logic            skip_tested;
  logic [19:0]     skip_cost;
  logic            early;
  logic [19:0]     block_cost;
  logic [2:0]      block_mode;
  logic            block_set;
  logic [19:0]     block_best;
  logic [2:0]      block_best_mode;
  logic [19:0]     intra_sum;
  logic            intra_ran;
  logic            choice_q;
  logic            is_inter;
  logic            is_step1;
  logic            is_intra;
  logic            is_skip;
  logic            start_decision;

  assign is_inter = j2_meta.valid && (j2_meta.kind == JOB_INTER);
  assign is_step1 = is_inter && (j2_meta.round_kind == ROUND_STEP1);
  assign is_intra = j2_meta.valid && (j2_meta.kind == JOB_INTRA);
  assign is_skip  = j2_meta.valid && (j2_meta.kind == JOB_SKIP);

  always_comb begin
    for (int p = 0; p < 9; p++) begin
      part_update[p] = is_inter && (!part_set || (j2_part[p] < part_cost[p]));
    end
    best_update = is_step1
               && (!best_set[j2_meta.cand] || (j2_cost16 < best_cost16[j2_meta.cand]));
    best_after0 = (best_update && !j2_meta.cand) ? j2_cost16 : best_cost16[0];
    if (is_intra && (!block_set || (j2_intra < block_cost))) begin
      block_best      = j2_intra;
      block_best_mode = j2_meta.dx[2:0];
    end else begin
      block_best      = block_cost;
      block_best_mode = block_mode;
    end
  end

  always_ff @(posedge cost_clk) begin
    if (!rst_n || promote) begin
      part_set    <= 1'b0;
      best_set    <= '0;
      best_valid  <= '0;
      skip_tested <= 1'b0;
      skip_known  <= 1'b0;
      early       <= 1'b0;
      intra_known <= 1'b0;
      intra_run   <= 1'b0;
      intra_ran   <= 1'b0;
      intra_sum   <= '0;
      block_set   <= 1'b0;
      modes       <= '0;
    end else begin
      if (is_inter) begin
        part_set <= 1'b1;
      end
      if (best_update) begin
        best_set[j2_meta.cand] <= 1'b1;
      end
      if (j2_meta.valid && j2_meta.cand_end) begin
        best_valid[j2_meta.cand] <= 1'b1;
        if (!j2_meta.cand) begin
          intra_known <= 1'b1;
          intra_run   <= foreground && (best_after0 > 20'(intra_limit));
        end
      end
      if (is_skip) begin
        skip_tested <= 1'b1;
        skip_known  <= 1'b1;
        early       <= (j2_skip <= 20'(skip_limit));
      end
      if (is_intra) begin
        block_set <= 1'b1;
      end
      if (j2_meta.valid && j2_meta.block_end) begin
        intra_ran <= 1'b1;
        modes[j2_meta.block] <= block_best_mode;
        block_set <= 1'b0;
      end
      if (choice_q) begin
        intra_sum <= intra_sum + block_cost;
      end
    end
    for (int p = 0; p < 9; p++) begin
      if (part_update[p]) begin
        part_cost[p] <= j2_part[p];
        part_cand[p] <= j2_meta.cand;
        part_dx[p]   <= j2_meta.dx;
        part_dy[p]   <= j2_meta.dy;
      end
    end
    if (best_update) begin
      best_cost16[j2_meta.cand] <= j2_cost16;
      best_dx[j2_meta.cand]     <= j2_meta.dx;
      best_dy[j2_meta.cand]     <= j2_meta.dy;
    end
    if (is_skip) begin
      skip_cost <= j2_skip;
    end
    block_cost <= block_best;
    block_mode <= block_best_mode;
  end

  // Hand the chosen mode of each intra block to the reconstruction

  always_ff @(posedge cost_clk) begin
    if (!rst_n) begin
      choice_q <= 1'b0;
    end else begin
      choice_q <= j2_meta.valid && j2_meta.block_end;
    end
    if (j2_meta.valid && j2_meta.block_end) begin
      choice_block <= j2_meta.block;
      choice_mode  <= block_best_mode;
      choice_qp    <= cur.qp;
    end
  end

  assign choice_valid = choice_q && !hold;

  // Decide the macroblock in four steps
  typedef enum logic [2:0] {
    DECIDE_IDLE,
    DECIDE_PAIR,
    DECIDE_SUM,
    DECIDE_PARTITION,
    DECIDE_TYPE,
    DECIDE_PUSH
  } decide_state_t;

  decide_state_t        decide_state;
  logic [COST_BITS-1:0] pair_sum [4];
  logic [COST_BITS-1:0] partition_cost [4];
  logic [1:0]           partition;
  logic [COST_BITS-1:0] inter_cost;
  logic [COST_BITS-1:0] intra_cost;
  logic [COST_BITS-1:0] skip_final;
  logic [COST_BITS-1:0] best_cost;
  logic [1:0]           mb_type;
  logic [1:0]           pick_partition;
  logic [COST_BITS-1:0] pick_inter;

  assign start_decision = j2_meta.valid && (decide_state == DECIDE_IDLE)
                       && (j2_meta.mb_end || (is_skip && (j2_skip <= 20'(skip_limit))));

  // Lowest partition cost, the lower index on a tie. Every pair is
  // compared in parallel, and the pair winners only select results.
  always_comb begin
    logic       one_below_zero;
    logic       three_below_two;
    logic       second_wins;
    one_below_zero  = (partition_cost[1] < partition_cost[0]);
    three_below_two = (partition_cost[3] < partition_cost[2]);
    case ({three_below_two, one_below_zero})
      2'b00:   second_wins = (partition_cost[2] < partition_cost[0]);
      2'b01:   second_wins = (partition_cost[2] < partition_cost[1]);
      2'b10:   second_wins = (partition_cost[3] < partition_cost[0]);
      default: second_wins = (partition_cost[3] < partition_cost[1]);
    endcase
    pick_partition = second_wins ? {1'b1, three_below_two} : {1'b0, one_below_zero};
    pick_inter     = partition_cost[pick_partition];
  end

  always_ff @(posedge cost_clk) begin
    if (!rst_n) begin
      decide_state <= DECIDE_IDLE;
      cur_done     <= 1'b0;
    end else begin
      if (promote) begin
        cur_done <= 1'b0;
      end
      case (decide_state)
        DECIDE_IDLE: begin
          if (start_decision) begin
            decide_state <= DECIDE_PAIR;
          end
        end
        DECIDE_PAIR: begin
          decide_state <= DECIDE_SUM;
        end
        DECIDE_SUM: begin
          decide_state <= DECIDE_PARTITION;
        end
        DECIDE_PARTITION: begin
          decide_state <= DECIDE_TYPE;
        end
        DECIDE_TYPE: begin
          decide_state <= DECIDE_PUSH;
        end
        default: begin
          decide_state <= DECIDE_IDLE;
          cur_done     <= 1'b1;
        end
      endcase
    end
    if (decide_state == DECIDE_PAIR) begin
      pair_sum[0] <= part_cost[1] + part_cost[2];
      pair_sum[1] <= part_cost[3] + part_cost[4];
      pair_sum[2] <= part_cost[5] + part_cost[6];
      pair_sum[3] <= part_cost[7] + part_cost[8];
    end
    if (decide_state == DECIDE_SUM) begin
      partition_cost[0] <= part_cost[0] + rate3;
      partition_cost[1] <= pair_sum[0] + rate5;
      partition_cost[2] <= pair_sum[1] + rate5;
      partition_cost[3] <= pair_sum[2] + pair_sum[3] + rate7;
      intra_cost        <= intra_ran ? intra_sum + rate5 : COST_MAX;
      skip_final        <= skip_tested ? skip_cost : COST_MAX;
    end
    if (decide_state == DECIDE_PARTITION) begin
      partition  <= pick_partition;
      inter_cost <= early ? COST_MAX : pick_inter;
    end
    if (decide_state == DECIDE_TYPE) begin
      if (early) begin
        mb_type   <= TYPE_SKIP;
        best_cost <= skip_final;
      end else if (skip_tested && (skip_final <= inter_cost) && (!intra_ran || (skip_final <= intra_cost))) begin
        mb_type   <= TYPE_SKIP;
        best_cost <= skip_final;
      end else if (!intra_ran || (inter_cost <= intra_cost)) begin
        mb_type   <= TYPE_INTER;
        best_cost <= inter_cost;
      end else begin
        mb_type   <= TYPE_INTRA;
        best_cost <= intra_cost;
      end
    end
  end

  // Vectors, candidates and offsets of the four 8x8 blocks
  logic [3:0][3:0]    block_part;
  decision_t          record;
  logic [3:0][11:0]   block_vec_x;
  logic [3:0][11:0]   block_vec_y;
  logic [127:0]       beat0;
  logic [127:0]       beat1;
  logic [3:0][11:0]   inter_vec_x;
  logic [3:0][11:0]   inter_vec_y;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      case (partition)
        2'd0:    block_part[k] = 4'd0;
        2'd1:    block_part[k] = (k < 2) ? 4'd1 : 4'd2;
        2'd2:    block_part[k] = ((k % 2) == 0) ? 4'd3 : 4'd4;
        default: block_part[k] = 4'(5 + k);
      endcase
    end
    record = '0;
    record.mb_x    = cur.mb_x;
    record.qp      = cur.qp;
    record.bank    = cur.bank;
    record.slot    = cur.slot;
    record.mb_type = mb_type;
    for (int k = 0; k < 4; k++) begin
      logic       cand;
      logic [4:0] dx;
      logic [4:0] dy;
      cand = part_cand[block_part[k]];
      dx   = part_dx[block_part[k]];
      dy   = part_dy[block_part[k]];
      block_vec_x[k] = '0;
      block_vec_y[k] = '0;
      if (mb_type == TYPE_SKIP) begin
        record.cands[k]    = skip_cand;
        record.offset_x[k] = skip_dx;
        record.offset_y[k] = skip_dy;
        block_vec_x[k]     = pred_x;
        block_vec_y[k]     = pred_y;
      end else if (mb_type == TYPE_INTER) begin
        record.cands[k]    = cand;
        record.offset_x[k] = dx;
        record.offset_y[k] = dy;
        block_vec_x[k]     = inter_vec_x[k];
        block_vec_y[k]     = inter_vec_y[k];
      end else begin
        record.modes[k] = modes[k];
      end
      record.vectors[k] = {block_vec_y[k], block_vec_x[k]};
    end
  end

  // Add the inter vectors while the type is decided, so the push cycle
  // only selects them
  always_ff @(posedge cost_clk) begin
    if (decide_state == DECIDE_TYPE) begin
      for (int k = 0; k < 4; k++) begin
        if (part_cand[block_part[k]]) begin
          inter_vec_x[k] <= quarter(cur.cand1_x) + 12'($signed(part_dx[block_part[k]]));
          inter_vec_y[k] <= quarter(cur.cand1_y) + 12'($signed(part_dy[block_part[k]]));
        end else begin
          inter_vec_x[k] <= quarter(cur.cand0_x) + 12'($signed(part_dx[block_part[k]]));
          inter_vec_y[k] <= quarter(cur.cand0_y) + 12'($signed(part_dy[block_part[k]]));
        end
      end
    end
  end

  // Decision beats
  always_comb begin
    beat0 = '0;
    beat0[3:0]     = cur.tag;
    beat0[11:4]    = cur.mb_x;
    beat0[19:12]   = cur.mb_y;
    beat0[21:20]   = mb_type;
    beat0[23:22]   = (mb_type == TYPE_INTER) ? partition : 2'd0;
    for (int k = 0; k < 4; k++) begin
      beat0[24+3*k +: 3] = record.modes[k];
    end
    beat0[37:36]   = cur.roi;
    beat0[43:38]   = cur.qp;
    beat0[44]      = skip_tested;
    beat0[45]      = intra_ran;
    beat0[46]      = early;
    beat0[67:48]   = best_cost;
    beat0[87:68]   = skip_final;
    beat0[107:88]  = inter_cost;
    beat0[127:108] = intra_cost;
    beat1 = '0;
    for (int k = 0; k < 4; k++) begin
      beat1[24*k +: 24] = record.vectors[k];
      beat1[96+k]       = record.cands[k];
    end
  end

  assign push           = (decide_state == DECIDE_PUSH) && !hold;
  assign push_data      = {beat1, beat0};
  assign decision_valid = push;
  assign decision       = record;

  // Keep the decided macroblock as the next one's left neighbor
  always_ff @(posedge cost_clk) begin
    if (decide_state == DECIDE_PUSH) begin
      left_type  <= mb_type;
      left_mode1 <= record.modes[1];
      left_mode3 <= record.modes[3];
      left_vec_x <= block_vec_x[1];
      left_vec_y <= block_vec_y[1];
    end
  end

  // Feedback for the macroblock being costed
  assign info_id    = cur_id;
  assign info_valid = cur_valid && info_ready;
  assign decided    = cur_done;

endmodule
