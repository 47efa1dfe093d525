// Cliffrose-MDE top-level testbench

`timescale 1ns/1ps

module mde_tb;

  // Case sizes, shared with model/cases.py
  localparam int MAX_MBS        = 1024;
  localparam int MAX_PIXEL_SETS = 256;
  localparam int MAX_PATCH_SETS = 128;
  localparam int MAX_TABLES     = 16;
  localparam int PLAN_WORDS     = 48;
  localparam int PARAM_BASE     = 8;
  localparam int WINDOW_BASE    = 24;
  localparam int NONE           = 'hFFFF;

  localparam int REF_BEATS = 36;
  localparam int MB_BEATS  = 34;

  // Ring timing
  localparam real RING_HALF_NS    = 5.0;
  localparam real RING_START_NS   = 2.3;
  localparam int  HANDSHAKE_WAIT  = 40;
  localparam int  RING_IGNORED    = 2;
  localparam logic [15:0] RING_PROBE = 16'hA67F;
  localparam int  RESET_CYCLES    = 8;
  localparam int  CORE_IGNORED    = 3;
  localparam int  DRAIN_CYCLES    = 3000;

  // Input stop under a held sink
  // The streams count as stopped after 3,000 cycles without a taken beat,
  // because a burst can wait a whole foreground macroblock interval (about
  // 1,100 cycles in narrow frames) for its store.
  localparam int  HOLD_QUIET      = 3000;

  // Sink behaviour
  localparam int SINK_READY       = 0;
  localparam int SINK_HOLD        = 1;
  localparam int SINK_LONG        = 2;
  localparam int SINK_AFTER_VALID = 3;
  localparam int SINK_CUT         = 4;
  localparam int SINK_RANDOM      = 5;
  localparam int SINK_SINGLE      = 6;

  // Ports
  logic         core_clk;
  logic         core_rst_n;
  logic         ref_valid;
  logic         ref_first;
  logic [3:0]   ref_tag;
  logic [255:0] ref_data;
  logic         ref_ready;
  logic         mb_valid;
  logic         mb_first;
  logic [63:0]  mb_data;
  logic         mb_ready;
  logic         dec_valid;
  logic         dec_first;
  logic [127:0] dec_data;
  logic         dec_ready;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         cfg_in;
  logic         cfg_shift;
  logic         cfg_update;
  logic         cfg_out;
  logic         scan_en;
  logic [mde_pkg::SCAN_CHAINS-1:0] scan_in;
  logic [mde_pkg::SCAN_CHAINS-1:0] scan_out;

  mde_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ref_valid  (ref_valid),
    .ref_first  (ref_first),
    .ref_tag    (ref_tag),
    .ref_data   (ref_data),
    .ref_ready  (ref_ready),
    .mb_valid   (mb_valid),
    .mb_first   (mb_first),
    .mb_data    (mb_data),
    .mb_ready   (mb_ready),
    .dec_valid  (dec_valid),
    .dec_first  (dec_first),
    .dec_data   (dec_data),
    .dec_ready  (dec_ready),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .cfg_in     (cfg_in),
    .cfg_shift  (cfg_shift),
    .cfg_update (cfg_update),
    .cfg_out    (cfg_out),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Case data
  logic [255:0] stream       [MAX_MBS];
  logic [63:0]  pixels       [MAX_PIXEL_SETS * 32];
  logic [255:0] patches      [MAX_PATCH_SETS * REF_BEATS];
  logic [63:0]  tables       [MAX_TABLES];
  logic [127:0] expect_beats [2 * MAX_MBS];
  logic [31:0]  plan         [PLAN_WORDS];

  string test_name = "";
  int    seed      = 1;
  real   period_ns = 0.943;
  int    mb_count  = 0;
  longint cycle_limit = 0;

  // Run state
  longint cycle         = 0;
  logic   failed        = 1'b0;
  logic   checks_armed  = 1'b0;
  logic   ring_armed    = 1'b0;
  logic   junk_inputs   = 1'b0;
  int     ref_gap       = 0;
  int     mb_gap        = 0;
  int     sink_mode     = SINK_READY;
  int     sink_count    = 0;
  logic   sink_high     = 1'b1;
  int     sink_gap      = 0;
  int     sink_mark     = 0;
  int     sink_waits    = 0;
  logic [31:0] core_random = 32'h1;
  logic [31:0] ring_random = 32'h1;

  // Stream positions and limits
  int ref_mb    = 0;
  int ref_beat  = 0;
  int mb_mb     = 0;
  int mb_beat   = 0;
  int ref_limit = 0;
  int mb_limit  = 0;
  int mb_held   = -1;
  logic ref_moved = 1'b1;
  logic mb_moved  = 1'b1;
  longint last_beat_cycle = 0;

  // Patch bursts with no macroblock
  logic orphan_active = 1'b0;
  int   orphan_beat   = 0;
  logic orphan_sent [MAX_MBS];

  // Reset bookkeeping
  int   epoch        = 0;
  int   reset_number = -1;
  logic resync       = 1'b0;
  longint release_cycle   = 0;
  logic   release_open    = 1'b0;
  logic   ref_offered     = 1'b0;
  logic   mb_offered      = 1'b0;
  int     ref_first_beats = 0;
  int     mb_first_beats  = 0;
  int   ref_first_epoch [MAX_MBS];
  int   ref_last_epoch  [MAX_MBS];
  int   mb_first_epoch  [MAX_MBS];
  int   mb_last_epoch   [MAX_MBS];

  // Decision bookkeeping
  int     dec_index     = 0;
  logic   dec_half      = 1'b0;
  int     dec_total     = 0;
  logic   decided   [MAX_MBS];
  longint dec_cycle [MAX_MBS];
  longint dec_end_cycle [MAX_MBS];
  logic   hold_pending  = 1'b0;
  logic [128:0] held_beat = '0;

  // Ring models
  logic [63:0] block_ring      = '0;
  logic [63:0] downstream_ring = '0;
  int          ring_ignored    = 0;

  // Stream fields
  function automatic logic [63:0] header0(int index);
    return stream[index][63:0];
  endfunction

  function automatic logic [63:0] header1(int index);
    return stream[index][127:64];
  endfunction

  function automatic int pixel_set(int index);
    return int'(stream[index][143:128]);
  endfunction

  function automatic int patch_set(int index);
    return int'(stream[index][159:144]);
  endfunction

  function automatic int load_table_of(int index);
    return int'(stream[index][175:160]);
  endfunction

  function automatic int load_wait_of(int index);
    return int'(stream[index][191:176]);
  endfunction

  function automatic int hold_after_of(int index);
    return int'(stream[index][207:192]);
  endfunction

  function automatic int hold_delay_of(int index);
    return int'(stream[index][223:208]);
  endfunction

  function automatic int orphan_set_of(int index);
    return int'(stream[index][239:224]);
  endfunction

  function automatic logic [3:0] orphan_tag_of(int index);
    return stream[index][243:240];
  endfunction

  // A held macroblock waits a set delay after another decision's last beat
  function automatic logic hold_over(int index);
    int after;
    after = hold_after_of(index);
    return after == NONE || (decided[after] && cycle >= dec_end_cycle[after] + longint'(hold_delay_of(index)));
  endfunction

  // A patch burst with no macroblock goes first, then the macroblock burst, then its own patches
  function automatic logic orphan_due();
    return orphan_active
        || (ref_beat == 0 && ref_mb < mb_count && ref_mb < ref_limit && orphan_set_of(ref_mb) != NONE
            && !orphan_sent[ref_mb] && hold_over(ref_mb));
  endfunction

  function automatic logic patches_due();
    return ref_beat > 0 || orphan_set_of(ref_mb) == NONE || (orphan_sent[ref_mb] && mb_mb > ref_mb);
  endfunction

  function automatic logic macroblock_due();
    return mb_beat > 0 || (hold_over(mb_mb) && (orphan_set_of(mb_mb) == NONE || orphan_sent[mb_mb]));
  endfunction

  function automatic int param(int index);
    return int'(plan[PARAM_BASE + index]);
  endfunction

  // Random numbers, one generator for each clock domain
  function automatic logic [31:0] next_core_random();
    core_random = core_random ^ (core_random << 13);
    core_random = core_random ^ (core_random >> 17);
    core_random = core_random ^ (core_random << 5);
    return core_random;
  endfunction

  function automatic logic [31:0] next_ring_random();
    ring_random = ring_random ^ (ring_random << 13);
    ring_random = ring_random ^ (ring_random >> 17);
    ring_random = ring_random ^ (ring_random << 5);
    return ring_random;
  endfunction

  function automatic logic [255:0] junk256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = next_core_random();
    end
    return value;
  endfunction

  // Report a failure and stop
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (run %s, cycle %0d)", message, test_name, cycle);
    end
    $finish;
  endtask

  // Print one decision field when it differs
  task automatic show_field(input string name, input logic [127:0] expected, input logic [127:0] got,
                            input int low, input int width, input bit is_signed);
    longint expected_value;
    longint got_value;
    expected_value = longint'((expected >> low) & ((128'd1 << width) - 1));
    got_value      = longint'((got >> low) & ((128'd1 << width) - 1));
    if (is_signed && expected_value >= (longint'(1) << (width - 1))) begin
      expected_value -= longint'(1) << width;
    end
    if (is_signed && got_value >= (longint'(1) << (width - 1))) begin
      got_value -= longint'(1) << width;
    end
    if (expected_value != got_value) begin
      $display("  %-14s expected %0d, got %0d", name, expected_value, got_value);
    end
  endtask

  task automatic show_difference(input int beat, input logic [127:0] expected, input logic [127:0] got);
    if (beat == 0) begin
      show_field("tag", expected, got, 0, 4, 0);
      show_field("mb_x", expected, got, 4, 8, 0);
      show_field("mb_y", expected, got, 12, 8, 0);
      show_field("mb_type", expected, got, 20, 2, 0);
      show_field("partition", expected, got, 22, 2, 0);
      for (int k = 0; k < 4; k++) begin
        show_field($sformatf("intra_mode[%0d]", k), expected, got, 24 + 3 * k, 3, 0);
      end
      show_field("roi", expected, got, 36, 2, 0);
      show_field("qp", expected, got, 38, 6, 0);
      show_field("skip_tested", expected, got, 44, 1, 0);
      show_field("intra_tested", expected, got, 45, 1, 0);
      show_field("early_skip", expected, got, 46, 1, 0);
      show_field("reserved 47", expected, got, 47, 1, 0);
      show_field("best_cost", expected, got, 48, 20, 0);
      show_field("skip_cost", expected, got, 68, 20, 0);
      show_field("inter_cost", expected, got, 88, 20, 0);
      show_field("intra_cost", expected, got, 108, 20, 0);
    end else begin
      for (int k = 0; k < 4; k++) begin
        show_field($sformatf("mv_x[%0d]", k), expected, got, 24 * k, 12, 1);
        show_field($sformatf("mv_y[%0d]", k), expected, got, 24 * k + 12, 12, 1);
      end
      for (int k = 0; k < 4; k++) begin
        show_field($sformatf("cand[%0d]", k), expected, got, 96 + k, 1, 0);
      end
      show_field("reserved", expected, got, 100, 28, 0);
    end
  endtask

  // Clocks
  initial begin
    real high_ns;
    real low_ns;
    core_clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;
    forever begin
      #(low_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_START_NS);
    forever begin
      #(RING_HALF_NS) ring_clk = 1'b1;
      #(RING_HALF_NS) ring_clk = 1'b0;
    end
  end

  // Check, sample and account at each core clock edge
  function automatic logic complete_now(int index);
    return ref_first_epoch[index] == epoch && ref_last_epoch[index] == epoch
        && mb_first_epoch[index] == epoch && mb_last_epoch[index] == epoch;
  endfunction

  task automatic find_restart();
    int first;
    int window_first;
    int window_last;
    first = -1;
    for (int i = 0; i < mb_count && first < 0; i++) begin
      if (complete_now(i)) begin
        first = i;
      end
    end
    if (first < 0) begin
      fail($sformatf("a decision came after core reset %0d before any macroblock was sent whole",
                     reset_number));
      return;
    end
    if (reset_number >= int'(plan[2])) begin
      fail($sformatf("core reset %0d is not in the case", reset_number));
      return;
    end
    window_first = int'(plan[WINDOW_BASE + 2 * reset_number]);
    window_last  = int'(plan[WINDOW_BASE + 2 * reset_number + 1]);
    if (first < window_first || first > window_last) begin
      fail($sformatf("macroblock %0d is the first sent whole after core reset %0d, outside the case's window %0d to %0d",
                     first, reset_number, window_first, window_last));
      return;
    end
    if (reset_number > 0) begin
      $display("[%0d] first macroblock sent whole after core reset %0d is %0d", cycle, reset_number, first);
    end
    dec_index = first;
    resync = 1'b0;
  endtask

  task automatic report_mismatch(input int beat, input logic [127:0] expected);
    logic [127:0] first_beat;
    first_beat = expect_beats[2 * dec_index];
    $display("[%0d] decision of macroblock %0d (tag %0d, mb (%0d, %0d)), beat %0d:", cycle, dec_index,
             first_beat[3:0], first_beat[11:4], first_beat[19:12], beat);
    $display("  expected %032x", expected);
    $display("  got      %032x", dec_data);
    show_difference(beat, expected, dec_data);
    fail($sformatf("decision of macroblock %0d beat %0d differs from the model", dec_index, beat));
  endtask

  task automatic take_decision_beat();
    logic [127:0] expected;
    if (dec_first) begin
      if (dec_half) begin
        fail($sformatf("dec_first on the second beat of the decision of macroblock %0d", dec_index));
        return;
      end
      if (resync) begin
        find_restart();
        if (failed) begin
          return;
        end
      end
      if (dec_index >= mb_count) begin
        fail($sformatf("extra decision after the last macroblock (tag %0d, mb (%0d, %0d))",
                       dec_data[3:0], dec_data[11:4], dec_data[19:12]));
        return;
      end
      if (!complete_now(dec_index)) begin
        fail($sformatf("decision for macroblock %0d, which was not sent whole since the last core reset",
                       dec_index));
        return;
      end
      expected = expect_beats[2 * dec_index];
      if (dec_data !== expected) begin
        report_mismatch(0, expected);
        return;
      end
      dec_cycle[dec_index] = cycle;
      dec_half = 1'b1;
    end else begin
      if (!dec_half) begin
        fail("decision beat without dec_first where a first beat was due");
        return;
      end
      expected = expect_beats[2 * dec_index + 1];
      if (dec_data !== expected) begin
        report_mismatch(1, expected);
        return;
      end
      decided[dec_index] = 1'b1;
      dec_end_cycle[dec_index] = cycle;
      dec_total++;
      if (mb_count <= 96 || dec_index % 64 == 0 || dec_index == mb_count - 1) begin
        $display("[%0d] decision %0d matches (tag %0d, mb (%0d, %0d), type %0d)", cycle, dec_index,
                 expect_beats[2 * dec_index][3:0], expect_beats[2 * dec_index][11:4],
                 expect_beats[2 * dec_index][19:12], expect_beats[2 * dec_index][21:20]);
      end
      dec_index++;
      dec_half = 1'b0;
    end
  endtask

  always @(posedge core_clk) begin
    string taken;
    cycle++;
    if (cycle_limit > 0 && cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles, next decision %0d of %0d, patch burst %0d beat %0d, macroblock burst %0d beat %0d",
                     cycle, dec_index, mb_count, ref_mb, ref_beat, mb_mb, mb_beat));
    end

    if (checks_armed) begin
      // Check the quiet outputs
      if (!core_rst_n && (ref_ready || mb_ready || dec_valid)) begin
        fail($sformatf("core reset asserted with ref_ready %0d, mb_ready %0d, dec_valid %0d",
                       ref_ready, mb_ready, dec_valid));
      end

      // Check the first edges after a core reset
      // The synchronizer and the ready flops take three edges, so a beat
      // offered from the first cycle after the release is taken at the fourth.
      if (release_open && core_rst_n) begin
        if (cycle - release_cycle <= CORE_IGNORED) begin
          if (ref_ready || mb_ready) begin
            fail($sformatf("ref_ready %0d, mb_ready %0d at edge %0d after core reset %0d was released",
                           ref_ready, mb_ready, cycle - release_cycle, reset_number));
          end
          if (cycle - release_cycle == 1) begin
            ref_offered = ref_valid;
            mb_offered  = mb_valid;
          end
        end else begin
          if (!ref_ready || !mb_ready) begin
            fail($sformatf("ref_ready %0d, mb_ready %0d at edge %0d after core reset %0d was released, both should be 1",
                           ref_ready, mb_ready, cycle - release_cycle, reset_number));
          end
          if (ref_offered && ref_valid) begin
            ref_first_beats++;
          end
          if (mb_offered && mb_valid) begin
            mb_first_beats++;
          end
          taken = "";
          if (ref_offered) begin
            taken = {taken, ", patch beat offered from edge 1 taken"};
          end
          if (mb_offered) begin
            taken = {taken, ", macroblock beat offered from edge 1 taken"};
          end
          $display("[%0d] core reset %0d: both readies 1 at edge %0d after the release%s", cycle, reset_number,
                   cycle - release_cycle, taken);
          release_open = 1'b0;
        end
      end

      // Check that a waiting decision beat holds
      if (hold_pending && core_rst_n) begin
        if (!dec_valid) begin
          fail("dec_valid fell before dec_ready took the beat");
        end
        if ({dec_first, dec_data} !== held_beat) begin
          fail("dec_data or dec_first changed while dec_valid waited for dec_ready");
        end
      end

      // Account the transfers
      if (ref_valid && ref_ready && orphan_active) begin
        if (orphan_beat == REF_BEATS - 1) begin
          orphan_sent[ref_mb] = 1'b1;
          orphan_active = 1'b0;
          orphan_beat = 0;
          $display("[%0d] patch burst with tag %0d and no macroblock sent in front of macroblock %0d",
                   cycle, orphan_tag_of(ref_mb), ref_mb);
        end else begin
          orphan_beat++;
        end
        ref_moved = 1'b1;
      end else if (ref_valid && ref_ready) begin
        if (ref_beat == 0) begin
          ref_first_epoch[ref_mb] = epoch;
        end
        if (ref_beat == REF_BEATS - 1) begin
          ref_last_epoch[ref_mb] = epoch;
          ref_mb++;
          ref_beat = 0;
        end else begin
          ref_beat++;
        end
        ref_moved = 1'b1;
      end
      if (mb_valid && mb_ready) begin
        if (mb_beat == 0) begin
          mb_first_epoch[mb_mb] = epoch;
        end
        if (mb_beat == MB_BEATS - 1) begin
          mb_last_epoch[mb_mb] = epoch;
          mb_mb++;
          mb_beat = 0;
        end else begin
          mb_beat++;
        end
        mb_moved = 1'b1;
      end
      if ((ref_valid && ref_ready) || (mb_valid && mb_ready)) begin
        last_beat_cycle = cycle;
      end
      if (dec_valid && dec_ready) begin
        take_decision_beat();
      end
      hold_pending = dec_valid && !dec_ready && core_rst_n;
      if (hold_pending) begin
        sink_waits++;
      end
      held_beat = {dec_first, dec_data};
    end
  end

  // Drive the patch stream away from the clock edge
  always @(negedge core_clk) begin
    if (ref_valid && !ref_moved) begin
      ref_valid <= 1'b1;
    end else if (checks_armed && orphan_due() && (ref_gap == 0 || next_core_random() % 100 >= ref_gap)) begin
      ref_valid <= 1'b1;
      ref_first <= orphan_beat == 0;
      ref_tag   <= orphan_beat == 0 ? orphan_tag_of(ref_mb) : (junk_inputs ? 4'(next_core_random()) : 4'd0);
      ref_data  <= patches[orphan_set_of(ref_mb) * REF_BEATS + orphan_beat];
      orphan_active = 1'b1;
      ref_moved = 1'b0;
    end else if (checks_armed && ref_mb < mb_count && (ref_beat > 0 || ref_mb < ref_limit) && patches_due()
                 && (ref_gap == 0 || next_core_random() % 100 >= ref_gap)) begin
      ref_valid <= 1'b1;
      ref_first <= ref_beat == 0;
      ref_tag   <= ref_beat == 0 ? stream[ref_mb][3:0] : (junk_inputs ? 4'(next_core_random()) : 4'd0);
      ref_data  <= patches[patch_set(ref_mb) * REF_BEATS + ref_beat];
      ref_moved = 1'b0;
    end else begin
      ref_valid <= 1'b0;
      ref_first <= junk_inputs ? 1'(next_core_random()) : 1'b0;
      ref_tag   <= junk_inputs ? 4'(next_core_random()) : 4'd0;
      ref_data  <= junk_inputs ? junk256() : '0;
    end
  end

  // Drive the macroblock stream, with junk in the reserved header bits when asked
  always @(negedge core_clk) begin
    logic [63:0] data;
    logic [63:0] noise;
    noise = {next_core_random(), next_core_random()};
    if (mb_valid && !mb_moved) begin
      mb_valid <= 1'b1;
    end else if (checks_armed && mb_mb < mb_count && (mb_beat > 0 || mb_mb < mb_limit)
                 && !(mb_mb == mb_held && mb_beat == MB_BEATS - 1) && macroblock_due()
                 && (mb_gap == 0 || next_core_random() % 100 >= mb_gap)) begin
      if (mb_beat == 0) begin
        data = header0(mb_mb);
        if (junk_inputs) begin
          data[63:29] = noise[34:0];
        end
      end else if (mb_beat == 1) begin
        data = header1(mb_mb);
        if (junk_inputs) begin
          data[63:36] = noise[27:0];
        end
      end else begin
        data = pixels[pixel_set(mb_mb) * 32 + mb_beat - 2];
      end
      mb_valid <= 1'b1;
      mb_first <= mb_beat == 0;
      mb_data  <= data;
      mb_moved = 1'b0;
    end else begin
      mb_valid <= 1'b0;
      mb_first <= junk_inputs ? noise[63] : 1'b0;
      mb_data  <= junk_inputs ? noise : '0;
    end
  end

  // Drive dec_ready
  always @(negedge core_clk) begin
    if (!checks_armed) begin
      dec_ready <= 1'b0;
    end else begin
      case (sink_mode)
        SINK_HOLD: begin
          dec_ready <= 1'b0;
        end
        SINK_LONG: begin
          if (sink_count == 0) begin
            sink_high = !sink_high;
            sink_count = sink_high ? 20 + int'(next_core_random() % 300) : 400 + int'(next_core_random() % 2600);
          end
          sink_count--;
          dec_ready <= sink_high;
        end
        SINK_AFTER_VALID: begin
          if (dec_ready) begin
            dec_ready <= 1'b0;
          end else if (dec_valid && sink_count == 0) begin
            dec_ready <= 1'b1;
            sink_count = int'(next_core_random() % 4);
          end else begin
            if (dec_valid) begin
              sink_count--;
            end
            dec_ready <= 1'b0;
          end
        end
        SINK_CUT: begin
          dec_ready <= !dec_half;
        end
        SINK_RANDOM: begin
          dec_ready <= next_core_random() % 100 < 70;
        end
        SINK_SINGLE: begin
          if (sink_count > 0) begin
            sink_count--;
            sink_mark = dec_index;
            dec_ready <= 1'b0;
          end else if (dec_index != sink_mark) begin
            sink_count = sink_gap;
            dec_ready <= 1'b0;
          end else begin
            dec_ready <= 1'b1;
          end
        end
        default: begin
          dec_ready <= 1'b1;
        end
      endcase
    end
  end

  // Model the block's ring and a second ring chained behind it
  // The reset synchronizer holds the ring in reset for two more edges after
  // ring_rst_n rises, so those edges leave the cleared ring as it is.
  always @(posedge ring_clk) begin
    if (ring_armed && ring_rst_n && cfg_out !== block_ring[0]) begin
      fail($sformatf("cfg_out is %0d, the ring's bit 0 should be %0d", cfg_out, block_ring[0]));
    end
    if (cfg_shift) begin
      downstream_ring = {cfg_out, downstream_ring[63:1]};
    end
    if (!ring_rst_n) begin
      block_ring = '0;
      ring_ignored = RING_IGNORED;
    end else if (ring_ignored > 0) begin
      ring_ignored--;
    end else if (cfg_shift) begin
      block_ring = {cfg_in, block_ring[63:1]};
    end
  end

  // Ring driving, one ring cycle at a time
  task automatic ring_cycle(input logic shift, input logic data, input logic update);
    @(negedge ring_clk);
    cfg_shift  = shift;
    cfg_in     = data;
    cfg_update = update;
  endtask

  task automatic ring_idle();
    ring_cycle(1'b0, 1'(next_ring_random()), 1'b0);
  endtask

  task automatic shift_bits(input logic [63:0] value, input int first, input int last, input int pause_percent,
                            input bit stop = 1'b1);
    for (int i = first; i < last; i++) begin
      while (pause_percent > 0 && next_ring_random() % 100 < pause_percent) begin
        ring_idle();
      end
      ring_cycle(1'b1, value[i], 1'b0);
    end
    if (stop) begin
      ring_idle();
    end
  endtask

  task automatic pulse_update();
    ring_cycle(1'b0, 1'(next_ring_random()), 1'b1);
    ring_idle();
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Reset the ring and shift the probe from the first ring_clk edge after the release
  task automatic ring_reset_pulse();
    $display("[%0d] ring reset", cycle);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) begin
      ring_cycle(1'b1, 1'(next_ring_random()), 1'b0);
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    cfg_shift  = 1'b1;
    cfg_in     = RING_PROBE[0];
    cfg_update = 1'b0;
    for (int i = 1; i < 16; i++) begin
      ring_cycle(1'b1, RING_PROBE[i], 1'b0);
    end
    ring_idle();
    $display("[%0d] ring reset released, probe %04x shifted from the first edge", cycle, RING_PROBE);
  endtask

  // Check the ring as read out by the last 64 shifts. The first two edges
  // after the release take no probe bit and the third takes bit 2. The probe's
  // low bits are ones, so one edge more or less changes the readout.
  task automatic check_probe_readback();
    logic [63:0] expected;
    expected = {RING_PROBE[15:RING_IGNORED], (48 + RING_IGNORED)'(0)};
    if (downstream_ring !== expected) begin
      fail($sformatf("read back %016x after the ring reset and probe, expected %016x (the first %0d edges after the release ignore cfg_shift)",
                     downstream_ring, expected, RING_IGNORED));
    end
    $display("[%0d] ring after the reset and probe read back as %016x", cycle, downstream_ring);
  endtask

  task automatic load_table(input int table_index, input int wait_index);
    shift_bits(tables[table_index], 0, 64, 0);
    if (wait_index != NONE) begin
      wait_decided(wait_index);
    end
    $display("[%0d] table %0d loaded: %016x", cycle, table_index, tables[table_index]);
    pulse_update();
    wait_ring(HANDSHAKE_WAIT);
  endtask

  // Core reset, with the bookkeeping that finds where decisions restart
  task automatic core_reset_begin();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    epoch++;
    reset_number++;
    resync = 1'b1;
    dec_half = 1'b0;
    hold_pending = 1'b0;
    $display("[%0d] core reset %0d asserted (patch burst %0d beat %0d, macroblock burst %0d beat %0d, next decision %0d)",
             cycle, reset_number, ref_mb, ref_beat, mb_mb, mb_beat, dec_index);
  endtask

  task automatic core_reset_end();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    release_cycle = cycle;
    release_open = 1'b1;
    $display("[%0d] core reset %0d released", cycle, reset_number);
  endtask

  task automatic core_reset_pulse();
    core_reset_begin();
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_reset_end();
  endtask

  // Waits
  task automatic wait_decided(input int index);
    while (!decided[index]) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_sent(input int index);
    while (ref_mb < index || mb_mb < index) begin
      @(posedge core_clk);
    end
  endtask

  // Release the patch stream up to a macroblock, loading each frame's table on the way
  task automatic play(input int last);
    for (int i = ref_limit; i < last; i++) begin
      if (load_table_of(i) != NONE) begin
        ref_limit = i;
        load_table(load_table_of(i), load_wait_of(i));
      end
    end
    ref_limit = last;
  endtask

  task automatic start_up();
    $display("[%0d] run %s: %0d macroblocks, %0d core resets planned", cycle, test_name, mb_count,
             int'(plan[2]) - 1);
    repeat (3) @(negedge core_clk);
    core_reset_begin();
    fork
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_armed = 1'b1;
      end
    join_none

    // Arm the checks once the reset has acted on the random start state
    repeat (4) @(negedge core_clk);
    checks_armed = 1'b1;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_reset_end();
    wait_ring(8);
  endtask

  // Drain, then check that nothing more comes out
  task automatic finish_run();
    longint fg_cycles;
    longint bg_cycles;
    mb_limit = mb_count;
    play(mb_count);
    while (resync || dec_index < mb_count) begin
      @(posedge core_clk);
    end
    sink_mode = SINK_READY;
    repeat (DRAIN_CYCLES) @(posedge core_clk);
    if (ref_mb != mb_count || mb_mb != mb_count) begin
      fail($sformatf("streams not all taken: %0d patch bursts, %0d macroblock bursts of %0d",
                     ref_mb, mb_mb, mb_count));
    end
    for (int i = 0; i < mb_count; i++) begin
      if (orphan_set_of(i) != NONE && !orphan_sent[i]) begin
        fail($sformatf("the patch burst with no macroblock in front of macroblock %0d was not sent", i));
      end
    end
    if (reset_number + 1 != int'(plan[2])) begin
      fail($sformatf("%0d core resets applied, the case has %0d", reset_number + 1, int'(plan[2])));
    end
    if (reset_number > 0 && (ref_first_beats == 0 || mb_first_beats == 0)) begin
      fail($sformatf("of %0d core resets, %0d had a patch beat and %0d a macroblock beat offered in the first cycle after the release",
                     reset_number + 1, ref_first_beats, mb_first_beats));
    end

    if (test_name == "workload") begin
      fg_cycles = segment_interval(param(0), param(1));
      bg_cycles = segment_interval(param(2), param(3));
      $display("FIGURE fg_mb_cycles %0d", fg_cycles);
      $display("FIGURE bg_mb_cycles %0d", bg_cycles);
      $display("FIGURE lanes %0d", mde_pkg::LANES);
      check_intervals(fg_cycles, bg_cycles);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("[%0d] %0d decisions matched the model, nothing more came out in %0d cycles",
             cycle, dec_total, DRAIN_CYCLES);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Largest interval between decisions inside a segment, after its first two
  function automatic longint segment_interval(input int first, input int last);
    longint largest;
    largest = 0;
    for (int i = first + 2; i <= last; i++) begin
      if (dec_cycle[i] - dec_cycle[i - 1] > largest) begin
        largest = dec_cycle[i] - dec_cycle[i - 1];
      end
    end
    $display("[%0d] macroblocks %0d to %0d: largest interval %0d cycles, mean %0d", cycle, first, last,
             largest, (dec_cycle[last] - dec_cycle[first + 1]) / (last - first - 1));
    return largest;
  endfunction

  // Hold the workload to the intervals of its lane count. A round that
  // refills a window it could have reused shows only here, as 5 more cycles.
  task automatic check_intervals(input longint fg_cycles, input longint bg_cycles);
    int fg_most;
    int bg_most;
    fg_most = 0;
    bg_most = 0;
    if (mde_pkg::LANES == 4) begin
      fg_most = param(4);
      bg_most = param(5);
    end else if (mde_pkg::LANES == 5) begin
      fg_most = param(6);
      bg_most = param(7);
    end
    if (fg_most == 0 || bg_most == 0) begin
      $display("[%0d] the case gives no intervals for %0d lanes, none checked", cycle, mde_pkg::LANES);
    end else if (sink_waits > 0) begin
      $display("[%0d] the sink held decisions back for %0d cycles, intervals not checked", cycle, sink_waits);
    end else if (fg_cycles > longint'(fg_most) || bg_cycles > longint'(bg_most)) begin
      fail($sformatf("intervals of %0d foreground and %0d background cycles, at most %0d and %0d at %0d lanes",
                     fg_cycles, bg_cycles, fg_most, bg_most, mde_pkg::LANES));
    end else begin
      $display("[%0d] intervals within %0d foreground and %0d background cycles at %0d lanes", cycle,
               fg_most, bg_most, mde_pkg::LANES);
    end
  endtask

  // Runs
  task automatic run_core_reset();
    start_up();

    // Cut a patch burst while the next macroblock's patches wait for its beats
    mb_limit = param(0);
    play(param(1));
    while (ref_mb * REF_BEATS + ref_beat <= param(2)) begin
      @(posedge core_clk);
    end
    core_reset_begin();
    repeat (RESET_CYCLES / 2) @(negedge core_clk);
    mb_limit = mb_count;
    repeat (RESET_CYCLES / 2) @(negedge core_clk);
    core_reset_end();

    // Cut a macroblock burst
    play(param(5));
    while (mb_mb * MB_BEATS + mb_beat <= param(3)) begin
      @(posedge core_clk);
    end
    core_reset_pulse();

    // Cut a decision between its beats while dec_ready is low
    play(param(4));
    mb_limit = param(4);
    wait_sent(param(4));
    sink_mode = SINK_CUT;
    while (!dec_half) begin
      @(posedge core_clk);
    end
    repeat (3) @(negedge core_clk);
    core_reset_begin();
    repeat (RESET_CYCLES / 2) @(negedge core_clk);
    sink_mode = SINK_READY;
    mb_limit = mb_count;
    repeat (RESET_CYCLES / 2) @(negedge core_clk);
    core_reset_end();

    // Hold the patches of 40 back while the macroblock bursts run ahead into the free slots
    play(param(6));
    wait_decided(param(6) - 1);
    while (mb_mb < param(6) + 2) begin
      @(posedge core_clk);
    end
    repeat (200) @(posedge core_clk);
    $display("[%0d] macroblock stream %0d whole bursts ahead of the patch stream (macroblock beat %0d)",
             cycle, mb_mb - ref_mb, mb_beat);
    if (mb_mb - ref_mb < 2 || ref_beat != 0) begin
      fail("the macroblock stream is not two or more whole bursts ahead before the fourth reset");
    end

    // After the reset the pairing must discard every patch burst behind the first whole macroblock
    core_reset_pulse();
    finish_run();
  endtask

  task automatic run_ring_reset();
    start_up();
    play(param(2));

    // Reset the ring while it shifts, then load the next frame's table
    shift_bits(tables[param(0)], 0, 30, 0, 1'b0);
    ring_reset_pulse();
    shift_bits(tables[param(0)], 0, 64, 0);
    check_probe_readback();
    wait_decided(0);
    $display("[%0d] table %0d loaded after the ring reset", cycle, param(0));
    pulse_update();
    wait_ring(HANDSHAKE_WAIT);
    play(param(3));

    // Reset the ring in the middle of a handshake. The reset falls 1.5 ring
    // cycles after the update edge, when the core has taken the request but
    // the acknowledge is not yet back, so the new table must still arrive.
    shift_bits(tables[param(1)], 0, 64, 0);
    wait_decided(param(2));
    $display("[%0d] table %0d update, ring reset during its handshake", cycle, param(1));
    pulse_update();
    wait_ring(1);
    ring_reset_pulse();
    wait_ring(HANDSHAKE_WAIT);
    play(param(5));

    // Load once more, so the handshake is seen to recover
    wait_decided(param(3));
    shift_bits(tables[param(4)], 0, 64, 0);
    check_probe_readback();
    pulse_update();
    wait_ring(HANDSHAKE_WAIT);
    $display("[%0d] table %0d loaded after the second ring reset", cycle, param(4));
    finish_run();
  endtask

  task automatic run_backpressure();
    start_up();
    junk_inputs = 1'b1;

    // Hold dec_ready low with the first frame offered at full rate
    // The second frame stays back because its table load waits for
    // decision 0, which the held sink never takes.
    sink_mode = SINK_HOLD;
    mb_limit = param(0);
    play(param(0));
    $display("[%0d] dec_ready held low, macroblocks 0 to %0d offered at full rate", cycle, param(0) - 1);

    // Wait for both streams to stop
    while (cycle - last_beat_cycle < HOLD_QUIET) begin
      if (mb_mb == mb_limit) begin
        fail($sformatf("all %0d macroblock bursts and %0d patch bursts taken while dec_ready was held low, so decisions went into a full output FIFO",
                       mb_limit, ref_mb));
      end
      @(posedge core_clk);
    end
    $display("[%0d] block stopped with dec_ready low after %0d macroblock and %0d patch bursts, dec_valid %0d",
             cycle, mb_mb, ref_mb, dec_valid);
    if (!dec_valid) begin
      fail("dec_valid is 0 while decided macroblocks wait for dec_ready");
    end

    // Release the sink, with gaps in both streams
    // The long sink toggles sink_high before its first stretch, so clearing it
    // here starts that sink with dec_ready high.
    ref_gap = 20;
    mb_gap = 20;
    mb_limit = mb_count;
    sink_high = 1'b0;
    sink_mode = SINK_LONG;
    $display("[%0d] sink released, now long stretches of dec_ready high and low", cycle);
    play(param(0));
    wait_decided(param(0) - 1);
    $display("[%0d] sink now waits for dec_valid before dec_ready", cycle);
    sink_mode = SINK_AFTER_VALID;
    sink_count = 0;
    play(mb_count);
    finish_run();
  endtask

  task automatic run_tables();
    start_up();

    // Change the table at every frame
    mb_limit = param(4);
    play(param(2));

    // Update on two adjacent ring edges, the first while shifting the last bit in
    shift_bits(tables[param(0)], 0, 64, 0);
    wait_decided(param(2) - 8);
    $display("[%0d] back-to-back updates, table %0d then table %0d", cycle, param(0), param(1));
    ring_cycle(1'b1, tables[param(1)][63], 1'b1);
    ring_cycle(1'b0, 1'b0, 1'b1);
    ring_idle();
    wait_ring(2 * HANDSHAKE_WAIT);
    play(param(4));

    // Reset the core just after a load
    wait_decided(param(4) - 1);
    load_table(param(3), NONE);
    core_reset_pulse();
    mb_limit = param(8);
    play(param(8));

    // Hold the core in reset across two updates and a third shift
    wait_decided(param(8) - 1);
    core_reset_begin();
    $display("[%0d] tables %0d and %0d updated while the core is in reset", cycle, param(5), param(6));
    shift_bits(tables[param(5)], 0, 64, 0);
    pulse_update();
    shift_bits(tables[param(6)], 0, 64, 0);
    pulse_update();
    shift_bits(tables[param(7)], 0, 20, 0);
    core_reset_end();
    shift_bits(tables[param(7)], 20, 64, 0);
    wait_ring(HANDSHAKE_WAIT);
    finish_run();
  endtask

  task automatic run_chain();
    start_up();
    junk_inputs = 1'b1;

    // Shift two tables through the block into the ring behind it
    shift_bits(tables[param(0)], 0, 64, 30);
    shift_bits(tables[param(1)], 0, 64, 30);
    if (downstream_ring !== tables[param(0)]) begin
      fail($sformatf("the chained ring holds %016x, the first 64 bits sent were %016x",
                     downstream_ring, tables[param(0)]));
    end
    $display("[%0d] chained ring holds the first table, block updates to table %0d", cycle, param(1));
    pulse_update();
    wait_ring(HANDSHAKE_WAIT);
    play(param(3));

    // Read the block's ring back while the next table goes in
    shift_bits(tables[param(2)], 0, 64, 30);
    if (downstream_ring !== tables[param(1)]) begin
      fail($sformatf("read back %016x from the block's ring, %016x was shifted in",
                     downstream_ring, tables[param(1)]));
    end
    $display("[%0d] block's ring read back, update to table %0d", cycle, param(2));
    wait_decided(0);
    pulse_update();
    wait_ring(HANDSHAKE_WAIT);
    finish_run();
  endtask

  task automatic run_mixed();
    start_up();
    junk_inputs = 1'b1;
    sink_mode = SINK_RANDOM;

    // Starve the patches first and the macroblock beats later
    ref_gap = 85;
    mb_gap = 10;
    play(param(0));
    wait_sent(param(0));
    ref_gap = 10;
    mb_gap = 85;
    play(mb_count);
    finish_run();
  endtask

  task automatic run_stalls();
    int delay;
    int sweep;
    int taken;
    start_up();

    // Fill the FIFO, then take one decision at a time, so that every
    // macroblock start raises the output stall
    sink_mode = SINK_SINGLE;
    sink_gap = param(1);
    sink_count = 2 * param(1);
    mb_held = param(0);
    play(mb_count);

    // Release each last macroblock beat a set delay after the sink takes a
    // decision. Every third macroblock gets a swept delay, so that its start,
    // and the stall with it, moves across the last round of the macroblock in
    // flight. The two macroblocks between get a long delay, so that the
    // decision ahead is pushed before their stall and the next patches are in
    // before the swept release. Each swept delay is used on both banks.
    taken = dec_index;
    for (int index = param(0); index < mb_count; index++) begin
      while (dec_index == taken) begin
        @(posedge core_clk);
      end
      if ((index - param(0)) % 3 == 1) begin
        sweep = (index - param(0)) / 3;
        delay = param(3) + (sweep / 2) % param(2);
      end else begin
        delay = param(4);
      end
      repeat (delay) @(negedge core_clk);
      while (ref_mb <= index) begin
        @(negedge core_clk);
      end
      $display("[%0d] last beat of macroblock %0d sent %0d cycles after decision %0d was taken",
               cycle, index, delay, dec_index - 1);
      mb_held = index + 1;
      taken = dec_index;
    end
    finish_run();
  endtask

  task automatic run_stream();
    start_up();
    play(mb_count);
    finish_run();
  endtask

  // Load the case and run it
  initial begin
    string folder;

    // Set every input and every bench array before time moves
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ref_valid  = 1'b0;
    ref_first  = 1'b0;
    ref_tag    = '0;
    ref_data   = '0;
    mb_valid   = 1'b0;
    mb_first   = 1'b0;
    mb_data    = '0;
    dec_ready  = 1'b0;
    cfg_in     = 1'b0;
    cfg_shift  = 1'b0;
    cfg_update = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    for (int i = 0; i < MAX_MBS; i++) begin
      ref_first_epoch[i] = -1;
      ref_last_epoch[i]  = -1;
      mb_first_epoch[i]  = -1;
      mb_last_epoch[i]   = -1;
      decided[i]         = 1'b0;
      dec_cycle[i]       = 0;
      dec_end_cycle[i]   = 0;
      orphan_sent[i]     = 1'b0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    core_random = 32'h9E3779B9 ^ seed;
    ring_random = 32'h85EBCA6B ^ seed;
    folder = {"tests/cases/", test_name};
    $display("[0] reading %s", folder);
    $readmemh({folder, "/plan.hex"}, plan);
    $readmemh({folder, "/stream.hex"}, stream);
    $readmemh({folder, "/pixels.hex"}, pixels);
    $readmemh({folder, "/patches.hex"}, patches);
    $readmemh({folder, "/tables.hex"}, tables);
    $readmemh({folder, "/expect.hex"}, expect_beats);
    mb_count = int'(plan[0]);
    cycle_limit = longint'(plan[1]);
    if (mb_count <= 0 || mb_count > MAX_MBS) begin
      fail($sformatf("no case in %s", folder));
    end
    mb_limit = mb_count;

    case (test_name)
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "backpressure": run_backpressure();
      "tables": run_tables();
      "chain": run_chain();
      "mixed": run_mixed();
      "stalls": run_stalls();
      "workload", "picture_edges", "skip_edges", "back_to_back", "clipping": run_stream();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
