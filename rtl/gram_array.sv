// Gram array: row-stationary pass over the 528 upper-triangle entries of one channel slot.
module gram_array #(
  parameter int LANES = 8                    // 8 or 16
) (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst,

  input  logic         slot_ready,
  output logic         slot_take,
  output logic         slot_free,

  output logic [3:0]   cs_rd_en,
  output logic [7:0]   cs_rd_addr,
  input  logic [255:0] cs_rd_data,

  output logic         own_push,
  output logic [47:0]  own_data,
  output logic         own_last,
  input  logic         own_pop,

  output logic         gram_busy
);

  localparam int HALVES = 16 / LANES;

  // OWN FIFO CREDITS
  // Counted on the ungated clock because own_pop can arrive while the array clock is stopped. The own FIFO in
  // chain_unit holds LANES entries, because at 16 lanes an entry a cycle needs about 10 credits to cover the
  // loop from credit_take through the pipeline and the FIFO back to own_pop.
  localparam int OWN_FIFO_DEPTH = LANES;
  localparam int CREDIT_BITS = $clog2(OWN_FIFO_DEPTH + 1);

  logic [CREDIT_BITS-1:0] own_credits;
  logic                   credit_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      own_credits <= CREDIT_BITS'(OWN_FIFO_DEPTH);
    end else begin
      own_credits <= own_credits + CREDIT_BITS'(own_pop) - CREDIT_BITS'(credit_take);
    end
  end

  // PASS SEQUENCER
  logic       pass_active;
  logic       pass_start;
  logic [2:0] read_slot;
  logic [4:0] row_user;
  logic [4:0] column_user;
  logic       read_phase;                    // second half of an entry at 8 lanes
  logic       phase_last;
  logic       issue;
  logic       entry_done;
  logic       last_entry;

  assign pass_start = !pass_active && slot_ready;
  assign phase_last = (HALVES == 1) || read_phase;
  assign credit_take = pass_active && !read_phase && (own_credits != '0);
  assign issue = credit_take || (pass_active && read_phase);
  assign entry_done = issue && phase_last;
  assign last_entry = (row_user == 5'd31) && (column_user == 5'd31);

  always_ff @(posedge gclk) begin
    if (rst) begin
      pass_active <= 1'b0;
      slot_take <= 1'b0;
      slot_free <= 1'b0;
      read_slot <= 3'd0;
      row_user <= 5'd0;
      column_user <= 5'd0;
    end else begin
      slot_take <= pass_start;
      slot_free <= entry_done && last_entry;

      if (pass_start) begin
        pass_active <= 1'b1;
      end else if (entry_done && last_entry) begin
        pass_active <= 1'b0;
      end

      if (entry_done && last_entry) begin
        read_slot <= read_slot + 3'd1;
      end

      if (entry_done) begin
        if (column_user == 5'd31) begin
          row_user <= row_user + 5'd1;
          column_user <= row_user + 5'd1;
        end else begin
          column_user <= column_user + 5'd1;
        end
      end
    end
  end

  if (HALVES == 2) begin : g_phase
    always_ff @(posedge gclk) begin
      if (rst) begin
        read_phase <= 1'b0;
      end else if (issue) begin
        read_phase <= !read_phase;
      end
    end
  end else begin : g_no_phase
    assign read_phase = 1'b0;
  end

  // ISSUE REGISTERS
  logic issue_valid;
  logic issue_half;
  logic issue_diagonal;
  logic issue_last;
  logic [3:0] read_banks;

  assign read_banks = (HALVES == 1) ? 4'b1111 : (read_phase ? 4'b1100 : 4'b0011);

  always_ff @(posedge gclk) begin
    if (rst) begin
      cs_rd_en <= 4'b0000;
      issue_valid <= 1'b0;
      issue_half <= 1'b0;
      issue_diagonal <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      cs_rd_en <= issue ? read_banks : 4'b0000;
      issue_valid <= issue;
      issue_half <= read_phase;
      issue_diagonal <= column_user == row_user;
      issue_last <= last_entry;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      cs_rd_addr <= {read_slot, column_user};
    end
  end

  // LANES
  logic signed [16:0] lane_sum_i [LANES];
  logic signed [16:0] lane_sum_q [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0] data_high;

    if (HALVES == 2) begin : g_high
      assign data_high = cs_rd_data[16*(lane + 8) +: 16];
    end else begin : g_no_high
      assign data_high = 16'd0;
    end

    gram_lane #(
      .HALVES (HALVES)
    ) u_lane (
      .clk            (gclk),
      .rst            (rst),
      .issue_valid    (issue_valid),
      .issue_half     (issue_half),
      .issue_diagonal (issue_diagonal),
      .data_low       (cs_rd_data[16*lane +: 16]),
      .data_high      (data_high),
      .sum_i          (lane_sum_i[lane]),
      .sum_q          (lane_sum_q[lane])
    );
  end

  // TOKEN PIPELINE
  // Stage k holds the token of the data registered k edges after the issue registers.
  localparam int TOKEN_DEPTH = (HALVES == 2) ? 6 : 5;

  logic [TOKEN_DEPTH:1] token_valid;
  logic [TOKEN_DEPTH:1] token_half;
  logic [TOKEN_DEPTH:1] token_last;

  always_ff @(posedge gclk) begin
    if (rst) begin
      token_valid <= '0;
      token_half <= '0;
      token_last <= '0;
    end else begin
      token_valid <= {token_valid[TOKEN_DEPTH-1:1], issue_valid};
      token_half <= {token_half[TOKEN_DEPTH-1:1], issue_half};
      token_last <= {token_last[TOKEN_DEPTH-1:1], issue_last};
    end
  end

  // ADDER TREE
  // The lane sums are reduced in carry-save form and resolved by one adder in the next stage.
  logic [20:0] tree_rows_i [LANES];
  logic [20:0] tree_rows_q [LANES];
  logic [20:0] tree_sum_i;
  logic [20:0] tree_carry_i;
  logic [20:0] tree_sum_q;
  logic [20:0] tree_carry_q;
  logic [20:0] total_sum_i;
  logic [20:0] total_carry_i;
  logic [20:0] total_sum_q;
  logic [20:0] total_carry_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_extend
    assign tree_rows_i[lane] = {{4{lane_sum_i[lane][16]}}, lane_sum_i[lane]};
    assign tree_rows_q[lane] = {{4{lane_sum_q[lane][16]}}, lane_sum_q[lane]};
  end

  gram_csa_tree #(
    .ROWS  (LANES),
    .WIDTH (21)
  ) u_tree_i (
    .rows  (tree_rows_i),
    .sum   (tree_sum_i),
    .carry (tree_carry_i)
  );

  gram_csa_tree #(
    .ROWS  (LANES),
    .WIDTH (21)
  ) u_tree_q (
    .rows  (tree_rows_q),
    .sum   (tree_sum_q),
    .carry (tree_carry_q)
  );

  always_ff @(posedge gclk) begin
    total_sum_i <= tree_sum_i;
    total_carry_i <= tree_carry_i;
    total_sum_q <= tree_sum_q;
    total_carry_q <= tree_carry_q;
  end

  // ACCUMULATOR
  logic [20:0] own_i;
  logic [20:0] own_q;
  logic        own_ready;

  assign own_ready = token_valid[TOKEN_DEPTH] && ((HALVES == 1) || token_half[TOKEN_DEPTH]);

  if (HALVES == 2) begin : g_accumulate
    logic [20:0] half_i;
    logic [20:0] half_q;
    logic [20:0] first_i;
    logic [20:0] first_q;

    always_ff @(posedge gclk) begin
      if (token_valid[5]) begin
        half_i <= total_sum_i + total_carry_i;
        half_q <= total_sum_q + total_carry_q;
      end
    end

    always_ff @(posedge gclk) begin
      if (token_valid[6] && !token_half[6]) begin
        first_i <= half_i;
        first_q <= half_q;
      end
    end

    always_ff @(posedge gclk) begin
      if (own_ready) begin
        own_i <= first_i + half_i;
        own_q <= first_q + half_q;
      end
    end
  end else begin : g_resolve
    always_ff @(posedge gclk) begin
      if (own_ready) begin
        own_i <= total_sum_i + total_carry_i;
        own_q <= total_sum_q + total_carry_q;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      own_push <= 1'b0;
      own_last <= 1'b0;
    end else begin
      own_push <= own_ready;
      own_last <= own_ready && token_last[TOKEN_DEPTH];
    end
  end

  assign own_data = {{3{own_q[20]}}, own_q, {3{own_i[20]}}, own_i};

  // CLOCK REQUEST
  // The clock stops while a pass waits for a credit with the pipeline drained. own_pop and slot_ready come from
  // ungated logic and wake the array. own_pop must be part of the request because credit_take rises in the next
  // cycle, and the credit count would otherwise move while the gate is still closed. A pass start that waits one
  // cycle for the gate is harmless. Every pulse register keeps the clock on until it is cleared.
  logic pass_running;
  logic pipeline_busy;

  assign pass_running = pass_active && ((own_credits != '0) || own_pop);
  assign pipeline_busy = issue_valid || (|token_valid) || own_push || slot_take || slot_free;
  assign gram_busy = pass_running || (slot_ready && !pass_active) || pipeline_busy;

endmodule
