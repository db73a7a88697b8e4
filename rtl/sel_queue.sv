// Four-entry queue of 37-bit words with the head in entry 0, used for e and L(k,t) in flight.
module sel_queue (
  input  logic        clk,
  input  logic        sel_rst,
  input  logic        push,
  input  logic [36:0] push_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [36:0] head_data
);

  logic [3:0]  entry_valid;
  logic [36:0] entry_data [4];
  logic [2:0]  count;
  logic [2:0]  push_slot;

  // A word pushed while the head leaves lands one place lower.
  always_comb begin
    count = {2'd0, entry_valid[0]} + {2'd0, entry_valid[1]} + {2'd0, entry_valid[2]} + {2'd0, entry_valid[3]};
    push_slot = count - {2'd0, pop};
    head_valid = entry_valid[0];
    head_data = entry_data[0];
  end

  always_ff @(posedge clk) begin
    if (sel_rst) begin
      entry_valid <= 4'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (push && (push_slot == i[2:0])) begin
          entry_valid[i] <= 1'b1;
        end else if (pop) begin
          entry_valid[i] <= (i < 3) ? entry_valid[(i + 1) % 4] : 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push && (push_slot == i[2:0])) begin
        entry_data[i] <= push_data;
      end else if (pop && (i < 3)) begin
        entry_data[i] <= entry_data[(i + 1) % 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!sel_rst) begin
      assert (!(push && !pop && (count == 3'd4)))
        else $error("queue overflow");
      assert (!(pop && !entry_valid[0]))
        else $error("queue underflow");
    end
  end

endmodule
