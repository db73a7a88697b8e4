// Tail store: rounds each chain sum and writes it and its conjugate into the Gram store.
module tail_store (
  input  logic         clk,                // u_cg_tail
  input  logic         rst,

  input  logic [3:0]   cfg_shift,
  input  logic [4:0]   cfg_cap,
  input  logic [15:0]  cfg_threshold,

  input  logic         take,
  output logic         ready,
  input  logic         entry_valid,
  input  logic [47:0]  entry_data,

  output logic         sel_start,
  output logic         sel_wake,
  output logic [4:0]   cap,
  output logic [15:0]  threshold,
  input  logic [3:0]   gs_rd_en,
  input  logic [31:0]  gs_rd_addr,

  output logic [3:0]   gs_ce,
  output logic [3:0]   gs_we,
  output logic [31:0]  gs_addr,
  output logic [127:0] gs_wd,

  output logic         tail_busy
);

  localparam int QUEUE_DEPTH = 6;

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    if (slot == 3'(QUEUE_DEPTH - 1)) begin
      return 3'd0;
    end
    return slot + 3'd1;
  endfunction

  // TAKE POSITION
  // Follows the entries that the adder fires, so the bank demand of the next one is known before
  // it fires. Both position counters wrap from (31,31) to (0,0) by themselves.
  logic [4:0] take_row;
  logic [4:0] take_column;
  logic [4:0] take_row_next;
  logic [4:0] take_column_next;
  logic       group_first;
  logic       group_final;

  assign group_first = (take_row == 5'd0) && (take_column == 5'd0);
  assign group_final = (take_row == 5'd31) && (take_column == 5'd31);

  always_comb begin
    take_row_next = take_row;
    take_column_next = take_column;
    if (take) begin
      if (take_column == 5'd31) begin
        take_row_next = take_row + 5'd1;
        take_column_next = take_row + 5'd1;
      end else begin
        take_column_next = take_column + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      take_row <= 5'd0;
      take_column <= 5'd0;
    end else begin
      take_row <= take_row_next;
      take_column <= take_column_next;
    end
  end

  // GROUP CONFIGURATION
  logic [3:0] group_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_shift <= 4'd0;
      cap <= 5'd16;
      threshold <= 16'hFFFF;
    end else if (take && group_first) begin
      group_shift <= cfg_shift;
      cap <= cfg_cap;
      threshold <= cfg_threshold;
    end
  end

  // ENTRY POSITION
  logic [4:0] entry_row;
  logic [4:0] entry_column;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_row <= 5'd0;
      entry_column <= 5'd0;
    end else if (entry_valid) begin
      if (entry_column == 5'd31) begin
        entry_row <= entry_row + 5'd1;
        entry_column <= entry_row + 5'd1;
      end else begin
        entry_column <= entry_column + 5'd1;
      end
    end
  end

  // ROUND AND SATURATE
  // Convergent rounding as in "Lab Exercise 3", section 2.2 "Implementing convergent rounding",
  // rnd(x, c) = (x + 2^(c-1) - 1 + x[c]) >> c for the group shift c. It is formed as floor(x / 2^c)
  // plus one when the remainder is above one half, or exactly one half with an odd quotient. That is
  // the same value, and it keeps the carry chain out of the shift stage.
  logic               round_valid;
  logic [4:0]         round_row;
  logic [4:0]         round_column;
  logic               value_valid;
  logic [4:0]         value_row;
  logic [4:0]         value_column;
  logic signed [23:0] quotient [2];
  logic [1:0]         round_up;
  logic signed [15:0] value [2];
  logic [15:0]        mirror_q;            // -value[1], formed beside it
  logic [3:0]         direct_hit;          // bank j mod 4
  logic [3:0]         mirror_hit;          // bank i mod 4, off the diagonal
  logic [14:0]        below_half;          // bits under the half bit, c-1 of them

  always_comb begin
    for (int k = 0; k < 15; k++) begin
      below_half[k] = (k + 1) < int'(group_shift);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid <= 1'b0;
      value_valid <= 1'b0;
    end else begin
      round_valid <= entry_valid;
      value_valid <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      round_row <= entry_row;
      round_column <= entry_column;
    end
  end

  always_ff @(posedge clk) begin
    if (round_valid) begin
      value_row <= round_row;
      value_column <= round_column;
      for (int bank = 0; bank < 4; bank++) begin
        direct_hit[bank] <= round_column[1:0] == 2'(bank);
        mirror_hit[bank] <= (round_row[1:0] == 2'(bank)) && (round_row != round_column);
      end
    end
  end

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [23:0] sum;
    logic [15:0]        low_bits;
    logic [14:0]        half_bits;
    logic               half;
    logic               sticky;
    logic               odd;
    logic               over;
    logic               under;
    logic [15:0]        rounded;
    logic [15:0]        negated;

    assign sum = entry_data[24*part +: 24];
    assign low_bits = sum[15:0];
    assign half_bits = sum[14:0];
    assign half = (group_shift != 4'd0) && half_bits[group_shift - 4'd1];
    assign sticky = |(half_bits & below_half);
    assign odd = low_bits[group_shift];

    always_ff @(posedge clk) begin
      if (entry_valid) begin
        quotient[part] <= sum >>> group_shift;
        round_up[part] <= half && (sticky || odd);
      end
    end

    // Symmetric limits, so the conjugate of every stored value is representable.
    assign over = (quotient[part] > 24'sd32767) || ((quotient[part] == 24'sd32767) && round_up[part]);
    assign under = round_up[part] ? (quotient[part] < -24'sd32768) : (quotient[part] < -24'sd32767);
    assign rounded = quotient[part][15:0] + {15'd0, round_up[part]};
    assign negated = ~quotient[part][15:0] + {15'd0, !round_up[part]};

    always_ff @(posedge clk) begin
      if (round_valid) begin
        if (over) begin
          value[part] <= 16'sd32767;
        end else if (under) begin
          value[part] <= -16'sd32767;
        end else begin
          value[part] <= rounded;
        end
      end
    end

    if (part == 1) begin : g_mirror
      always_ff @(posedge clk) begin
        if (round_valid) begin
          if (over) begin
            mirror_q <= -16'sd32767;
          end else if (under) begin
            mirror_q <= 16'sd32767;
          end else begin
            mirror_q <= negated;
          end
        end
      end
    end
  end

  // WRITE WORDS
  // Entry (i,j) goes to bank j mod 4 at 8i + j/4, and its conjugate to bank i mod 4 at 8j + i/4.
  logic [39:0] direct_word;
  logic [39:0] mirror_word;

  assign direct_word = {value_row, value_column[4:2], value[1], value[0]};
  assign mirror_word = {value_column, value_row[4:2], mirror_q, value[0]};

  // BANK QUEUES
  // Each write reserves its queue slot when the adder fires, so a queue can never overflow
  // whatever the drain rate. The room flag is registered from the next state, so the adder
  // fires from flops only.
  logic [3:0] issue;
  logic [3:0] room_next;
  logic [3:0] landed;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [39:0] slots [QUEUE_DEPTH];
    logic [2:0]  write_pointer;
    logic [2:0]  second_pointer;
    logic [2:0]  read_pointer;
    logic [2:0]  count;
    logic [2:0]  reserved;
    logic [2:0]  reserved_next;
    logic [1:0]  demand;
    logic [1:0]  demand_next;
    logic        first_push;
    logic        second_push;
    logic [39:0] first_word;
    logic [39:0] head_word;

    // Writes of the entry at the take position into this bank
    assign demand = {1'b0, take_column[1:0] == 2'(bank)} + {1'b0, (take_row != take_column) && (take_row[1:0] == 2'(bank))};
    assign demand_next = {1'b0, take_column_next[1:0] == 2'(bank)} + {1'b0, (take_row_next != take_column_next) && (take_row_next[1:0] == 2'(bank))};
    assign reserved_next = reserved + (take ? {1'b0, demand} : 3'd0) - {2'd0, issue[bank]};
    assign room_next[bank] = ({1'b0, reserved_next} + {2'b00, demand_next}) <= 4'(QUEUE_DEPTH);
    assign landed[bank] = reserved == 3'd0;

    assign first_push = value_valid && (direct_hit[bank] || mirror_hit[bank]);
    assign second_push = value_valid && direct_hit[bank] && mirror_hit[bank];
    assign first_word = direct_hit[bank] ? direct_word : mirror_word;
    assign second_pointer = next_slot(write_pointer);

    always_ff @(posedge clk) begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (first_push && (write_pointer == 3'(slot))) begin
          slots[slot] <= first_word;
        end else if (second_push && (second_pointer == 3'(slot))) begin
          slots[slot] <= mirror_word;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= 3'd0;
        read_pointer <= 3'd0;
        count <= 3'd0;
        reserved <= 3'd0;
      end else begin
        if (second_push) begin
          write_pointer <= next_slot(second_pointer);
        end else if (first_push) begin
          write_pointer <= second_pointer;
        end

        if (issue[bank]) begin
          read_pointer <= next_slot(read_pointer);
        end

        count <= count + {2'd0, first_push} + {2'd0, second_push} - {2'd0, issue[bank]};
        reserved <= reserved_next;
      end
    end

    // SRAM PORTS
    // A selection read wins the bank, and the queued write waits for a free cycle.
    assign head_word = slots[read_pointer];
    assign issue[bank] = (count != 3'd0) && !gs_rd_en[bank];

    assign gs_ce[bank] = gs_rd_en[bank] || issue[bank];
    assign gs_we[bank] = issue[bank];
    assign gs_addr[8*bank +: 8] = gs_rd_en[bank] ? gs_rd_addr[8*bank +: 8] : head_word[39:32];
    assign gs_wd[32*bank +: 32] = head_word[31:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b1;
    end else begin
      ready <= &room_next;
    end
  end

  // SELECTION START
  // Raised once every write of the group, entry (31,31) included, has reached its bank.
  logic final_pending;
  logic start_pulse;
  logic all_landed;

  assign all_landed = &landed;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_pending <= 1'b0;
      start_pulse <= 1'b0;
    end else begin
      start_pulse <= final_pending && all_landed;
      if (take && group_final) begin
        final_pending <= 1'b1;
      end else if (all_landed) begin
        final_pending <= 1'b0;
      end
    end
  end

  assign sel_start = start_pulse;
  assign sel_wake = final_pending || start_pulse;

  // CLOCK REQUEST
  assign tail_busy = entry_valid || round_valid || value_valid || !all_landed || final_pending || start_pulse;

endmodule
