// Ring shift segment with the ring-side configuration registers.
module ring_segment (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,
  input  logic [95:0] counter_shadow,
  output logic        ring_out,
  output logic [26:0] config_value,  // {threshold, cap, shift, tail, head}
  output logic        config_write   // configuration registers load at this edge
);

  localparam logic [26:0] CONFIG_DEFAULT = {16'hFFFF, 5'd16, 4'd0, 1'b0, 1'b0};

  logic [122:0] segment_q;
  logic         capture_now;
  logic         shift_now;

  // STROBE PRIORITY
  assign capture_now = ring_capture & ~ring_rst;
  assign config_write = ring_update & ~ring_capture & ~ring_rst;
  assign shift_now = ring_shift & ~ring_update & ~ring_capture & ~ring_rst;

  // SEGMENT
  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      segment_q <= '0;
    else if (capture_now)
      segment_q <= {counter_shadow, config_value};
    else if (shift_now)
      segment_q <= {ring_in, segment_q[122:1]};
  end

  assign ring_out = segment_q[0];

  // CONFIGURATION REGISTERS
  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      config_value <= CONFIG_DEFAULT;
    else if (config_write)
      config_value <= segment_q[26:0];
  end

endmodule
