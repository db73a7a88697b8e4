// Carry-save tree: reduces equal-width rows to one sum and one carry vector.
module gram_csa_tree #(
  parameter int ROWS = 17,
  parameter int WIDTH = 17
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // 3:2 COMPRESSOR LEVELS
  // Every adder works modulo 2^WIDTH, so the carry out of the top bit is dropped.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [WIDTH-1:0] level_rows [COUNT];

    if (level == 0) begin : g_input
      assign level_rows = rows;
    end else begin : g_reduce
      localparam int ABOVE = rows_after(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] in_a;
        logic [WIDTH-1:0] in_b;
        logic [WIDTH-1:0] in_c;
        logic [WIDTH-1:0] majority;

        assign in_a = g_level[level - 1].level_rows[3*group];
        assign in_b = g_level[level - 1].level_rows[3*group + 1];
        assign in_c = g_level[level - 1].level_rows[3*group + 2];
        assign majority = (in_a & in_b) | (in_a & in_c) | (in_b & in_c);
        assign level_rows[2*group] = in_a ^ in_b ^ in_c;
        assign level_rows[2*group + 1] = majority << 1;
      end

      for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_rest
        assign level_rows[2*GROUPS + rest] = g_level[level - 1].level_rows[3*GROUPS + rest];
      end
    end
  end

  assign sum = g_level[LEVELS].level_rows[0];
  assign carry = g_level[LEVELS].level_rows[1];

endmodule
