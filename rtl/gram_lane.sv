// Gram lane: complex product of one row antenna with the streamed user's antenna.
module gram_lane #(
  parameter int HALVES = 2
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               issue_valid,
  input  logic               issue_half,
  input  logic               issue_diagonal,

  input  logic [15:0]        data_low,         // banks 0 and 1, or the only antenna at 16 lanes
  input  logic [15:0]        data_high,        // banks 2 and 3, unused at 16 lanes

  output logic signed [16:0] sum_i,
  output logic signed [16:0] sum_q
);

  // READ TOKEN
  logic read_valid;
  logic read_half;
  logic read_diagonal;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_half <= 1'b0;
      read_diagonal <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      read_half <= issue_half;
      read_diagonal <= issue_diagonal;
    end
  end

  // OPERAND REGISTERS
  // The SRAM output is only valid in the cycle after a read, so every capture is qualified by read_valid.
  logic [15:0] read_word;
  logic [15:0] stream_word;
  logic [15:0] row_word;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      stream_word <= read_word;
    end
  end

  if (HALVES == 2) begin : g_two_halves
    logic [15:0] row_low;
    logic [15:0] row_high;
    logic [15:0] row_operand;

    assign read_word = read_half ? data_high : data_low;

    // ROW REGISTER
    always_ff @(posedge clk) begin
      if (read_valid && read_diagonal && !read_half) begin
        row_low <= read_word;
      end
    end

    always_ff @(posedge clk) begin
      if (read_valid && read_diagonal && read_half) begin
        row_high <= read_word;
      end
    end

    // On the diagonal the operand is the streamed word, because the row register is written in the same edge.
    // The half is chosen here to keep the multiplexer out of the product stage.
    always_ff @(posedge clk) begin
      if (read_valid) begin
        if (read_diagonal) begin
          row_operand <= read_word;
        end else begin
          row_operand <= read_half ? row_high : row_low;
        end
      end
    end

    assign row_word = row_operand;
  end else begin : g_one_half
    logic [15:0] row_full;

    assign read_word = data_low;

    // ROW REGISTER
    // Written in the same edge as the stream operand, so the diagonal product already sees user i here.
    always_ff @(posedge clk) begin
      if (read_valid && read_diagonal) begin
        row_full <= read_word;
      end
    end

    assign row_word = row_full;
  end

  // PARTIAL PRODUCTS
  // The row word is the multiplicand and the stream bits select its shifted copies. A row of negative weight is
  // inverted and its +1 goes into the constant row: bit 7 of each added product, and bits 0 to 6 of rI*xQ, which
  // is subtracted (2 for I, 8 for Q). All sums are exact modulo 2^17.
  logic [16:0] multiplicand_i;
  logic [16:0] multiplicand_q;
  logic [16:0] rows_i [17];
  logic [16:0] rows_q [17];

  assign multiplicand_i = {{9{row_word[7]}}, row_word[7:0]};
  assign multiplicand_q = {{9{row_word[15]}}, row_word[15:8]};

  for (genvar position = 0; position < 8; position++) begin : g_rows
    logic [16:0] shifted_i;
    logic [16:0] shifted_q;
    logic [16:0] term_ii;
    logic [16:0] term_qq;
    logic [16:0] term_qi;
    logic [16:0] term_iq;

    assign shifted_i = multiplicand_i << position;
    assign shifted_q = multiplicand_q << position;
    assign term_ii = stream_word[position] ? shifted_i : 17'd0;
    assign term_qq = stream_word[8 + position] ? shifted_q : 17'd0;
    assign term_qi = stream_word[position] ? shifted_q : 17'd0;
    assign term_iq = stream_word[8 + position] ? shifted_i : 17'd0;

    if (position < 7) begin : g_positive
      assign rows_i[position] = term_ii;
      assign rows_i[8 + position] = term_qq;
      assign rows_q[position] = term_qi;
      assign rows_q[8 + position] = ~term_iq;
    end else begin : g_sign
      assign rows_i[position] = ~term_ii;
      assign rows_i[8 + position] = ~term_qq;
      assign rows_q[position] = ~term_qi;
      assign rows_q[8 + position] = term_iq;
    end
  end

  assign rows_i[16] = 17'd2;
  assign rows_q[16] = 17'd8;

  // PRODUCTS IN CARRY-SAVE FORM
  logic [16:0] tree_sum_i;
  logic [16:0] tree_carry_i;
  logic [16:0] tree_sum_q;
  logic [16:0] tree_carry_q;
  logic [16:0] product_sum_i;
  logic [16:0] product_carry_i;
  logic [16:0] product_sum_q;
  logic [16:0] product_carry_q;

  gram_csa_tree #(
    .ROWS  (17),
    .WIDTH (17)
  ) u_tree_i (
    .rows  (rows_i),
    .sum   (tree_sum_i),
    .carry (tree_carry_i)
  );

  gram_csa_tree #(
    .ROWS  (17),
    .WIDTH (17)
  ) u_tree_q (
    .rows  (rows_q),
    .sum   (tree_sum_q),
    .carry (tree_carry_q)
  );

  always_ff @(posedge clk) begin
    product_sum_i <= tree_sum_i;
    product_carry_i <= tree_carry_i;
    product_sum_q <= tree_sum_q;
    product_carry_q <= tree_carry_q;
  end

  // COMPLEX ADD
  always_ff @(posedge clk) begin
    sum_i <= product_sum_i + product_carry_i;
    sum_q <= product_sum_q + product_carry_q;
  end

endmodule
