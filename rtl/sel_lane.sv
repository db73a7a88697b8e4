// Complex multiply-accumulate lane of the selection unit, from candidate issue to the rounded e.
module sel_lane (
  input  logic              clk,
  input  logic              sel_rst,

  // round control
  input  logic              round_load,
  input  logic [31:0]       round_mask,
  input  logic [3:0]        round_index,
  input  logic [4:0]        pivot_user,
  input  logic              round_go,
  input  logic              own_bank,
  input  logic              gram_block,
  input  logic [13:0][45:0] pivot_row,

  // store read data
  input  logic [63:0]       cf_rd,
  input  logic [127:0]      gs_rd_data,

  // coefficient request for the next cycle
  output logic              cf_req,
  output logic              cf_req_write,
  output logic              cf_req_bank,
  output logic [7:0]        cf_req_addr,
  output logic [31:0]       cf_req_data,

  // Gram request for the next cycle
  output logic              gs_req,
  output logic [1:0]        gs_req_bank,
  output logic [7:0]        gs_req_addr,

  // candidate waiting to start, seen by the other lane
  output logic              start_pending,
  output logic [1:0]        start_bank,

  // e = sat16(rnd(acc, 14)) of a finished candidate
  output logic              sel_s10_e_valid,
  output logic [4:0]        sel_s10_e_user,
  output logic [15:0]       sel_s10_e_i,
  output logic [15:0]       sel_s10_e_q,

  // coefficient L(k,t) back from the scale pipeline
  input  logic              coef_valid,
  input  logic [4:0]        coef_user,
  input  logic [31:0]       coef_data,

  output logic              operand_load,
  output logic              idle
);

  localparam logic [2:0] CREDITS = 3'd4;

  // Stage table
  //   s4   issue: candidate, read pointers, token
  //   s5   coefficient read in flight, pivot entry L(p,s) with c + d and c - d
  //   s6   operands L(k,s), L(p,s), a + b to bit 10 with both upper parts
  //   s7   upper part of a + b, three products as three rows each, Gram entry G(k,p)
  //   s8   accumulator in carry-save form, with the last compressor level of the products
  //   s9   accumulator sum
  //   s10  e, rounded at bit 14 and saturated
  //   s16  write queue of L(k,t)

  // ISSUE REGISTERS
  logic [31:0]        sel_s4_mask;       // own candidate at the lowest set bit
  logic               sel_s4_cur_valid;
  logic [4:0]         sel_s4_cur_user;
  logic               sel_s4_cur_new;    // no token issued yet
  logic [3:0]         sel_s4_cur_count;
  logic [3:0]         sel_s4_even_s;
  logic [3:0]         sel_s4_odd_s;
  logic [2:0]         sel_s4_credit;     // started and not yet written back

  logic               sel_s4_valid;
  logic               sel_s4_first;
  logic               sel_s4_last;
  logic               sel_s4_read;
  logic [4:0]         sel_s4_user;
  logic [3:0]         sel_s4_pivot_slot; // pivot-row entry of s, {s[3:1], s[0] xor p[0]}
  logic               sel_s4_bank;

  // PIPELINE REGISTERS
  logic               sel_s5_valid;
  logic               sel_s5_first;
  logic               sel_s5_last;
  logic               sel_s5_read;
  logic               sel_s5_bank;
  logic [4:0]         sel_s5_user;
  logic [15:0]        sel_s5_pivot_c;
  logic [16:0]        sel_s5_pivot_sum;
  logic [16:0]        sel_s5_pivot_difference;

  logic               sel_s6_valid;
  logic               sel_s6_first;
  logic               sel_s6_last;
  logic [4:0]         sel_s6_user;
  logic signed [15:0] sel_s6_ai;
  logic signed [15:0] sel_s6_aq;
  logic signed [15:0] sel_s6_pi;
  logic [11:0]        sel_s6_a_sum_low;  // a + b to bit 10, carry in bit 11
  logic signed [5:0]  sel_s6_a_sum_high_0;  // bits 16 to 11 without that carry
  logic signed [5:0]  sel_s6_a_sum_high_1;  // and with it
  logic signed [16:0] sel_s6_p_sum;      // c + d
  logic signed [16:0] sel_s6_p_diff;     // c - d

  logic               sel_s7_valid;
  logic               sel_s7_first;
  logic               sel_s7_last;
  logic [4:0]         sel_s7_user;
  logic [2:0][36:0]   sel_s7_m1;         // c (a + b)
  logic [2:0][36:0]   sel_s7_m2;         // a (c + d)
  logic [2:0][36:0]   sel_s7_m3;         // b (c - d)
  logic [15:0]        sel_s7_gram_i;
  logic [15:0]        sel_s7_gram_q;

  logic               sel_s8_valid;      // accumulation finished
  logic [4:0]         sel_s8_user;
  logic [36:0]        sel_s8_acc_i_sum;
  logic [36:0]        sel_s8_acc_i_carry;
  logic [36:0]        sel_s8_acc_q_sum;
  logic [36:0]        sel_s8_acc_q_carry;

  logic               sel_s9_valid;
  logic [4:0]         sel_s9_user;
  logic [36:0]        sel_s9_acc_i;
  logic [36:0]        sel_s9_acc_q;

  logic               sel_s10_valid;
  logic [4:0]         sel_s10_user;

  // WRITE QUEUE
  logic               queue_valid;
  logic [36:0]        queue_head;
  logic [4:0]         queue_user;
  logic [31:0]        queue_data;

  // MASK FUNCTIONS
  function automatic logic [31:0] below_mask(input logic [31:0] value);
    logic [31:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 32; i++) begin
      below[i] = below[i - 1] | value[i - 1];
    end
    return below;
  endfunction

  function automatic logic [4:0] onehot_index(input logic [31:0] onehot);
    logic [4:0] index;
    index = 5'd0;
    for (int i = 0; i < 32; i++) begin
      index = index | ({5{onehot[i]}} & i[4:0]);
    end
    return index;
  endfunction

  // ISSUE DECISION
  logic        need_odd;
  logic [3:0]  s_pick;
  logic        read_ready;
  logic        zero_ready;
  logic        start_ok;
  logic        write_ready;
  logic        do_write;
  logic        do_read;
  logic        do_zero;
  logic        do_issue;
  logic        token_last;
  logic        load_next;
  logic [31:0] mask_first;
  logic [31:0] mask_rest;
  logic [31:0] mask_next;
  logic [4:0]  next_user;

  // A pending write always takes the slot, so the queue drains at one entry every two cycles at worst.
  always_comb begin
    need_odd = sel_s4_cur_user[0] ^ own_bank;
    s_pick = need_odd ? sel_s4_odd_s : sel_s4_even_s;
    read_ready = sel_s4_cur_valid && (round_index != 4'd0) && (s_pick < round_index);
    zero_ready = sel_s4_cur_valid && (round_index == 4'd0);
    start_ok = !sel_s4_cur_new || ((sel_s4_credit < CREDITS) && !gram_block);
    queue_user = queue_head[36:32];
    queue_data = queue_head[31:0];
    write_ready = queue_valid && ((queue_user[0] ^ round_index[0]) == own_bank);
    do_write = write_ready;
    do_read = round_go && read_ready && start_ok && !write_ready;
    do_zero = round_go && zero_ready && start_ok;
    do_issue = do_read || do_zero;
    token_last = (round_index == 4'd0) || (sel_s4_cur_count == round_index - 4'd1);
    load_next = !sel_s4_cur_valid || (do_issue && token_last);
  end

  // The own candidate is the lowest set bit, and the next one up belongs to the other lane.
  always_comb begin
    mask_first = sel_s4_mask & ~below_mask(sel_s4_mask);
    mask_rest = sel_s4_mask & below_mask(sel_s4_mask);
    mask_next = mask_rest & below_mask(mask_rest);
    next_user = onehot_index(mask_first);
  end

  always_comb begin
    cf_req = do_write || do_read;
    cf_req_write = do_write;
    cf_req_data = queue_data;
    if (do_write) begin
      cf_req_addr = {queue_user, round_index[3:1]};
      cf_req_bank = queue_user[0] ^ round_index[0];
    end else begin
      cf_req_addr = {sel_s4_cur_user, s_pick[3:1]};
      cf_req_bank = sel_s4_cur_user[0] ^ s_pick[0];
    end
    start_pending = sel_s4_cur_valid && sel_s4_cur_new;
    start_bank = sel_s4_cur_user[1:0];
  end

  // CANDIDATE AND POINTERS
  always_ff @(posedge clk) begin
    if (sel_rst) begin
      sel_s4_mask <= 32'd0;
      sel_s4_cur_valid <= 1'b0;
      sel_s4_cur_user <= 5'd0;
      sel_s4_cur_new <= 1'b0;
      sel_s4_cur_count <= 4'd0;
      sel_s4_even_s <= 4'd0;
      sel_s4_odd_s <= 4'd1;
    end else if (round_load) begin
      sel_s4_mask <= round_mask;
      sel_s4_cur_valid <= 1'b0;
    end else if (load_next) begin
      sel_s4_mask <= mask_next;
      sel_s4_cur_valid <= |sel_s4_mask;
      sel_s4_cur_user <= next_user;
      sel_s4_cur_new <= 1'b1;
      sel_s4_cur_count <= 4'd0;
      sel_s4_even_s <= 4'd0;
      sel_s4_odd_s <= 4'd1;
    end else if (do_issue) begin
      sel_s4_cur_new <= 1'b0;
      sel_s4_cur_count <= sel_s4_cur_count + 4'd1;
      if (need_odd) begin
        sel_s4_odd_s <= sel_s4_odd_s + 4'd2;
      end else begin
        sel_s4_even_s <= sel_s4_even_s + 4'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sel_rst) begin
      sel_s4_credit <= 3'd0;
    end else begin
      sel_s4_credit <= sel_s4_credit + {2'd0, do_issue && sel_s4_cur_new} - {2'd0, do_write};
    end
  end

  // TOKEN
  always_ff @(posedge clk) begin
    if (sel_rst) begin
      sel_s4_valid <= 1'b0;
    end else begin
      sel_s4_valid <= do_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (do_issue) begin
      sel_s4_first <= sel_s4_cur_new;
      sel_s4_last <= token_last;
      sel_s4_read <= do_read;
      sel_s4_user <= sel_s4_cur_user;
      sel_s4_pivot_slot <= {s_pick[3:1], need_odd ^ pivot_user[0]};
      sel_s4_bank <= own_bank;
    end
  end

  // COEFFICIENT READ IN FLIGHT
  always_ff @(posedge clk) begin
    if (sel_rst) begin
      sel_s5_valid <= 1'b0;
    end else begin
      sel_s5_valid <= sel_s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_s4_valid) begin
      sel_s5_first <= sel_s4_first;
      sel_s5_last <= sel_s4_last;
      sel_s5_read <= sel_s4_read;
      sel_s5_user <= sel_s4_user;
      sel_s5_bank <= sel_s4_bank;
    end
  end

  // PIVOT ENTRY
  // The entry is selected one cycle ahead of the coefficient data. Pair j of the pivot row is
  // written j + 3 cycles after the round starts. A lane loads its first candidate one cycle after
  // the start and issues at most one token a cycle, so its first token of pair j reaches s4 no
  // earlier than 2j + 3 cycles after the start.
  // An entry of L(p,s) = c + jd holds {c - d, c + d} up to bit 11 with their carries, d[15:12]
  // and c. The upper five bits of both sums are finished here from c[15:12] and d[15:12].
  logic [45:0]        pivot_entry;
  logic [12:0]        pivot_sum_low;
  logic [12:0]        pivot_difference_low;
  logic signed [4:0]  pivot_c_high;
  logic signed [4:0]  pivot_d_high;
  logic signed [4:0]  pivot_sum_high;
  logic signed [4:0]  pivot_difference_high;

  always_comb begin
    pivot_entry = 46'd0;
    for (int i = 0; i < 14; i++) begin
      pivot_entry = pivot_entry | (pivot_row[i] & {46{sel_s4_pivot_slot == i[3:0]}});
    end
    pivot_difference_low = pivot_entry[45:33];
    pivot_sum_low = pivot_entry[32:20];
    pivot_d_high = 5'(signed'(pivot_entry[19:16]));
    pivot_c_high = 5'(signed'(pivot_entry[15:12]));
    pivot_sum_high = pivot_c_high + pivot_d_high + 5'(pivot_sum_low[12]);
    pivot_difference_high = pivot_c_high + ~pivot_d_high + 5'(pivot_difference_low[12]);
  end

  always_ff @(posedge clk) begin
    sel_s5_pivot_c <= pivot_entry[15:0];
    sel_s5_pivot_sum <= {pivot_sum_high, pivot_sum_low[11:0]};
    sel_s5_pivot_difference <= {pivot_difference_high, pivot_difference_low[11:0]};
  end

  // The Gram entry is read with the first token, so it arrives with the products.
  always_comb begin
    gs_req = sel_s4_valid && sel_s4_first;
    gs_req_bank = sel_s4_user[1:0];
    gs_req_addr = {pivot_user, sel_s4_user[4:2]};
    operand_load = sel_s5_valid;
  end

  // OPERANDS
  logic [31:0]        coefficient_word;
  logic signed [15:0] word_i;
  logic signed [15:0] word_q;

  always_comb begin
    coefficient_word = sel_s5_bank ? cf_rd[63:32] : cf_rd[31:0];
    word_i = coefficient_word[15:0];
    word_q = coefficient_word[31:16];
  end

  always_ff @(posedge clk) begin
    if (sel_rst) begin
      sel_s6_valid <= 1'b0;
    end else begin
      sel_s6_valid <= sel_s5_valid;
    end
  end

  // Capture only in the cycle after the read enable. A token without a read gives zero operands.
  // The operand and product registers load every cycle, which keeps the valid flags off their enables.
  always_ff @(posedge clk) begin
    if (sel_s5_valid) begin
      sel_s6_first <= sel_s5_first;
      sel_s6_last <= sel_s5_last;
      sel_s6_user <= sel_s5_user;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_s5_valid && sel_s5_read) begin
      sel_s6_ai <= word_i;
      sel_s6_aq <= word_q;
      sel_s6_a_sum_low <= {1'b0, word_i[10:0]} + {1'b0, word_q[10:0]};
      sel_s6_a_sum_high_0 <= 6'(signed'(word_i[15:11])) + 6'(signed'(word_q[15:11]));
      sel_s6_a_sum_high_1 <= 6'(signed'(word_i[15:11])) + 6'(signed'(word_q[15:11])) + 6'sd1;
      sel_s6_pi <= sel_s5_pivot_c;
      sel_s6_p_sum <= sel_s5_pivot_sum;
      sel_s6_p_diff <= sel_s5_pivot_difference;
    end else begin
      sel_s6_ai <= 16'sd0;
      sel_s6_aq <= 16'sd0;
      sel_s6_a_sum_low <= 12'd0;
      sel_s6_a_sum_high_0 <= 6'sd0;
      sel_s6_a_sum_high_1 <= 6'sd0;
      sel_s6_pi <= 16'sd0;
      sel_s6_p_sum <= 17'sd0;
      sel_s6_p_diff <= 17'sd0;
    end
  end

  // PRODUCTS
  // L(k,s) conj(L(p,s)) = (a + jb)(c - jd) with three products: ac + bd = m1 - m3, bc - ad = m1 - m2.
  logic signed [16:0] a_sum;
  logic [2:0][2:0][36:0] product_rows;

  always_comb begin
    a_sum = {sel_s6_a_sum_low[11] ? sel_s6_a_sum_high_1 : sel_s6_a_sum_high_0, sel_s6_a_sum_low[10:0]};
  end

  sel_multiply u_product_1 (
    .multiplicand (sel_s6_pi),
    .multiplier   (a_sum),
    .addend_sum   (37'd0),
    .addend_carry (37'd0),
    .sum_row      (),
    .carry_row    (),
    .last_rows    (product_rows[0])
  );

  sel_multiply u_product_2 (
    .multiplicand (sel_s6_ai),
    .multiplier   (sel_s6_p_sum),
    .addend_sum   (37'd0),
    .addend_carry (37'd0),
    .sum_row      (),
    .carry_row    (),
    .last_rows    (product_rows[1])
  );

  sel_multiply u_product_3 (
    .multiplicand (sel_s6_aq),
    .multiplier   (sel_s6_p_diff),
    .addend_sum   (37'd0),
    .addend_carry (37'd0),
    .sum_row      (),
    .carry_row    (),
    .last_rows    (product_rows[2])
  );

  always_ff @(posedge clk) begin
    if (sel_rst) begin
      sel_s7_valid <= 1'b0;
    end else begin
      sel_s7_valid <= sel_s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_s6_valid) begin
      sel_s7_first <= sel_s6_first;
      sel_s7_last <= sel_s6_last;
      sel_s7_user <= sel_s6_user;
    end
  end

  always_ff @(posedge clk) begin
    sel_s7_m1 <= product_rows[0];
    sel_s7_m2 <= product_rows[1];
    sel_s7_m3 <= product_rows[2];
  end

  // GRAM ENTRY
  logic [31:0] gram_word;

  always_comb begin
    case (sel_s6_user[1:0])
      2'd0: gram_word = gs_rd_data[31:0];
      2'd1: gram_word = gs_rd_data[63:32];
      2'd2: gram_word = gs_rd_data[95:64];
      default: gram_word = gs_rd_data[127:96];
    endcase
  end

  // Capture only in the cycle after the Gram read enable.
  always_ff @(posedge clk) begin
    if (sel_s6_valid && sel_s6_first) begin
      sel_s7_gram_i <= gram_word[15:0];
      sel_s7_gram_q <= gram_word[31:16];
    end
  end

  // ACCUMULATOR
  // base - x + y with base in carry-save form and x, y as three rows each: the -x takes
  // ~x0 + ~x1 + ~x2 + 3, and the three ones enter at the free low bit of three carry rows.
  function automatic logic [73:0] compress(input logic [36:0] a, input logic [36:0] b, input logic [36:0] c);
    logic [36:0] sum;
    logic [36:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  function automatic logic [73:0] accumulate(input logic [36:0] base_sum, input logic [36:0] base_carry,
                                             input logic [2:0][36:0] x, input logic [2:0][36:0] y);
    logic [36:0] sum_1;
    logic [36:0] carry_1;
    logic [36:0] sum_2;
    logic [36:0] carry_2;
    logic [36:0] sum_3;
    logic [36:0] carry_3;
    logic [36:0] sum_4;
    logic [36:0] carry_4;
    logic [36:0] sum_5;
    logic [36:0] carry_5;
    {sum_1, carry_1} = compress(base_sum, base_carry, ~x[0]);
    {sum_2, carry_2} = compress(~x[1], ~x[2], y[0]);
    {sum_3, carry_3} = compress(sum_1, carry_1 | 37'd1, sum_2);
    {sum_4, carry_4} = compress(carry_2 | 37'd1, y[1], y[2]);
    {sum_5, carry_5} = compress(sum_3, carry_3 | 37'd1, sum_4);
    return compress(sum_5, carry_5, carry_4);
  endfunction

  // G(k,p) is the conjugate of the stored row entry Gs(p,k), and -Gq 2^14 is kept as ~(Gq 2^14) + 1.
  logic [36:0] base_i_sum;
  logic [36:0] base_i_carry;
  logic [36:0] base_q_sum;
  logic [36:0] base_q_carry;

  always_comb begin
    if (sel_s7_first) begin
      base_i_sum = {{7{sel_s7_gram_i[15]}}, sel_s7_gram_i, 14'd0};
      base_i_carry = 37'd0;
      base_q_sum = ~{{7{sel_s7_gram_q[15]}}, sel_s7_gram_q, 14'd0};
      base_q_carry = 37'd1;
    end else begin
      base_i_sum = sel_s8_acc_i_sum;
      base_i_carry = sel_s8_acc_i_carry;
      base_q_sum = sel_s8_acc_q_sum;
      base_q_carry = sel_s8_acc_q_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_rst) begin
      sel_s8_valid <= 1'b0;
    end else begin
      sel_s8_valid <= sel_s7_valid && sel_s7_last;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_s7_valid) begin
      sel_s8_user <= sel_s7_user;
      {sel_s8_acc_i_sum, sel_s8_acc_i_carry} <= accumulate(base_i_sum, base_i_carry,
          sel_s7_m1, sel_s7_m3);
      {sel_s8_acc_q_sum, sel_s8_acc_q_carry} <= accumulate(base_q_sum, base_q_carry,
          sel_s7_m1, sel_s7_m2);
    end
  end

  // ACCUMULATOR SUM
  always_ff @(posedge clk) begin
    if (sel_rst) begin
      sel_s9_valid <= 1'b0;
    end else begin
      sel_s9_valid <= sel_s8_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_s8_valid) begin
      sel_s9_user <= sel_s8_user;
      sel_s9_acc_i <= sel_s8_acc_i_sum + sel_s8_acc_i_carry;
      sel_s9_acc_q <= sel_s8_acc_q_sum + sel_s8_acc_q_carry;
    end
  end

  // ROUND AT BIT 14
  logic               up_i;
  logic               up_q;
  logic signed [15:0] rounded_i;
  logic signed [15:0] rounded_q;

  always_comb begin
    up_i = sel_s9_acc_i[13] && ((sel_s9_acc_i[12:0] != 13'd0) || sel_s9_acc_i[14]);
    up_q = sel_s9_acc_q[13] && ((sel_s9_acc_q[12:0] != 13'd0) || sel_s9_acc_q[14]);
  end

  sel_round u_round_i (
    .high   ({sel_s9_acc_i[36], sel_s9_acc_i[36:14]}),
    .up     (up_i),
    .result (rounded_i)
  );

  sel_round u_round_q (
    .high   ({sel_s9_acc_q[36], sel_s9_acc_q[36:14]}),
    .up     (up_q),
    .result (rounded_q)
  );

  always_ff @(posedge clk) begin
    if (sel_rst) begin
      sel_s10_valid <= 1'b0;
    end else begin
      sel_s10_valid <= sel_s9_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_s9_valid) begin
      sel_s10_user <= sel_s9_user;
      sel_s10_e_i <= rounded_i;
      sel_s10_e_q <= rounded_q;
    end
  end

  always_comb begin
    sel_s10_e_valid = sel_s10_valid;
    sel_s10_e_user = sel_s10_user;
  end

  // WRITE QUEUE
  sel_queue sel_s16_write_queue (
    .clk        (clk),
    .sel_rst    (sel_rst),
    .push       (coef_valid),
    .push_data  ({coef_user, coef_data}),
    .pop        (do_write),
    .head_valid (queue_valid),
    .head_data  (queue_head)
  );

  // IDLE
  // Every candidate holds a credit from its first token to its write-back, so no credit left means
  // nothing of this lane is in flight.
  always_comb begin
    idle = !sel_s4_cur_valid && (sel_s4_mask == 32'd0) && (sel_s4_credit == 3'd0);
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!sel_rst) begin
      assert (!cf_req || (cf_req_bank == own_bank))
        else $error("lane request outside its own coefficient bank");
      assert (!idle || !(sel_s4_valid || sel_s5_valid || sel_s6_valid || sel_s7_valid || sel_s8_valid
          || sel_s9_valid || sel_s10_valid || queue_valid))
        else $error("lane idle with a token in flight");
    end
  end

endmodule
