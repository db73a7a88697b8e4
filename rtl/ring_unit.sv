// Register ring segment of the node and its two clock-domain crossings.
module ring_unit (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,

  input  logic        clk,
  input  logic        comp_rst,
  output logic        cfg_loaded,
  output logic        cfg_head,
  output logic        cfg_tail,
  output logic [3:0]  cfg_shift,
  output logic [4:0]  cfg_cap,
  output logic [15:0] cfg_threshold,
  input  logic [95:0] counters        // segment bits 122:27
);

  logic [95:0] counter_shadow;
  logic [26:0] config_value;
  logic        config_write;

  // SEGMENT
  ring_segment u_segment (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in        (ring_in),
    .ring_shift     (ring_shift),
    .ring_capture   (ring_capture),
    .ring_update    (ring_update),
    .counter_shadow (counter_shadow),
    .ring_out       (ring_out),
    .config_value   (config_value),
    .config_write   (config_write)
  );

  // CONFIGURATION CROSSING
  ring_cfg_cdc u_cfg_cdc (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .config_write  (config_write),
    .config_value  (config_value),
    .clk           (clk),
    .comp_rst      (comp_rst),
    .cfg_loaded    (cfg_loaded),
    .cfg_head      (cfg_head),
    .cfg_tail      (cfg_tail),
    .cfg_shift     (cfg_shift),
    .cfg_cap       (cfg_cap),
    .cfg_threshold (cfg_threshold)
  );

  // COUNTER CROSSING
  ring_count_cdc u_count_cdc (
    .clk            (clk),
    .comp_rst       (comp_rst),
    .counters       (counters),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .counter_shadow (counter_shadow)
  );

endmodule
