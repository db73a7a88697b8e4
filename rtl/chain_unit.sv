// Chain hop: west port registers, upstream and own FIFOs, the I/Q adder and the east port registers.
module chain_unit #(
  parameter int LANES = 8                  // own FIFO depth
) (
  input  logic        clk,                 // ungated
  input  logic        gclk,                // u_cg_chain
  input  logic        rst,

  input  logic        ports_open,
  input  logic        cfg_head,
  input  logic        cfg_tail,

  input  logic        chain_in_valid,
  input  logic [47:0] chain_in_data,
  input  logic        chain_in_last,
  output logic        chain_in_credit,

  output logic        chain_out_valid,
  output logic [47:0] chain_out_data,
  output logic        chain_out_last,
  input  logic        chain_out_credit,

  input  logic        own_push,
  input  logic [47:0] own_data,
  input  logic        own_last,
  output logic        own_pop,

  output logic        tail_take,
  input  logic        tail_ready,
  output logic        tail_valid,
  output logic [47:0] tail_data,
  input  logic        sel_done,

  output logic        chain_busy,
  output logic        group_event,
  output logic        stall_event,
  output logic        misalign_event
);

  // WEST PORT REGISTER
  // Entries are kept from the end of the reset on, because the upstream holds its eight credits from
  // then, and they wait in the FIFO until the configuration is in. Once the configuration says head,
  // the chain input is ignored and whatever arrived before is dropped.
  logic        head_known;
  logic        west_valid;
  logic [47:0] west_data;
  logic        west_last;

  assign head_known = ports_open && cfg_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= chain_in_valid && !head_known;
    end
  end

  always_ff @(posedge clk) begin
    west_data <= chain_in_data;
    west_last <= chain_in_last;
  end

  // ARRIVAL REGISTER
  // One more ungated stage, because the chain gate opens two edges after west_valid rises.
  logic        arrival_valid;
  logic [47:0] arrival_data;
  logic        arrival_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= west_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_data <= west_data;
    arrival_last <= west_last;
  end

  // FIFOS
  logic        fire;
  logic        hold;
  logic [3:0]  credits;

  logic        up_not_empty;
  logic [48:0] up_fifo_head;
  logic        up_push;
  logic        up_pop;
  logic        up_available;
  logic [48:0] up_head;

  logic        own_not_empty;
  logic [48:0] own_head;

  // An arrival goes straight to the adder when the FIFO is empty and the adder fires.
  assign up_pop = fire && up_not_empty;
  assign up_push = arrival_valid && !(fire && !up_not_empty);
  assign up_available = up_not_empty || arrival_valid;
  assign up_head = up_not_empty ? up_fifo_head : {arrival_last, arrival_data};

  chain_fifo #(
    .WIDTH        (49),
    .POINTER_BITS (3)
  ) u_up_fifo (
    .clk       (gclk),
    .rst       (rst || head_known),
    .push      (up_push),
    .push_data ({arrival_last, arrival_data}),
    .pop       (up_pop),
    .head_data (up_fifo_head),
    .not_empty (up_not_empty)
  );

  chain_fifo #(
    .WIDTH        (49),
    .POINTER_BITS ($clog2(LANES))
  ) u_own_fifo (
    .clk       (gclk),
    .rst       (rst),
    .push      (own_push),
    .push_data ({own_last, own_data}),
    .pop       (fire),
    .head_data (own_head),
    .not_empty (own_not_empty)
  );

  // FIRE
  logic operands_ready;
  logic outlet_ready;

  assign operands_ready = own_not_empty && (cfg_head || up_available);
  assign outlet_ready = cfg_tail ? tail_ready : (credits != 4'd0);
  assign fire = operands_ready && outlet_ready && !hold;

  // OPERAND REGISTERS
  logic        operand_valid;
  logic [47:0] operand_own;
  logic [47:0] operand_up;
  logic        operand_last;

  always_ff @(posedge gclk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= fire;
    end
  end

  // Loaded every cycle: operand_valid qualifies them, and an enable would add about a hundred loads to fire.
  always_ff @(posedge gclk) begin
    operand_own <= own_head[47:0];
    operand_up <= cfg_head ? 48'd0 : up_head[47:0];
    operand_last <= own_head[48];
  end

  // ADDER
  logic [23:0] sum_i;
  logic [23:0] sum_q;

  assign sum_i = operand_own[23:0] + operand_up[23:0];
  assign sum_q = operand_own[47:24] + operand_up[47:24];

  // EAST PORT REGISTER
  logic [47:0] east_data;
  logic        east_last;
  logic        east_valid;
  logic        tail_entry_valid;

  always_ff @(posedge gclk) begin
    if (operand_valid) begin
      east_data <= {sum_q, sum_i};
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      east_last <= 1'b0;
    end else if (operand_valid) begin
      east_last <= operand_last;
    end
  end

  // The valid flags run on the ungated clock and are high for one cycle per entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      east_valid <= 1'b0;
      tail_entry_valid <= 1'b0;
    end else begin
      east_valid <= operand_valid && !cfg_tail;
      tail_entry_valid <= operand_valid && cfg_tail;
    end
  end

  assign chain_out_valid = east_valid;
  assign chain_out_data = east_data;
  assign chain_out_last = east_last;

  assign tail_take = fire && cfg_tail;
  assign tail_valid = tail_entry_valid;
  assign tail_data = east_data;

  // CREDITS
  logic credit_return;
  logic send;

  assign send = fire && !cfg_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
      credits <= 4'd8;
    end else begin
      credit_return <= chain_out_credit;
      if (send && !credit_return) begin
        credits <= credits - 4'd1;
      end else if (credit_return && !send) begin
        credits <= credits + 4'd1;
      end
    end
  end

  // RETURN PULSES
  logic up_credit;
  logic own_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      up_credit <= 1'b0;
      own_return <= 1'b0;
    end else begin
      up_credit <= fire && !cfg_head;
      own_return <= fire;
    end
  end

  assign chain_in_credit = up_credit;
  assign own_pop = own_return;

  // TAIL HOLD
  // Set when the entry marked last is popped, and cleared only when that group's selection ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
    end else if (fire && cfg_tail && own_head[48]) begin
      hold <= 1'b1;
    end else if (sel_done) begin
      hold <= 1'b0;
    end
  end

  // EVENTS
  logic group_pulse;
  logic stall_pulse;
  logic misalign_pulse;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_pulse <= 1'b0;
      stall_pulse <= 1'b0;
      misalign_pulse <= 1'b0;
    end else begin
      group_pulse <= fire && own_head[48];
      stall_pulse <= operands_ready && !cfg_tail && (credits == 4'd0);
      misalign_pulse <= fire && !cfg_head && (up_head[48] != own_head[48]);
    end
  end

  assign group_event = group_pulse;
  assign stall_event = stall_pulse;
  assign misalign_event = misalign_pulse;

  // CLOCK REQUEST
  // Every gated register that changes is covered, so the gate is open whenever fire can rise.
  // The own FIFO fills from the Gram array, whose busy flag opens this gate too.
  assign chain_busy = west_valid || arrival_valid || up_not_empty || own_not_empty || operand_valid;

endmodule
