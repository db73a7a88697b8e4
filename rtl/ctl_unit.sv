// Node control: unit resets, clock-gate enables, port opening and the event counters.
module ctl_unit (
  input  logic        clk,                 // ungated
  input  logic        ring_clk,
  input  logic        rst_sync_n,          // u_rst_sync output
  input  logic        ring_rst_sync_n,     // u_ring_rst_sync output
  input  logic        scan_mode,

  output logic        chw_rst,
  output logic        gram_rst,
  output logic        chain_rst,
  output logic        tail_rst,
  output logic        sel_rst,
  output logic        ring_comp_rst,
  output logic        ring_rst,

  input  logic        gram_busy,
  input  logic        chain_busy,
  input  logic        tail_busy,
  input  logic        sel_active,
  input  logic        sel_wake,
  input  logic        cfg_tail,
  output logic        gram_enable,
  output logic        chain_enable,
  output logic        tail_enable,
  output logic        sel_enable,

  input  logic        cfg_loaded,
  output logic        ports_open,

  input  logic        ch_valid,
  input  logic        ch_ready,
  input  logic        group_event,
  input  logic        stall_event,
  input  logic        misalign_event,
  input  logic        user_selected,
  input  logic [7:0]  worst_turnaround,
  input  logic [15:0] select_cycles,
  output logic [95:0] counters
);

  // UNIT RESETS
  // scan_mode holds every synchronized reset inactive. Each unit gets its own register copy.
  logic reset_now;
  logic ring_reset_now;
  logic ctl_rst;

  assign reset_now = !rst_sync_n && !scan_mode;
  assign ring_reset_now = !ring_rst_sync_n && !scan_mode;

  always_ff @(posedge clk) begin
    ctl_rst <= reset_now;
    chw_rst <= reset_now;
    gram_rst <= reset_now;
    chain_rst <= reset_now;
    tail_rst <= reset_now;
    sel_rst <= reset_now;
    ring_comp_rst <= reset_now;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst <= ring_reset_now;
  end

  // GATE ENABLES
  // Each enable is a full-cycle register. A gate is held open while its unit's reset is asserted,
  // from the synchronizer output onwards, so the unit sees the reset edges. The chain gate also
  // follows gram_busy, because own entries come from the Gram array's gated registers, and in a
  // tail node the tail gate follows the chain gate, because the adder hands its sums to the tail.
  logic chain_request;

  assign chain_request = chain_busy || gram_busy || reset_now || chain_rst;

  always_ff @(posedge clk) begin
    gram_enable <= gram_busy || reset_now || gram_rst;
    chain_enable <= chain_request;
    tail_enable <= tail_busy || (cfg_tail && chain_request) || reset_now || tail_rst;
    sel_enable <= sel_active || sel_wake || reset_now || sel_rst;
  end

  // PORT OPENING
  always_ff @(posedge clk) begin
    if (ctl_rst) begin
      ports_open <= 1'b0;
    end else begin
      ports_open <= cfg_loaded;
    end
  end

  // CHANNEL PORT SAMPLE
  logic channel_valid;
  logic channel_ready;

  always_ff @(posedge clk) begin
    if (ctl_rst) begin
      channel_valid <= 1'b0;
      channel_ready <= 1'b0;
    end else begin
      channel_valid <= ch_valid;
      channel_ready <= ch_ready;
    end
  end

  // COUNTERS
  logic [15:0] groups_completed;
  logic [15:0] users_selected;
  logic [15:0] credit_stalls;
  logic [15:0] channel_stalls;
  logic [7:0]  misalignments;

  always_ff @(posedge clk) begin
    if (ctl_rst) begin
      groups_completed <= 16'd0;
      users_selected <= 16'd0;
      credit_stalls <= 16'd0;
      channel_stalls <= 16'd0;
      misalignments <= 8'd0;
    end else begin
      if (group_event && (groups_completed != 16'hFFFF)) begin
        groups_completed <= groups_completed + 16'd1;
      end

      if (user_selected && (users_selected != 16'hFFFF)) begin
        users_selected <= users_selected + 16'd1;
      end

      if (stall_event && (credit_stalls != 16'hFFFF)) begin
        credit_stalls <= credit_stalls + 16'd1;
      end

      if (channel_valid && !channel_ready && (channel_stalls != 16'hFFFF)) begin
        channel_stalls <= channel_stalls + 16'd1;
      end

      if (misalign_event && (misalignments != 8'hFF)) begin
        misalignments <= misalignments + 8'd1;
      end
    end
  end

  // Segment bits 122:27
  assign counters = {misalignments, select_cycles, worst_turnaround, channel_stalls, credit_stalls, users_selected, groups_completed};

endmodule
