// Free-running four-phase crossing of the compute counters into the ring clock.
module ring_count_cdc (
  input  logic        clk,
  input  logic        comp_rst,
  input  logic [95:0] counters,

  input  logic        ring_clk,
  input  logic        ring_rst,
  output logic [95:0] counter_shadow
);

  // RING SIDE SIGNALS
  logic        req_q;
  logic        ack_ring;
  logic        launch;

  // COMPUTE SIDE SIGNALS
  logic        ack_q;
  logic        armed_q;
  logic        req_comp;
  logic        take;
  logic        sample;
  logic        clear;
  logic [95:0] snapshot_q;

  // SYNCHRONIZERS
  sync2 u_ack_sync (
    .clk (ring_clk),
    .d   (ack_q),
    .q   (ack_ring)
  );

  sync2 u_req_sync (
    .clk (clk),
    .d   (req_q),
    .q   (req_comp)
  );

  // REQUEST AND SHADOW
  assign launch = ~req_q & ~ack_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      req_q <= 1'b0;
    else if (launch)
      req_q <= 1'b1;
    else if (ack_ring)
      req_q <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      counter_shadow <= '0;
    else if (req_q & ack_ring)
      counter_shadow <= snapshot_q;
  end

  // SNAPSHOT
  // After comp_rst a request that is already high is acknowledged with the old
  // snapshot. The ring may be sampling the snapshot for that request, so it
  // must not change until a fresh request is seen. The snapshot is cleared
  // during comp_rst only while the request is seen low, when the ring cannot
  // be copying it, so that a power-up value never reaches the shadow.
  assign take = req_comp & ~ack_q;
  assign sample = take & armed_q & ~comp_rst;
  assign clear = comp_rst & ~req_comp;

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
    else if (~req_comp)
      armed_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (clear)
      snapshot_q <= '0;
    else if (sample)
      snapshot_q <= counters;
  end

endmodule
