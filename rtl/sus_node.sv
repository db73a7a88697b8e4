// Stephanotis-SUS node: Gram partial, chain hop, tail store and user selection.
module sus_node #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         ch_valid,
  output logic         ch_ready,
  input  logic [127:0] ch_data,
  input  logic         ch_last,

  input  logic         chain_in_valid,
  input  logic [47:0]  chain_in_data,
  input  logic         chain_in_last,
  output logic         chain_in_credit,

  output logic         chain_out_valid,
  output logic [47:0]  chain_out_data,
  output logic         chain_out_last,
  input  logic         chain_out_credit,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [4:0]   res_user,
  output logic         res_last,
  output logic         res_empty,

  input  logic         ring_in,
  output logic         ring_out,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 16'd0;

  // RESET SYNCHRONIZERS
  logic rst_sync_n;
  logic ring_rst_sync_n;

  sync2 u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  sync2 u_ring_rst_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_sync_n)
  );

  // CONTROL
  logic        chw_rst;
  logic        gram_rst;
  logic        chain_rst;
  logic        tail_rst;
  logic        sel_rst;
  logic        ring_comp_rst;
  logic        ring_rst;

  logic        gram_busy;
  logic        chain_busy;
  logic        tail_busy;
  logic        sel_busy;
  logic        sel_active;
  logic        sel_wake;

  logic        gram_enable;
  logic        chain_enable;
  logic        tail_enable;
  logic        sel_enable;

  logic        cfg_loaded;
  logic        cfg_head;
  logic        cfg_tail;
  logic [3:0]  cfg_shift;
  logic [4:0]  cfg_cap;
  logic [15:0] cfg_threshold;
  logic        ports_open;

  logic        group_event;
  logic        stall_event;
  logic        misalign_event;
  logic        user_selected;
  logic [7:0]  worst_turnaround;
  logic [15:0] select_cycles;
  logic [95:0] counters;

  ctl_unit u_ctl (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_sync_n       (rst_sync_n),
    .ring_rst_sync_n  (ring_rst_sync_n),
    .scan_mode        (scan_mode),
    .chw_rst          (chw_rst),
    .gram_rst         (gram_rst),
    .chain_rst        (chain_rst),
    .tail_rst         (tail_rst),
    .sel_rst          (sel_rst),
    .ring_comp_rst    (ring_comp_rst),
    .ring_rst         (ring_rst),
    .gram_busy        (gram_busy),
    .chain_busy       (chain_busy),
    .tail_busy        (tail_busy),
    .sel_active       (sel_active),
    .sel_wake         (sel_wake),
    .cfg_tail         (cfg_tail),
    .gram_enable      (gram_enable),
    .chain_enable     (chain_enable),
    .tail_enable      (tail_enable),
    .sel_enable       (sel_enable),
    .cfg_loaded       (cfg_loaded),
    .ports_open       (ports_open),
    .ch_valid         (ch_valid),
    .ch_ready         (ch_ready),
    .group_event      (group_event),
    .stall_event      (stall_event),
    .misalign_event   (misalign_event),
    .user_selected    (user_selected),
    .worst_turnaround (worst_turnaround),
    .select_cycles    (select_cycles),
    .counters         (counters)
  );

  // CLOCK GATES
  logic gram_clk;
  logic chain_clk;
  logic tail_clk;
  logic sel_clk;

  clock_gate u_cg_gram (
    .clk         (clk),
    .enable      (gram_enable),
    .test_enable (scan_en),
    .gated_clk   (gram_clk)
  );

  clock_gate u_cg_chain (
    .clk         (clk),
    .enable      (chain_enable),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  clock_gate u_cg_tail (
    .clk         (clk),
    .enable      (tail_enable),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  clock_gate u_cg_sel (
    .clk         (clk),
    .enable      (sel_enable),
    .test_enable (scan_en),
    .gated_clk   (sel_clk)
  );

  // RING
  ring_unit u_ring (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .ring_shift    (ring_shift),
    .ring_capture  (ring_capture),
    .ring_update   (ring_update),
    .clk           (clk),
    .comp_rst      (ring_comp_rst),
    .cfg_loaded    (cfg_loaded),
    .cfg_head      (cfg_head),
    .cfg_tail      (cfg_tail),
    .cfg_shift     (cfg_shift),
    .cfg_cap       (cfg_cap),
    .cfg_threshold (cfg_threshold),
    .counters      (counters)
  );

  // CHANNEL WRITE AND CHANNEL STORE
  logic [3:0]   cs_ce;
  logic [3:0]   cs_we;
  logic [31:0]  cs_addr;
  logic [255:0] cs_wd;
  logic [255:0] cs_rd_data;
  logic [3:0]   cs_rd_en;
  logic [7:0]   cs_rd_addr;
  logic         slot_ready;
  logic         slot_take;
  logic         slot_free;

  chw_unit u_chw (
    .clk        (clk),
    .rst        (chw_rst),
    .ch_valid   (ch_valid),
    .ch_ready   (ch_ready),
    .ch_data    (ch_data),
    .ch_last    (ch_last),
    .cfg_loaded (ports_open),
    .cs_ce      (cs_ce),
    .cs_we      (cs_we),
    .cs_addr    (cs_addr),
    .cs_wd      (cs_wd),
    .cs_rd_en   (cs_rd_en),
    .cs_rd_addr (cs_rd_addr),
    .slot_ready (slot_ready),
    .slot_take  (slot_take),
    .slot_free  (slot_free)
  );

  sram_256x64 u_cs0 (
    .clk  (clk),
    .ce   (cs_ce[0]),
    .we   (cs_we[0]),
    .addr (cs_addr[7:0]),
    .wd   (cs_wd[63:0]),
    .rd   (cs_rd_data[63:0])
  );

  sram_256x64 u_cs1 (
    .clk  (clk),
    .ce   (cs_ce[1]),
    .we   (cs_we[1]),
    .addr (cs_addr[15:8]),
    .wd   (cs_wd[127:64]),
    .rd   (cs_rd_data[127:64])
  );

  sram_256x64 u_cs2 (
    .clk  (clk),
    .ce   (cs_ce[2]),
    .we   (cs_we[2]),
    .addr (cs_addr[23:16]),
    .wd   (cs_wd[191:128]),
    .rd   (cs_rd_data[191:128])
  );

  sram_256x64 u_cs3 (
    .clk  (clk),
    .ce   (cs_ce[3]),
    .we   (cs_we[3]),
    .addr (cs_addr[31:24]),
    .wd   (cs_wd[255:192]),
    .rd   (cs_rd_data[255:192])
  );

  // GRAM ARRAY
  logic        own_push;
  logic [47:0] own_data;
  logic        own_last;
  logic        own_pop;

  gram_array #(
    .LANES (LANES)
  ) u_gram (
    .clk        (clk),
    .gclk       (gram_clk),
    .rst        (gram_rst),
    .slot_ready (slot_ready),
    .slot_take  (slot_take),
    .slot_free  (slot_free),
    .cs_rd_en   (cs_rd_en),
    .cs_rd_addr (cs_rd_addr),
    .cs_rd_data (cs_rd_data),
    .own_push   (own_push),
    .own_data   (own_data),
    .own_last   (own_last),
    .own_pop    (own_pop),
    .gram_busy  (gram_busy)
  );

  // CHAIN
  logic        tail_take;
  logic        tail_ready;
  logic        tail_valid;
  logic [47:0] tail_data;
  logic        sel_done;

  chain_unit #(
    .LANES (LANES)
  ) u_chain (
    .clk              (clk),
    .gclk             (chain_clk),
    .rst              (chain_rst),
    .ports_open       (ports_open),
    .cfg_head         (cfg_head),
    .cfg_tail         (cfg_tail),
    .chain_in_valid   (chain_in_valid),
    .chain_in_data    (chain_in_data),
    .chain_in_last    (chain_in_last),
    .chain_in_credit  (chain_in_credit),
    .chain_out_valid  (chain_out_valid),
    .chain_out_data   (chain_out_data),
    .chain_out_last   (chain_out_last),
    .chain_out_credit (chain_out_credit),
    .own_push         (own_push),
    .own_data         (own_data),
    .own_last         (own_last),
    .own_pop          (own_pop),
    .tail_take        (tail_take),
    .tail_ready       (tail_ready),
    .tail_valid       (tail_valid),
    .tail_data        (tail_data),
    .sel_done         (sel_done),
    .chain_busy       (chain_busy),
    .group_event      (group_event),
    .stall_event      (stall_event),
    .misalign_event   (misalign_event)
  );

  // TAIL STORE AND GRAM STORE
  logic         sel_start;
  logic [4:0]   group_cap;
  logic [15:0]  group_threshold;
  logic [3:0]   gs_rd_en;
  logic [31:0]  gs_rd_addr;
  logic [3:0]   gs_ce;
  logic [3:0]   gs_we;
  logic [31:0]  gs_addr;
  logic [127:0] gs_wd;
  logic [127:0] gs_rd_data;

  tail_store u_tail (
    .clk           (tail_clk),
    .rst           (tail_rst),
    .cfg_shift     (cfg_shift),
    .cfg_cap       (cfg_cap),
    .cfg_threshold (cfg_threshold),
    .take          (tail_take),
    .ready         (tail_ready),
    .entry_valid   (tail_valid),
    .entry_data    (tail_data),
    .sel_start     (sel_start),
    .sel_wake      (sel_wake),
    .cap           (group_cap),
    .threshold     (group_threshold),
    .gs_rd_en      (gs_rd_en),
    .gs_rd_addr    (gs_rd_addr),
    .gs_ce         (gs_ce),
    .gs_we         (gs_we),
    .gs_addr       (gs_addr),
    .gs_wd         (gs_wd),
    .tail_busy     (tail_busy)
  );

  sram_256x32 u_gs0 (
    .clk  (clk),
    .ce   (gs_ce[0]),
    .we   (gs_we[0]),
    .addr (gs_addr[7:0]),
    .wd   (gs_wd[31:0]),
    .rd   (gs_rd_data[31:0])
  );

  sram_256x32 u_gs1 (
    .clk  (clk),
    .ce   (gs_ce[1]),
    .we   (gs_we[1]),
    .addr (gs_addr[15:8]),
    .wd   (gs_wd[63:32]),
    .rd   (gs_rd_data[63:32])
  );

  sram_256x32 u_gs2 (
    .clk  (clk),
    .ce   (gs_ce[2]),
    .we   (gs_we[2]),
    .addr (gs_addr[23:16]),
    .wd   (gs_wd[95:64]),
    .rd   (gs_rd_data[95:64])
  );

  sram_256x32 u_gs3 (
    .clk  (clk),
    .ce   (gs_ce[3]),
    .we   (gs_we[3]),
    .addr (gs_addr[31:24]),
    .wd   (gs_wd[127:96]),
    .rd   (gs_rd_data[127:96])
  );

  // SELECTION AND COEFFICIENT STORE
  logic [1:0]  cf_ce;
  logic [1:0]  cf_we;
  logic [15:0] cf_addr;
  logic [63:0] cf_wd;
  logic [63:0] cf_rd;

  sel_unit u_sel (
    .clk              (sel_clk),
    .sel_rst          (sel_rst),
    .sel_start        (sel_start),
    .cap              (group_cap),
    .threshold        (group_threshold),
    .sel_busy         (sel_busy),
    .sel_done         (sel_done),
    .sel_active       (sel_active),
    .gs_rd_en         (gs_rd_en),
    .gs_rd_addr       (gs_rd_addr),
    .gs_rd_data       (gs_rd_data),
    .cf_ce            (cf_ce),
    .cf_we            (cf_we),
    .cf_addr          (cf_addr),
    .cf_wd            (cf_wd),
    .cf_rd            (cf_rd),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_user         (res_user),
    .res_last         (res_last),
    .res_empty        (res_empty),
    .user_selected    (user_selected),
    .worst_turnaround (worst_turnaround),
    .select_cycles    (select_cycles)
  );

  sram_256x32 u_cf0 (
    .clk  (clk),
    .ce   (cf_ce[0]),
    .we   (cf_we[0]),
    .addr (cf_addr[7:0]),
    .wd   (cf_wd[31:0]),
    .rd   (cf_rd[31:0])
  );

  sram_256x32 u_cf1 (
    .clk  (clk),
    .ce   (cf_ce[1]),
    .we   (cf_we[1]),
    .addr (cf_addr[15:8]),
    .wd   (cf_wd[63:32]),
    .rd   (cf_rd[63:32])
  );

endmodule
