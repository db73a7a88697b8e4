// Reciprocal square root r = round(2^15 / sqrt(n)), one result bit every two cycles from the top.
module sel_rsqrt (
  input  logic        clk,
  input  logic        sel_rst,
  input  logic        start,
  input  logic [14:0] norm,
  output logic [14:0] root,
  output logic        ready
);

  // Bit i of m is kept when (2m - 1)^2 n stays at or below 2^32. The unit holds the room left
  // below 2^32, the cross term (2m - 1) n 2^(i+2) and the step term n 2^(2i+2), and a bit is kept
  // when the room covers cross + step. The first cycle of a bit forms that difference, the second
  // one updates the terms. With 4^j <= n the result is at most 2^(15-j), so the search starts at
  // bit 15 - j (bit 14 at most) and skips the bits that must be zero.
  logic [3:0]         sel_s4_steps;     // bits left
  logic               sel_s4_update;    // second cycle of a bit
  logic [14:0]        sel_s4_root;
  logic [32:0]        sel_s4_room;
  logic signed [33:0] sel_s4_cross;
  logic [44:0]        sel_s4_term;
  logic [32:0]        sel_s4_trial;
  logic               sel_s4_accept;

  // TRIAL
  logic               term_large;
  logic signed [35:0] trial;
  logic               accept;

  always_comb begin
    term_large = |sel_s4_term[44:33];
    trial = signed'({3'd0, sel_s4_room}) - 36'(sel_s4_cross) - signed'({3'd0, sel_s4_term[32:0]});
    accept = !term_large && !trial[35];
  end

  // FIRST BIT
  logic [15:0]        norm_wide;
  logic signed [15:0] norm_negative;
  logic [2:0]         pair;
  logic [3:0]         top_bit;

  always_comb begin
    norm_wide = {1'b0, norm};
    norm_negative = -signed'(norm_wide);
    pair = 3'd0;
    for (int j = 1; j < 8; j++) begin
      if (norm_wide[2 * j +: 2] != 2'b00) begin
        pair = 3'(j);
      end
    end
    top_bit = (pair == 3'd0) ? 4'd14 : (4'd15 - {1'b0, pair});
  end

  // STEP
  always_ff @(posedge clk) begin
    if (sel_rst) begin
      sel_s4_steps <= 4'd0;
      sel_s4_update <= 1'b0;
    end else if (start) begin
      sel_s4_steps <= top_bit + 4'd1;
      sel_s4_update <= 1'b0;
    end else if (sel_s4_steps != 4'd0) begin
      sel_s4_update <= !sel_s4_update;
      if (sel_s4_update) begin
        sel_s4_steps <= sel_s4_steps - 4'd1;
      end
    end
  end

  logic signed [33:0] cross_shifted;
  logic signed [33:0] cross_added;

  always_comb begin
    cross_shifted = sel_s4_cross >>> 1;
    cross_added = cross_shifted + signed'({1'b0, sel_s4_term[32:0]});
  end

  always_ff @(posedge clk) begin
    if (start) begin
      sel_s4_root <= 15'd0;
      sel_s4_room <= 33'h100000000 - {18'd0, norm};
      sel_s4_cross <= 34'(norm_negative) <<< ({1'b0, top_bit} + 5'd2);
      sel_s4_term <= 45'(norm) << ({top_bit, 1'b0} + 5'd2);
    end else if ((sel_s4_steps != 4'd0) && !sel_s4_update) begin
      sel_s4_trial <= trial[32:0];
      sel_s4_accept <= accept;
    end else if (sel_s4_steps != 4'd0) begin
      sel_s4_root <= {sel_s4_root[13:0], sel_s4_accept};
      if (sel_s4_accept) begin
        sel_s4_room <= sel_s4_trial;
        sel_s4_cross <= cross_added;
      end else begin
        sel_s4_cross <= cross_shifted;
      end
      sel_s4_term <= sel_s4_term >> 2;
    end
  end

  assign root = sel_s4_root;
  assign ready = (sel_s4_steps == 4'd0);

endmodule
