// Scale by r, norm term and drop test, shared by the two selection lanes.
module sel_scale (
  input  logic              clk,
  input  logic              sel_rst,

  // e of finished candidates from lane 0 and lane 1
  input  logic [1:0]        sel_s10_e_valid,
  input  logic [1:0][4:0]   sel_s10_e_user,
  input  logic [1:0][15:0]  sel_s10_e_i,
  input  logic [1:0][15:0]  sel_s10_e_q,

  // Gram reads of the lanes in this cycle
  input  logic [1:0]        lane_gram_req,
  input  logic [1:0][1:0]   lane_gram_bank,

  input  logic [14:0]       root,
  input  logic              root_ready,
  input  logic [15:0]       threshold,
  input  logic [31:0][14:0] norms,

  // G(k,k) read for the drop limit
  output logic              gs_req,
  output logic [1:0]        gs_req_bank,
  output logic [7:0]        gs_req_addr,
  input  logic [127:0]      gs_rd_data,

  // L(k,t) for the write queue of its lane
  output logic [1:0]        coef_valid,
  output logic [4:0]        coef_user,
  output logic [31:0]       coef_data,

  // norm update, written by the unit at the end of this cycle
  output logic              sel_s18_update_valid,
  output logic [4:0]        sel_s18_update_user,
  output logic [14:0]       sel_s18_update_norm,
  output logic              update_drop,

  output logic              idle
);

  // Stage table
  //   s11  queue of four e per lane (sel_queue)
  //   s12  e of the entering candidate
  //   s13  e * r as carry-save rows, I then Q
  //   s14  e * r, I then Q, G(k,k)
  //   s15  L(k,t) = sat16(rnd(e r, 8)), I then Q, and the drop limit as carry-save rows
  //   s16  square I, then square Q plus square I, as carry-save rows, and the drop limit
  //   s17  |L|^2, old norm
  //   s18  new norm, and the drop test on the s17 registers for the norm write of the unit
  // A candidate enters every second cycle and each product takes the one multiplier for two
  // cycles. The lanes finish at most one candidate every two cycles each once t is 1 or more.

  // Each lane has at most four candidates between start and write-back, so a queue of four never overflows.
  logic [1:0]             head_valid;
  logic [1:0][36:0]       head_data;      // {user, e_i, e_q}
  logic                   sel_s11_turn;   // lane served first when both wait
  logic                   sel_s11_phase;  // entry slot when low

  // A candidate entering in cycle y is tracked by one flag per cycle, y + 1 to y + 8. Each flag
  // marks the cycle in which its stage holds the I part (or the only value) of the candidate.
  logic                   sel_s12_valid;
  logic                   sel_s13_valid;
  logic                   sel_s14_valid;
  logic                   sel_s15_valid;
  logic                   sel_s16_valid;
  logic                   sel_s16_final;   // |L|^2 rows
  logic                   sel_s17_valid;
  logic                   sel_s18_valid;

  logic                   sel_s12_lane;
  logic [4:0]             sel_s12_user;
  logic signed [15:0]     sel_s12_e;        // e_i, then e_q
  logic signed [15:0]     sel_s12_e_next;

  logic [4:0]             sel_s13_user;
  logic                   sel_s13_lane;
  logic [30:0]            sel_s13_scaled_sum;
  logic [30:0]            sel_s13_scaled_carry;

  logic [4:0]             sel_s14_user;
  logic                   sel_s14_lane;
  logic [30:0]            sel_s14_scaled;
  logic [14:0]            sel_s14_diagonal;

  logic [4:0]             sel_s15_user;
  logic                   sel_s15_lane;
  logic signed [15:0]     sel_s15_l;
  logic signed [15:0]     sel_s15_l_i;
  logic [30:0]            sel_s15_limit_sum;
  logic [30:0]            sel_s15_limit_carry;

  logic [4:0]             sel_s16_user;
  logic [30:0]            sel_s16_square_sum;
  logic [30:0]            sel_s16_square_carry;
  logic [30:0]            sel_s16_limit;

  logic [4:0]             sel_s17_user;
  logic [30:0]            sel_s17_magnitude;
  logic [30:0]            sel_s17_limit;
  logic [14:0]            sel_s17_norm;

  logic [4:0]             sel_s18_user;
  logic [14:0]            sel_s18_norm;

  // LANE QUEUES
  logic [1:0]  pop;
  logic        pick;
  logic [36:0] head;
  logic [4:0]  head_user;
  logic        bank_taken;
  logic        enter;

  for (genvar l = 0; l < 2; l++) begin : g_queue
    sel_queue sel_s11_queue (
      .clk        (clk),
      .sel_rst    (sel_rst),
      .push       (sel_s10_e_valid[l]),
      .push_data  ({sel_s10_e_user[l], sel_s10_e_i[l], sel_s10_e_q[l]}),
      .pop        (pop[l]),
      .head_valid (head_valid[l]),
      .head_data  (head_data[l])
    );
  end

  // An entry waits for r of this round. The G(k,k) read goes out with the entry, and a lane read
  // of the same Gram bank in that cycle holds the entry back by one slot.
  always_comb begin
    if (head_valid[0] && head_valid[1]) begin
      pick = sel_s11_turn;
    end else begin
      pick = head_valid[1];
    end
    head = pick ? head_data[1] : head_data[0];
    head_user = head[36:32];
    bank_taken = (lane_gram_req[0] && (lane_gram_bank[0] == head_user[1:0]))
        || (lane_gram_req[1] && (lane_gram_bank[1] == head_user[1:0]));
    enter = !sel_s11_phase && root_ready && (head_valid != 2'b00) && !bank_taken;
    pop[0] = enter && !pick;
    pop[1] = enter && pick;
    gs_req = enter;
    gs_req_bank = head_user[1:0];
    gs_req_addr = {head_user, head_user[4:2]};
  end

  always_ff @(posedge clk) begin
    if (sel_rst) begin
      sel_s11_turn <= 1'b0;
      sel_s11_phase <= 1'b0;
    end else begin
      sel_s11_phase <= !sel_s11_phase;
      if (enter && (head_valid == 2'b11)) begin
        sel_s11_turn <= !pick;
      end
    end
  end

  // SLOT TRACKING
  always_ff @(posedge clk) begin
    if (sel_rst) begin
      sel_s12_valid <= 1'b0;
      sel_s13_valid <= 1'b0;
      sel_s14_valid <= 1'b0;
      sel_s15_valid <= 1'b0;
      sel_s16_valid <= 1'b0;
      sel_s16_final <= 1'b0;
      sel_s17_valid <= 1'b0;
      sel_s18_valid <= 1'b0;
    end else begin
      sel_s12_valid <= enter;
      sel_s13_valid <= sel_s12_valid;
      sel_s14_valid <= sel_s13_valid;
      sel_s15_valid <= sel_s14_valid;
      sel_s16_valid <= sel_s15_valid;
      sel_s16_final <= sel_s16_valid;
      sel_s17_valid <= sel_s16_final;
      sel_s18_valid <= sel_s17_valid;
    end
  end

  // ENTRY
  // e_q moves up behind e_i, so the multiplier reads one register without a select.
  always_ff @(posedge clk) begin
    if (enter) begin
      sel_s12_lane <= pick;
      sel_s12_user <= head_user;
      sel_s12_e <= head[31:16];
      sel_s12_e_next <= head[15:0];
    end else if (sel_s12_valid) begin
      sel_s12_e <= sel_s12_e_next;
    end
  end

  // SCALE BY R
  logic signed [16:0] root_signed;
  logic [36:0]        scaled_sum;
  logic [36:0]        scaled_carry;

  always_comb begin
    root_signed = signed'({2'b00, root});
  end

  sel_multiply u_scale_product (
    .multiplicand (sel_s12_e),
    .multiplier   (root_signed),
    .addend_sum   (37'd0),
    .addend_carry (37'd0),
    .sum_row      (scaled_sum),
    .carry_row    (scaled_carry),
    .last_rows    ()
  );

  // The product is below 2^30 in magnitude, so 31 bits of the rows are kept.
  always_ff @(posedge clk) begin
    if (sel_s12_valid || sel_s13_valid) begin
      sel_s13_scaled_sum <= scaled_sum[30:0];
      sel_s13_scaled_carry <= scaled_carry[30:0];
    end
  end

  always_ff @(posedge clk) begin
    if (sel_s12_valid) begin
      sel_s13_lane <= sel_s12_lane;
      sel_s13_user <= sel_s12_user;
    end
  end

  // PRODUCT SUM
  always_ff @(posedge clk) begin
    if (sel_s13_valid || sel_s14_valid) begin
      sel_s14_scaled <= sel_s13_scaled_sum + sel_s13_scaled_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_s13_valid) begin
      sel_s14_lane <= sel_s13_lane;
      sel_s14_user <= sel_s13_user;
    end
  end

  // G(K,K)
  logic [31:0] diagonal_word;

  always_comb begin
    case (sel_s13_user[1:0])
      2'd0: diagonal_word = gs_rd_data[31:0];
      2'd1: diagonal_word = gs_rd_data[63:32];
      2'd2: diagonal_word = gs_rd_data[95:64];
      default: diagonal_word = gs_rd_data[127:96];
    endcase
  end

  // Capture only in the cycle after the Gram read enable. A negative diagonal is taken as zero.
  always_ff @(posedge clk) begin
    if (sel_s13_valid) begin
      sel_s14_diagonal <= diagonal_word[15] ? 15'd0 : diagonal_word[14:0];
    end
  end

  // ROUND AT BIT 8
  logic               up;
  logic signed [15:0] rounded;

  always_comb begin
    up = sel_s14_scaled[7] && ((sel_s14_scaled[6:0] != 7'd0) || sel_s14_scaled[8]);
  end

  sel_round u_round (
    .high   ({sel_s14_scaled[30], sel_s14_scaled[30:8]}),
    .up     (up),
    .result (rounded)
  );

  always_ff @(posedge clk) begin
    if (sel_s14_valid || sel_s15_valid) begin
      sel_s15_l <= rounded;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_s14_valid) begin
      sel_s15_lane <= sel_s14_lane;
      sel_s15_user <= sel_s14_user;
    end
    if (sel_s15_valid) begin
      sel_s15_l_i <= sel_s15_l;
    end
  end

  always_comb begin
    coef_valid[0] = sel_s16_valid && !sel_s15_lane;
    coef_valid[1] = sel_s16_valid && sel_s15_lane;
    coef_user = sel_s15_user;
    coef_data = {sel_s15_l, sel_s15_l_i};
  end

  // DROP LIMIT
  logic [36:0] limit_sum;
  logic [36:0] limit_carry;

  sel_multiply u_limit (
    .multiplicand (signed'({1'b0, sel_s14_diagonal})),
    .multiplier   (signed'({1'b0, threshold})),
    .addend_sum   (37'd0),
    .addend_carry (37'd0),
    .sum_row      (limit_sum),
    .carry_row    (limit_carry),
    .last_rows    ()
  );

  // The limit is below 2^31, so 31 bits of the rows are kept.
  always_ff @(posedge clk) begin
    if (sel_s14_valid) begin
      sel_s15_limit_sum <= limit_sum[30:0];
      sel_s15_limit_carry <= limit_carry[30:0];
    end
  end

  // SQUARES
  logic [36:0] square_sum;
  logic [36:0] square_carry;
  logic [36:0] square_addend_sum;
  logic [36:0] square_addend_carry;

  // The Q square takes the I square rows as its addend, so the rows leave as |L|^2.
  always_comb begin
    square_addend_sum = sel_s16_valid ? {6'd0, sel_s16_square_sum} : 37'd0;
    square_addend_carry = sel_s16_valid ? {6'd0, sel_s16_square_carry} : 37'd0;
  end

  sel_multiply u_square (
    .multiplicand (sel_s15_l),
    .multiplier   (17'(sel_s15_l)),
    .addend_sum   (square_addend_sum),
    .addend_carry (square_addend_carry),
    .sum_row      (square_sum),
    .carry_row    (square_carry),
    .last_rows    ()
  );

  // Squares below 2^31 keep 31 bits of the rows.
  always_ff @(posedge clk) begin
    if (sel_s15_valid || sel_s16_valid) begin
      sel_s16_square_sum <= square_sum[30:0];
      sel_s16_square_carry <= square_carry[30:0];
    end
  end

  always_ff @(posedge clk) begin
    if (sel_s15_valid) begin
      sel_s16_user <= sel_s15_user;
      sel_s16_limit <= sel_s15_limit_sum + sel_s15_limit_carry;
    end
  end

  // MAGNITUDE, LIMIT AND OLD NORM
  logic [14:0] norm_pick;

  always_comb begin
    norm_pick = 15'd0;
    for (int k = 0; k < 32; k++) begin
      norm_pick = norm_pick | (norms[k] & {15{sel_s16_user == k[4:0]}});
    end
  end

  always_ff @(posedge clk) begin
    if (sel_s16_final) begin
      sel_s17_user <= sel_s16_user;
      sel_s17_magnitude <= sel_s16_square_sum + sel_s16_square_carry;
      sel_s17_limit <= sel_s16_limit;
      sel_s17_norm <= norm_pick;
    end
  end

  // NORM UPDATE AND DROP TEST
  // rnd(m2, 14) = m2[30:14] + up14 with up14 as in the rounding above, so n - m2[30:14] - up14
  // takes up14 as the missing carry-in of n + ~m2[30:14] + 1.
  logic        up14;
  logic [18:0] norm_difference;

  always_comb begin
    up14 = sel_s17_magnitude[13] && ((sel_s17_magnitude[12:0] != 13'd0) || sel_s17_magnitude[14]);
    norm_difference = {4'd0, sel_s17_norm} + {2'b11, ~sel_s17_magnitude[30:14]} + {18'd0, !up14};
  end

  always_ff @(posedge clk) begin
    if (sel_s17_valid) begin
      sel_s18_user <= sel_s17_user;
      sel_s18_norm <= norm_difference[18] ? 15'd0 : norm_difference[14:0];
    end
  end

  // The drop test reads the s17 registers while the update is in s18. They still hold the
  // candidate then, because a candidate enters at most every second cycle.
  always_comb begin
    sel_s18_update_valid = sel_s18_valid;
    sel_s18_update_user = sel_s18_user;
    sel_s18_update_norm = sel_s18_norm;
    update_drop = {sel_s17_magnitude, 2'b00} > {2'b00, sel_s17_limit};
    idle = (head_valid == 2'b00) && !sel_s12_valid && !sel_s13_valid && !sel_s14_valid && !sel_s15_valid
        && !sel_s16_valid && !sel_s16_final && !sel_s17_valid && !sel_s18_valid;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!sel_rst) begin
      assert (!(sel_s12_valid || sel_s13_valid) || root_ready)
        else $error("scale stage ahead of the reciprocal square root");
      assert (!(sel_s18_valid && (sel_s17_user != sel_s18_user)))
        else $error("drop test on the s17 registers of another candidate");
    end
  end

endmodule
