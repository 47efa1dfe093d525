// North input interfaces

module mde_in (
  input  logic         clk,
  input  logic         rst_n,
  // reference patches
  input  logic         ref_valid,
  input  logic         ref_first,
  input  logic [3:0]   ref_tag,
  input  logic [255:0] ref_data,
  output logic         ref_ready,
  // macroblocks
  input  logic         mb_valid,
  input  logic         mb_first,
  input  logic [63:0]  mb_data,
  output logic         mb_ready,
  // patch rows into the banks
  output logic         row_valid,
  output logic [0:0]   row_bank,
  output logic [5:0]   row_addr,
  output logic [191:0] row_pix,
  // macroblock beats into the original store
  output logic         beat_valid,
  output logic [6:0]   beat_addr,
  output logic [63:0]  beat_data,
  input  logic         beat_ready,
  // paired bursts
  output logic         pair_valid,
  output logic [0:0]   pair_bank,
  output logic [1:0]   pair_slot,
  input  logic         pair_take,
  // stores free again
  input  logic         bank_release,
  input  logic [0:0]   release_bank,
  input  logic         slot_release,
  input  logic [1:0]   release_slot
);

  localparam logic [1:0] STORE_FREE = 2'd0;
  localparam logic [1:0] STORE_FILL = 2'd1;
  localparam logic [1:0] STORE_FULL = 2'd2;
  localparam logic [1:0] STORE_BUSY = 2'd3;

  // Patch skid buffer. Its ready comes from a flop that the reset clears at
  // once, so no beat is taken while the logic behind it is in reset.
  logic [1:0][260:0] ref_entry;
  logic [1:0]        ref_count;
  logic              ref_push;
  logic              ref_pop;
  logic [1:0]        ref_count_next;
  logic              ref_head_first;
  logic [3:0]        ref_head_tag;
  logic [255:0]      ref_head_data;

  assign ref_push       = ref_valid && ref_ready;
  assign ref_count_next = ref_count + 2'(ref_push) - 2'(ref_pop);
  assign {ref_head_first, ref_head_tag, ref_head_data} = ref_entry[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_ready <= 1'b0;
    end else begin
      ref_ready <= (ref_count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_count <= '0;
    end else begin
      ref_count <= ref_count_next;
    end
    if (ref_pop) begin
      ref_entry[0] <= ref_entry[1];
    end
    if (ref_push) begin
      ref_entry[1'(ref_count - 2'(ref_pop))] <= {ref_first, ref_tag, ref_data};
    end
  end

  // Bank bookkeeping
  logic [1:0][1:0] bank_state;
  logic [1:0][3:0] bank_tag;
  logic [0:0]      bank_fill;
  logic [0:0]      bank_take;

  // Pack three beats of 32 pixels into four rows of 24. Beats before the
  // first beat of a burst are dropped, and a first beat restarts the burst.
  logic         ref_present;
  logic         ref_active;
  logic         ref_second;
  logic [127:0] ref_carry;
  logic         ref_open;
  logic         ref_work;
  logic         ref_drop;
  logic         ref_end;
  logic         ref_patch;
  logic [2:0]   ref_group;
  logic [1:0]   ref_phase;
  logic [1:0]   beat_phase;
  logic [5:0]   beat_row;

  // Beat position, kept as patch, group of three beats and phase
  assign ref_present = (ref_count != 2'd0);
  assign ref_open    = ref_present && ref_head_first && !ref_second;
  assign ref_work    = ref_open ? (bank_state[bank_fill] != STORE_FULL && bank_state[bank_fill] != STORE_BUSY)
                                : (ref_present && ref_active);
  assign ref_drop    = ref_present && !ref_open && !ref_active;
  assign beat_phase  = ref_open ? 2'd0 : ref_phase;
  assign beat_row    = ref_open ? 6'd0 : ((ref_patch ? 6'd24 : 6'd0) + {1'b0, ref_group, 2'b00});
  assign ref_end     = ref_work && !ref_open && ref_patch && (ref_group == 3'd5) && ref_second;

  always_comb begin
    ref_pop   = ref_drop;
    row_valid = ref_work;
    row_addr  = beat_row;
    row_pix   = ref_head_data[191:0];
    case (beat_phase)
      2'd0: begin
        ref_pop = ref_drop || ref_work;
      end
      2'd1: begin
        row_addr = beat_row + 6'd1;
        row_pix  = {ref_head_data[127:0], ref_carry[63:0]};
        ref_pop  = ref_drop || ref_work;
      end
      default: begin
        if (!ref_second) begin
          row_addr = beat_row + 6'd2;
          row_pix  = {ref_head_data[63:0], ref_carry};
        end else begin
          row_addr = beat_row + 6'd3;
          row_pix  = ref_head_data[255:64];
          ref_pop  = ref_drop || ref_work;
        end
      end
    endcase
  end

  assign row_bank = bank_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_active <= 1'b0;
      ref_second <= 1'b0;
      ref_patch  <= 1'b0;
      ref_group  <= '0;
      ref_phase  <= '0;
    end else if (ref_work) begin
      ref_active <= !ref_end;
      if (ref_open) begin
        ref_patch <= 1'b0;
        ref_group <= '0;
      end
      if (beat_phase == 2'd2 && !ref_second) begin
        ref_second <= 1'b1;
        ref_phase  <= 2'd2;
      end else if (beat_phase == 2'd2) begin
        ref_second <= 1'b0;
        ref_phase  <= 2'd0;
        if (ref_group == 3'd5) begin
          ref_group <= '0;
          ref_patch <= 1'b1;
        end else begin
          ref_group <= ref_group + 3'd1;
        end
      end else begin
        ref_phase <= beat_phase + 2'd1;
      end
    end
    if (ref_work && beat_phase == 2'd0) begin
      ref_carry <= {64'd0, ref_head_data[255:192]};
    end
    if (ref_work && beat_phase == 2'd1) begin
      ref_carry <= ref_head_data[255:128];
    end
  end

  // Macroblock skid buffer
  logic [1:0][64:0] mb_entry;
  logic [1:0]       mb_count;
  logic             mb_push;
  logic             mb_pop;
  logic [1:0]       mb_count_next;
  logic             mb_head_first;
  logic [63:0]      mb_head_data;

  assign mb_push       = mb_valid && mb_ready;
  assign mb_count_next = mb_count + 2'(mb_push) - 2'(mb_pop);
  assign {mb_head_first, mb_head_data} = mb_entry[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_ready <= 1'b0;
    end else begin
      mb_ready <= (mb_count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mb_count <= '0;
    end else begin
      mb_count <= mb_count_next;
    end
    if (mb_pop) begin
      mb_entry[0] <= mb_entry[1];
    end
    if (mb_push) begin
      mb_entry[1'(mb_count - 2'(mb_pop))] <= {mb_first, mb_data};
    end
  end

  // Slot bookkeeping
  logic [2:0][1:0] slot_state;
  logic [2:0][3:0] slot_tag;
  logic [1:0]      slot_fill;
  logic [1:0]      slot_take;
  logic            mb_present;
  logic            mb_active;
  logic [5:0]      mb_beat;
  logic            mb_open;
  logic            mb_work;
  logic            mb_drop;
  logic            mb_end;
  logic [5:0]      mb_beat_now;

  assign mb_present  = (mb_count != 2'd0);
  assign mb_open     = mb_present && mb_head_first;
  assign mb_work     = mb_open ? (slot_state[slot_fill] != STORE_FULL && slot_state[slot_fill] != STORE_BUSY)
                               : (mb_present && mb_active);
  assign mb_drop     = mb_present && !mb_open && !mb_active;
  assign mb_beat_now = mb_open ? 6'd0 : mb_beat;
  assign mb_end      = mb_work && beat_ready && (mb_beat_now == 6'd33);

  always_comb begin
    if (mb_beat_now < 6'd2) begin
      beat_addr = {2'b11, 2'b00, slot_fill, mb_beat_now[0]};
    end else begin
      beat_addr = {slot_fill, 5'(mb_beat_now - 6'd2)};
    end
  end

  assign beat_valid = mb_work;
  assign beat_data  = mb_head_data;
  assign mb_pop     = mb_drop || (mb_work && beat_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mb_active <= 1'b0;
      mb_beat   <= '0;
    end else if (mb_work && beat_ready) begin
      mb_active <= !mb_end;
      mb_beat   <= mb_beat_now + 6'd1;
    end
  end

  // Pair the oldest full bank and slot by tag, dropping whichever is behind
  logic              both_full;
  logic signed [3:0] tag_gap;
  logic              drop_bank;
  logic              drop_slot;

  assign both_full  = (bank_state[bank_take] == STORE_FULL) && (slot_state[slot_take] == STORE_FULL);
  assign tag_gap    = $signed(slot_tag[slot_take] - bank_tag[bank_take]);
  assign pair_valid = both_full && (tag_gap == 4'sd0);
  assign drop_bank  = both_full && (tag_gap > 4'sd0);
  assign drop_slot  = both_full && (tag_gap < 4'sd0);
  assign pair_bank  = bank_take;
  assign pair_slot  = slot_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_state <= '0;
      bank_fill  <= '0;
      bank_take  <= '0;
      slot_state <= '0;
      slot_fill  <= '0;
      slot_take  <= '0;
    end else begin
      // Banks
      if (ref_work && ref_open) begin
        bank_state[bank_fill] <= STORE_FILL;
        bank_tag[bank_fill]   <= ref_head_tag;
      end
      if (ref_end) begin
        bank_state[bank_fill] <= STORE_FULL;
        bank_fill             <= ~bank_fill;
      end
      if (pair_take) begin
        bank_state[bank_take] <= STORE_BUSY;
        bank_take             <= ~bank_take;
      end
      if (drop_bank) begin
        bank_state[bank_take] <= STORE_FREE;
        bank_take             <= ~bank_take;
      end
      if (bank_release) begin
        bank_state[release_bank] <= STORE_FREE;
      end
      // Slots
      if (mb_work && beat_ready && mb_open) begin
        slot_state[slot_fill] <= STORE_FILL;
        slot_tag[slot_fill]   <= mb_head_data[3:0];
      end
      if (mb_end) begin
        slot_state[slot_fill] <= STORE_FULL;
        slot_fill             <= (slot_fill == 2'd2) ? 2'd0 : slot_fill + 2'd1;
      end
      if (pair_take) begin
        slot_state[slot_take] <= STORE_BUSY;
        slot_take             <= (slot_take == 2'd2) ? 2'd0 : slot_take + 2'd1;
      end
      if (drop_slot) begin
        slot_state[slot_take] <= STORE_FREE;
        slot_take             <= (slot_take == 2'd2) ? 2'd0 : slot_take + 2'd1;
      end
      if (slot_release) begin
        slot_state[release_slot] <= STORE_FREE;
      end
    end
  end

endmodule
