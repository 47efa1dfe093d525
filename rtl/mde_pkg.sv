// Mode-decision engine package

package mde_pkg;

  // Lane count, chosen after the first synthesis. The round schedule in
  // mde_ctrl supports 4 to 7 lanes.
  localparam int LANES = 4;

  // Scan chains: core chains first, the ring chain last
  localparam int SCAN_CORE_CHAINS = 8;
  localparam int SCAN_CHAINS      = SCAN_CORE_CHAINS + 1;

  // Register ring length in bits
  localparam int RING_BITS = 64;

  // Cost width and the cost of an untested mode
  localparam int COST_BITS = 20;
  localparam logic [COST_BITS-1:0] COST_MAX = '1;

  // Lane job kinds
  localparam logic [1:0] JOB_IDLE  = 2'd0;
  localparam logic [1:0] JOB_INTER = 2'd1;
  localparam logic [1:0] JOB_INTRA = 2'd2;
  localparam logic [1:0] JOB_SKIP  = 2'd3;

  // Round kinds
  localparam logic [1:0] ROUND_STEP1 = 2'd0;
  localparam logic [1:0] ROUND_STEP2 = 2'd1;
  localparam logic [1:0] ROUND_INTRA = 2'd2;

  // Reconstruction job kinds
  localparam logic [1:0] RECON_INTRA = 2'd0;
  localparam logic [1:0] RECON_INTER = 2'd1;
  localparam logic [1:0] RECON_SKIP  = 2'd2;

  // Macroblock types in the decision
  localparam logic [1:0] TYPE_SKIP  = 2'd0;
  localparam logic [1:0] TYPE_INTER = 2'd1;
  localparam logic [1:0] TYPE_INTRA = 2'd2;

  // Lane job, with the intra mode in dx
  typedef struct packed {
    logic [1:0]        kind;
    logic signed [4:0] dx;
    logic signed [4:0] dy;
  } lane_job_t;

  // One walk step as broadcast to the lanes
  typedef struct packed {
    logic       valid;
    logic [2:0] base;
    logic       half;
    logic       strip;
    logic       up;
    logic       emit;
    logic [1:0] line;
    logic       last;
    logic [1:0] quad;
    logic       finish;
  } lane_step_t;

  // Table as laid out in the register ring
  typedef struct packed {
    logic [7:0]  width_minus_1;
    logic [11:0] intra_threshold;
    logic [11:0] skip_threshold;
    logic [7:0]  lambda3;
    logic [7:0]  lambda2;
    logic [7:0]  lambda1;
    logic [7:0]  lambda0;
  } table_t;

  localparam table_t TABLE_DEFAULT = {8'd119, 12'd0, 12'd0, 8'd8, 8'd12, 8'd16, 8'd20};

  // Neighbor store word
  typedef struct packed {
    logic [7:0]         unused;
    logic signed [11:0] vec3_y;
    logic signed [11:0] vec3_x;
    logic signed [11:0] vec2_y;
    logic signed [11:0] vec2_x;
    logic [2:0]         mode3;
    logic [2:0]         mode2;
    logic [1:0]         mb_type;
  } nbr_word_t;

  // Macroblock context, copied when the macroblock starts
  typedef struct packed {
    logic [3:0]        tag;
    logic [7:0]        mb_x;
    logic [7:0]        mb_y;
    logic [1:0]        roi;
    logic [5:0]        qp;
    logic signed [8:0] cand0_x;
    logic signed [8:0] cand0_y;
    logic signed [8:0] cand1_x;
    logic signed [8:0] cand1_y;
    logic [7:0]        lambda;
    logic [11:0]       skip_threshold;
    logic [11:0]       intra_threshold;
    logic              has_left;
    logic              has_above;
    logic              has_above_right;
    logic              has_above_left;
    nbr_word_t         above;
    nbr_word_t         above_right;
    nbr_word_t         above_left;
    logic [0:0]        bank;
    logic [1:0]        slot;
  } mb_ctx_t;

  // Round as the cost unit sees it
  typedef struct packed {
    logic [1:0]             mb_id;
    logic [1:0]             kind;
    logic                   cand;
    logic [1:0]             block;
    logic                   cand_end;
    logic                   block_end;
    logic                   mb_end;
    lane_job_t [LANES-1:0]  jobs;
  } round_t;

  // Decided macroblock, for the stores and the final reconstruction
  typedef struct packed {
    logic [7:0]              mb_x;
    logic [5:0]              qp;
    logic [0:0]              bank;
    logic [1:0]              slot;
    logic [1:0]              mb_type;
    logic [3:0][2:0]         modes;
    logic [3:0][23:0]        vectors;
    logic [3:0]              cands;
    logic [3:0][4:0]         offset_x;
    logic [3:0][4:0]         offset_y;
  } decision_t;

endpackage
