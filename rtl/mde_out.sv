// Decision output FIFO

module mde_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [255:0] push_data,
  output logic [2:0]   free,
  output logic         dec_valid,
  output logic         dec_first,
  output logic [127:0] dec_data,
  input  logic         dec_ready
);

  logic [3:0][3:0][63:0] slot;
  logic [1:0]   write_slot;
  logic [1:0]   read_slot;
  logic         read_beat;
  logic [3:0]   beats;
  logic         load;
  logic         pop;
  logic         retire;
  logic         push_q;
  logic [255:0] push_data_q;
  logic [127:0] dec_data_n;

  logic [3:0][3:0] slot_write;

  // Register the push at the FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q <= 1'b0;
    end else begin
      push_q <= push;
    end
  end

  // Decode the slot write a cycle early. Every quarter of a slot has its
  // own enable flop and clock gate, kept apart from its equal copies
  // through synthesis, so that each gate stays beside its 64 flops.
  for (genvar s = 0; s < 4; s++) begin : g_write
    for (genvar q = 0; q < 4; q++) begin : g_copy
      logic write_q;

      (* keep *)
      always_ff @(posedge clk) begin
        write_q <= push && (write_slot == 2'(s));
      end

      assign slot_write[s][q] = write_q;
    end
  end

  always_ff @(posedge clk) begin
    push_data_q <= push_data;
  end

  // Decision slots
  // A slot quarter loads through its own clock gate rather than a hold
  // multiplexer on each flop, which the platform's flops lack.
  for (genvar s = 0; s < 4; s++) begin : g_slot
    for (genvar q = 0; q < 4; q++) begin : g_quarter
      logic quarter_clk;

      mde_clock_gate u_quarter_gate (
        .clk         (clk),
        .enable      (slot_write[s][q]),
        .test_enable (scan_en),
        .gated_clk   (quarter_clk)
      );

      always_ff @(posedge quarter_clk) begin
        slot[s][q] <= push_data_q[64*q +: 64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
    end else if (push) begin
      write_slot <= write_slot + 2'd1;
    end
  end

  // Read side
  // The output register loads whenever it is empty or its beat is taken,
  // so dec_ready acts in the cycle in which it is presented.
  assign load = !dec_valid || dec_ready;
  assign pop = load && (beats != 4'd0);
  assign retire = pop && read_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 2'd0;
      read_beat <= 1'b0;
    end else if (pop) begin
      read_slot <= read_slot + {1'b0, read_beat};
      read_beat <= !read_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats <= 4'd0;
    end else begin
      beats <= beats + {2'b00, push_q, 1'b0} - {3'b000, pop};
    end
  end

  // Free decisions. A push counts at once, a cycle before its slot is
  // written, so the sequencer's count of decisions in flight stays exact.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= 3'd4;
    end else begin
      free <= free - {2'b00, push} + {2'b00, retire};
    end
  end

  // Copy the read position for each 32-bit group of the output register,
  // where it selects among the eight slot quarters
  for (genvar g = 0; g < 4; g++) begin : g_read
    logic [1:0] slot_q;
    logic       beat_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_q <= 2'd0;
        beat_q <= 1'b0;
      end else if (pop) begin
        slot_q <= slot_q + {1'b0, beat_q};
        beat_q <= !beat_q;
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        dec_data_n[32*g +: 32] <= ~slot[slot_q][{beat_q, 1'(g / 2)}][32*(g % 2) +: 32];
      end
    end
  end

  // The output register is held inverted, so that the port comes straight
  // from the flops' inverting outputs.
  assign dec_data = ~dec_data_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_first <= 1'b0;
    end else if (pop) begin
      dec_first <= !read_beat;
    end
  end

  // Output valid
  // This flop alone clears asynchronously, so the port offers no beat from
  // the moment the reset is asserted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else if (load) begin
      dec_valid <= beats != 4'd0;
    end
  end

  // Push never meets a full FIFO
  always_ff @(posedge clk) begin
    if (rst_n && push) begin
      assert (free != 3'd0);
    end
  end

endmodule
