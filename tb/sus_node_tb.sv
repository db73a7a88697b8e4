`timescale 1ns/1ps

// Self-checking testbench of sus_node, acting as its chain neighbours, channel estimator, result consumer and ring master.
module sus_node_tb;

  // SIZES AND LIMITS
  localparam int ENTRIES = 528;
  localparam int BEATS = 64;
  localparam int MAX_GROUPS = 32;
  localparam int MAX_SLOTS = 192;
  localparam int MAX_RESULTS = 17 * MAX_GROUPS;
  localparam int SEGMENT = 123;
  localparam logic [26:0] RING_DEFAULTS = {16'hffff, 5'd16, 4'd0, 1'b0, 1'b0};
  localparam int SNAPSHOT_AGE = 20;        // ring cycles, twice the shadow's stated age
  localparam int TRANSFER_WAIT = 8;        // ring cycles for a configuration transfer to land
  localparam int RESET_END = 4;            // cycles from a port release to the end of the internal reset
  localparam int SETTLE = 63;              // cycles after the internal reset in which no configuration is taken
  localparam int HOP_QUIET = 40;           // idle upstream cycles before a hop probe
  localparam int CREDIT_LAG = 3;           // edges from sampling chain_out_credit to the credit being held, at most
  localparam longint IDLE_LIMIT = 60000;   // clk cycles without a transfer on any port
  localparam longint CYCLE_LIMIT = 1500000;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // CLOCKS
  real period_ns = 0.941;
  real clk_high_ns = 0.470;
  real clk_low_ns = 0.471;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  longint cycle = 0;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
    #(clk_low_ns);
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  // The ring clock starts 3.3 ns in, so its edges drift against clk.
  initial begin
    #3.3;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // DESIGN
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ch_valid = 1'b0;
  wire          ch_ready;
  logic [127:0] ch_data = '0;
  logic         ch_last = 1'b0;
  logic         chain_in_valid = 1'b0;
  logic [47:0]  chain_in_data = '0;
  logic         chain_in_last = 1'b0;
  wire          chain_in_credit;
  wire          chain_out_valid;
  wire  [47:0]  chain_out_data;
  wire          chain_out_last;
  logic         chain_out_credit = 1'b0;
  wire          res_valid;
  logic         res_ready = 1'b0;
  wire  [4:0]   res_user;
  wire          res_last;
  wire          res_empty;
  logic         ring_in = 1'b0;
  wire          ring_out;
  logic         ring_shift = 1'b0;
  logic         ring_capture = 1'b0;
  logic         ring_update = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  sus_node dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ch_valid         (ch_valid),
    .ch_ready         (ch_ready),
    .ch_data          (ch_data),
    .ch_last          (ch_last),
    .chain_in_valid   (chain_in_valid),
    .chain_in_data    (chain_in_data),
    .chain_in_last    (chain_in_last),
    .chain_in_credit  (chain_in_credit),
    .chain_out_valid  (chain_out_valid),
    .chain_out_data   (chain_out_data),
    .chain_out_last   (chain_out_last),
    .chain_out_credit (chain_out_credit),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_user         (res_user),
    .res_last         (res_last),
    .res_empty        (res_empty),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .ring_shift       (ring_shift),
    .ring_capture     (ring_capture),
    .ring_update      (ring_update),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // FAILURES
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    if (errors >= 12) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // CASE DATA
  string test_name = "workload";
  int case_groups = 0;
  int case_position = 0;
  int case_results = 0;
  bit is_head = 1'b0;
  bit is_tail = 1'b0;
  logic [31:0]  meta_mem [0:15];
  logic [26:0]  cfg_mem  [0:MAX_GROUPS-1];
  logic [127:0] chan_mem [0:BEATS*MAX_GROUPS-1];
  logic [47:0]  up_mem   [0:ENTRIES*MAX_GROUPS-1];
  logic [47:0]  down_mem [0:ENTRIES*MAX_GROUPS-1];
  logic [6:0]   res_mem  [0:MAX_RESULTS-1];
  int res_first [0:MAX_GROUPS-1];
  int res_count [0:MAX_GROUPS-1];

  // SCHEDULE
  // A slot is one group sent since the last compute reset and names its case group.
  int slot_count = 0;
  int          slot_group          [0:MAX_SLOTS-1];
  logic [26:0] slot_cfg            [0:MAX_SLOTS-1];
  logic [16:0] slot_caps           [0:MAX_SLOTS-1];  // caps whose results are accepted (bit c)
  bit          slot_done           [0:MAX_SLOTS-1];
  bit          slot_first_result   [0:MAX_SLOTS-1];
  longint      slot_done_cycle     [0:MAX_SLOTS-1];
  longint      slot_first_out      [0:MAX_SLOTS-1];
  longint      slot_last_beat      [0:MAX_SLOTS-1];
  bit          slot_credit_stalled [0:MAX_SLOTS-1];
  longint      slot_last_credit    [0:MAX_SLOTS-1];  // edge that showed the credit of entry 527
  longint      slot_last_valid     [0:MAX_SLOTS-1];  // edge that first showed the res_last beat

  // BENCH CONTROL, written between clk edges by the sequence
  bit bench_reset = 1'b1;
  bit first_access = 1'b0;
  int released = 0;
  int chan_limit = 0;
  int up_limit = 0;
  int chan_gap_pct = 5;
  int up_gap_pct = 5;
  int res_ready_pct = 80;
  int res_hold_per_mille = 0;      // long res_ready holds
  int res_hold_min = 0;
  int res_hold_max = 0;
  int res_hold_slot = -1;          // slot whose first result starts a hold of res_hold_first cycles
  int res_hold_first = 0;
  bit selection_figures = 1'b1;
  int credit_mode = 0;             // 0 prompt, 1 random delays, 2 random delays and holds, 3 fixed delay
  int credit_fixed = 3;            // cycles from an entry to its credit in mode 3
  bit credit_gate = 1'b0;          // mode 3 holds every credit while set
  int credit_delay_max = 4;
  int hold_per_mille = 2;
  int hold_min = 40;
  int hold_max = 400;
  bit junk_inputs = 1'b1;          // ignored inputs carry random values
  int hop_slots = 0;               // hop probes in slots below this
  int mis_index [0:7];
  int mis_total = 0;

  // DRIVEN VALUES, applied at the falling clk edge
  logic         drv_ch_valid = 1'b0;
  logic [127:0] drv_ch_data = '0;
  logic         drv_ch_last = 1'b0;
  logic         drv_chain_in_valid = 1'b0;
  logic [47:0]  drv_chain_in_data = '0;
  logic         drv_chain_in_last = 1'b0;
  logic         drv_chain_out_credit = 1'b0;
  logic         drv_res_ready = 1'b0;

  // NEIGHBOUR STATE
  bit fresh = 1'b0;                // first edge after the neighbours left reset
  bit reset_applied = 1'b0;        // rst_n has acted since power-up
  bit tail_out_reported = 1'b0;
  longint reset_cycles = 0;
  longint progress_cycle = 0;
  int rst_low_edges = 0;
  int rst_high_edges = 0;
  int rst_prior_low = 0;
  bit await_config = 1'b1;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  int ring_prior_low = 0;
  bit ring_strobed = 1'b1;
  logic ring_out_seen = 1'b0;

  // channel estimator
  int chan_next = 0;
  bit chan_wait_ready = 1'b1;
  longint chan_stalls = 0;
  longint chan_stalls_early = 0;
  int groups_written = 0;
  int freed_bound = 0;
  longint full_cycles_total = 0;

  // upstream node
  int up_next = 0;
  int up_credits = 8;
  int up_returned = 0;
  bit up_first = 1'b0;
  bit up_wait_ready = 1'b1;
  longint up_send_cycle = 0;
  bit hop_waiting = 1'b0;
  int hop_entry = -1;
  longint hop_send_cycle = 0;
  int hop_worst = -1;
  int hop_count = 0;

  // downstream node
  int down_next = 0;
  int node_credits = 8;
  int credits_owed = 0;
  int credit_delay = 0;
  int credit_hold = 0;
  longint credit_stall_bound = 0;
  int zero_run = 0;
  int entries_seen = 0;
  int credits_sampled = 0;
  int credits_history [0:CREDIT_LAG];
  longint credit_due [0:15];
  int due_head = 0;
  int due_count = 0;
  int long_zero_runs = 0;
  int long_zero_total = 0;
  int groups_out = 0;

  // result consumer
  int res_slot = 0;
  int res_beat = 0;
  bit res_hold_check = 1'b0;
  logic [6:0] res_held = '0;
  int res_hold = 0;
  int users_received = 0;
  int slots_done = 0;

  // ring master
  logic [26:0] ring_cfg = RING_DEFAULTS;     // ring configuration registers
  logic [26:0] compute_cfg = RING_DEFAULTS;  // compute copy
  logic [26:0] segment_config = '0;          // configuration bits held by the segment
  bit segment_known = 1'b0;
  logic [SEGMENT-1:0] segment_seen = '0;
  int updates = 0;
  int ring_slot = 0;
  bit readout_each = 1'b1;
  int update_shift_slot = -1;
  int flip_flags_slot = -1;
  longint lo_groups, hi_groups, lo_users, hi_users, lo_chan, hi_chan, hi_credit, lo_mis, hi_mis;
  int select_worst = -1;
  int turnaround_worst = -1;
  int readouts = 0;
  int readout_slot = -1;           // slot whose selection the next readout shows, or -1
  bit ring_busy = 1'b0;

  // HELPERS
  function automatic int clamp_cap(input logic [4:0] cap);
    if (cap == 5'd0)
      return 1;
    if (cap > 5'd16)
      return 16;
    return int'(cap);
  endfunction

  function automatic logic [16:0] cap_bit(input logic [26:0] setting);
    return 17'd1 << clamp_cap(setting[10:6]);
  endfunction

  function automatic logic [26:0] with_cap(input logic [26:0] setting, input int cap);
    logic [26:0] result;
    result = setting;
    result[10:6] = 5'(cap);
    return result;
  endfunction

  function automatic longint saturate(input longint value, input longint maximum);
    return (value > maximum) ? maximum : value;
  endfunction

  // Expected beat i of case group g when the selection stops at cap; bit 7 set means no beat.
  function automatic logic [7:0] expected_beat(input int group, input int cap, input int index);
    int first;
    int length;
    int beats;
    first = res_first[group];
    length = res_count[group];
    if (res_mem[first][6])
      return (index == 0) ? {1'b0, res_mem[first]} : 8'h80;
    beats = (cap < length) ? cap : length;
    if (index >= beats)
      return 8'h80;
    return {1'b0, 1'b0, index == beats - 1, res_mem[first + index][4:0]};
  endfunction

  function automatic int nonempty_beats(input int slot);
    int most;
    int group;
    group = slot_group[slot];
    if (res_mem[res_first[group]][6])
      return 0;
    most = 0;
    for (int cap = 1; cap <= 16; cap++)
      if (slot_caps[slot][cap])
        most = (cap < res_count[group]) ? cap : res_count[group];
    return most;
  endfunction

  function automatic int largest_cap(input int slot);
    for (int cap = 16; cap >= 1; cap--)
      if (slot_caps[slot][cap])
        return cap;
    return 0;
  endfunction

  function automatic int fewest_beats(input int slot);
    int group;
    group = slot_group[slot];
    if (res_mem[res_first[group]][6])
      return 0;
    for (int cap = 1; cap <= 16; cap++)
      if (slot_caps[slot][cap])
        return (cap < res_count[group]) ? cap : res_count[group];
    return 0;
  endfunction

  function automatic bit misaligned(input int index);
    for (int i = 0; i < mis_total; i++)
      if (mis_index[i] == index)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int misaligned_below(input int limit);
    int count;
    count = 0;
    for (int i = 0; i < mis_total; i++)
      if (mis_index[i] < limit)
        count++;
    return count;
  endfunction

  function automatic bit hop_probe_entry(input int index);
    int entry;
    entry = index % ENTRIES;
    return (index / ENTRIES < hop_slots) &&
           (entry == 40 || entry == 111 || entry == 190 || entry == 263 || entry == 340 || entry == 421 || entry == 486);
  endfunction

  // Gram pass of slot k possibly over
  function automatic bit slot_possibly_freed(input int k);
    if (!is_tail)
      return down_next >= (k + 1) * ENTRIES - 24;
    if (!is_head)
      return up_returned >= (k + 1) * ENTRIES - 24;
    if (slot_last_beat[k] < 0 || cycle - slot_last_beat[k] < 900)
      return 1'b0;
    if (k == 0)
      return 1'b1;
    return slot_done[k-1] && (cycle - slot_done_cycle[k-1] >= 500);
  endfunction

  // last entry of slot s popped
  function automatic bit last_pop_certain(input int s);
    if (is_head)
      return slot_first_result[s] || slot_done[s];
    return up_returned >= (s + 1) * ENTRIES;
  endfunction

  function automatic bit last_pop_possible(input int s);
    if (!is_head)
      return up_returned >= (s + 1) * ENTRIES;
    if (s >= released || slot_last_beat[s] < 0 || cycle - slot_last_beat[s] < 900)
      return slot_first_result[s] || slot_done[s];
    return 1'b1;
  endfunction

  // configuration of slot s taken
  function automatic bit slot_latched(input int s);
    if (is_head)
      return slot_first_result[s] || slot_done[s];
    return up_returned >= s * ENTRIES + 1;
  endfunction

  // SCHEDULE CONTROL
  function automatic void schedule_clear();
    slot_count = 0;
    released = 0;
    ring_slot = 0;
  endfunction

  function automatic void schedule_add(input int group, input logic [26:0] setting, input logic [16:0] caps);
    if (slot_count >= MAX_SLOTS) begin
      fail("the schedule is full");
      return;
    end
    slot_group[slot_count] = group;
    slot_cfg[slot_count] = setting;
    slot_caps[slot_count] = caps;
    slot_done[slot_count] = 1'b0;
    slot_first_result[slot_count] = 1'b0;
    slot_done_cycle[slot_count] = -1;
    slot_first_out[slot_count] = -1;
    slot_last_beat[slot_count] = -1;
    slot_credit_stalled[slot_count] = 1'b0;
    slot_last_credit[slot_count] = -1;
    slot_last_valid[slot_count] = -1;
    slot_count++;
  endfunction

  // case groups from first, wrapping
  function automatic void schedule_groups(input int first, input int count);
    int group;
    group = first;
    for (int i = 0; i < count; i++) begin
      schedule_add(group, cfg_mem[group], cap_bit(cfg_mem[group]));
      group = (group + 1) % case_groups;
    end
  endfunction

  // A non-head tail gets the entries of released slots only, and a node alone all beats but the last of the next slot,
  // so that a slot cannot start before the bench has sent its configuration.
  function automatic void release_slots(input int count);
    released = (count > slot_count) ? slot_count : count;
    if (is_tail && is_head) begin
      chan_limit = (released >= slot_count) ? slot_count * BEATS : released * BEATS + BEATS - 1;
      up_limit = 0;
    end else if (is_tail) begin
      chan_limit = slot_count * BEATS;
      up_limit = released * ENTRIES;
    end else begin
      chan_limit = slot_count * BEATS;
      up_limit = slot_count * ENTRIES;
    end
  endfunction

  // NEIGHBOURS
  function automatic void reset_neighbours();
    drv_ch_valid = 1'b0;
    drv_ch_last = 1'b0;
    drv_chain_in_valid = 1'b0;
    drv_chain_in_last = 1'b0;
    drv_chain_out_credit = 1'b0;
    drv_res_ready = 1'b0;
    chan_next = 0;
    chan_wait_ready = 1'b1;
    chan_stalls = 0;
    chan_stalls_early = 0;
    groups_written = 0;
    freed_bound = 0;
    up_next = 0;
    up_credits = 8;
    up_returned = 0;
    up_first = 1'b0;
    up_wait_ready = 1'b1;
    up_send_cycle = cycle;
    hop_waiting = 1'b0;
    hop_entry = -1;
    down_next = 0;
    node_credits = 8;
    credits_owed = 0;
    credit_delay = 0;
    credit_hold = 0;
    credit_stall_bound = 0;
    entries_seen = 0;
    credits_sampled = 0;
    for (int i = 0; i <= CREDIT_LAG; i++)
      credits_history[i] = 0;
    zero_run = 0;
    long_zero_runs = 0;
    due_head = 0;
    due_count = 0;
    tail_out_reported = 1'b0;
    groups_out = 0;
    res_slot = 0;
    res_beat = 0;
    res_hold_check = 1'b0;
    res_hold = 0;
    users_received = 0;
    slots_done = 0;
    fresh = 1'b1;
  endfunction

  function automatic void step_channel();
    int slot;
    int beat;
    if (ch_valid && ch_ready) begin
      while (freed_bound < groups_written && slot_possibly_freed(freed_bound))
        freed_bound++;
      if (groups_written - freed_bound >= 8)
        fail("a channel beat was taken while all eight slots were full");
      if (chan_next % BEATS == BEATS - 1) begin
        slot_last_beat[chan_next / BEATS] = cycle;
        groups_written++;
      end
      chan_next++;
      progress_cycle = cycle;
    end else if (ch_valid && rst_n) begin
      chan_stalls++;
      if (rst_high_edges <= RESET_END + 1)
        chan_stalls_early++;
    end
    while (freed_bound < groups_written && slot_possibly_freed(freed_bound))
      freed_bound++;
    if (groups_written - freed_bound >= 8)
      full_cycles_total++;

    if (fresh)
      chan_wait_ready = !first_access;
    if (ch_ready)
      chan_wait_ready = 1'b0;
    if (drv_ch_valid && !(ch_valid && ch_ready))
      return;
    drv_ch_valid = 1'b0;
    drv_ch_last = 1'b0;
    if (chan_next < chan_limit && !chan_wait_ready && (fresh || $urandom_range(99) >= chan_gap_pct)) begin
      slot = chan_next / BEATS;
      beat = chan_next % BEATS;
      drv_ch_valid = 1'b1;
      drv_ch_data = chan_mem[slot_group[slot] * BEATS + beat];
      drv_ch_last = (beat == BEATS - 1);
    end
  endfunction

  function automatic void step_upstream();
    int slot;
    int entry;
    if (chain_in_credit) begin
      if (is_head)
        fail("a head node pulsed chain_in_credit");
      else if (up_credits >= 8)
        fail("chain_in_credit returned a credit for no entry");
      else begin
        up_credits++;
        up_returned++;
        if (up_returned % ENTRIES == 0 && up_returned / ENTRIES <= slot_count)
          slot_last_credit[up_returned / ENTRIES - 1] = cycle;
        // The pop of a group's first entry must wait for the previous selection, whose first result shows before.
        if (is_tail && up_returned % ENTRIES == 1 && up_returned > 1 && !slot_first_result[up_returned / ENTRIES - 1])
          fail($sformatf("the first entry of group %0d was popped before group %0d gave a result",
                         slot_group[up_returned / ENTRIES], slot_group[up_returned / ENTRIES - 1]));
      end
    end
    if (fresh) begin
      up_first = first_access;
      up_wait_ready = !first_access;
    end
    if (ch_ready)
      up_wait_ready = 1'b0;
    drv_chain_in_valid = 1'b0;
    drv_chain_in_last = 1'b0;
    if (is_head) begin
      if (junk_inputs) begin
        drv_chain_in_valid = 1'($urandom_range(1));
        drv_chain_in_data = {$urandom, $urandom};
        drv_chain_in_last = ($urandom_range(7) == 0);
      end
      return;
    end

    // An entry offered before the internal reset has ended may be lost, so the first one waits for that. Without the
    // first-access test the upstream starts like a real neighbour, once the chain has its configuration.
    if (!rst_n || rst_high_edges < RESET_END || up_wait_ready)
      return;
    if (up_next >= up_limit || up_next >= slot_count * ENTRIES || up_credits == 0)
      return;
    if (hop_slots > 0 && hop_probe_entry(up_next)) begin
      if (cycle - up_send_cycle < HOP_QUIET || down_next != up_next || credits_owed != 0 || node_credits < 4) begin
        hop_waiting = 1'b1;
        return;
      end
      hop_waiting = 1'b0;
      hop_entry = up_next;
      hop_send_cycle = cycle;
    end else if (!up_first && $urandom_range(99) < up_gap_pct)
      return;
    up_first = 1'b0;
    slot = up_next / ENTRIES;
    entry = up_next % ENTRIES;
    drv_chain_in_valid = 1'b1;
    drv_chain_in_data = up_mem[slot_group[slot] * ENTRIES + entry];
    drv_chain_in_last = (entry == ENTRIES - 1) ^ misaligned(up_next);
    up_credits--;
    up_next++;
    up_send_cycle = cycle;
    progress_cycle = cycle;
  endfunction

  function automatic void step_downstream();
    int slot;
    int entry;
    logic [47:0] expected;
    bit expected_last;
    if (chain_out_valid) begin
      if (is_tail) begin
        if (!tail_out_reported)
          fail("a tail node raised chain_out_valid");
        tail_out_reported = 1'b1;
      end else begin
        if (node_credits <= 0)
          fail("a chain_out entry was sent without a credit");
        node_credits--;
        if (down_next >= slot_count * ENTRIES)
          fail($sformatf("chain_out entry %0d is beyond the %0d scheduled groups", down_next, slot_count));
        else begin
          slot = down_next / ENTRIES;
          entry = down_next % ENTRIES;
          expected = down_mem[slot_group[slot] * ENTRIES + entry];
          expected_last = (entry == ENTRIES - 1);
          if (chain_out_data !== expected || chain_out_last !== expected_last)
            fail($sformatf("chain_out group %0d entry %0d: expected %012h last %0d, seen %012h last %0d",
                           slot_group[slot], entry, expected, expected_last, chain_out_data, chain_out_last));
          if (entry == 0)
            slot_first_out[slot] = cycle;
          if (expected_last) begin
            groups_out++;
            slot_done[slot] = 1'b1;
            slot_done_cycle[slot] = cycle;
          end
          if (down_next == hop_entry) begin
            // sampled one edge after launch; the entry was driven one edge before it was sampled
            if (cycle - hop_send_cycle - 2 > hop_worst)
              hop_worst = int'(cycle - hop_send_cycle - 2);
            hop_count++;
            hop_entry = -1;
          end
        end
        down_next++;
        credits_owed++;
        if (credit_mode == 3) begin
          credit_due[(due_head + due_count) % 16] = cycle + credit_fixed - 1;
          due_count++;
        end
        entries_seen++;
        progress_cycle = cycle;
      end
    end
    if (chain_out_credit && !is_tail) begin
      node_credits++;
      credits_sampled++;
    end

    // The node may have held no credit in the cycle before this edge only if the credits sampled CREDIT_LAG edges
    // earlier could not cover the entries it had launched by then.
    for (int i = CREDIT_LAG; i > 0; i--)
      credits_history[i] = credits_history[i-1];
    credits_history[0] = credits_sampled;
    if (!is_tail && 8 - entries_seen + credits_history[CREDIT_LAG] <= 0)
      credit_stall_bound++;

    if (!is_tail) begin
      if (node_credits == 0) begin
        zero_run++;
        if (down_next / ENTRIES < slot_count)
          slot_credit_stalled[down_next / ENTRIES] = 1'b1;
      end else begin
        if (zero_run >= 40) begin
          long_zero_runs++;
          long_zero_total++;
        end
        zero_run = 0;
      end
    end

    drv_chain_out_credit = 1'b0;
    if (is_tail) begin
      drv_chain_out_credit = junk_inputs ? 1'($urandom_range(1)) : 1'b0;
      return;
    end
    if (credit_mode == 3) begin
      if (!credit_gate && due_count > 0 && credit_due[due_head] <= cycle) begin
        drv_chain_out_credit = 1'b1;
        credits_owed--;
        due_head = (due_head + 1) % 16;
        due_count--;
      end
      return;
    end
    if (hop_waiting) begin
      credit_hold = 0;
      credit_delay = 0;
    end
    if (credit_hold > 0) begin
      credit_hold--;
      return;
    end
    if (credit_mode == 2 && $urandom_range(999) < hold_per_mille) begin
      credit_hold = $urandom_range(hold_max, hold_min);
      return;
    end
    if (credits_owed == 0)
      return;
    if (credit_delay > 0) begin
      credit_delay--;
      return;
    end
    drv_chain_out_credit = 1'b1;
    credits_owed--;
    credit_delay = (credit_mode == 0) ? 0 : $urandom_range(credit_delay_max);
  endfunction

  function automatic void take_result(input logic [6:0] beat);
    int group;
    logic [16:0] kept;
    logic [7:0] expected;
    int first_cap;
    if (res_slot >= slot_count) begin
      fail($sformatf("result beat %02h beyond the %0d scheduled groups", beat, slot_count));
      return;
    end
    group = slot_group[res_slot];
    kept = '0;
    first_cap = 0;
    expected = 8'h80;
    for (int cap = 16; cap >= 1; cap--)
      if (slot_caps[res_slot][cap]) begin
        first_cap = cap;
        expected = expected_beat(group, cap, res_beat);
        if (expected == {1'b0, beat})
          kept[cap] = 1'b1;
      end
    if (kept == '0) begin
      fail($sformatf("result of group %0d beat %0d: expected %s, seen empty %0d last %0d user %0d",
                     group, res_beat,
                     expected[7] ? "no beat" : $sformatf("empty %0d last %0d user %0d", expected[6], expected[5], expected[4:0]),
                     beat[6], beat[5], beat[4:0]));
      kept = slot_caps[res_slot];
    end
    slot_caps[res_slot] = kept;
    if (!beat[6])
      users_received++;
    progress_cycle = cycle;
    if (beat[5]) begin
      slot_done[res_slot] = 1'b1;
      slot_done_cycle[res_slot] = cycle;
      slots_done++;
      res_slot++;
      res_beat = 0;
    end else
      res_beat++;
  endfunction

  function automatic void step_results();
    logic [6:0] beat;
    beat = {res_empty, res_last, res_user};
    if (res_valid && !is_tail)
      fail("res_valid from a node that is not tail");
    if (res_hold_check && (!res_valid || beat != res_held))
      fail($sformatf("result beat %02h changed to valid %0d beat %02h before it was taken", res_held, res_valid, beat));
    if (res_valid && res_empty && !res_last)
      fail("res_empty without res_last");
    if (res_valid && is_tail && res_beat == 0 && res_slot < slot_count)
      slot_first_result[res_slot] = 1'b1;
    if (res_valid && is_tail && res_last && res_slot < slot_count && slot_last_valid[res_slot] < 0)
      slot_last_valid[res_slot] = cycle;
    if (res_valid && res_ready && is_tail)
      take_result(beat);
    res_hold_check = res_valid && !res_ready;
    res_held = beat;
    if (res_hold_slot >= 0 && res_hold_slot < slot_count && slot_first_result[res_hold_slot]) begin
      res_hold = res_hold_first;
      res_hold_slot = -1;
    end else if (res_hold == 0 && res_hold_per_mille > 0 && $urandom_range(999) < res_hold_per_mille)
      res_hold = $urandom_range(res_hold_max, res_hold_min);
    if (res_hold > 0) begin
      res_hold--;
      drv_res_ready = 1'b0;
    end else
      drv_res_ready = fresh ? 1'b1 : ($urandom_range(99) < res_ready_pct);
  endfunction

  // Reset windows: outputs must be low once the internal reset has acted and until the configuration has arrived.
  function automatic void check_compute_reset();
    bit quiet;
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
      if (rst_low_edges >= 7) begin
        await_config = 1'b1;
        if (!reset_applied)
          $asserton;
        reset_applied = 1'b1;
      end
    end else begin
      if (rst_high_edges == 0)
        rst_prior_low = rst_low_edges;
      rst_high_edges++;
      rst_low_edges = 0;
    end
    // Outputs are judged only once rst_n has acted, because a power-up leaves every flop at random.
    if (!reset_applied)
      return;
    quiet = (!rst_n && rst_low_edges >= 7) || (rst_n && rst_prior_low >= 7 && rst_high_edges <= RESET_END);
    if (quiet && ch_ready)
      fail("ch_ready high while the compute side is in reset");
    if ((quiet || (rst_n && await_config)) && (chain_in_credit || chain_out_valid || res_valid))
      fail($sformatf("chain_in_credit %0d chain_out_valid %0d res_valid %0d before the configuration arrived",
                     chain_in_credit, chain_out_valid, res_valid));
    if (rst_n && rst_prior_low >= 7 && rst_high_edges > RESET_END && rst_high_edges <= RESET_END + SETTLE &&
        (ch_ready || chain_in_credit || chain_out_valid || res_valid))
      fail($sformatf("ch_ready %0d chain_in_credit %0d chain_out_valid %0d res_valid %0d %0d cycles after rst_n rose, within the %0d cycles after the reset in which no configuration is taken",
                     ch_ready, chain_in_credit, chain_out_valid, res_valid, rst_high_edges, SETTLE));
    if (rst_n && ch_ready)
      await_config = 1'b0;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n)
      reset_cycles++;
    check_compute_reset();
    if (bench_reset)
      reset_neighbours();
    else begin
      step_channel();
      step_upstream();
      step_downstream();
      step_results();
      fresh = 1'b0;
    end
    if (!bench_reset && cycle - progress_cycle > IDLE_LIMIT) begin
      fail($sformatf("no transfer on any port for %0d cycles", IDLE_LIMIT));
      $finish;
    end
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("the run exceeded %0d cycles", CYCLE_LIMIT));
      $finish;
    end
  end

  always @(negedge clk) begin
    ch_valid = drv_ch_valid;
    ch_data = drv_ch_data;
    ch_last = drv_ch_last;
    chain_in_valid = drv_chain_in_valid;
    chain_in_data = drv_chain_in_data;
    chain_in_last = drv_chain_in_last;
    chain_out_credit = drv_chain_out_credit;
    res_ready = drv_res_ready;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      if (ring_high_edges == 0)
        ring_prior_low = ring_low_edges;
      ring_high_edges++;
      ring_low_edges = 0;
    end
    if (((!ring_rst_n && ring_low_edges >= 5) || (ring_rst_n && ring_prior_low >= 4 && ring_high_edges <= RESET_END + 1)) && ring_out)
      fail("ring_out high while the ring is in reset");
    if (ring_rst_n && ring_high_edges > RESET_END + 1 && !ring_strobed && ring_out !== ring_out_seen)
      fail("ring_out changed without a strobe");
    ring_strobed = ring_shift || ring_capture || ring_update;
    ring_out_seen = ring_out;
  end

  // CASE LOADING
  task automatic load_case(input string name);
    string folder;
    int group;
    int count;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "meta.hex"}, meta_mem);
    case_groups = int'(meta_mem[0]);
    case_position = int'(meta_mem[1]);
    case_results = int'(meta_mem[2]);
    if (case_groups < 1 || case_groups > MAX_GROUPS || case_position > 8 || case_results > MAX_RESULTS) begin
      fail($sformatf("case %s: unusable meta.hex (%0d groups, position %0d, %0d results)",
                     name, case_groups, case_position, case_results));
      $finish;
    end
    is_head = (case_position == 0 || case_position == 8);
    is_tail = (case_position == 7 || case_position == 8);
    $readmemh({folder, "cfg.hex"}, cfg_mem);
    $readmemh({folder, "chan.hex"}, chan_mem);
    if (!is_head)
      $readmemh({folder, "up.hex"}, up_mem);
    if (!is_tail)
      $readmemh({folder, "down.hex"}, down_mem);
    for (int g = 0; g < case_groups; g++)
      if (cfg_mem[g][1:0] != {is_tail, is_head})
        fail($sformatf("case %s: group %0d configures head %0d tail %0d at position %0d",
                       name, g, cfg_mem[g][0], cfg_mem[g][1], case_position));
    if (is_tail) begin
      $readmemh({folder, "res.hex"}, res_mem);
      group = 0;
      count = 0;
      res_first[0] = 0;
      for (int i = 0; i < case_results; i++) begin
        count++;
        if (res_mem[i][5]) begin
          if (group < MAX_GROUPS)
            res_count[group] = count;
          group++;
          if (group < MAX_GROUPS)
            res_first[group] = i + 1;
          count = 0;
        end
      end
      if (group != case_groups)
        fail($sformatf("case %s: res.hex holds %0d groups, meta.hex %0d", name, group, case_groups));
    end
    $display("case %s: %0d groups at position %0d", name, case_groups, case_position);
  endtask

  // SEQUENCE HELPERS
  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Called at a falling clk edge. The schedule is rebuilt while bench_reset is high.
  longint rst_assert_cycle = 0;

  task automatic rst_assert_now();
    rst_n = 1'b0;
    bench_reset = 1'b1;
    rst_assert_cycle = cycle;
  endtask

  task automatic rst_assert();
    @(negedge clk);
    rst_assert_now();
  endtask

  // rst_n stays low for exactly length rising edges in all. The neighbours leave reset one edge early so that their
  // first offers are on the ports in the first cycle after release.
  task automatic rst_release(input int length, input bit access);
    while (cycle - rst_assert_cycle < length - 1)
      @(negedge clk);
    first_access = access;
    bench_reset = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    progress_cycle = cycle;
  endtask

  // RING MASTER
  task automatic record_low();
    lo_groups = is_tail ? slots_done + (slots_done < slot_count && last_pop_certain(slots_done)) : groups_out;
    lo_users = users_received;
    lo_chan = chan_stalls - chan_stalls_early;
    lo_mis = misaligned_below(up_returned);
  endtask

  task automatic record_high();
    bit selecting;
    selecting = is_tail && slots_done < slot_count && last_pop_possible(slots_done);
    hi_groups = is_tail ? slots_done + selecting : groups_out;
    hi_users = users_received + (selecting ? nonempty_beats(slots_done) : 0);
    hi_chan = chan_stalls;
    hi_credit = credit_stall_bound + 1;
    hi_mis = misaligned_below(up_next);
  endtask

  task automatic record_high_after_capture();
    @(posedge ring_clk);
    repeat (4) @(negedge clk);
    record_high();
  endtask

  // Optional capture, then SEGMENT shifts. Each bit is read from ring_out before the edge that shifts it out; the bit
  // shifted in is the bit read (loopback) or the next configuration bit.
  task automatic ring_pass(input bit capture, input bit loopback, input logic [26:0] setting, input bit all_strobes);
    @(negedge ring_clk);
    if (capture) begin
      ring_capture = 1'b1;
      ring_update = all_strobes;
      ring_shift = all_strobes;
      ring_in = 1'b1;
      fork
        record_high_after_capture();
      join_none
      @(negedge ring_clk);
      ring_capture = 1'b0;
      ring_update = 1'b0;
    end
    for (int i = 0; i < SEGMENT; i++) begin
      segment_seen[i] = ring_out;
      ring_in = loopback ? ring_out : ((i < 27) ? setting[i] : 1'b0);
      ring_shift = 1'b1;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
    segment_config = loopback ? segment_seen[26:0] : setting;
    segment_known = 1'b1;
    if (ring_out !== (loopback ? segment_seen[0] : setting[0]))
      fail("ring_out does not show segment bit 0 after a full pass");
  endtask

  task automatic ring_strobe_update(input bit with_shift);
    @(negedge ring_clk);
    ring_update = 1'b1;
    ring_shift = with_shift;
    ring_in = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_cfg = segment_config;
    updates++;
  endtask

  task automatic ring_program(input logic [26:0] setting);
    if (!segment_known || segment_config != setting)
      ring_pass(1'b0, 1'b0, setting, 1'b0);
    ring_strobe_update(1'b0);
    wait_ring(TRANSFER_WAIT);
  endtask

  task automatic check_counters(input string label, input bit may_be_cleared);
    longint groups, users, credit, chan, turnaround, selection, mis;
    groups = segment_seen[42:27];
    users = segment_seen[58:43];
    credit = segment_seen[74:59];
    chan = segment_seen[90:75];
    turnaround = segment_seen[98:91];
    selection = segment_seen[114:99];
    mis = segment_seen[122:115];
    readouts++;
    if (segment_seen[26:0] !== ring_cfg)
      fail($sformatf("%s: capture read configuration %07h, the ring holds %07h", label, segment_seen[26:0], ring_cfg));
    if (may_be_cleared && segment_seen[122:27] == '0)
      return;
    if (groups < saturate(lo_groups, 65535) || groups > saturate(hi_groups, 65535))
      fail($sformatf("%s: groups completed %0d, expected %0d to %0d", label, groups, lo_groups, hi_groups));
    if (users < saturate(lo_users, 65535) || users > saturate(hi_users, 65535))
      fail($sformatf("%s: users selected %0d, expected %0d to %0d", label, users, lo_users, hi_users));
    if (is_tail && credit != 0)
      fail($sformatf("%s: credit stall cycles %0d in a tail", label, credit));
    if (!is_tail && credit > saturate(hi_credit, 65535))
      fail($sformatf("%s: credit stall cycles %0d, but the node lacked a credit in at most %0d ", label, credit, hi_credit));
    if (chan < saturate(lo_chan, 65535) || chan > saturate(hi_chan, 65535))
      fail($sformatf("%s: channel stall cycles %0d, expected %0d to %0d", label, chan, lo_chan, hi_chan));
    if (mis < saturate(lo_mis, 255) || mis > saturate(hi_mis, 255))
      fail($sformatf("%s: chain misalignments %0d, expected %0d to %0d", label, mis, lo_mis, hi_mis));
    if (!is_tail && (turnaround != 0 || selection != 0))
      fail($sformatf("%s: a node that is not tail shows turnaround %0d and selection %0d", label, turnaround, selection));
    if (is_tail && readout_slot >= 0 && lo_groups == hi_groups) begin
      if (selection == 0)
        fail($sformatf("%s: selection cycles 0 after a group", label));
      if (turnaround > selection)
        fail($sformatf("%s: turnaround %0d above selection cycles %0d", label, turnaround, selection));
      // With three results or more, round 1 forms coefficients, so at least one turnaround was counted.
      if (turnaround == 0 && fewest_beats(readout_slot) >= 3)
        fail($sformatf("%s: turnaround 0 after a selection of %0d rounds", label, fewest_beats(readout_slot)));
      // Round 1 forms coefficients only when it has a pivot and is not the last round by the cap, so a selection
      // of at most one result or at cap 1 or 2 has no turnaround, and the figure of an earlier selection must not show.
      if (turnaround != 0 && (nonempty_beats(readout_slot) <= 1 || largest_cap(readout_slot) <= 2))
        fail($sformatf("%s: turnaround %0d after a selection of at most %0d results at cap %0d, which has none",
                       label, turnaround, nonempty_beats(readout_slot), largest_cap(readout_slot)));
      // Entry (31,31) lands after the credit of entry 527 shows, less two edges, and the last result is pushed
      // before res_valid shows it.
      if (!is_head && slot_last_credit[readout_slot] >= 0 && slot_last_valid[readout_slot] >= 0 &&
          selection > slot_last_valid[readout_slot] - slot_last_credit[readout_slot] + 2)
        fail($sformatf("%s: selection cycles %0d, but the results followed the last entry within %0d", label,
                       selection, slot_last_valid[readout_slot] - slot_last_credit[readout_slot]));
    end
    if (is_tail && groups > 0) begin
      if (int'(turnaround) > turnaround_worst)
        turnaround_worst = int'(turnaround);
      if (int'(selection) > select_worst)
        select_worst = int'(selection);
    end
  endtask

  // Capture and read the counters. The bench's own counts at the window start and just after the capture bound the
  // snapshot, which is at most SNAPSHOT_AGE ring cycles old.
  task automatic readout(input string label, input bit load, input logic [26:0] setting);
    @(negedge clk);
    record_low();
    wait_ring(SNAPSHOT_AGE);
    ring_pass(1'b1, !load, setting, 1'b0);
    check_counters(label, 1'b0);
  endtask

  task automatic ring_reset(input int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    wait_ring(length);
    ring_rst_n = 1'b1;
    ring_cfg = RING_DEFAULTS;
    segment_config = '0;
    segment_known = 1'b1;
    // the next strobe, one falling edge later, is in the first cycle after the reset has ended
    wait_ring(RESET_END - 1);
  endtask

  // RUN CONTROL
  task automatic wait_latched(input int s, input longint stop_cycle, output bit stopped);
    stopped = 1'b0;
    while (!slot_latched(s)) begin
      if (cycle >= stop_cycle) begin
        stopped = 1'b1;
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_done(input int s, input longint stop_cycle, output bit stopped);
    stopped = 1'b0;
    while (!slot_done[s]) begin
      if (cycle >= stop_cycle) begin
        stopped = 1'b1;
        return;
      end
      @(negedge clk);
    end
  endtask

  // Runs the tail until slot last is done or stop_cycle passes. The configuration of slot s+1 is sent after slot s
  // has taken its own and before slot s+1 is released, so the group each one applies to is certain.
  task automatic run_tail(input int last, input longint stop_cycle, output bit stopped);
    logic [26:0] next;
    bit load;
    stopped = 1'b0;
    while (ring_slot <= last && ring_slot < slot_count) begin
      if (ring_slot + 1 < slot_count && released < ring_slot + 2) begin
        next = slot_cfg[ring_slot + 1];
        // A running node must keep its head and tail whatever an update writes.
        if (ring_slot + 1 == flip_flags_slot)
          next[1:0] = ~next[1:0];
        if (next[26:2] != compute_cfg[26:2]) begin
          if (!segment_known || segment_config != next)
            ring_pass(1'b0, 1'b0, next, 1'b0);
          wait_latched(ring_slot, stop_cycle, stopped);
          if (stopped)
            return;
          ring_strobe_update(ring_slot + 1 == update_shift_slot);
          // A second update in the next cycle lands during the transfer and stays pending. It reloads the segment,
          // which must not have shifted under the first.
          if (ring_slot + 1 == update_shift_slot)
            ring_strobe_update(1'b0);
          wait_ring(TRANSFER_WAIT);
          compute_cfg = {next[26:2], compute_cfg[1:0]};
        end
        release_slots(ring_slot + 2);
      end
      wait_done(ring_slot, stop_cycle, stopped);
      if (stopped)
        return;
      if (readout_each) begin
        load = ring_slot + 2 < slot_count && slot_cfg[ring_slot + 2][26:2] != slot_cfg[ring_slot + 1][26:2];
        readout_slot = ring_slot;
        readout($sformatf("after group %0d", slot_group[ring_slot]), load, load ? slot_cfg[ring_slot + 2] : 27'd0);
        readout_slot = -1;
      end
      ring_slot++;
    end
  endtask

  task automatic run_chain(input int last, input longint stop_cycle, output bit stopped);
    stopped = 1'b0;
    while (down_next < (last + 1) * ENTRIES) begin
      if (cycle >= stop_cycle) begin
        stopped = 1'b1;
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic run_slots(input int last, input longint stop_cycle, output bit stopped);
    if (is_tail)
      run_tail(last, stop_cycle, stopped);
    else
      run_chain(last, stop_cycle, stopped);
  endtask

  // power-up, ring programmed under rst_n
  task automatic bring_up(input logic [26:0] setting, input bit access);
    wait_ring(5);
    ring_rst_n = 1'b1;
    wait_ring(RESET_END);
    ring_program(setting);
    compute_cfg = setting;
    ring_slot = 0;
    release_slots(1);
    rst_release(8, access);
  endtask

  // compute reset with the ring reprogrammed under it
  task automatic program_reset(input logic [26:0] setting, input int first_group, input int count);
    rst_assert();
    schedule_clear();
    schedule_groups(first_group, count);
    ring_program(setting);
    compute_cfg = setting;
    release_slots(1);
    rst_release(8, 1'b0);
  endtask

  // first group after rst_n, which runs with the ring's configuration
  function automatic int group_for_ring(input int from);
    int group;
    for (int i = 0; i < case_groups; i++) begin
      group = (from + i) % case_groups;
      if (cfg_mem[group] == ring_cfg)
        return group;
    end
    return -1;
  endfunction

  // rst_n alone, neighbours with it, restart from the group in flight
  task automatic compute_reset_alone(input int count, input bit access);
    int group;
    rst_assert();
    group = (ring_slot < slot_count) ? slot_group[ring_slot] : 0;
    if (is_tail) begin
      group = group_for_ring(group);
      if (group < 0) begin
        fail($sformatf("no case group runs with the ring's configuration %07h", ring_cfg));
        group = 0;
      end
    end
    schedule_clear();
    schedule_groups(group, count);
    compute_cfg = ring_cfg;
    release_slots(1);
    rst_release(8, access);
  endtask

  // random amount of traffic
  task automatic run_random(input int low, input int high);
    bit stopped;
    run_slots(slot_count - 1, cycle + $urandom_range(high, low), stopped);
    if (!stopped)
      fail("the groups ran out before the reset point");
  endtask

  task automatic finish_groups();
    bit stopped;
    run_slots(slot_count - 1, NEVER, stopped);
  endtask

  // quiet end of a run
  task automatic final_checks(input string label);
    credit_mode = 0;
    credit_hold = 0;
    wait_clk(64);
    if (chan_next != slot_count * BEATS)
      fail($sformatf("%0d of %0d channel beats were taken", chan_next, slot_count * BEATS));
    if (!is_head && up_credits != 8)
      fail($sformatf("the upstream holds %0d credits at the end, not 8", up_credits));
    if (!is_tail && (node_credits != 8 || credits_owed != 0))
      fail($sformatf("the node holds %0d credits at the end, not 8", node_credits));
    if (is_tail && slots_done != slot_count)
      fail($sformatf("%0d of %0d groups gave their results", slots_done, slot_count));
    if (!is_tail && down_next != slot_count * ENTRIES)
      fail($sformatf("%0d of %0d chain entries came out", down_next, slot_count * ENTRIES));
    readout(label, 1'b0, 27'd0);
    if (!is_tail && long_zero_runs > 0 && segment_seen[74:59] == 0)
      fail($sformatf("%s: no credit stall counted after %0d long credit holds", label, long_zero_runs));
  endtask

  // RUNS
  task automatic run_tail_case(input string name);
    bit stopped;
    load_case(name);
    if (!is_tail)
      fail($sformatf("case %s is not a tail", name));
    chan_gap_pct = 3;
    up_gap_pct = 3;
    res_ready_pct = 85;
    schedule_clear();
    schedule_groups(0, case_groups);
    bring_up(slot_cfg[0], 1'b0);
    run_tail(slot_count - 1, NEVER, stopped);
    final_checks({name, " end"});
  endtask

  task automatic run_workload();
    real mean;
    run_tail_case("workload");
    if (slot_count >= 5) begin
      mean = real'(slot_done_cycle[slot_count - 1] - slot_done_cycle[1]) / real'(slot_count - 2);
      $display("FIGURE group_cycles %0.1f", mean);
    end
  endtask

  task automatic run_ring();
    bit stopped;
    load_case("ring");
    chan_gap_pct = 10;
    up_gap_pct = 10;
    res_ready_pct = 70;
    update_shift_slot = 2;
    flip_flags_slot = 4;
    schedule_clear();
    schedule_groups(0, case_groups);
    bring_up(slot_cfg[0], 1'b0);
    run_tail(2, NEVER, stopped);

    // Capture, update and shift in one cycle: only the capture may act, so a poison image left in the segment
    // must reach neither the configuration nor the compute side.
    ring_pass(1'b0, 1'b0, {slot_cfg[3][26:11], 5'd1, ~slot_cfg[3][5:2], slot_cfg[3][1:0]}, 1'b0);
    @(negedge clk);
    record_low();
    wait_ring(SNAPSHOT_AGE);
    ring_pass(1'b1, 1'b1, 27'd0, 1'b1);
    check_counters("capture with update and shift", 1'b0);
    readout("capture after the strobes", 1'b0, 27'd0);

    run_tail(slot_count - 1, NEVER, stopped);
    final_checks("ring end");
  endtask

  task automatic run_head();
    longint interval;
    int gram_worst;
    bit stopped;
    load_case("head");
    if (!is_head || is_tail)
      fail("case head is not a head");
    chan_gap_pct = 0;
    credit_mode = 0;
    schedule_clear();
    schedule_groups(0, case_groups);
    bring_up(slot_cfg[0], 1'b0);

    // Credits back at once and channel data far ahead, so the Gram passes follow each other unstalled.
    run_chain(4, NEVER, stopped);
    gram_worst = -1;
    for (int s = 0; s + 1 <= 4; s++)
      if (!slot_credit_stalled[s] && !slot_credit_stalled[s + 1] && slot_last_beat[s + 1] >= 0 &&
          slot_last_beat[s + 1] < slot_first_out[s]) begin
        interval = slot_first_out[s + 1] - slot_first_out[s];
        if (int'(interval) > gram_worst)
          gram_worst = int'(interval);
      end
    if (gram_worst > 0)
      $display("FIGURE gram_cycles %0d", gram_worst);
    else
      fail("no unstalled pair of Gram passes to measure");

    // Backpressure: credits come back late and are held for long stretches.
    credit_mode = 2;
    credit_delay_max = 6;
    hold_per_mille = 3;
    hold_min = 100;
    hold_max = 1500;
    chan_gap_pct = 20;
    run_chain(slot_count - 1, NEVER, stopped);
    final_checks("head end");
  endtask

  task automatic run_middle();
    bit stopped;
    int group;
    load_case("middle");
    if (is_head || is_tail)
      fail("case middle is not a middle node");
    chan_gap_pct = 5;
    up_gap_pct = 15;
    credit_mode = 2;
    credit_delay_max = 5;
    hold_per_mille = 2;
    hold_min = 30;
    hold_max = 300;
    hop_slots = 4;
    mis_index[0] = 1 * ENTRIES + 100;
    mis_index[1] = 2 * ENTRIES + ENTRIES - 1;
    mis_index[2] = 3 * ENTRIES + 263;
    mis_total = 3;
    schedule_clear();
    schedule_groups(0, case_groups);
    bring_up(slot_cfg[0], 1'b0);
    run_chain(3, NEVER, stopped);
    readout("middle after four groups", 1'b0, 27'd0);
    if (hop_worst >= 0)
      $display("FIGURE hop_cycles %0d", hop_worst);
    else
      fail("no hop was measured");
    $display("COVER hop_probes %0d", hop_count);

    // Both resets together at their minimum lengths in mid-traffic. The compute side then takes the ring's defaults,
    // which make a middle node again.
    run_random(200, 700);
    hop_slots = 0;
    mis_total = 0;
    fork
      begin
        rst_assert_now();
        group = slot_group[down_next / ENTRIES];
        schedule_clear();
        schedule_groups(group, 3);
        release_slots(1);
        rst_release(8, 1'b1);
      end
      begin
        ring_rst_n = 1'b0;
        wait_ring(4);
        ring_rst_n = 1'b1;
        ring_cfg = RING_DEFAULTS;
        compute_cfg = RING_DEFAULTS;
        segment_config = '0;
        segment_known = 1'b1;
      end
    join
    finish_groups();
    final_checks("middle end");
  endtask

  task automatic run_alone();
    run_tail_case("alone");
  endtask

  // Groups on the drop boundary under long result holds. The hold at the first full list keeps all 16 of its
  // beats in the index FIFO while the next full selection runs, so that one waits for space.
  task automatic run_boundary();
    bit stopped;
    load_case("boundary");
    chan_gap_pct = 3;
    up_gap_pct = 3;
    res_ready_pct = 85;
    res_hold_per_mille = 2;
    res_hold_min = 200;
    res_hold_max = 2500;
    res_hold_first = 6000;
    selection_figures = 1'b0;
    schedule_clear();
    schedule_groups(0, case_groups);
    for (int s = case_groups - 2; s >= 0; s--)
      if (res_count[slot_group[s]] == 16 && res_count[slot_group[s + 1]] == 16)
        res_hold_slot = s;
    if (res_hold_slot < 0)
      fail("case boundary has no two full lists in a row");
    bring_up(slot_cfg[0], 1'b0);
    run_tail(slot_count - 1, NEVER, stopped);
    final_checks("boundary end");
  endtask

  // resets alone and together in mid-traffic
  task automatic run_resets(input string name);
    bit stopped;
    logic [26:0] setting;
    load_case(name);
    chan_gap_pct = 10;
    up_gap_pct = 10;
    res_ready_pct = 70;
    schedule_clear();
    schedule_groups(0, 2 * case_groups);
    bring_up(slot_cfg[0], 1'b0);
    run_tail(0, NEVER, stopped);

    for (int round = 0; round < 2; round++) begin
      run_random(300, 2800);
      if (updates % 2 != 1 - round)
        ring_program(ring_cfg);
      $display("COVER compute reset after %0d updates", updates);
      compute_reset_alone(2 * case_groups, 1'b1);
      run_tail(1, NEVER, stopped);
    end

    // ring reset alone, a reprogramming shift as first access
    run_random(300, 2800);
    if (updates % 2 != 1)
      ring_program(ring_cfg);
    $display("COVER ring reset after %0d updates", updates);
    ring_reset(4);
    setting = {compute_cfg[26:2], is_tail, is_head};
    ring_pass(1'b0, 1'b0, setting, 1'b0);
    ring_strobe_update(1'b0);
    wait_ring(TRANSFER_WAIT);
    readout("after the ring reset and reprogramming", 1'b0, 27'd0);
    run_tail(ring_slot + 1, NEVER, stopped);

    // ring reset alone, a capture as first access
    run_random(300, 2800);
    if (updates % 2 != 0)
      ring_program(ring_cfg);
    $display("COVER ring reset after %0d updates", updates);
    @(negedge clk);
    record_low();
    ring_reset(4);
    ring_pass(1'b1, 1'b1, 27'd0, 1'b0);
    check_counters("capture in the first cycle after the ring reset", 1'b1);
    run_tail(ring_slot + 1, NEVER, stopped);

    // both resets, rst_n held while the ring is reprogrammed
    run_random(300, 2800);
    rst_assert_now();
    ring_rst_n = 1'b0;
    schedule_clear();
    schedule_groups(slot_group[ring_slot], case_groups);
    wait_ring(4);
    ring_rst_n = 1'b1;
    ring_cfg = RING_DEFAULTS;
    segment_config = '0;
    segment_known = 1'b1;
    wait_ring(RESET_END - 1);
    ring_program(slot_cfg[0]);
    compute_cfg = slot_cfg[0];
    release_slots(1);
    rst_release(8, 1'b1);
    finish_groups();
    final_checks({name, " end"});
  endtask

  // rst_n across a configuration transfer
  task automatic run_reset_sweep();
    bit stopped;
    logic [26:0] setting_a;
    logic [26:0] setting_b;
    logic [26:0] current;
    logic [26:0] next;
    int group;
    load_case("resets_alone");
    group = 0;
    setting_a = with_cap(cfg_mem[group], 3);
    setting_b = with_cap(cfg_mem[group], 4);
    readout_each = 1'b0;
    chan_gap_pct = 0;
    res_ready_pct = 90;
    schedule_clear();
    schedule_add(group, setting_a, cap_bit(setting_a));
    bring_up(setting_a, 1'b0);
    run_tail(0, NEVER, stopped);
    current = setting_a;

    for (int offset = 0; offset < 80; offset++) begin
      next = (current == setting_a) ? setting_b : setting_a;
      while (ring_busy)
        @(negedge ring_clk);
      if (segment_config != next)
        ring_pass(1'b0, 1'b0, next, 1'b0);
      @(negedge ring_clk);
      ring_update = 1'b1;
      @(posedge ring_clk);
      fork
        begin
          @(negedge ring_clk);
          ring_update = 1'b0;
        end
      join_none
      updates++;
      ring_cfg = next;
      repeat (offset + 1) @(negedge clk);
      rst_assert_now();
      schedule_clear();
      schedule_add(group, next, cap_bit(next));
      compute_cfg = next;
      release_slots(1);
      rst_release(8, offset[0]);
      if (offset % 3 == 2) begin
        repeat ((offset * 7) % 40) @(negedge clk);
        rst_assert_now();
        schedule_clear();
        schedule_add(group, next, cap_bit(next));
        release_slots(1);
        rst_release(8, 1'b0);
      end
      ring_busy = 1'b1;
      fork
        begin
          ring_pass(1'b0, 1'b0, current, 1'b0);
          ring_busy = 1'b0;
        end
      join_none
      run_tail(0, NEVER, stopped);
      current = next;
      if (offset % 20 == 19) begin
        while (ring_busy)
          @(negedge ring_clk);
        readout($sformatf("sweep offset %0d", offset), 1'b0, 27'd0);
      end
    end
    while (ring_busy)
      @(negedge ring_clk);
    final_checks("reset sweep end");
  endtask

  // ring_rst_n across a configuration transfer
  task automatic run_ring_reset_sweep();
    bit stopped;
    logic [26:0] setting_a;
    logic [26:0] setting_b;
    logic [26:0] current;
    logic [26:0] next;
    int group;
    int base;
    bit landed;
    load_case("resets_tail");
    group = 0;
    setting_a = with_cap(cfg_mem[group], 3);
    setting_b = with_cap(cfg_mem[group], 4);
    readout_each = 1'b0;
    chan_gap_pct = 0;
    up_gap_pct = 0;
    res_ready_pct = 90;
    schedule_clear();
    schedule_add(group, setting_a, cap_bit(setting_a));
    bring_up(setting_a, 1'b0);
    run_tail(0, NEVER, stopped);
    current = setting_a;
    base = 6;

    for (int offset = -3; offset <= 9; offset++) begin
      next = (current == setting_a) ? setting_b : setting_a;
      ring_pass(1'b0, 1'b0, next, 1'b0);
      for (int t = 0; t <= base + offset + 4 || t <= base + 1; t++) begin
        @(negedge ring_clk);
        if (t == base)
          ring_update = 1'b1;
        if (t == base + 1)
          ring_update = 1'b0;
        if (t == base + offset)
          ring_rst_n = 1'b0;
        if (t == base + offset + 4)
          ring_rst_n = 1'b1;
      end
      updates++;
      ring_cfg = RING_DEFAULTS;
      segment_config = '0;
      wait_ring(RESET_END);
      schedule_add(group, next, (offset >= 8) ? cap_bit(next) : (cap_bit(next) | cap_bit(current)));
      release_slots(slot_count);
      run_tail(slot_count - 1, NEVER, stopped);
      landed = slot_caps[slot_count - 1] == cap_bit(next);
      $display("COVER ring reset at offset %0d: the update %s", offset, landed ? "landed" : "was dropped");
      current = landed ? next : current;
      compute_cfg = current;
      if (offset % 4 == 3)
        readout($sformatf("ring sweep offset %0d", offset), 1'b0, 27'd0);
    end
    final_checks("ring reset sweep end");
  endtask

  // rst_n across a ring_update that turns a head into a node alone
  task automatic run_update_reset();
    bit stopped;
    int group;
    int errors_before;
    int points;
    int failed_points;
    int rise;
    int rises [3] = '{0, 4, 9};
    logic [26:0] alone_cfg;
    logic [26:0] head_cfg;
    realtime start;
    load_case("resets_alone");
    group = 0;
    alone_cfg = with_cap(cfg_mem[group], 4);
    head_cfg = {alone_cfg[26:11], 5'd3, alone_cfg[5:2] + 4'd2, 1'b0, 1'b1};
    readout_each = 1'b0;
    chan_gap_pct = 0;
    res_ready_pct = 90;
    points = 0;
    failed_points = 0;
    schedule_clear();
    release_slots(0);
    bring_up(head_cfg, 1'b0);

    for (int fall = 8; fall <= 43; fall++)
      for (int step = 0; step < 3; step++) begin
        rise = rises[step];
        errors_before = errors;

        // head in force, no traffic
        if (points > 0) begin
          ring_pass(1'b0, 1'b0, head_cfg, 1'b0);
          rst_assert();
          schedule_clear();
          release_slots(0);
          ring_strobe_update(1'b0);
          wait_ring(TRANSFER_WAIT);
          compute_cfg = head_cfg;
          rst_release(8, 1'b0);
        end
        while (!ch_ready)
          @(negedge clk);

        // The update is sampled at the ring edge 55 ns after start; rst_n falls and rises around it.
        ring_pass(1'b0, 1'b0, alone_cfg, 1'b0);
        @(negedge ring_clk);
        start = $realtime;
        fork
          begin
            #50.0;
            ring_update = 1'b1;
            #10.0;
            ring_update = 1'b0;
          end
          begin
            #(55.0 - fall);
            rst_assert_now();
            schedule_clear();
            schedule_add(group, alone_cfg, cap_bit(alone_cfg));
            release_slots(1);
            #(fall + rise);
            first_access = 1'b0;
            bench_reset = 1'b0;
            rst_n = 1'b1;
            progress_cycle = cycle;
          end
        join
        updates++;
        ring_cfg = alone_cfg;
        compute_cfg = alone_cfg;
        ring_slot = 0;
        run_tail(0, cycle + 6000, stopped);
        if (stopped)
          fail("no result list within 6,000 cycles");
        points++;
        if (errors > errors_before) begin
          failed_points++;
          fail($sformatf("update at %0.1f ns: rst_n fell %0d ns before it and rose %0d ns after it",
                         start + 55.0, fall, rise));
        end
      end
    $display("COVER update reset grid: %0d of %0d points failed", failed_points, points);
    final_checks("update reset end");
  endtask

  // power-up from a random state, rst_n released before ring_rst_n
  bit ring_held = 1'b0;
  bit early_reported = 1'b0;

  always @(posedge clk)
    if (ring_held && reset_applied && !early_reported && (ch_ready || chain_in_credit || chain_out_valid || res_valid)) begin
      fail($sformatf("ch_ready %0d chain_in_credit %0d chain_out_valid %0d res_valid %0d before ring_rst_n was released",
                     ch_ready, chain_in_credit, chain_out_valid, res_valid));
      early_reported = 1'b1;
    end

  task automatic run_power_up();
    int offset_ps;
    realtime rst_fall;
    realtime ring_fall;
    bit stopped;
    if (!$value$plusargs("ring_offset_ps=%d", offset_ps))
      offset_ps = 0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    load_case("middle");
    chan_gap_pct = 5;
    up_gap_pct = 10;
    credit_mode = 1;
    schedule_clear();
    schedule_groups(0, 2);
    compute_cfg = RING_DEFAULTS;
    ring_cfg = RING_DEFAULTS;
    rst_fall = (offset_ps < 0) ? 0.5 - offset_ps / 1000.0 : 0.5;
    ring_fall = rst_fall + offset_ps / 1000.0;
    $display("power-up: rst_n falls at %0.3f ns, ring_rst_n at %0.3f ns", rst_fall, ring_fall);
    ring_held = 1'b1;
    fork
      begin
        #(rst_fall);
        rst_assert_now();
        release_slots(1);
        rst_release(8, 1'b0);
      end
      begin
        #(ring_fall);
        ring_rst_n = 1'b0;
        #40.0;
        ring_rst_n = 1'b1;
        ring_held = 1'b0;
        segment_config = '0;
        segment_known = 1'b1;
      end
    join
    for (int i = 0; i < 400 && !ch_ready; i++)
      @(negedge clk);
    if (!ch_ready)
      fail("no configuration within 400 cycles of the ring reset's release");
    run_chain(slot_count - 1, cycle + 20000, stopped);
    if (stopped)
      fail("the groups did not come out as a middle node's");
    final_checks("power-up end");
  endtask

  // counter shadow read soon after a power-up from a random state
  task automatic run_shadow();
    int after;
    bit stopped;
    if (!$value$plusargs("capture_after=%d", after))
      after = 6;
    load_case("resets_tail");
    chan_gap_pct = 3;
    up_gap_pct = 3;
    res_ready_pct = 85;
    schedule_clear();
    schedule_groups(0, 2);
    bring_up(slot_cfg[0], 1'b0);

    // No beat or entry until the capture, so every counter must read zero.
    chan_limit = 0;
    up_limit = 0;
    repeat (after - 1) @(posedge ring_clk);
    ring_pass(1'b1, 1'b1, 27'd0, 1'b0);
    if (segment_seen[26:0] !== ring_cfg)
      fail($sformatf("capture read configuration %07h, the ring holds %07h", segment_seen[26:0], ring_cfg));
    if (segment_seen[122:27] !== '0)
      fail($sformatf("capture %0d ring cycles after rst_n rose: groups %0d users %0d credit stalls %0d channel stalls %0d turnaround %0d selection %0d misalignments %0d, expected all zero",
                     after, segment_seen[42:27], segment_seen[58:43], segment_seen[74:59], segment_seen[90:75],
                     segment_seen[98:91], segment_seen[114:99], segment_seen[122:115]));
    release_slots(1);
    run_tail(slot_count - 1, NEVER, stopped);
    final_checks("shadow end");
  endtask

  // Gram pass rate of a head with the channel store full and every credit back 3 cycles after its entry
  task automatic run_gram_rate();
    int lanes;
    int worst;
    int pairs;
    longint interval;
    bit stopped;
    if (!$value$plusargs("lanes=%d", lanes))
      lanes = 8;
    load_case("head");
    chan_gap_pct = 0;
    credit_mode = 3;
    credit_fixed = 3;
    credit_gate = 1'b1;
    schedule_clear();
    schedule_groups(0, 9);
    bring_up(slot_cfg[0], 1'b0);
    while (groups_written < 8)
      @(negedge clk);
    credit_gate = 1'b0;
    run_chain(slot_count - 1, NEVER, stopped);

    // The first pass waited for credits, so pairs start at slot 1. A pair counts only when the later group was
    // written before the earlier pass began: at 16 lanes the ninth group's beats wait for cycles without a read.
    worst = -1;
    pairs = 0;
    for (int s = 1; s + 1 < slot_count; s++) begin
      if (slot_last_beat[s + 1] < 0 || slot_last_beat[s + 1] >= slot_first_out[s])
        continue;
      pairs++;
      interval = slot_first_out[s + 1] - slot_first_out[s];
      if (int'(interval) > worst)
        worst = int'(interval);
      if (interval > 8448 / lanes + 1)
        fail($sformatf("groups %0d and %0d: first entries %0d cycles apart, at most %0d at %0d lanes",
                       s, s + 1, interval, 8448 / lanes + 1, lanes));
    end
    if (pairs < 6)
      fail($sformatf("%0d pairs of Gram passes with the next group written, at least 6 expected", pairs));
    $display("COVER gram rate at %0d lanes: %0d pairs, worst %0d cycles", lanes, pairs, worst);
    final_checks("gram rate end");
  endtask

  // Both resets, with ring_rst_n released 0 to 30 ns after rst_n in 0.5 ns steps. The ring's first request then lands
  // before, within and after the last cycles of the 63 in which no configuration may be taken.
  task automatic run_settle();
    int first_ready;
    int earliest;
    int latest;
    load_case("middle");
    chan_gap_pct = 5;
    up_gap_pct = 10;
    credit_mode = 1;
    earliest = 1000000;
    latest = -1;
    for (int step = 0; step <= 60; step++) begin
      rst_assert();
      ring_rst_n = 1'b0;
      ring_shift = 1'b0;
      ring_capture = 1'b0;
      ring_update = 1'b0;
      schedule_clear();
      if (step == 60)
        schedule_groups(0, 2);
      release_slots(1);
      rst_release(60, 1'b0);
      #(step * 0.5);
      ring_rst_n = 1'b1;
      ring_cfg = RING_DEFAULTS;
      compute_cfg = RING_DEFAULTS;
      segment_config = '0;
      segment_known = 1'b1;

      first_ready = -1;
      for (int i = 0; i < 400 && first_ready < 0; i++) begin
        @(posedge clk);
        if (ch_ready)
          first_ready = rst_high_edges;
      end
      if (first_ready < 0)
        fail($sformatf("no configuration within 400 cycles, ring_rst_n released %0.1f ns after rst_n", step * 0.5));
      else begin
        earliest = (first_ready < earliest) ? first_ready : earliest;
        latest = (first_ready > latest) ? first_ready : latest;
      end
      @(negedge clk);
    end
    $display("COVER settle: ch_ready first seen %0d to %0d cycles after rst_n rose", earliest, latest);
    finish_groups();
    final_checks("settle end");
  endtask

  // Both resets, and the bench back to its defaults, between the tests of one run
  task automatic power_cycle();
    rst_assert();
    ring_rst_n = 1'b0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    ring_in = 1'b0;
    schedule_clear();
    chan_gap_pct = 5;
    up_gap_pct = 5;
    res_ready_pct = 80;
    res_hold_per_mille = 0;
    res_hold_slot = -1;
    credit_mode = 0;
    credit_delay_max = 4;
    credit_gate = 1'b0;
    hold_per_mille = 2;
    hold_min = 40;
    hold_max = 400;
    junk_inputs = 1'b1;
    hop_slots = 0;
    mis_total = 0;
    readout_each = 1'b1;
    update_shift_slot = -1;
    flip_flags_slot = -1;
    readout_slot = -1;
    ring_cfg = RING_DEFAULTS;
    compute_cfg = RING_DEFAULTS;
    segment_config = '0;
    segment_known = 1'b0;
    updates = 0;
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "head": run_head();
      "middle": run_middle();
      "alone": run_alone();
      "boundary": run_boundary();
      "extreme": run_tail_case("extreme");
      "parity": run_tail_case("parity");
      "ring": run_ring();
      "resets": run_resets("resets_tail");
      "resets_alone": run_resets("resets_alone");
      "reset_sweep": run_reset_sweep();
      "ring_reset_sweep": run_ring_reset_sweep();
      "update_reset": run_update_reset();
      "power_up": run_power_up();
      "shadow": run_shadow();
      "gram_rate": run_gram_rate();
      "settle": run_settle();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // SEQUENCE
  // A run names one test, or several with commas between them, which then follow each other after both resets.
  initial begin
    int first;
    int tests;
    // The design's assertions hold only from a reset, and a power-up leaves the reset flops at random too.
    $assertoff;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    first = 0;
    tests = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name.getc(i) == ",") begin
        if (tests > 0)
          power_cycle();
        run_test(test_name.substr(first, i - 1));
        tests++;
        first = i + 1;
      end
    // Selection and turnaround counts of a run with result holds include the waits for the index FIFO.
    if (is_tail && select_worst >= 0 && selection_figures) begin
      $display("FIGURE select_cycles %0d", select_worst);
      $display("FIGURE turnaround_cycles %0d", turnaround_worst);
    end
    $display("COVER readouts %0d updates %0d slots_full_cycles %0d long_credit_holds %0d",
             readouts, updates, full_cycles_total, long_zero_total);
    if (2 * reset_cycles >= cycle)
      fail($sformatf("rst_n was low in %0d of %0d cycles", reset_cycles, cycle));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
