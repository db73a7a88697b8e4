// Four-phase crossing of the ring configuration into the compute clock.
module ring_cfg_cdc (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        config_write,
  input  logic [26:0] config_value,

  input  logic        clk,
  input  logic        comp_rst,
  output logic        cfg_loaded,
  output logic        cfg_head,
  output logic        cfg_tail,
  output logic [3:0]  cfg_shift,
  output logic [4:0]  cfg_cap,
  output logic [15:0] cfg_threshold
);

  // RING SIDE SIGNALS
  logic        staged_q;   // hold loaded, request rises next cycle
  logic        req_q;
  logic        pending_q;
  logic [26:0] hold_q;
  logic        ack_ring;
  logic        want_ring;
  logic        launch;

  // COMPUTE SIDE SIGNALS
  logic        ack_q;
  logic        want_q;
  logic        armed_q;
  logic [5:0]  settle_q;   // clk cycles since comp_rst, saturating
  logic        settled;
  logic        req_comp;
  logic        take;
  logic        accept;
  logic [4:0]  cap_field;
  logic [4:0]  cap_clamped;

  // SYNCHRONIZERS
  sync2 u_ack_sync (
    .clk (ring_clk),
    .d   (ack_q),
    .q   (ack_ring)
  );

  sync2 u_want_sync (
    .clk (ring_clk),
    .d   (want_q),
    .q   (want_ring)
  );

  sync2 u_req_sync (
    .clk (clk),
    .d   (req_q),
    .q   (req_comp)
  );

  // REQUEST
  // The hold register is loaded one ring cycle ahead of the request, so the
  // compute side copies data that has been stable for at least 10 ns.
  assign launch = ~ring_rst & ~staged_q & ~req_q & ~ack_ring & (pending_q | want_ring);

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      pending_q <= 1'b0;
    else if (config_write)
      pending_q <= 1'b1;
    else if (launch)
      pending_q <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      staged_q <= 1'b0;
    else
      staged_q <= launch;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      req_q <= 1'b0;
    else if (staged_q)
      req_q <= 1'b1;
    else if (ack_ring)
      req_q <= 1'b0;
  end

  // HOLD REGISTER
  always_ff @(posedge ring_clk) begin
    if (launch)
      hold_q <= config_value;
  end

  // ACKNOWLEDGE
  // Every request seen within 63 cycles after comp_rst ends is acknowledged
  // without a copy (armed_q low). Its hold register may have been loaded before
  // rst_n was released, or at power-up by a ring side that its own reset has
  // not reached yet, which takes up to four ring_clk cycles. The ring answers
  // the still pending want with its current configuration.
  assign take = req_comp & ~ack_q;
  assign accept = take & armed_q;
  assign settled = &settle_q;

  always_ff @(posedge clk) begin
    if (comp_rst)
      settle_q <= 6'd0;
    else if (~settled)
      settle_q <= settle_q + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (comp_rst)
      ack_q <= 1'b0;
    else if (take)
      ack_q <= 1'b1;
    else if (~req_comp)
      ack_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (comp_rst)
      armed_q <= 1'b0;
    else if (settled & ~req_comp)
      armed_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (comp_rst)
      want_q <= 1'b1;
    else if (accept)
      want_q <= 1'b0;
  end

  // COMPUTE COPY
  assign cap_field = hold_q[10:6];

  always_comb begin
    cap_clamped = cap_field;
    if (cap_field == 5'd0)
      cap_clamped = 5'd1;
    else if (cap_field > 5'd16)
      cap_clamped = 5'd16;
  end

  always_ff @(posedge clk) begin
    if (comp_rst) begin
      cfg_loaded <= 1'b0;
      cfg_shift <= 4'd0;
      cfg_cap <= 5'd16;
      cfg_threshold <= 16'hFFFF;
    end else if (accept) begin
      cfg_loaded <= 1'b1;
      cfg_shift <= hold_q[5:2];
      cfg_cap <= cap_clamped;
      cfg_threshold <= hold_q[26:11];
    end
  end

  // Head and tail are taken from the first transfer after comp_rst only.
  always_ff @(posedge clk) begin
    if (comp_rst) begin
      cfg_head <= 1'b0;
      cfg_tail <= 1'b0;
    end else if (accept & want_q) begin
      cfg_head <= hold_q[0];
      cfg_tail <= hold_q[1];
    end
  end

endmodule
