// Register FIFO that holds chain entries in front of the adder.
module chain_fifo #(
  parameter int WIDTH = 49,
  parameter int POINTER_BITS = 3              // depth 2**POINTER_BITS
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    push,
  input  logic [WIDTH-1:0]        push_data,
  input  logic                    pop,

  output logic [WIDTH-1:0]        head_data,
  output logic                    not_empty
);

  localparam int DEPTH = 2 ** POINTER_BITS;

  logic [WIDTH-1:0]        slots [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      slots[write_pointer] <= push_data;
    end
  end

  assign head_data = slots[read_pointer];

  // POINTERS
  logic [POINTER_BITS:0] count_next;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  // The empty flag is a flop, because it selects the bypass for the whole entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      not_empty <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end

      count <= count_next;
      not_empty <= count_next != '0;
    end
  end

endmodule
