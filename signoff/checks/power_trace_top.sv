`timescale 1ns/1ps

module power_trace_top;

  sus_node_tb bench ();

  // WINDOW
  // steady: from the end of group steady_from to the end of group steady_to, then stop.
  // idle: from idle_wait cycles after the last group's result to the end of the run.
  string window = "";
  string vcd_file = "";
  int steady_from = 2;
  int steady_to = 4;
  int idle_wait = 200;
  logic [31:0] meta [0:15];
  int groups = 0;
  int groups_done = 0;
  bit dumping = 1'b0;

  initial begin
    if (!$value$plusargs("power_window=%s", window) || !$value$plusargs("vcd=%s", vcd_file)) begin
      $display("POWER_WINDOW ERROR needs +power_window=steady|idle and +vcd=FILE");
      $finish;
    end
    void'($value$plusargs("steady_from=%d", steady_from));
    void'($value$plusargs("steady_to=%d", steady_to));
    $readmemh("tests/cases/workload/meta.hex", meta);
    groups = meta[0];
  end

  task automatic start_dump();
    $dumpfile(vcd_file);
    $dumpvars;
    dumping = 1'b1;
    $display("POWER_WINDOW %s start %0.3f ns", window, $realtime);
  endtask

  always @(posedge bench.clk) begin
    if (bench.res_valid && bench.res_ready && bench.res_last) begin
      groups_done++;
      if (window == "steady" && groups_done == steady_from)
        start_dump();
      if (window == "steady" && groups_done == steady_to) begin
        $display("POWER_WINDOW %s end %0.3f ns", window, $realtime);
        $dumpflush;
        $finish;
      end
      if (window == "idle" && groups_done == groups) begin
        repeat (idle_wait) @(posedge bench.clk);
        start_dump();
      end
    end
  end

  final begin
    if (dumping && window == "idle")
      $display("POWER_WINDOW %s end %0.3f ns", window, $realtime);
    if (!dumping)
      $display("POWER_WINDOW ERROR %s window never started after %0d of %0d groups", window, groups_done, groups);
  end

endmodule
