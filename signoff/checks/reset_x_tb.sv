`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 0.941;
  localparam real RING_PERIOD = 10.0;
  localparam int RESET_CYCLES = 8;           // rst_n, clk cycles
  localparam int RING_RESET_CYCLES = 4;      // ring_rst_n, ring_clk cycles
  localparam int CHECK_CYCLES = 400;         // clk cycles watched after rst_n rises

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // DESIGN
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  wire          ch_ready;
  wire          chain_in_credit;
  wire          chain_out_valid;
  wire  [47:0]  chain_out_data;
  wire          chain_out_last;
  wire          res_valid;
  wire  [4:0]   res_user;
  wire          res_last;
  wire          res_empty;
  wire          ring_out;
  wire  [15:0]  scan_out;

  sus_node dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ch_valid         (1'b0),
    .ch_ready         (ch_ready),
    .ch_data          (128'd0),
    .ch_last          (1'b0),
    .chain_in_valid   (1'b0),
    .chain_in_data    (48'd0),
    .chain_in_last    (1'b0),
    .chain_in_credit  (chain_in_credit),
    .chain_out_valid  (chain_out_valid),
    .chain_out_data   (chain_out_data),
    .chain_out_last   (chain_out_last),
    .chain_out_credit (1'b0),
    .res_valid        (res_valid),
    .res_ready        (1'b0),
    .res_user         (res_user),
    .res_last         (res_last),
    .res_empty        (res_empty),
    .ring_in          (1'b0),
    .ring_out         (ring_out),
    .ring_shift       (1'b0),
    .ring_capture     (1'b0),
    .ring_update      (1'b0),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  // RESETS
  // Both resets are low from time 0 for exactly their minimum lengths, counted in rising edges.
  bit compute_released = 1'b0;
  bit ring_released = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    compute_released = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

  // CONTROL OUTPUTS
  string names [8] = '{"ch_ready", "chain_in_credit", "chain_out_valid", "chain_out_last",
                       "res_valid", "res_last", "res_empty", "ring_out"};
  bit    seen [8];
  int    unknown_samples = 0;
  int    compute_samples = 0;
  int    ring_samples = 0;

  task automatic sample(input int first, input int last);
    logic [7:0] values;
    values = {ring_out, res_empty, res_last, res_valid, chain_out_last, chain_out_valid, chain_in_credit, ch_ready};
    for (int i = first; i <= last; i++) begin
      if ($isunknown(values[i])) begin
        unknown_samples++;
        if (!seen[i])
          $display("UNKNOWN %s %b at %0.3f ns", names[i], values[i], $realtime);
        seen[i] = 1'b1;
      end
    end
  endtask

  always @(negedge clk) begin
    if (compute_released) begin
      sample(0, 6);
      compute_samples++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released) begin
      sample(7, 7);
      ring_samples++;
    end
  end

  initial begin
    wait (compute_released);
    repeat (CHECK_CYCLES) @(posedge clk);
    $display("RESULT compute_samples %0d ring_samples %0d unknown_samples %0d",
             compute_samples, ring_samples, unknown_samples);
    $finish;
  end

endmodule
