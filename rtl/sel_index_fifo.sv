// Result index FIFO of 16 entries whose head register drives the result port directly.
module sel_index_fifo (
  input  logic       clk,
  input  logic       sel_rst,
  input  logic       push,
  input  logic [6:0] push_data,
  input  logic       pop,
  output logic       head_valid,
  output logic [6:0] head_data,
  output logic [4:0] count
);

  // The oldest entry sits in the head register and the next one in the second register, both
  // loaded ahead of time. A pop then selects only between registers, because res_ready arrives late
  // in the cycle and must not reach the entry array or its write enables.
  logic             second_valid;
  logic [6:0]       second_data;
  logic [15:0][6:0] entry_data;
  logic [3:0]       read_slot;
  logic [3:0]       write_slot;
  logic [4:0]       entry_count;  // entries behind the second register

  // AFTER THE POP
  logic       kept_head_valid;
  logic [6:0] kept_head_data;
  logic       kept_second_valid;
  logic [6:0] kept_second_data;
  logic       from_array;

  always_comb begin
    from_array = pop && (entry_count != 5'd0);
    kept_head_valid = pop ? second_valid : head_valid;
    kept_head_data = pop ? second_data : head_data;
    kept_second_valid = pop ? (entry_count != 5'd0) : second_valid;
    kept_second_data = pop ? entry_data[read_slot] : second_data;
  end

  // PUSH INTO THE FIRST FREE PLACE
  logic to_head;
  logic to_second;
  logic to_array;

  always_comb begin
    to_head = push && !kept_head_valid;
    to_second = push && kept_head_valid && !kept_second_valid;
    to_array = push && kept_head_valid && kept_second_valid;
  end

  always_ff @(posedge clk) begin
    if (sel_rst) begin
      head_valid <= 1'b0;
      head_data <= 7'd0;
      second_valid <= 1'b0;
      read_slot <= 4'd0;
      write_slot <= 4'd0;
      entry_count <= 5'd0;
    end else begin
      head_valid <= kept_head_valid || to_head;
      head_data <= to_head ? push_data : kept_head_data;
      second_valid <= kept_second_valid || to_second;
      read_slot <= read_slot + {3'd0, from_array};
      write_slot <= write_slot + {3'd0, to_array};
      entry_count <= entry_count + {4'd0, to_array} - {4'd0, from_array};
    end
  end

  always_ff @(posedge clk) begin
    second_data <= to_second ? push_data : kept_second_data;
  end

  // The array is written at every push, whether or not the entry goes there, so its write enables
  // do not depend on the pop. An entry that went to a register is overwritten by the next push.
  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_slot] <= push_data;
    end
  end

  assign count = {4'd0, head_valid} + {4'd0, second_valid} + entry_count;

  always_ff @(posedge clk) begin
    if (!sel_rst) begin
      assert (!(push && !pop && (count == 5'd16)))
        else $error("index FIFO overflow");
    end
  end

endmodule
