// Channel write unit: takes channel beats and writes them into the channel store slots.
module chw_unit (
  input  logic         clk,
  input  logic         rst,

  input  logic         ch_valid,
  output logic         ch_ready,
  input  logic [127:0] ch_data,
  input  logic         ch_last,

  input  logic         cfg_loaded,

  output logic [3:0]   cs_ce,
  output logic [3:0]   cs_we,
  output logic [31:0]  cs_addr,
  output logic [255:0] cs_wd,

  input  logic [3:0]   cs_rd_en,
  input  logic [7:0]   cs_rd_addr,

  output logic         slot_ready,
  input  logic         slot_take,
  input  logic         slot_free
);

  // HEAD REGISTER
  // The head holds the oldest beat and drives the channel store inputs straight from its flops.
  logic         head_valid;
  logic [127:0] head_data;
  logic [7:0]   head_address;      // {slot, user}
  logic         head_half;         // antennas 8..15, banks 2 and 3
  logic         head_last;

  // SKID REGISTER
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [7:0]   skid_address;
  logic         skid_half;
  logic         skid_last;

  // SLOT STATE
  logic [5:0]   beat_count;        // {user, half}
  logic [2:0]   write_slot;
  logic [3:0]   filled_slots;      // closed and not yet freed
  logic [3:0]   pending_slots;     // written and not yet taken

  logic         accept;
  logic [7:0]   input_address;
  logic [3:0]   write_banks;
  logic         write_conflict;
  logic         write_go;
  logic         head_free;
  logic         head_from_skid;
  logic         head_input_load;
  logic         skid_input_load;
  logic         head_valid_next;
  logic         skid_valid_next;
  logic [3:0]   filled_next;
  logic [3:0]   pending_next;

  assign accept = ch_valid && ch_ready;
  assign input_address = {write_slot, beat_count[5:1]};

  assign write_banks = head_half ? 4'b1100 : 4'b0011;
  assign write_conflict = |(write_banks & cs_rd_en);
  assign write_go = head_valid && !write_conflict;

  // QUEUE STATE
  // The skid register holds the younger beat, so beats land in order. Data registers load on ch_ready
  // alone, so ch_valid only reaches the valid flags. ch_ready is low whenever the skid register may be full.
  assign head_free = !head_valid || write_go;
  assign head_from_skid = head_free && skid_valid;
  assign head_input_load = ch_ready && head_free && !skid_valid;
  assign skid_input_load = ch_ready && !(head_free && !skid_valid);
  assign head_valid_next = head_from_skid || (head_input_load && ch_valid) || (head_valid && !write_go);
  assign skid_valid_next = (skid_input_load && ch_valid) || (skid_valid && !head_from_skid);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_skid) begin
      head_data <= skid_data;
    end else if (head_input_load) begin
      head_data <= ch_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_address <= 8'd0;
      head_half <= 1'b0;
      head_last <= 1'b0;
    end else if (head_from_skid) begin
      head_address <= skid_address;
      head_half <= skid_half;
      head_last <= skid_last;
    end else if (head_input_load) begin
      head_address <= input_address;
      head_half <= beat_count[0];
      head_last <= ch_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= 6'd0;
      write_slot <= 3'd0;
    end else if (accept) begin
      beat_count <= ch_last ? 6'd0 : beat_count + 6'd1;
      write_slot <= write_slot + {2'b00, ch_last};
    end
  end

  // The skid register takes ch_data like the head, so both port registers sit on the ungated clock
  // next to the mean clock arrival that the port budget counts from.
  always_ff @(posedge clk) begin
    if (skid_input_load) begin
      skid_data <= ch_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_address <= 8'd0;
      skid_half <= 1'b0;
      skid_last <= 1'b0;
    end else if (skid_input_load) begin
      skid_address <= input_address;
      skid_half <= beat_count[0];
      skid_last <= ch_last;
    end
  end

  // SLOT COUNTS
  assign filled_next = filled_slots + {3'b000, accept && ch_last} - {3'b000, slot_free};
  assign pending_next = pending_slots + {3'b000, write_go && head_last} - {3'b000, slot_take};

  always_ff @(posedge clk) begin
    if (rst) begin
      filled_slots <= 4'd0;
      pending_slots <= 4'd0;
      slot_ready <= 1'b0;
      ch_ready <= 1'b0;
    end else begin
      filled_slots <= filled_next;
      pending_slots <= pending_next;
      slot_ready <= pending_next != 4'd0;
      ch_ready <= cfg_loaded && !filled_next[3] && !skid_valid_next;
    end
  end

  // CHANNEL STORE PORTS
  // Reads from the Gram array win, and a write goes only when neither of its two banks is read.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign cs_ce[bank] = cs_rd_en[bank] || (write_go && write_banks[bank]);
    assign cs_we[bank] = write_go && write_banks[bank];
    assign cs_addr[8*bank +: 8] = cs_rd_en[bank] ? cs_rd_addr : head_address;
    assign cs_wd[64*bank +: 64] = head_data[64*(bank % 2) +: 64];
  end

endmodule
