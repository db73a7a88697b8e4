// Radix-4 Booth multiply-add of a 16-bit and a 17-bit signed operand in carry-save form.
module sel_multiply (
  input  logic signed [15:0] multiplicand,
  input  logic signed [16:0] multiplier,
  input  logic [36:0]        addend_sum,
  input  logic [36:0]        addend_carry,
  output logic [36:0]        sum_row,
  output logic [36:0]        carry_row,
  output logic [2:0][36:0]   last_rows     // the three rows ahead of the last compressor level
);

  // The rows add up to product + addend modulo 2^37, so they can enter a 37-bit accumulator
  // directly. The two addend rows fit in the same five compressor levels as the ten product rows.
  // Each partial product keeps 18 bits with its sign bit inverted. The constant row undoes the
  // inversions, and the +1 of every negative digit sits in the same row at bit 2i.
  localparam int DIGITS = 9;

  function automatic logic [36:0] sign_constant();
    logic [36:0] value;
    value = 37'd0;
    for (int i = 0; i < DIGITS; i++) begin
      value = value - (37'd1 << (17 + 2 * i));
    end
    return value;
  endfunction

  localparam logic [36:0] SIGN_CONSTANT = sign_constant();

  // PARTIAL PRODUCTS
  logic [17:0]       extended;
  logic [18:0]       digits_source;
  logic [9:0][36:0]  rows;

  always_comb begin
    extended = {{2{multiplicand[15]}}, multiplicand};
    digits_source = {{1{multiplier[16]}}, multiplier, 1'b0};
    rows[DIGITS] = SIGN_CONSTANT;
    for (int i = 0; i < DIGITS; i++) begin
      logic       negative;
      logic       single;
      logic       double;
      logic [17:0] magnitude;
      logic [17:0] selected;
      negative = digits_source[2 * i + 2];
      single = digits_source[2 * i + 1] ^ digits_source[2 * i];
      double = (digits_source[2 * i + 2] & ~digits_source[2 * i + 1] & ~digits_source[2 * i])
          | (~digits_source[2 * i + 2] & digits_source[2 * i + 1] & digits_source[2 * i]);
      magnitude = ({18{single}} & extended) | ({18{double}} & {extended[16:0], 1'b0});
      selected = magnitude ^ {18{negative}};
      rows[i] = 37'({~selected[17], selected[16:0]}) << (2 * i);
      rows[DIGITS][2 * i] = negative;
    end
  end

  // CARRY-SAVE TREE
  function automatic logic [73:0] compress(input logic [36:0] a, input logic [36:0] b, input logic [36:0] c);
    logic [36:0] sum;
    logic [36:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  logic [6:0][36:0] level1;
  logic [5:0][36:0] level2;
  logic [3:0][36:0] level3;
  logic [2:0][36:0] level4;

  // 10 product rows to 7, then with the addend 9 to 6, 4, 3 and 2. The addend enters at the
  // second level, which gives its gating logic one compressor delay of room.
  always_comb begin
    {level1[0], level1[1]} = compress(rows[0], rows[1], rows[2]);
    {level1[2], level1[3]} = compress(rows[3], rows[4], rows[5]);
    {level1[4], level1[5]} = compress(rows[6], rows[7], rows[8]);
    level1[6] = rows[9];
    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
    {level2[4], level2[5]} = compress(level1[6], addend_sum, addend_carry);
    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    {level3[2], level3[3]} = compress(level2[3], level2[4], level2[5]);
    {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    last_rows = level4;
    {sum_row, carry_row} = compress(level4[0], level4[1], level4[2]);
  end

endmodule
