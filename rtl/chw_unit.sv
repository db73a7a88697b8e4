// Channel write unit: takes channel beats and writes them into the channel store slots.
module chw_unit (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst,

  input  logic         ch_valid,
  output logic         ch_ready,
  input  logic [127:0] ch_data,
  input  logic         ch_last,

  input  logic         cfg_loaded,
  output logic         chw_busy,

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

  // BEAT REGISTER
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [7:0]   beat_address;      // {slot, user}
  logic         beat_half;         // antennas 8..15, banks 2 and 3
  logic         beat_last;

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
  logic         head_half;
  logic         head_last;
  logic [7:0]   head_address;
  logic [127:0] head_data;
  logic [3:0]   write_banks;
  logic         write_conflict;
  logic         write_go;
  logic         skid_load;
  logic         skid_valid_next;
  logic         beat_valid_next;
  logic [3:0]   filled_next;
  logic [3:0]   pending_next;

  assign accept = ch_valid && ch_ready;

  // WRITE HEAD
  // The skid register holds the older beat, so it is written first and beats land in order.
  assign head_half = skid_valid ? skid_half : beat_half;
  assign head_last = skid_valid ? skid_last : beat_last;
  assign head_address = skid_valid ? skid_address : beat_address;
  assign head_data = skid_valid ? skid_data : beat_data;

  assign write_banks = head_half ? 4'b1100 : 4'b0011;
  assign write_conflict = |(write_banks & cs_rd_en);
  assign write_go = (skid_valid || beat_valid) && !write_conflict;

  // QUEUE STATE
  // The beat register loads on every cycle with ch_ready high, so ch_valid only reaches a few flops.
  // ch_ready is low whenever both registers may hold a beat, so a beat that is not written moves to the skid register.
  assign skid_load = ch_ready && beat_valid && !skid_valid && !write_go;
  assign skid_valid_next = skid_valid ? !write_go : skid_load;
  assign beat_valid_next = ch_ready ? ch_valid : (beat_valid && !(write_go && !skid_valid));

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ch_ready) begin
      beat_data <= ch_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_address <= 8'd0;
      beat_half <= 1'b0;
      beat_last <= 1'b0;
    end else if (ch_ready) begin
      beat_address <= {write_slot, beat_count[5:1]};
      beat_half <= beat_count[0];
      beat_last <= ch_last;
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

  // The skid register only loads two or more cycles after ch_valid first rose, so it can sit on the gated clock.
  always_ff @(posedge gclk) begin
    if (skid_load) begin
      skid_data <= beat_data;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      skid_address <= 8'd0;
      skid_half <= 1'b0;
      skid_last <= 1'b0;
    end else if (skid_load) begin
      skid_address <= beat_address;
      skid_half <= beat_half;
      skid_last <= beat_last;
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
      ch_ready <= cfg_loaded && !filled_next[3] && !(skid_valid_next && beat_valid_next);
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

  assign chw_busy = ch_valid || beat_valid || skid_valid;

endmodule
