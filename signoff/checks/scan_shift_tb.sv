`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 64;               // bits checked at every scan_out

  // CHAINS
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      int polarity;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), polarity)) begin
        $display("ERROR no length or polarity for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      invert[chain] = polarity;
      longest = (value > longest) ? value : longest;
    end
  end

  // DESIGN
  // Both clocks shift at 10 ns, with the resets inactive and every other input low.
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire         ch_ready;
  wire         chain_in_credit;
  wire         chain_out_valid;
  wire  [47:0] chain_out_data;
  wire         chain_out_last;
  wire         res_valid;
  wire  [4:0]  res_user;
  wire         res_last;
  wire         res_empty;
  wire         ring_out;
  wire  [15:0] scan_out;

  sus_node dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .ring_clk         (ring_clk),
    .ring_rst_n       (1'b1),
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
    .scan_en          (1'b1),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // SHIFT
  // The bit applied before edge e leaves scan_out after edge e + length, inverted when the chain
  // holds an odd number of inversions.
  localparam int DEPTH = 16384;              // cycles kept per chain
  logic sent [CHAINS * DEPTH];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int seed = 1;

  initial begin
    #1;
    if (longest + PATTERN > DEPTH) begin
      $display("ERROR chains longer than %0d flops", DEPTH - PATTERN);
      $finish;
    end
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      logic [CHAINS-1:0] bits;
      bits = $random(seed);
      for (int chain = 0; chain < CHAINS; chain++)
        sent[chain * DEPTH + cycle] = bits[chain];
      scan_in = bits;
      #4 clk = 1'b1;
      ring_clk = 1'b1;
      #5 clk = 1'b0;
      ring_clk = 1'b0;
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int offset;
        logic expected;
        offset = cycle + 1 - length[chain];
        if (offset >= 0 && offset < PATTERN) begin
          expected = sent[chain * DEPTH + offset] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              $display("MISMATCH chain %0d after edge %0d: scan_out %b, expected %b", chain, cycle + 1,
                       scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("CHAIN %0d length %0d checked %0d mismatches %0d", chain, length[chain], checked[chain], mismatches[chain]);
    $finish;
  end

endmodule
