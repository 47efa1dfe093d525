// Register ring and table handshake

module mde_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        cfg_in,
  input  logic        cfg_shift,
  input  logic        cfg_update,
  output logic        cfg_out,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [63:0] pending_table,
  output logic        pending_valid,
  input  logic        pending_take
);

  logic [63:0] ring;
  logic [63:0] staging;
  logic [63:0] holding;
  logic        wanted;
  logic        request;
  logic        request_seen;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        launch;
  logic        capture;

  // Shift register
  // cfg_in and cfg_shift act on the ring without a boundary register, so
  // that chained blocks on one cfg_shift move in step.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring <= '0;
    end else if (cfg_shift) begin
      ring <= {cfg_in, ring[63:1]};
    end
  end

  assign cfg_out = ring[0];

  // Stage an update
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      staging <= '0;
    end else if (cfg_update) begin
      staging <= ring;
    end
  end

  assign launch = wanted && !request && !acknowledge_seen;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      wanted <= 1'b0;
    end else if (cfg_update) begin
      wanted <= 1'b1;
    end else if (launch) begin
      wanted <= 1'b0;
    end
  end

  // Holding register and request
  // The holding register has no reset, so a ring reset in the middle of a
  // handshake never hands the core a cleared table.
  always_ff @(posedge ring_clk) begin
    if (launch) begin
      holding <= staging;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  mde_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Core side
  mde_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign capture = request_seen && !acknowledge;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture) begin
      pending_table <= holding;
    end
  end

  // A capture in the cycle of a take leaves the new table pending
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending_valid <= 1'b0;
    end else if (capture) begin
      pending_valid <= 1'b1;
    end else if (pending_take) begin
      pending_valid <= 1'b0;
    end
  end

endmodule
