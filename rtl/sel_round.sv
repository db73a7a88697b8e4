// Rounded value high + up saturated to plus or minus 32767, with the limits tested before the increment.
module sel_round (
  input  logic [23:0]        high,
  input  logic               up,
  output logic signed [15:0] result
);

  // high is x >> c and up the round-to-nearest-even bit of the dropped part.
  logic        above;
  logic        below;
  logic [15:0] incremented;

  always_comb begin
    above = !high[23] && ((high[22:15] != 8'h00) || ((high[14:0] == 15'h7FFF) && up));
    below = high[23] && !((high[22:15] == 8'hFF) && ((high[14:0] != 15'd0) || up));
    incremented = high[15:0] + {15'd0, up};
    if (above) begin
      result = 16'sd32767;
    end else if (below) begin
      result = -16'sd32767;
    end else begin
      result = incremented;
    end
  end

endmodule
