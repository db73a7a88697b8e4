// Maximum of the 32 selection keys in three stages, the lowest index winning a tie.
module sel_argmax (
  input  logic              clk,
  input  logic [31:0][15:0] keys,
  output logic [15:0]       sel_s3_max_key,
  output logic [4:0]        sel_s3_max_index,
  output logic [31:0]       sel_s3_max_onehot,
  output logic              sel_s3_stop       // no active key, or a zero norm at the maximum
);

  // Stage table
  //   s1   32 keys to 8
  //   s2   8 keys to 2
  //   s3   2 keys to 1, and the index of the maximum also as a one-hot word

  logic [7:0][15:0] sel_s1_key;
  logic [7:0][4:0]  sel_s1_index;
  logic [1:0][15:0] sel_s2_key;
  logic [1:0][4:0]  sel_s2_index;
  logic [15:0]      sel_s3_key;
  logic [4:0]       sel_s3_index;
  logic [31:0]      sel_s3_onehot;

  // Four keys in one step: all six pairs are compared at once. Entry j wins over a lower entry i
  // only when it is strictly larger, and over a higher one when it is at least as large.
  function automatic logic [20:0] largest_of_four(input logic [3:0][15:0] key, input logic [3:0][4:0] index);
    logic        above_01;
    logic        above_02;
    logic        above_03;
    logic        above_12;
    logic        above_13;
    logic        above_23;
    logic [3:0]  wins;
    logic [20:0] result;
    above_01 = key[1] > key[0];
    above_02 = key[2] > key[0];
    above_03 = key[3] > key[0];
    above_12 = key[2] > key[1];
    above_13 = key[3] > key[1];
    above_23 = key[3] > key[2];
    wins[0] = !above_01 && !above_02 && !above_03;
    wins[1] = above_01 && !above_12 && !above_13;
    wins[2] = above_02 && above_12 && !above_23;
    wins[3] = above_03 && above_13 && above_23;
    result = 21'd0;
    for (int i = 0; i < 4; i++) begin
      result = result | ({21{wins[i]}} & {key[i], index[i]});
    end
    return result;
  endfunction

  // 32 TO 8
  logic [7:0][15:0] group1_key;
  logic [7:0][4:0]  group1_index;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      logic [20:0] winner;
      winner = largest_of_four({keys[4 * g + 3], keys[4 * g + 2], keys[4 * g + 1], keys[4 * g]},
          {5'(4 * g + 3), 5'(4 * g + 2), 5'(4 * g + 1), 5'(4 * g)});
      group1_key[g] = winner[20:5];
      group1_index[g] = winner[4:0];
    end
  end

  always_ff @(posedge clk) begin
    sel_s1_key <= group1_key;
    sel_s1_index <= group1_index;
  end

  // 8 TO 2
  logic [1:0][15:0] group2_key;
  logic [1:0][4:0]  group2_index;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      logic [20:0] winner;
      winner = largest_of_four({sel_s1_key[4 * g + 3], sel_s1_key[4 * g + 2], sel_s1_key[4 * g + 1], sel_s1_key[4 * g]},
          {sel_s1_index[4 * g + 3], sel_s1_index[4 * g + 2], sel_s1_index[4 * g + 1], sel_s1_index[4 * g]});
      group2_key[g] = winner[20:5];
      group2_index[g] = winner[4:0];
    end
  end

  always_ff @(posedge clk) begin
    sel_s2_key <= group2_key;
    sel_s2_index <= group2_index;
  end

  // 2 TO 1
  logic [1:0] stop;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      logic [15:0] key;
      key = sel_s2_key[g];
      stop[g] = !key[15] || (key[14:0] == 15'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (sel_s2_key[1] > sel_s2_key[0]) begin
      sel_s3_key <= sel_s2_key[1];
      sel_s3_index <= sel_s2_index[1];
      sel_s3_onehot <= 32'd1 << sel_s2_index[1];
      sel_s3_stop <= stop[1];
    end else begin
      sel_s3_key <= sel_s2_key[0];
      sel_s3_index <= sel_s2_index[0];
      sel_s3_onehot <= 32'd1 << sel_s2_index[0];
      sel_s3_stop <= stop[0];
    end
  end

  assign sel_s3_max_key = sel_s3_key;
  assign sel_s3_max_index = sel_s3_index;
  assign sel_s3_max_onehot = sel_s3_onehot;

endmodule
