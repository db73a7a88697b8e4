// Result index FIFO of 16 entries whose head entry drives the result port directly.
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

  logic [15:0]      entry_valid;
  logic [15:0][6:0] entry_data;
  logic [4:0]       entry_count;
  logic [4:0]       push_slot;

  // Entries shift towards the head on a pop, so the head is always entry 0.
  always_comb begin
    push_slot = entry_count - {4'd0, pop};
  end

  always_ff @(posedge clk) begin
    if (sel_rst) begin
      entry_valid <= 16'd0;
      entry_count <= 5'd0;
    end else begin
      entry_count <= entry_count + {4'd0, push} - {4'd0, pop};
      for (int i = 0; i < 16; i++) begin
        if (push && (push_slot == i[4:0])) begin
          entry_valid[i] <= 1'b1;
        end else if (pop) begin
          entry_valid[i] <= (i < 15) ? entry_valid[(i + 1) % 16] : 1'b0;
        end
      end
    end
  end

  // Data is reset too, so the result port is never unknown.
  always_ff @(posedge clk) begin
    if (sel_rst) begin
      entry_data <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (push && (push_slot == i[4:0])) begin
          entry_data[i] <= push_data;
        end else if (pop && (i < 15)) begin
          entry_data[i] <= entry_data[(i + 1) % 16];
        end
      end
    end
  end

  assign head_valid = entry_valid[0];
  assign head_data = entry_data[0];
  assign count = entry_count;

  always_ff @(posedge clk) begin
    if (!sel_rst) begin
      assert (!(push && !pop && (entry_count == 5'd16)))
        else $error("index FIFO overflow");
    end
  end

endmodule
