// Selection unit: greedy semi-orthogonal user selection by incremental Cholesky over the stored Gram matrix.
module sel_unit (
  input  logic         clk,
  input  logic         sel_rst,

  input  logic         sel_start,
  input  logic [4:0]   cap,
  input  logic [15:0]  threshold,
  output logic         sel_busy,
  output logic         sel_done,
  output logic         sel_active,

  // Gram store read ports
  output logic [3:0]   gs_rd_en,
  output logic [31:0]  gs_rd_addr,
  input  logic [127:0] gs_rd_data,

  // coefficient store
  output logic [1:0]   cf_ce,
  output logic [1:0]   cf_we,
  output logic [15:0]  cf_addr,
  output logic [63:0]  cf_wd,
  input  logic [63:0]  cf_rd,

  // result port
  output logic         res_valid,
  input  logic         res_ready,
  output logic [4:0]   res_user,
  output logic         res_last,
  output logic         res_empty,

  // figures of the last completed group
  output logic         user_selected,
  output logic [7:0]   worst_turnaround,
  output logic [15:0]  select_cycles
);

  // Stage table
  //   s0       group setup: cap, threshold, diagonal reads
  //   s1-s3    argmax (sel_argmax)
  //   s4       round control, reciprocal square root (sel_rsqrt), coefficient ports, lane issue
  //   s5       pivot-row read in flight
  //   s6       pivot row L(p,s), Gram ports
  //   s5-s10   lane pipeline (sel_lane)
  //   s11-s18  scale, norm term and drop test (sel_scale)
  //   s19      norms n[k] and active flags

  typedef enum logic [2:0] {
    IDLE,
    DIAG,
    SETTLE,
    RESULT,
    ROUND,
    FINAL
  } state_t;

  // GROUP SETUP
  logic [3:0]         sel_s0_cap_last;      // cap - 1
  logic [15:0]        sel_s0_threshold;
  logic               sel_s0_diag_read;     // diagonal read in flight
  logic [2:0]         sel_s0_diag_read_row;
  logic               sel_s0_diag_data;     // diagonal read data this cycle
  logic [2:0]         sel_s0_diag_data_row;

  // ROUND CONTROL
  state_t             sel_s4_state;
  logic [3:0]         sel_s4_count;
  logic [3:0]         sel_s4_round;         // t
  logic               sel_s4_cap_reached;   // t == cap - 1, formed while settling
  logic [4:0]         sel_s4_pivot;         // p
  logic               sel_s4_pending_valid; // p of the previous round, not yet pushed
  logic [4:0]         sel_s4_pending_user;
  logic [3:0]         sel_s4_pivot_left;
  logic [2:0]         sel_s4_pivot_addr;
  logic [3:0]         sel_s4_go_wait;
  logic               sel_s4_phase;         // bank owned by lane 0 in the next cycle
  logic               sel_s4_push_valid;
  logic [6:0]         sel_s4_push_data;     // {empty, last, user}
  logic               sel_s4_done;
  logic               sel_s4_selected;
  logic               sel_s4_busy;

  // COEFFICIENT PORTS
  logic [1:0]         sel_s4_cf_ce;
  logic [1:0]         sel_s4_cf_we;
  logic [1:0][7:0]    sel_s4_cf_addr;
  logic [1:0][31:0]   sel_s4_cf_wd;
  logic               sel_s4_pivot_issue;
  logic               sel_s4_pivot_pair;
  logic [2:0]         sel_s4_pivot_index;

  // PIVOT ROW AND GRAM PORTS
  logic               sel_s5_pivot_data;
  logic               sel_s5_pivot_pair;
  logic [2:0]         sel_s5_pivot_index;
  logic [13:0][45:0]  sel_s6_pivot_row;  // entry 2j + b from bank b: c - d and c + d to bit 11 with carries, d[15:12], c
  logic [3:0]         sel_s6_gs_en;
  logic [3:0][7:0]    sel_s6_gs_addr;

  // NORMS
  logic [31:0][14:0]  sel_s19_norm;
  logic [31:0]        sel_s19_active;

  // FIGURES
  logic [15:0]        select_count;
  logic [15:0]        select_cycles_held;
  logic [7:0]         since_update;
  logic               update_seen;
  logic               round_first;
  logic [7:0]         worst_group;
  logic [7:0]         worst_held;

  // SUBUNIT SIGNALS
  logic [31:0][15:0]  sel_s19_keys;      // the norm registers under their stage name
  logic [15:0]        sel_s3_max_key;
  logic [4:0]         sel_s3_max_index;
  logic [31:0]        sel_s3_max_onehot;
  logic               sel_s3_stop;
  logic               rsqrt_start;
  logic [14:0]        root;
  logic               root_ready;
  logic [4:0]         fifo_count;
  logic               fifo_valid;
  logic [6:0]         fifo_head;

  logic [1:0]         lane_cf_req;
  logic [1:0]         lane_cf_req_write;
  logic [1:0]         lane_cf_req_bank;
  logic [1:0][7:0]    lane_cf_req_addr;
  logic [1:0][31:0]   lane_cf_req_data;
  logic [1:0]         lane_gs_req;
  logic [1:0][1:0]    lane_gs_req_bank;
  logic [1:0][7:0]    lane_gs_req_addr;
  logic [1:0]         lane_start_pending;
  logic [1:0][1:0]    lane_start_bank;
  logic               scale_gs_req;
  logic [1:0]         scale_gs_req_bank;
  logic [7:0]         scale_gs_req_addr;
  logic [1:0]         sel_s10_e_valid;
  logic [1:0][4:0]    sel_s10_e_user;
  logic [1:0][15:0]   sel_s10_e_i;
  logic [1:0][15:0]   sel_s10_e_q;
  logic [1:0]         coef_valid;
  logic [4:0]         coef_user;
  logic [31:0]        coef_data;
  logic               sel_s18_update_valid;
  logic [4:0]         sel_s18_update_user;
  logic [14:0]        sel_s18_update_norm;
  logic               update_drop;
  logic               scale_idle;
  logic [1:0]         lane_operand_load;
  logic [1:0]         lane_idle;
  logic [1:0][31:0]   lane_mask;
  logic [1:0]         lane_own_bank;
  logic [1:0]         lane_gram_block;

  // ROUND DECISIONS
  logic               stop;
  logic               space;
  logic [31:0]        pivot_onehot;
  logic [31:0]        remaining;
  logic [31:0]        remaining_rest;
  logic               last_round;
  logic               pivot_taken;
  logic               round_start;
  logic               round_end;
  logic               go;
  logic [3:0]         pivot_cycles;
  logic [3:0]         go_cycles;
  logic               diag_issue;
  logic               pivot_issue;
  logic               pivot_pair;
  logic [4:0]         pivot_row_user;
  logic [2:0]         pivot_row_addr;
  logic               push;
  logic [6:0]         push_data;

  // The round does not change while settling, so the cap test is formed there.
  always_comb begin
    stop = sel_s3_stop;
    space = ({1'b0, fifo_count} + {5'd0, sel_s4_push_valid}) < 6'd16;
    pivot_onehot = sel_s3_max_onehot;
    remaining = sel_s19_active & ~pivot_onehot;
    remaining_rest = remaining & (remaining - 32'd1);
    last_round = sel_s4_cap_reached || (remaining == 32'd0);
    pivot_taken = (sel_s4_state == RESULT) && !stop && (!sel_s4_pending_valid || space);
    round_start = pivot_taken && !last_round;
    round_end = (sel_s4_state == ROUND) && (sel_s4_go_wait == 4'd0) && (lane_idle == 2'b11) && scale_idle;
    go = (sel_s4_state == ROUND) && (sel_s4_go_wait == 4'd0);
    diag_issue = (sel_s4_state == DIAG);
  end

  // PIVOT-ROW READ
  // The first pair is read in the cycle the pivot is taken, the rest in the following cycles.
  always_comb begin
    if (sel_s4_state == RESULT) begin
      pivot_issue = round_start && (sel_s4_round != 4'd0);
      pivot_pair = !((pivot_cycles == 4'd1) && sel_s4_round[0]);
      pivot_row_user = sel_s3_max_index;
      pivot_row_addr = 3'd0;
    end else begin
      pivot_issue = (sel_s4_state == ROUND) && (sel_s4_pivot_left != 4'd0);
      pivot_pair = !((sel_s4_pivot_left == 4'd1) && sel_s4_round[0]);
      pivot_row_user = sel_s4_pivot;
      pivot_row_addr = sel_s4_pivot_addr;
    end
  end

  // The lanes start once the pivot row is in, and their results wait for r in the scale queues.
  always_comb begin
    pivot_cycles = 4'(({1'b0, sel_s4_round} + 5'd1) >> 1);
    go_cycles = (pivot_cycles == 4'd0) ? 4'd1 : pivot_cycles;
  end

  // PUSH DECISION
  always_comb begin
    push = 1'b0;
    push_data = 7'd0;
    case (sel_s4_state)
      RESULT: begin
        if (stop) begin
          push = space;
          push_data = sel_s4_pending_valid ? {2'b01, sel_s4_pending_user} : 7'b1100000;
        end else begin
          push = sel_s4_pending_valid && space;
          push_data = {2'b00, sel_s4_pending_user};
        end
      end
      FINAL: begin
        push = space;
        push_data = {2'b01, sel_s4_pending_user};
      end
      default: begin
        push = 1'b0;
      end
    endcase
  end

  // STATE
  always_ff @(posedge clk) begin
    if (sel_rst) begin
      sel_s4_state <= IDLE;
      sel_s4_count <= 4'd0;
      sel_s4_round <= 4'd0;
      sel_s4_cap_reached <= 1'b0;
      sel_s4_pivot <= 5'd0;
      sel_s4_pending_valid <= 1'b0;
      sel_s4_pending_user <= 5'd0;
      sel_s4_pivot_left <= 4'd0;
      sel_s4_pivot_addr <= 3'd0;
      sel_s4_go_wait <= 4'd0;
      sel_s0_cap_last <= 4'd0;
      sel_s0_threshold <= 16'd0;
    end else begin
      case (sel_s4_state)
        IDLE: begin
          if (sel_start) begin
            sel_s4_state <= DIAG;
            sel_s4_count <= 4'd0;
            sel_s4_round <= 4'd0;
            sel_s4_pending_valid <= 1'b0;
            if (cap == 5'd0) begin
              sel_s0_cap_last <= 4'd0;
            end else if (cap > 5'd16) begin
              sel_s0_cap_last <= 4'd15;
            end else begin
              sel_s0_cap_last <= 4'(cap - 5'd1);
            end
            sel_s0_threshold <= threshold;
          end
        end
        DIAG: begin
          if (sel_s4_count == 4'd7) begin
            sel_s4_state <= SETTLE;
            sel_s4_count <= 4'd4;
          end else begin
            sel_s4_count <= sel_s4_count + 4'd1;
          end
        end
        SETTLE: begin
          sel_s4_cap_reached <= (sel_s4_round == sel_s0_cap_last);
          if (sel_s4_count == 4'd0) begin
            sel_s4_state <= RESULT;
          end else begin
            sel_s4_count <= sel_s4_count - 4'd1;
          end
        end
        RESULT: begin
          if (stop) begin
            if (space) begin
              sel_s4_state <= IDLE;
              sel_s4_pending_valid <= 1'b0;
            end
          end else if (!sel_s4_pending_valid || space) begin
            sel_s4_pending_valid <= 1'b1;
            sel_s4_pending_user <= sel_s3_max_index;
            if (last_round) begin
              sel_s4_state <= FINAL;
            end else begin
              sel_s4_state <= ROUND;
              sel_s4_pivot <= sel_s3_max_index;
              sel_s4_pivot_left <= (pivot_cycles == 4'd0) ? 4'd0 : (pivot_cycles - 4'd1);
              sel_s4_pivot_addr <= 3'd1;
              sel_s4_go_wait <= go_cycles - 4'd1;
            end
          end
        end
        ROUND: begin
          if (pivot_issue) begin
            sel_s4_pivot_left <= sel_s4_pivot_left - 4'd1;
            sel_s4_pivot_addr <= sel_s4_pivot_addr + 3'd1;
          end
          if (sel_s4_go_wait != 4'd0) begin
            sel_s4_go_wait <= sel_s4_go_wait - 4'd1;
          end
          if (round_end) begin
            sel_s4_state <= SETTLE;
            sel_s4_count <= 4'd1;
            sel_s4_round <= sel_s4_round + 4'd1;
          end
        end
        FINAL: begin
          if (space) begin
            sel_s4_state <= IDLE;
            sel_s4_pending_valid <= 1'b0;
          end
        end
        default: begin
          sel_s4_state <= IDLE;
        end
      endcase
    end
  end

  // PUSH, DONE, BUSY
  always_ff @(posedge clk) begin
    if (sel_rst) begin
      sel_s4_push_valid <= 1'b0;
      sel_s4_push_data <= 7'd0;
      sel_s4_done <= 1'b0;
      sel_s4_selected <= 1'b0;
      sel_s4_busy <= 1'b0;
    end else begin
      sel_s4_push_valid <= push;
      sel_s4_push_data <= push_data;
      sel_s4_done <= push && push_data[5];
      sel_s4_selected <= push && !push_data[6];
      if (sel_start && (sel_s4_state == IDLE)) begin
        sel_s4_busy <= 1'b1;
      end else if (sel_s4_done) begin
        sel_s4_busy <= 1'b0;
      end
    end
  end

  // DIAGONAL READS
  always_ff @(posedge clk) begin
    if (sel_rst) begin
      sel_s0_diag_read <= 1'b0;
      sel_s0_diag_data <= 1'b0;
    end else begin
      sel_s0_diag_read <= diag_issue;
      sel_s0_diag_data <= sel_s0_diag_read;
    end
  end

  always_ff @(posedge clk) begin
    sel_s0_diag_read_row <= sel_s4_count[2:0];
    sel_s0_diag_data_row <= sel_s0_diag_read_row;
  end

  // NORMS AND ACTIVE FLAGS
  // A negative diagonal cannot come from a Gram matrix, so it is taken as zero.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 32; k++) begin
      if (sel_s0_diag_data && (sel_s0_diag_data_row == k[4:2])) begin
        sel_s19_norm[k] <= gs_rd_data[32 * (k % 4) + 15] ? 15'd0 : gs_rd_data[32 * (k % 4) +: 15];
      end else if (sel_s18_update_valid && (sel_s18_update_user == k[4:0])) begin
        sel_s19_norm[k] <= sel_s18_update_norm;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sel_rst) begin
      sel_s19_active <= 32'd0;
    end else begin
      for (int k = 0; k < 32; k++) begin
        if (sel_s0_diag_data && (sel_s0_diag_data_row == k[4:2])) begin
          sel_s19_active[k] <= 1'b1;
        end else if (pivot_taken && sel_s3_max_onehot[k]) begin
          sel_s19_active[k] <= 1'b0;
        end else if (sel_s18_update_valid && (sel_s18_update_user == k[4:0]) && update_drop) begin
          sel_s19_active[k] <= 1'b0;
        end
      end
    end
  end

  // ARGMAX
  // The norm of an inactive candidate is left in its key. Any active key is larger, and a maximum
  // without the top bit stops the selection, so that norm never reaches a result.
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      sel_s19_keys[k] = {sel_s19_active[k], sel_s19_norm[k]};
    end
  end

  sel_argmax u_argmax (
    .clk       (clk),
    .keys      (sel_s19_keys),
    .sel_s3_max_key   (sel_s3_max_key),
    .sel_s3_max_index (sel_s3_max_index),
    .sel_s3_max_onehot (sel_s3_max_onehot),
    .sel_s3_stop      (sel_s3_stop)
  );

  // RECIPROCAL SQUARE ROOT
  assign rsqrt_start = round_start;

  sel_rsqrt u_rsqrt (
    .clk     (clk),
    .sel_rst (sel_rst),
    .start   (rsqrt_start),
    .norm    (sel_s3_max_key[14:0]),
    .root    (root),
    .ready   (root_ready)
  );

  // LANES
  always_comb begin
    lane_mask[0] = remaining;
    lane_mask[1] = remaining_rest;
    lane_own_bank[0] = sel_s4_phase;
    lane_own_bank[1] = !sel_s4_phase;
    lane_gram_block[0] = 1'b0;
    lane_gram_block[1] = lane_start_pending[0] && (lane_start_bank[0] == lane_start_bank[1]);
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    sel_lane u_lane (
      .clk          (clk),
      .sel_rst      (sel_rst),
      .round_load   (round_start),
      .round_mask   (lane_mask[l]),
      .round_index  (sel_s4_round),
      .pivot_user   (sel_s4_pivot),
      .round_go     (go),
      .own_bank     (lane_own_bank[l]),
      .gram_block   (lane_gram_block[l]),
      .pivot_row    (sel_s6_pivot_row),
      .cf_rd        (cf_rd),
      .gs_rd_data   (gs_rd_data),
      .cf_req       (lane_cf_req[l]),
      .cf_req_write (lane_cf_req_write[l]),
      .cf_req_bank  (lane_cf_req_bank[l]),
      .cf_req_addr  (lane_cf_req_addr[l]),
      .cf_req_data  (lane_cf_req_data[l]),
      .gs_req       (lane_gs_req[l]),
      .gs_req_bank  (lane_gs_req_bank[l]),
      .gs_req_addr  (lane_gs_req_addr[l]),
      .start_pending (lane_start_pending[l]),
      .start_bank   (lane_start_bank[l]),
      .sel_s10_e_valid      (sel_s10_e_valid[l]),
      .sel_s10_e_user       (sel_s10_e_user[l]),
      .sel_s10_e_i          (sel_s10_e_i[l]),
      .sel_s10_e_q          (sel_s10_e_q[l]),
      .coef_valid   (coef_valid[l]),
      .coef_user    (coef_user),
      .coef_data    (coef_data),
      .operand_load (lane_operand_load[l]),
      .idle         (lane_idle[l])
    );
  end

  // SCALE, NORM TERM AND DROP TEST
  sel_scale u_scale (
    .clk          (clk),
    .sel_rst      (sel_rst),
    .sel_s10_e_valid      (sel_s10_e_valid),
    .sel_s10_e_user       (sel_s10_e_user),
    .sel_s10_e_i          (sel_s10_e_i),
    .sel_s10_e_q          (sel_s10_e_q),
    .lane_gram_req  (lane_gs_req),
    .lane_gram_bank (lane_gs_req_bank),
    .root         (root),
    .root_ready   (root_ready),
    .threshold    (sel_s0_threshold),
    .norms        (sel_s19_norm),
    .gs_req       (scale_gs_req),
    .gs_req_bank  (scale_gs_req_bank),
    .gs_req_addr  (scale_gs_req_addr),
    .gs_rd_data   (gs_rd_data),
    .coef_valid   (coef_valid),
    .coef_user    (coef_user),
    .coef_data    (coef_data),
    .sel_s18_update_valid (sel_s18_update_valid),
    .sel_s18_update_user  (sel_s18_update_user),
    .sel_s18_update_norm  (sel_s18_update_norm),
    .update_drop  (update_drop),
    .idle         (scale_idle)
  );

  // COEFFICIENT PORTS
  // Lane 0 owns bank sel_s4_phase in the next cycle and lane 1 the other one.
  always_ff @(posedge clk) begin
    if (sel_rst) begin
      sel_s4_phase <= 1'b0;
      sel_s4_cf_ce <= 2'b00;
      sel_s4_cf_we <= 2'b00;
      sel_s4_pivot_issue <= 1'b0;
    end else begin
      sel_s4_phase <= !sel_s4_phase;
      sel_s4_pivot_issue <= pivot_issue;
      for (int b = 0; b < 2; b++) begin
        if (pivot_issue) begin
          sel_s4_cf_ce[b] <= (b[0] == pivot_row_user[0]) || pivot_pair;
          sel_s4_cf_we[b] <= 1'b0;
        end else if (b[0] == sel_s4_phase) begin
          sel_s4_cf_ce[b] <= lane_cf_req[0];
          sel_s4_cf_we[b] <= lane_cf_req[0] && lane_cf_req_write[0];
        end else begin
          sel_s4_cf_ce[b] <= lane_cf_req[1];
          sel_s4_cf_we[b] <= lane_cf_req[1] && lane_cf_req_write[1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    sel_s4_pivot_pair <= pivot_pair;
    sel_s4_pivot_index <= pivot_row_addr;
    for (int b = 0; b < 2; b++) begin
      if (pivot_issue) begin
        sel_s4_cf_addr[b] <= {pivot_row_user, pivot_row_addr};
      end else if (b[0] == sel_s4_phase) begin
        sel_s4_cf_addr[b] <= lane_cf_req_addr[0];
        sel_s4_cf_wd[b] <= lane_cf_req_data[0];
      end else begin
        sel_s4_cf_addr[b] <= lane_cf_req_addr[1];
        sel_s4_cf_wd[b] <= lane_cf_req_data[1];
      end
    end
  end

  // PIVOT ROW
  always_ff @(posedge clk) begin
    if (sel_rst) begin
      sel_s5_pivot_data <= 1'b0;
    end else begin
      sel_s5_pivot_data <= sel_s4_pivot_issue;
    end
  end

  always_ff @(posedge clk) begin
    sel_s5_pivot_pair <= sel_s4_pivot_pair;
    sel_s5_pivot_index <= sel_s4_pivot_index;
  end

  // L(p,2j) sits in bank p mod 2 and L(p,2j+1) in the other bank, both at address 8p + j. The row
  // keeps each word at 2j + bank, so no bank select follows the read, and the lanes index it by
  // s xor p. Only the lower 12 bits of c + d and c - d are added here, with the carry out in bit
  // 12, and the lanes finish the upper bits.
  logic [1:0][45:0] pivot_entry;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [15:0] real_part;
      logic [15:0] imaginary_part;
      logic [12:0] sum_low;
      logic [12:0] difference_low;
      real_part = cf_rd[32 * b +: 16];
      imaginary_part = cf_rd[32 * b + 16 +: 16];
      sum_low = {1'b0, real_part[11:0]} + {1'b0, imaginary_part[11:0]};
      difference_low = {1'b0, real_part[11:0]} + {1'b0, ~imaginary_part[11:0]} + 13'd1;
      pivot_entry[b] = {difference_low, sum_low, imaginary_part[15:12], real_part};
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 7; j++) begin
      for (int b = 0; b < 2; b++) begin
        if (sel_s5_pivot_data && (sel_s5_pivot_index == 3'(j)) && ((b[0] == sel_s4_pivot[0]) || sel_s5_pivot_pair)) begin
          sel_s6_pivot_row[2 * j + b] <= pivot_entry[b];
        end
      end
    end
  end

  // GRAM PORTS
  always_ff @(posedge clk) begin
    if (sel_rst) begin
      sel_s6_gs_en <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        sel_s6_gs_en[b] <= diag_issue
            || (lane_gs_req[0] && (lane_gs_req_bank[0] == 2'(b)))
            || (lane_gs_req[1] && (lane_gs_req_bank[1] == 2'(b)))
            || (scale_gs_req && (scale_gs_req_bank == 2'(b)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (diag_issue) begin
        sel_s6_gs_addr[b] <= {sel_s4_count[2:0], 2'(b), sel_s4_count[2:0]};
      end else if (lane_gs_req[0] && (lane_gs_req_bank[0] == 2'(b))) begin
        sel_s6_gs_addr[b] <= lane_gs_req_addr[0];
      end else if (lane_gs_req[1] && (lane_gs_req_bank[1] == 2'(b))) begin
        sel_s6_gs_addr[b] <= lane_gs_req_addr[1];
      end else if (scale_gs_req && (scale_gs_req_bank == 2'(b))) begin
        sel_s6_gs_addr[b] <= scale_gs_req_addr;
      end
    end
  end

  // RESULT FIFO
  sel_index_fifo u_fifo (
    .clk        (clk),
    .sel_rst    (sel_rst),
    .push       (sel_s4_push_valid),
    .push_data  (sel_s4_push_data),
    .pop        (res_ready && fifo_valid),
    .head_valid (fifo_valid),
    .head_data  (fifo_head),
    .count      (fifo_count)
  );

  // FIGURES
  logic any_update;
  logic any_operand;

  always_comb begin
    any_update = sel_s18_update_valid;
    any_operand = |lane_operand_load;
  end

  always_ff @(posedge clk) begin
    if (sel_rst) begin
      select_count <= 16'd0;
      select_cycles_held <= 16'd0;
      since_update <= 8'd0;
      update_seen <= 1'b0;
      round_first <= 1'b0;
      worst_group <= 8'd0;
      worst_held <= 8'd0;
    end else begin
      if (sel_start && (sel_s4_state == IDLE)) begin
        select_count <= 16'd1;
      end else if (sel_s4_busy && (select_count != 16'hFFFF)) begin
        select_count <= select_count + 16'd1;
      end

      if (any_update) begin
        since_update <= 8'd1;
      end else if (since_update != 8'hFF) begin
        since_update <= since_update + 8'd1;
      end

      if (sel_start && (sel_s4_state == IDLE)) begin
        update_seen <= 1'b0;
      end else if (any_update) begin
        update_seen <= 1'b1;
      end

      if (round_start) begin
        round_first <= 1'b1;
      end else if (any_operand) begin
        round_first <= 1'b0;
      end

      if (sel_start && (sel_s4_state == IDLE)) begin
        worst_group <= 8'd0;
      end else if (round_first && any_operand && update_seen && (since_update > worst_group)) begin
        worst_group <= since_update;
      end

      if (sel_s4_done) begin
        select_cycles_held <= select_count;
        worst_held <= worst_group;
      end
    end
  end

  // OUTPUTS
  always_comb begin
    sel_busy = sel_s4_busy;
    sel_done = sel_s4_done;
    sel_active = sel_s4_busy || fifo_valid || sel_start;
    gs_rd_en = sel_s6_gs_en;
    gs_rd_addr = sel_s6_gs_addr;
    cf_ce = sel_s4_cf_ce;
    cf_we = sel_s4_cf_we;
    cf_addr = sel_s4_cf_addr;
    cf_wd = sel_s4_cf_wd;
    res_valid = fifo_valid;
    res_user = fifo_head[4:0];
    res_last = fifo_head[5];
    res_empty = fifo_head[6];
    user_selected = sel_s4_selected;
    worst_turnaround = worst_held;
    select_cycles = select_cycles_held;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!sel_rst) begin
      assert (!(lane_cf_req[0] && lane_cf_req[1] && (lane_cf_req_bank[0] == lane_cf_req_bank[1])))
        else $error("both lanes on one coefficient bank");
      assert (!(pivot_issue && (lane_cf_req != 2'b00)))
        else $error("lane access during the pivot-row read");
      assert (!(lane_gs_req[0] && lane_gs_req[1] && (lane_gs_req_bank[0] == lane_gs_req_bank[1])))
        else $error("both lanes on one Gram bank");
      assert (!(scale_gs_req && (lane_gs_req[0] && (lane_gs_req_bank[0] == scale_gs_req_bank)
          || lane_gs_req[1] && (lane_gs_req_bank[1] == scale_gs_req_bank))))
        else $error("scale and lane on one Gram bank");
      assert (!(diag_issue && ((lane_gs_req != 2'b00) || scale_gs_req)))
        else $error("Gram read during the diagonal reads");
      assert (!(sel_s4_pivot_issue && lane_cf_req[0] && !lane_cf_req_write[0] && (lane_cf_req_addr[0][2:0] >= sel_s4_pivot_index)))
        else $error("lane 0 selects a pivot-row pair before it is written");
      assert (!(sel_s4_pivot_issue && lane_cf_req[1] && !lane_cf_req_write[1] && (lane_cf_req_addr[1][2:0] >= sel_s4_pivot_index)))
        else $error("lane 1 selects a pivot-row pair before it is written");
      assert (!((sel_s4_state == RESULT) && (sel_s4_cap_reached != (sel_s4_round == sel_s0_cap_last))))
        else $error("cap test of another round");
      assert (!((sel_s4_state == RESULT) && (since_update < 8'd4)))
        else $error("round decision on an argmax older than the last norm update");
    end
  end

endmodule
