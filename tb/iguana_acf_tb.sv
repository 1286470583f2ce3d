`timescale 1ns/1ps

module iguana_acf_tb;
  import acf_model_pkg::*;

  localparam int KEYS = 29;
  localparam int GROUPS = KEYS + 4;
  localparam int BEAT_BITS = 8 * GROUPS;
  localparam int CANDIDATE_LATENCY = 18;
  // a receiver takes a candidate seen in phase 2 of crossing m as crossing m - 9 + bin, and one seen in phase 0
  // or 1, which only the three crossings after a cut crossing have, as crossing m - 10 + bin
  localparam int NAMING_OFFSET = 9;
  localparam int LATENCY_LIMIT = 18;
  localparam int LOST_AGE = 513;
  localparam int QUEUE_DEPTH = 4;
  localparam int MIN_RESET_CYCLES = 5;
  localparam int RESET_SYNC_EDGES = 2;
  localparam int MAX_TRANSFER_CYCLES = 16;
  localparam real FABRIC_PERIOD_NS = 25.0;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_CROSSING = 12'h008;
  localparam bit [11:0] ADDR_ACCEPTS = 12'h00C;
  localparam bit [11:0] ADDR_READOUT = 12'h010;
  localparam bit [11:0] ADDR_COLL_THRESH = 12'h020;
  localparam bit [11:0] ADDR_ACCEL_THRESH = 12'h024;
  localparam bit [11:0] ADDR_ENVELOPE = 12'h040;
  localparam bit [11:0] ADDR_OFFSET = 12'h060;
  localparam bit [11:0] ADDR_MASK = 12'h080;

  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;
    int        idle_before;
    bit        idle_select;
    int        id;
    real       start_time;
    int        start_crossing;
    bit        start_aligned;
    int        start_issued;
  } ahb_request_t;

  // a flood entry stands for count accepts dropped in a row on a full queue
  typedef struct {
    int a;
    bit droppable;
    int issue_cycle;
    bit flood;
    int count;
  } accept_t;

  typedef struct {
    int        window;
    bit [15:0] first;
    bit [15:0] second;
    int        bus_crossing;
    int        phase;
    int        cycle;
  } candidate_t;

  typedef struct {
    int        a;
    int        number;
    bit [47:0] lost;
    int        data_words;
    int        width;
    int        issue_cycle;
    int        first_cycle;
    int        second_cycle;
    int        penultimate_cycle;
    int        last_cycle;
    int        words;
    bit [15:0] dropped;
    bit [63:0] header;
  } stream_t;

  // ports
  logic                 core_clk = 1'b0;
  logic                 fabric_clk = 1'b0;
  logic                 core_rst_n = 1'b1;
  logic                 fabric_rst_n = 1'b1;
  logic [BEAT_BITS-1:0] hit_data = '0;
  logic                 hit_valid = 1'b0;
  logic                 hit_first = 1'b0;
  logic                 l1a = 1'b0;
  logic                 cand_valid;
  logic [15:0]          cand_first;
  logic [15:0]          cand_second;
  logic                 ro_valid;
  logic [63:0]          ro_data;
  logic                 ro_last;
  logic                 ro_ready = 1'b1;
  logic                 ahb_hsel = 1'b0;
  logic [11:0]          ahb_haddr = '0;
  logic [1:0]           ahb_htrans = 2'b00;
  logic                 ahb_hwrite = 1'b0;
  logic [2:0]           ahb_hsize = 3'd2;
  logic [31:0]          ahb_hwdata = '0;
  logic                 ahb_hready;
  logic                 ahb_hreadyout;
  logic                 ahb_hresp;
  logic [31:0]          ahb_hrdata;
  logic                 test_mode = 1'b0;
  logic                 scan_en = 1'b0;
  logic [8:0]           scan_in = '0;
  logic [8:0]           scan_out;

  // the bus ready is the slave's own unless a test puts the data phase on another slave
  logic hready_elsewhere = 1'b0;
  assign ahb_hready = hready_elsewhere ? 1'b1 : ahb_hreadyout;

  iguana_acf dut (.*);

  acf_port_checker port_checker (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .test_mode     (test_mode),
    .cand_valid    (cand_valid),
    .cand_first    (cand_first),
    .cand_second   (cand_second),
    .ro_valid      (ro_valid),
    .ro_data       (ro_data),
    .ro_last       (ro_last),
    .ro_ready      (ro_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  acf_model model;
  string    test_name = "workload";
  int       seed = 1;
  int       errors = 0;
  bit       trace = 1'b0;
  int       max_errors = 20;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic string outcome(bit error);
    return error ? "ERROR" : "OKAY";
  endfunction

  function automatic string direction(bit write);
    return write ? "write" : "read";
  endfunction

  function automatic string which_value(bit old);
    return old ? "old" : "written";
  endfunction

  // clocks
  real core_period_ns = 8.3166;
  bit  core_clock_held = 1'b0;

  // a held core clock stops low
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.3166;
    forever begin
      #(core_period_ns / 2.0);
      if (!core_clock_held || core_clk)
        core_clk = ~core_clk;
    end
  end

  // the fabric clock starts at an odd offset so that its edges drift across the core's
  initial begin
    #3.7;
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  real watchdog_ns = 400000.0;

  initial begin
    while ($realtime < watchdog_ns)
      #1000.0;
    fail("watchdog expired");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // core side state
  int  cycle = 0;
  int  phase = 0;
  int  bus_crossing = 0;
  bit  core_in_reset = 1'b1;
  bit  core_reset_applied = 1'b0;
  bit  core_release_request = 1'b0;
  real core_assert_time = 0.0;
  real core_release_time = 1.0e9;
  int  release_cycle = 0;
  bit  junk_after_release = 1'b0;
  bit  junk_crossing = 1'b0;
  int  release_phase = 0;

  bit  tb_aligned = 1'b0;
  bit  align_request = 1'b0;
  int  align_earliest_cycle = 0;
  int  align_cycle = 0;
  int  align_bus_crossing = 0;
  real align_time = 0.0;
  int  xing = 0;

  // stimulus knobs
  int  noise_per_10k = 0;
  int  track_per_mille = 0;
  int  invalid_beat_per_mille = 0;
  bit  full_occupancy = 1'b0;
  bit  auto_accept = 1'b0;
  int  auto_accept_per_mille = 0;
  int  auto_accept_max_outstanding = 2;
  int  accept_request = 0;
  int  junk_l1a_per_mille = 0;
  int  ready_mode = 0;
  int  ready_low_per_mille = 0;
  bit  exact_fine = 1'b0;
  bit [2:0] empty_fine = 3'd0;
  int  stray_first_phase = -1;
  int  realign_crossing = -1;
  int  realign_beats = 0;
  int  steady_group = -1;
  bit  pair_hits = 1'b0;
  int  flood_left = 0;
  accept_t flood_entry;

  bit                 plan_hit [8][6][GROUPS];
  bit [2:0]           plan_fine [8][6][GROUPS];
  bit [BEAT_BITS-1:0] beat_word [3];
  bit                 beat_valid [3];

  // candidate tracking
  bit          first_valid_seen = 1'b0;
  int          last_valid_cycle = 0;
  int          valid_count = 0;
  int          first_valid_cycle = 0;
  int          figure_valid_first = -1;
  int          figure_valid_last = 0;
  int          figure_valid_count = 0;
  int          max_latency = 0;
  bit [15:0]   held_first;
  bit [15:0]   held_second;
  candidate_t  candidate_log [$];
  candidate_t  valid_log [$];
  int          windows_checked = 0;

  // crossings since alignment: cycle of beat 0, cycle of the last beat on the port, and the cut crossings
  int          crossing_cycle [$];
  int          last_beat_cycle [$];
  int          cut_crossings [$];

  // readout tracking
  accept_t     pending [$];
  int          issued_count = 0;
  int          droppable_total = 0;
  int          taken_seen = 0;
  int          dropped_seen = 0;
  bit          in_stream = 1'b0;
  accept_t     stream_accept;
  int          stream_number = 0;
  bit          stream_known = 1'b0;
  int          stream_lower = 0;
  bit [63:0]   rx_words [$];
  int          rx_crossing [$];
  int          recent_transfer [$];
  stream_t     stream_log [$];
  int          streams_done = 0;
  int          readout_latency = 501;
  int          readout_width = 4;
  bit          ready_was_low = 1'b0;
  int          rx_cycle [$];
  bit [15:0]   stream_dropped = 16'h0;
  bit [63:0]   stream_header = '0;
  int          drops_since_taken = 0;

  // register map
  function automatic bit mapped(bit [11:0] addr);
    if (addr[1:0] != 2'b00)
      return 1'b0;
    if (addr <= ADDR_READOUT || addr == ADDR_COLL_THRESH || addr == ADDR_ACCEL_THRESH)
      return 1'b1;
    if (addr >= ADDR_ENVELOPE && addr < ADDR_ENVELOPE + 24)
      return 1'b1;
    if (addr >= ADDR_OFFSET && addr < ADDR_OFFSET + 24)
      return 1'b1;
    if (addr >= ADDR_MASK && addr < ADDR_MASK + 48)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit writable(bit [11:0] addr);
    return mapped(addr) && addr >= ADDR_READOUT;
  endfunction

  function automatic bit [31:0] default_value(bit [11:0] addr);
    bit [31:0] envelopes [6] = '{32'h0007_0607, 32'h0006_0406, 32'h0004_0404,
                                 32'h000C_040C, 32'h001C_041C, 32'h001C_0C1C};
    if (addr == ADDR_ID)
      return {16'h1ACF, 8'(KEYS), 8'h01};
    if (addr == ADDR_READOUT)
      return 32'h0003_01F5;
    if (addr == ADDR_COLL_THRESH || addr == ADDR_ACCEL_THRESH)
      return 32'h0000_6544;
    if (addr >= ADDR_ENVELOPE && addr < ADDR_ENVELOPE + 24)
      return envelopes[(addr - ADDR_ENVELOPE) / 4];
    return 32'h0;
  endfunction

  function automatic bit [11:0] random_writable();
    bit [11:0] list [$];
    list.push_back(ADDR_READOUT);
    list.push_back(ADDR_COLL_THRESH);
    list.push_back(ADDR_ACCEL_THRESH);
    for (int i = 0; i < 6; i++) begin
      list.push_back(ADDR_ENVELOPE + 12'(4 * i));
      list.push_back(ADDR_OFFSET + 12'(4 * i));
    end
    for (int i = 0; i < 12; i++)
      list.push_back(ADDR_MASK + 12'(4 * i));
    return list[$urandom_range(list.size() - 1)];
  endfunction

  // hit bus
  function automatic void schedule_hit(int crossing, int layer, int group, bit [2:0] fine);
    int slot = crossing % 8;
    if (group < 0 || group >= GROUPS)
      return;
    if (!plan_hit[slot][layer][group]) begin
      plan_hit[slot][layer][group] = 1'b1;
      plan_fine[slot][layer][group] = fine;
    end
  endfunction

  function automatic void schedule_track(int crossing, int key, int shape, int split, int efficiency_per_mille);
    int lean [6];
    for (int layer = 0; layer < 6; layer++) begin
      case (shape)
        1: lean[layer] = layer < 2 ? 1 : (layer < 4 ? 0 : -1);
        2: lean[layer] = layer < 2 ? -1 : (layer < 4 ? 0 : 1);
        3: lean[layer] = layer < 3 ? 0 : 1;
        default: lean[layer] = 0;
      endcase
      if ($urandom_range(999) < efficiency_per_mille)
        schedule_hit(crossing + (layer >= split ? 1 : 0), layer, key + 2 + lean[layer], 3'($urandom));
    end
  endfunction

  function automatic void build_crossing();
    int slot = bus_crossing % 8;
    bit hit;
    bit [2:0] fine;
    for (int b = 0; b < 3; b++) begin
      beat_word[b] = '0;
      beat_valid[b] = $urandom_range(999) >= invalid_beat_per_mille;
    end
    if (full_occupancy) begin
      for (int l = 0; l < 6; l++) begin
        schedule_hit(bus_crossing, l, $urandom_range(GROUPS - 1), 3'($urandom));
        schedule_hit(bus_crossing, l, $urandom_range(GROUPS - 1), 3'($urandom));
      end
    end
    if (steady_group >= 0)
      for (int l = 0; l < 6; l++)
        schedule_hit(bus_crossing, l, steady_group + l, 3'($urandom));
    if (pair_hits) begin
      schedule_hit(bus_crossing, $urandom_range(2), $urandom_range(GROUPS - 1), 3'($urandom));
      schedule_hit(bus_crossing, $urandom_range(5, 3), $urandom_range(GROUPS - 1), 3'($urandom));
    end
    for (int l = 0; l < 6; l++) begin
      for (int w = 0; w < GROUPS; w++) begin
        hit = plan_hit[slot][l][w];
        fine = plan_fine[slot][l][w];
        if (!hit && noise_per_10k > 0 && $urandom_range(9999) < noise_per_10k)
          hit = 1'b1;
        if (exact_fine && !hit)
          fine = empty_fine;
        else if (!hit || (fine == 3'd0 && !exact_fine))
          fine = 3'($urandom);
        plan_hit[slot][l][w] = 1'b0;
        plan_fine[slot][l][w] = 3'd0;
        beat_word[l / 2][8 * w + 4 * (l % 2) +: 4] = {fine, hit};
      end
    end
    if (track_per_mille > 0 && $urandom_range(999) < track_per_mille)
      schedule_track(bus_crossing + 1, $urandom_range(KEYS - 1), $urandom_range(4), $urandom_range(1, 6), 950);
  endfunction

  function automatic int outstanding();
    return pending.size() + (in_stream ? 1 : 0);
  endfunction

  function automatic void issue_accept();
    accept_t entry;
    entry.a = xing;
    entry.droppable = outstanding() >= QUEUE_DEPTH;
    entry.issue_cycle = cycle;
    entry.flood = 1'b0;
    entry.count = 1;
    if (trace)
      $display("l1a %0.1f ns: accept at crossing %0d, %0d outstanding", $realtime, xing, outstanding());
    pending.push_back(entry);
    issued_count++;
    if (entry.droppable)
      droppable_total++;
    l1a = 1'b1;
  endfunction

  int cycle_phase = 0;

  function automatic void drive_hits();
    bit junk;
    bit realign;

    // hit_first on beat 1 or 2 cuts the crossing after the beats sent, and the missing beats count as empty
    realign = tb_aligned && phase != 0 && phase == realign_beats && xing == realign_crossing;
    if (realign) begin
      for (int b = realign_beats; b < 3; b++)
        beat_valid[b] = 1'b0;
      model.push_crossing(352'(beat_word[0]), beat_valid[0], 352'(beat_word[1]), beat_valid[1],
                          352'(beat_word[2]), beat_valid[2]);
      last_beat_cycle.push_back(cycle - 1);
      cut_crossings.push_back(xing);
      realign_crossing = -1;
      phase = 0;
    end
    cycle_phase = phase;
    hit_first = 1'b0;
    l1a = 1'b0;
    junk = 1'b0;
    if (phase == 0) begin
      bus_crossing++;
      build_crossing();
      junk_crossing = 1'b0;
      if (junk_after_release && cycle == release_cycle) begin
        // first cycle after the core reset: a beat 0 with hits, hit_first and l1a, which the core must ignore
        junk_after_release = 1'b0;
        junk_crossing = 1'b1;
        beat_valid[0] = 1'b1;
        for (int chunk = 0; chunk < BEAT_BITS; chunk += 32)
          beat_word[0][chunk +: 32] = $urandom;
      end else if (tb_aligned) begin
        xing++;
        crossing_cycle.push_back(cycle);
        if (realign)
          beat_valid[0] = 1'b1;
      end else if (align_request && !core_in_reset && cycle >= align_earliest_cycle) begin
        align_request = 1'b0;
        tb_aligned = 1'b1;
        xing = 0;
        align_cycle = cycle;
        align_bus_crossing = bus_crossing;
        align_time = $realtime;
        beat_valid[0] = 1'b1;
        first_valid_seen = 1'b0;
        valid_count = 0;
        crossing_cycle.delete();
        crossing_cycle.push_back(cycle);
        last_beat_cycle.delete();
        cut_crossings.delete();
        valid_log.delete();
      end
    end
    // hit_first on an empty beat, which must neither align nor realign the core
    if (phase == stray_first_phase && (phase != 0 || !tb_aligned))
      beat_valid[phase] = 1'b0;
    hit_data = beat_word[phase];
    hit_valid = beat_valid[phase];
    if (phase == 0 && beat_valid[0] && (tb_aligned || junk_crossing))
      hit_first = 1'b1;
    if (phase == stray_first_phase && (phase != 0 || !tb_aligned))
      hit_first = 1'b1;
    if (phase == 0 && junk_crossing)
      l1a = 1'b1;
    if (phase == 0 && tb_aligned && !core_in_reset) begin
      if (flood_left > 0) begin
        // the queue is known to be full, so each of these accepts is dropped
        flood_left--;
        issued_count++;
        droppable_total++;
        if (pending.size() == 0 || !pending[pending.size() - 1].flood) begin
          flood_entry.a = xing;
          flood_entry.droppable = 1'b1;
          flood_entry.issue_cycle = cycle;
          flood_entry.flood = 1'b1;
          flood_entry.count = 0;
          pending.push_back(flood_entry);
        end
        pending[pending.size() - 1].count++;
        l1a = 1'b1;
      end else if (accept_request > 0) begin
        accept_request--;
        issue_accept();
      end else if (auto_accept && outstanding() <= auto_accept_max_outstanding
                   && $urandom_range(999) < auto_accept_per_mille) begin
        issue_accept();
      end
    end
    if (phase != 0 && junk_l1a_per_mille > 0 && $urandom_range(999) < junk_l1a_per_mille)
      l1a = 1'b1;
    if (phase == 2 && tb_aligned) begin
      model.push_crossing(352'(beat_word[0]), beat_valid[0], 352'(beat_word[1]), beat_valid[1],
                          352'(beat_word[2]), beat_valid[2]);
      last_beat_cycle.push_back(cycle);
    end
    phase = (phase + 1) % 3;
  endfunction

  // candidates
  // A window's cand_valid is due 18 cycles after its last beat on the port. Around a crossing cut by a
  // realignment, windows n - 3 to n leave in phase 2 of crossing window + 6 by the new count, so two cand_valid
  // can come one or two cycles apart there. Returns -1 while the cycle is not known yet.
  function automatic int candidate_due(int window);
    if (window >= last_beat_cycle.size())
      return -1;
    foreach (cut_crossings[i])
      if (window >= cut_crossings[i] - 3 && window <= cut_crossings[i])
        return window + 6 < crossing_cycle.size() ? crossing_cycle[window + 6] + 2 : -1;
    return last_beat_cycle[window] + CANDIDATE_LATENCY;
  endfunction

  // window and bus crossing named by a candidate word, as a receiver names them from the cycle of its cand_valid
  function automatic int named_window(candidate_t entry);
    return entry.bus_crossing + 3 - NAMING_OFFSET - (entry.phase == 2 ? 0 : 1);
  endfunction

  function automatic int named_crossing(candidate_t entry, bit [15:0] word);
    return named_window(entry) - 3 + int'(word[1:0]);
  endfunction

  function automatic void monitor_candidates();
    int n;
    int due;
    int latency;
    bit [15:0] first;
    bit [15:0] second;
    candidate_t entry;
    if (!core_reset_applied)
      return;
    if (core_in_reset || !tb_aligned) begin
      if (cand_valid !== 1'b0)
        fail("cand_valid while the core is in reset or not aligned");
      return;
    end

    // words hold for three cycles, or until the next cand_valid
    if (first_valid_seen && cycle - last_valid_cycle < 3 && cand_valid !== 1'b1) begin
      if (cand_first !== held_first || cand_second !== held_second)
        fail($sformatf("candidate words changed %0d cycles after cand_valid", cycle - last_valid_cycle));
    end

    n = valid_count;
    due = candidate_due(n);
    if (cand_valid === 1'b1) begin
      if (n >= last_beat_cycle.size()) begin
        fail($sformatf("cand_valid for window %0d before its last beat", n));
        latency = 0;
      end else begin
        latency = cycle - last_beat_cycle[n];
        if (cycle != due)
          fail($sformatf("window %0d: cand_valid %0d cycles after its last beat, expected %0d", n, latency,
                         due < 0 ? CANDIDATE_LATENCY : due - last_beat_cycle[n]));
      end
      if (latency > max_latency)
        max_latency = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("candidate latency %0d cycles", latency));
      first_valid_seen = 1'b1;
      last_valid_cycle = cycle;
      valid_count++;
      held_first = cand_first;
      held_second = cand_second;
      if (figure_valid_first < 0)
        figure_valid_first = cycle;
      figure_valid_last = cycle;
      figure_valid_count++;
      if (!model.result(n, first, second)) begin
        fail($sformatf("model has no result for window %0d", n));
      end else begin
        windows_checked++;
        if (cand_first !== first || cand_second !== second)
          fail($sformatf("window %0d: candidates %h %h, model %h %h", n, cand_first, cand_second, first, second));
      end
      entry.window = n;
      entry.first = cand_first;
      entry.second = cand_second;
      entry.bus_crossing = bus_crossing;
      entry.phase = cycle_phase;
      entry.cycle = cycle;
      valid_log.push_back(entry);
      if (cand_first[15] === 1'b1 || cand_second[15] === 1'b1)
        candidate_log.push_back(entry);
    end else if (cand_valid !== 1'b0) begin
      fail("cand_valid unknown");
    end else if (due >= 0 && cycle >= due) begin
      // the next cand_valid is taken for the window after, so that one missing window gives one error
      fail($sformatf("cand_valid missing for window %0d", n));
      valid_count++;
    end
  endfunction

  // readout
  function automatic void drive_ready();
    case (ready_mode)
      1: begin
        ro_ready = ready_was_low || $urandom_range(999) >= ready_low_per_mille;
      end
      2: ro_ready = $urandom_range(999) >= ready_low_per_mille;
      3: ro_ready = 1'b0;
      default: ro_ready = 1'b1;
    endcase
    ready_was_low = !ro_ready;
  endfunction

  function automatic void clear_readout();
    pending.delete();
    in_stream = 1'b0;
    rx_words.delete();
    rx_crossing.delete();
    rx_cycle.delete();
    recent_transfer.delete();
    drops_since_taken = 0;
    taken_seen = 0;
    dropped_seen = 0;
    issued_count = 0;
    droppable_total = 0;
  endfunction

  function automatic void start_stream(bit [63:0] word);
    bit [11:0] a12 = word[59:48];
    stream_known = 1'b0;
    stream_header = word;
    if (word[63:60] != 4'hA)
      fail($sformatf("bad header %h", word));
    while (pending.size() > 0 && pending[0].droppable && (pending[0].flood || 12'(pending[0].a) != a12)) begin
      dropped_seen += pending[0].count;
      drops_since_taken += pending[0].count;
      void'(pending.pop_front());
    end
    if (pending.size() == 0 || 12'(pending[0].a) != a12) begin
      fail($sformatf("header %h names no accept issued", word));
      return;
    end
    stream_accept = pending.pop_front();
    stream_number = taken_seen;
    stream_dropped = drops_since_taken > 65535 ? 16'hFFFF : 16'(drops_since_taken);
    drops_since_taken = 0;
    taken_seen++;
    stream_known = 1'b1;
    if (word[15:0] != stream_dropped)
      fail($sformatf("header %h: %0d accepts dropped since the previous accept taken, expected %0d", word,
                     word[15:0], stream_dropped));
    // the engine reads its first address no earlier than the accept and than its header entering
    // the output register and skid buffer, so five words before the header must have left
    stream_lower = stream_accept.a;
    if (recent_transfer.size() >= 5 && recent_transfer[recent_transfer.size() - 5] > stream_lower)
      stream_lower = recent_transfer[recent_transfer.size() - 5];
    if (word[47:36] != 12'(stream_accept.a - readout_latency))
      fail($sformatf("header %h: first crossing, expected %h", word, 12'(stream_accept.a - readout_latency)));
    if (word[35:32] != 4'(readout_width))
      fail($sformatf("header %h: width, expected %0d", word, readout_width));
    if (word[31:16] != 16'(stream_number))
      fail($sformatf("header %h: accept number, expected %0d", word, stream_number));
  endfunction

  function automatic void finish_stream();
    bit [63:0] trailer = rx_words[rx_words.size() - 1];
    bit [47:0] lost = trailer[47:0];
    bit [63:0] expected [$];
    int        upper [8];
    int        c0 = stream_accept.a - readout_latency;
    int        index;
    int        c;
    int        first_difference = -1;
    int        differences = 0;
    stream_t   entry;
    in_stream = 1'b0;
    streams_done++;
    if (!stream_known)
      return;
    if (trailer[63:60] != 4'hE || trailer[59:48] != 12'(stream_accept.a))
      fail($sformatf("bad trailer %h for accept at crossing %0d", trailer, stream_accept.a));
    for (int bit_index = 6 * readout_width; bit_index < 48; bit_index++)
      if (lost[bit_index])
        fail($sformatf("trailer %h flags a word beyond the window", trailer));

    // latest read slot of each address
    // A word reaches the port four cycles after its read at the earliest, so a word seen in crossing x was
    // read in the slot of crossing x - 2 or earlier.
    for (int i = 0; i < 8; i++)
      upper[i] = rx_crossing[rx_crossing.size() - 1] - 2;
    for (int j = 1; j < rx_words.size() - 1; j++) begin
      index = int'(12'(rx_words[j][27:16] - 12'(c0)));
      for (int i = 0; i < 8 && i <= index; i++)
        if (rx_crossing[j] - 2 < upper[i])
          upper[i] = rx_crossing[j] - 2;
    end

    // lost rule, with reads of one accept at least one slot apart
    for (int i = 0; i < readout_width; i++) begin
      c = c0 + i;
      for (int layer = 0; layer < 6; layer++) begin
        if ((c < 0 || stream_lower + i - c > LOST_AGE) && !lost[6 * i + layer])
          fail($sformatf("accept %0d: word of crossing %0d layer %0d not flagged lost (read no earlier than crossing %0d)",
                         stream_accept.a, c, layer, stream_lower + i));
        if (c >= 0 && c <= stream_lower + i - 2 && upper[i] - c <= LOST_AGE && lost[6 * i + layer])
          fail($sformatf("accept %0d: word of crossing %0d layer %0d flagged lost (read by crossing %0d)",
                         stream_accept.a, c, layer, upper[i]));
      end
    end

    // words against the model; a missing word shifts every later one, so only the first difference is shown
    model.stream(stream_accept.a, stream_number, int'(stream_dropped), lost, expected);
    if (expected.size() != rx_words.size())
      fail($sformatf("accept %0d: %0d words, model %0d", stream_accept.a, rx_words.size(), expected.size()));
    for (int j = 0; j < rx_words.size() && j < expected.size(); j++)
      if (rx_words[j] !== expected[j]) begin
        if (first_difference < 0)
          first_difference = j;
        differences++;
      end
    if (first_difference >= 0)
      fail($sformatf("accept %0d: %0d words differ from the model, first word %0d: %h, model %h", stream_accept.a,
                     differences, first_difference, rx_words[first_difference], expected[first_difference]));

    if (trace)
      $display("readout %0.1f ns: accept %0d at crossing %0d, %0d words, lost %h", $realtime, stream_number,
               stream_accept.a, rx_words.size(), lost);
    entry.a = stream_accept.a;
    entry.number = stream_number;
    entry.lost = lost;
    entry.data_words = rx_words.size() - 2;
    entry.width = readout_width;
    entry.issue_cycle = stream_accept.issue_cycle;
    entry.first_cycle = rx_cycle[0];
    entry.second_cycle = rx_cycle[1];
    entry.penultimate_cycle = rx_cycle[rx_cycle.size() - 2];
    entry.last_cycle = rx_cycle[rx_cycle.size() - 1];
    entry.words = rx_words.size();
    entry.dropped = stream_dropped;
    entry.header = stream_header;
    stream_log.push_back(entry);
  endfunction

  function automatic void monitor_readout();
    int crossing_now = tb_aligned ? xing : -1;
    if (core_in_reset)
      return;
    if (ro_valid !== 1'b1 || ro_ready !== 1'b1)
      return;
    if (!in_stream) begin
      in_stream = 1'b1;
      rx_words.delete();
      rx_crossing.delete();
      rx_cycle.delete();
      start_stream(ro_data);
    end
    rx_words.push_back(ro_data);
    rx_crossing.push_back(crossing_now);
    rx_cycle.push_back(cycle);
    recent_transfer.push_back(crossing_now);
    if (recent_transfer.size() > 8)
      void'(recent_transfer.pop_front());
    if (ro_last === 1'b1) begin
      if (rx_words.size() < 2)
        fail("ro_last on the header");
      else
        finish_stream();
      in_stream = 1'b0;
    end
  endfunction

  function automatic void enter_core_reset();
    model.reset();
    candidate_log.delete();
    valid_log.delete();
    tb_aligned = 1'b0;
    align_request = 1'b0;
    clear_readout();
    readout_latency = 501;
    readout_width = 4;
    first_valid_seen = 1'b0;
  endfunction

  always @(negedge core_clk) begin
    cycle++;
    if (core_rst_n === 1'b0)
      core_reset_applied = 1'b1;
    if (core_rst_n === 1'b0 && !core_in_reset) begin
      core_in_reset = 1'b1;
      enter_core_reset();
    end
    if (core_release_request) begin
      core_release_request = 1'b0;
      core_rst_n = 1'b1;
      core_in_reset = 1'b0;
      core_release_time = $realtime;
      release_cycle = cycle;
      phase = release_phase;
    end
    drive_hits();
    monitor_candidates();
    drive_ready();
    monitor_readout();
  end

  // ahb-lite master
  ahb_request_t ahb_queue [$];
  ahb_request_t address_request;
  ahb_request_t data_request;
  ahb_request_t idle_request;
  bit           address_active = 1'b0;
  bit           data_active = 1'b0;
  int           idle_left = 0;
  bit           idle_holding = 1'b0;
  int           ahb_next_id = 0;
  bit           ahb_done [int];
  bit           ahb_error [int];
  bit           ahb_aborted [int];
  bit [31:0]    ahb_rdata [int];
  real          ahb_start [int];
  real          ahb_end [int];
  bit           fabric_release_request = 1'b0;
  bit           master_follows_reset = 1'b0;
  bit           master_in_reset = 1'b0;
  real          fabric_assert_time = -1.0e9;
  int           master_release_left = 0;
  real          fabric_release_time = 0.0;
  bit           skip_read_checks = 1'b0;
  int           fabric_cycle = 0;
  int           ahb_okay_count = 0;
  int           ahb_error_count = 0;
  bit           direct_drive = 1'b0;

  function automatic int ahb_post(bit write, bit [11:0] addr, bit [31:0] wdata, bit [2:0] size = 3'd2,
                                  int idle_before = 0, bit idle_select = 1'b0);
    ahb_request_t request;
    request.write = write;
    request.addr = addr;
    request.size = size;
    request.wdata = wdata;
    request.idle_before = idle_before;
    request.idle_select = idle_select;
    request.id = ahb_next_id++;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  function automatic void ahb_finish(ahb_request_t request, bit error, bit [31:0] rdata, bit aborted);
    ahb_start[request.id] = request.start_time;
    ahb_end[request.id] = edge_time;
    ahb_done[request.id] = 1'b1;
    ahb_error[request.id] = error;
    ahb_rdata[request.id] = rdata;
    ahb_aborted[request.id] = aborted;
  endfunction

  function automatic void apply_write(bit [11:0] addr, bit [31:0] data);
    model.write_reg(addr, data);
    if (addr == ADDR_READOUT) begin
      readout_latency = int'(data[8:0]);
      readout_width = int'(data[18:16]) + 1;
    end
  endfunction

  function automatic void check_read(ahb_request_t request, bit [31:0] data);
    int crossing_now = xing;
    bit [11:0] low;
    bit [11:0] high;
    case (request.addr)
      ADDR_ID: begin
        if (data !== default_value(ADDR_ID))
          fail($sformatf("ID reads %h", data));
      end
      ADDR_STATUS: begin
        if (data[31:6] != 0 || data[4:2] > 3'(QUEUE_DEPTH))
          fail($sformatf("STATUS reads %h", data));
        if (request.start_aligned && tb_aligned && data[0] !== 1'b1)
          fail($sformatf("STATUS reads %h while aligned", data));
        if (!request.start_aligned && !tb_aligned && data[0] !== 1'b0)
          fail($sformatf("STATUS reads %h before alignment", data));
        if (request.start_aligned && tb_aligned && request.start_crossing >= 520 && data[1] !== 1'b1)
          fail($sformatf("STATUS reads %h after %0d crossings", data, request.start_crossing));
        if ((!tb_aligned || crossing_now < 505) && data[1] !== 1'b0)
          fail($sformatf("STATUS reads %h after %0d crossings", data, crossing_now));
      end
      ADDR_CROSSING: begin
        if (data[31:12] != 0)
          fail($sformatf("CROSSING reads %h", data));
        if (request.start_aligned && tb_aligned) begin
          low = 12'(request.start_crossing - 2);
          high = 12'(crossing_now + 1);
          if (12'(data[11:0] - low) > 12'(high - low))
            fail($sformatf("CROSSING reads %h, expected %h to %h", data, low, high));
        end
      end
      ADDR_ACCEPTS: begin
        if (droppable_total == 0 && data[31:16] != 0)
          fail($sformatf("ACCEPTS reads %h with no accept on a full queue", data));
        if (int'(data[31:16]) > droppable_total)
          fail($sformatf("ACCEPTS reads %h, at most %0d drops possible", data, droppable_total));
        if (issued_count < 65535 && (int'(data[15:0]) + int'(data[31:16]) < request.start_issued - 1
                                     || int'(data[15:0]) + int'(data[31:16]) > issued_count))
          fail($sformatf("ACCEPTS reads %h with %0d to %0d accepts issued", data, request.start_issued, issued_count));
      end
      default: begin
        if (data !== model.read_config(request.addr))
          fail($sformatf("register %h reads %h, model %h", request.addr, data, model.read_config(request.addr)));
      end
    endcase
  endfunction

  function automatic void ahb_complete(ahb_request_t request, logic response, logic [31:0] rdata);
    bit legal = mapped(request.addr) && request.size == 3'd2;
    bit core_quiet = core_rst_n === 1'b1 && core_assert_time < core_release_time
                     && core_release_time + 5.0 * FABRIC_PERIOD_NS < request.start_time;
    bit core_held = core_rst_n === 1'b0 && core_assert_time < request.start_time - 162.5;
    // data phase in progress when the fabric reset fell, or address phase taken while the slave was in reset
    bit fabric_hit = request.start_time < fabric_assert_time && fabric_assert_time < edge_time;
    bit fabric_early = request.start_time > fabric_assert_time
                       && (fabric_release_time < fabric_assert_time
                           || request.start_time <= fabric_release_time + (test_mode ? 0 : RESET_SYNC_EDGES) * FABRIC_PERIOD_NS);
    if (trace)
      $display("ahb %0.1f ns: %s %h size %0d data %h: %s %h", $realtime, request.write ? "write" : "read",
               request.addr, request.size, request.wdata, response ? "ERROR" : "OKAY", rdata);
    if ($isunknown(response)) begin
      fail($sformatf("ahb_hresp unknown at the end of access to %h", request.addr));
      ahb_finish(request, 1'b1, 32'h0, 1'b0);
      return;
    end
    if (response)
      ahb_error_count++;
    else
      ahb_okay_count++;
    if (!legal && !response)
      fail($sformatf("OKAY for size %0d access to %h", request.size, request.addr));
    if (legal && core_held && !response)
      fail($sformatf("OKAY for access to %h during core reset", request.addr));
    if (legal && core_quiet && response && !fabric_hit && !fabric_early)
      fail($sformatf("ERROR for %s of %h", request.write ? "write" : "read", request.addr));
    if (fabric_hit && !response)
      fail($sformatf("review case 4: %s of %h in flight when the fabric reset fell ended with OKAY: FAIL",
                     direction(request.write), request.addr));
    if (fabric_early && !response)
      fail($sformatf("review case 4: %s of %h taken while the slave was in reset ended with OKAY: FAIL",
                     direction(request.write), request.addr));
    if (core_quiet && fabric_release_time < request.start_time && !fabric_early
        && edge_time - request.start_time > MAX_TRANSFER_CYCLES * FABRIC_PERIOD_NS)
      fail($sformatf("transfer to %h took %0.0f fabric cycles", request.addr,
                     (edge_time - request.start_time) / FABRIC_PERIOD_NS));
    if (legal && !response) begin
      if (request.write)
        apply_write(request.addr, request.wdata);
      else if ($isunknown(rdata))
        fail($sformatf("unknown read data from %h", request.addr));
      else if (!skip_read_checks && core_quiet)
        check_read(request, rdata);
    end
    ahb_finish(request, response, rdata, 1'b0);
  endfunction

  // bus state at the last rising edge, as the master and slave saw it
  logic edge_ready = 1'b0;
  logic edge_resp = 1'b0;
  logic [31:0] edge_rdata = '0;
  real edge_time = 0.0;

  always @(posedge fabric_clk) begin
    edge_ready <= ahb_hready;
    edge_resp <= ahb_hresp;
    edge_rdata <= ahb_hrdata;
    edge_time <= $realtime;
  end

  always @(negedge fabric_clk) begin
    fabric_cycle++;
    // a test may drive the bus pins itself
    if (!direct_drive) begin
      if (fabric_rst_n === 1'b0 && master_follows_reset) begin
        // the master is reset with the slave: every transfer it holds is abandoned
        if (!master_in_reset) begin
          if (address_active)
            ahb_finish(address_request, 1'b1, 32'h0, 1'b1);
          if (data_active)
            ahb_finish(data_request, 1'b1, 32'h0, 1'b1);
          if (idle_holding)
            ahb_finish(idle_request, 1'b1, 32'h0, 1'b1);
          foreach (ahb_queue[i])
            ahb_finish(ahb_queue[i], 1'b1, 32'h0, 1'b1);
          ahb_queue.delete();
        end
        master_in_reset = 1'b1;
        address_active = 1'b0;
        data_active = 1'b0;
        idle_holding = 1'b0;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      if (fabric_rst_n === 1'b0 && fabric_release_request) begin
        fabric_release_request = 1'b0;
        fabric_rst_n = 1'b1;
        fabric_release_time = $realtime;
        if (master_in_reset) begin
          master_in_reset = 1'b0;
          master_release_left = RESET_SYNC_EDGES;
        end
      end
      // a master reset with the slave leaves reset when the slave's reset synchronizer releases
      if (master_in_reset) begin
      end else if (master_release_left > 0) begin
        master_release_left--;
      end else begin
        // what the last rising edge ended and started
        if (data_active && edge_ready === 1'b1) begin
          ahb_complete(data_request, edge_resp, edge_rdata);
          data_active = 1'b0;
        end
        if (address_active && edge_ready === 1'b1) begin
          data_request = address_request;
          data_request.start_time = edge_time;
          data_request.start_crossing = xing;
          data_request.start_aligned = tb_aligned && align_time < $realtime - 200.0;
          data_request.start_issued = issued_count;
          data_active = 1'b1;
          address_active = 1'b0;
        end

        // address phase for the next rising edge, held until the bus is ready
        if (!address_active && !idle_holding && ahb_queue.size() > 0) begin
          idle_request = ahb_queue.pop_front();
          idle_left = idle_request.idle_before;
          idle_holding = 1'b1;
        end
        if (!address_active && idle_holding) begin
          if (idle_left > 0) begin
            idle_left--;
          end else begin
            idle_holding = 1'b0;
            address_request = idle_request;
            address_active = 1'b1;
          end
        end
        if (address_active) begin
          ahb_hsel = 1'b1;
          ahb_htrans = 2'b10;
          ahb_haddr = address_request.addr;
          ahb_hwrite = address_request.write;
          ahb_hsize = address_request.size;
        end else begin
          ahb_hsel = idle_holding ? idle_request.idle_select : 1'b0;
          ahb_htrans = 2'b00;
          ahb_haddr = 12'($urandom);
          ahb_hwrite = 1'($urandom);
          ahb_hsize = 3'($urandom);
        end
        ahb_hwdata = data_active && data_request.write ? data_request.wdata : $urandom;
      end
    end
  end

  // test helpers
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic crossings(int count);
    core_cycles(3 * count);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic ahb_wait(int id);
    while (!ahb_done.exists(id))
      @(posedge fabric_clk);
  endtask

  task automatic ahb_read(bit [11:0] addr, output bit [31:0] data, output bit error);
    int id = ahb_post(1'b0, addr, 32'h0);
    ahb_wait(id);
    data = ahb_rdata[id];
    error = ahb_error[id];
  endtask

  task automatic ahb_drain();
    while (ahb_queue.size() > 0 || address_active || data_active || idle_holding)
      @(posedge fabric_clk);
  endtask

  task automatic release_core();
    core_release_request = 1'b1;
    while (core_release_request)
      @(posedge core_clk);
  endtask

  task automatic release_fabric();
    fabric_release_request = 1'b1;
    while (fabric_release_request)
      @(posedge fabric_clk);
  endtask

  task automatic assert_fabric_reset();
    fabric_rst_n = 1'b0;
    fabric_assert_time = $realtime;
  endtask

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_assert_time = $realtime;
  endtask

  // the resets start high until both synchronizers have filled with ones, so that every register with an
  // asynchronous reset sees the falling edge whatever state the simulator starts it in
  task automatic power_up();
    fabric_cycles(MIN_RESET_CYCLES);
    core_rst_n = 1'b0;
    assert_fabric_reset();
    core_assert_time = $realtime;
    fabric_cycles(MIN_RESET_CYCLES);
    release_fabric();
    release_core();
    core_cycles(12);
  endtask

  task automatic align();
    align_earliest_cycle = cycle;
    align_request = 1'b1;
    while (!tb_aligned)
      @(posedge core_clk);
  endtask

  task automatic wait_crossing(int target);
    while (!tb_aligned || xing < target)
      @(posedge core_clk);
  endtask

  function automatic int certain_outstanding();
    int count = in_stream ? 1 : 0;
    foreach (pending[i])
      if (!pending[i].droppable)
        count++;
    return count;
  endfunction

  // accepts that met a possibly full queue are taken as dropped once nothing else is left to read
  task automatic wait_readout_idle(int limit_crossings = 3000);
    int start = cycle;
    while (certain_outstanding() > 0) begin
      @(posedge core_clk);
      if (cycle - start > 3 * limit_crossings) begin
        fail($sformatf("readout not idle after %0d crossings, %0d accepts outstanding", limit_crossings, outstanding()));
        return;
      end
    end
    if (pending.size() > 0) begin
      crossings(40);
      while (in_stream)
        @(posedge core_clk);
      foreach (pending[i]) begin
        dropped_seen += pending[i].count;
        drops_since_taken += pending[i].count;
      end
      pending.delete();
    end
  endtask

  task automatic stop_traffic();
    noise_per_10k = 0;
    track_per_mille = 0;
    invalid_beat_per_mille = 0;
    full_occupancy = 1'b0;
    auto_accept = 1'b0;
  endtask

  // writes a set of registers while the hit bus has been empty long enough that no window in flight holds a record
  task automatic quiet_writes(bit [11:0] addrs [$], bit [31:0] values [$]);
    int saved_noise = noise_per_10k;
    int saved_tracks = track_per_mille;
    int saved_invalid = invalid_beat_per_mille;
    bit saved_full = full_occupancy;
    bit saved_auto = auto_accept;
    bit error;
    int ids [$];
    stop_traffic();
    crossings(8);
    foreach (addrs[i])
      if (addrs[i] == ADDR_READOUT)
        wait_readout_idle();
    foreach (addrs[i])
      ids.push_back(ahb_post(1'b1, addrs[i], values[i]));
    foreach (ids[i]) begin
      ahb_wait(ids[i]);
      if (ahb_error[ids[i]])
        fail($sformatf("ERROR on write of %h", addrs[i]));
    end
    crossings(2);
    noise_per_10k = saved_noise;
    track_per_mille = saved_tracks;
    invalid_beat_per_mille = saved_invalid;
    full_occupancy = saved_full;
    auto_accept = saved_auto;
  endtask

  task automatic quiet_write(bit [11:0] addr, bit [31:0] value);
    bit [11:0] addrs [$];
    bit [31:0] values [$];
    addrs.push_back(addr);
    values.push_back(value);
    quiet_writes(addrs, values);
  endtask

  function automatic bit [31:0] random_value(bit [11:0] addr);
    bit [31:0] value = $urandom;
    if (addr == ADDR_READOUT)
      value = {13'h0, 3'($urandom), 7'h0, 9'($urandom_range(511, 12))};
    return value;
  endfunction

  task automatic read_all_registers(bit expect_defaults, bit [11:0] except = 12'hFFF);
    bit [11:0] addr;
    int ids [$];
    bit [11:0] addrs [$];
    for (int a = 0; a < 12'h0B0; a += 4) begin
      addr = 12'(a);
      if (mapped(addr)) begin
        addrs.push_back(addr);
        ids.push_back(ahb_post(1'b0, addr, 32'h0));
      end
    end
    foreach (ids[i]) begin
      ahb_wait(ids[i]);
      if (ahb_error[ids[i]])
        fail($sformatf("ERROR on read of %h", addrs[i]));
      else if (expect_defaults && writable(addrs[i]) && addrs[i] != except && ahb_rdata[ids[i]] !== default_value(addrs[i]))
        fail($sformatf("register %h reads %h, reset value %h", addrs[i], ahb_rdata[ids[i]], default_value(addrs[i])));
    end
  endtask

  task automatic check_accepts_register();
    bit [31:0] data;
    bit error;
    bit saved_auto = auto_accept;
    auto_accept = 1'b0;
    wait_readout_idle();
    ahb_read(ADDR_ACCEPTS, data, error);
    auto_accept = saved_auto;
    if (error)
      fail("ERROR on read of ACCEPTS");
    else if (data[15:0] != 16'(taken_seen) || data[31:16] != (dropped_seen > 65535 ? 16'hFFFF : 16'(dropped_seen)))
      fail($sformatf("ACCEPTS reads %h, bench saw %0d taken and %0d dropped", data, taken_seen, dropped_seen));
  endtask

  bit first_write_taken = 1'b0;

  // background register traffic: reads of every kind, writes that must have no effect
  bit background_on = 1'b0;

  task automatic background_traffic();
    bit [11:0] addr;
    int id;
    int choice;
    while (background_on) begin
      choice = $urandom_range(99);
      addr = 12'($urandom_range(12'h0B4) & ~3);
      if (choice < 60)
        id = ahb_post(1'b0, addr, 32'h0, 3'd2, $urandom_range(3), 1'($urandom));
      else if (choice < 70)
        id = ahb_post(1'b0, addr | 12'($urandom_range(3)), 32'h0, 3'($urandom_range(2)), 0, 1'b1);
      else if (choice < 80)
        id = ahb_post(1'b1, 12'($urandom_range(3)) * 4, $urandom, 3'd2, $urandom_range(2), 1'b0);
      else if (choice < 90)
        id = ahb_post(1'b1, 12'h014 + 12'($urandom_range(2)) * 4, $urandom, 3'd2, 0, 1'b1);
      else
        id = ahb_post(1'b0, 12'h100 + addr, 32'h0, 3'd2, 0, 1'b0);
      ahb_wait(id);
      fabric_cycles($urandom_range(6));
    end
  endtask

  // workload
  task automatic run_workload(int total_crossings);
    bit [11:0] addrs [$];
    bit [31:0] values [$];
    bit [31:0] value;
    int segment = 0;
    power_up();
    quiet_write(ADDR_READOUT, {13'h0, 3'd7, 7'h0, 9'd40});
    align();
    noise_per_10k = 40;
    track_per_mille = 350;
    invalid_beat_per_mille = 10;
    junk_l1a_per_mille = 20;
    auto_accept = 1'b1;
    auto_accept_per_mille = 120;
    auto_accept_max_outstanding = 2;
    ready_mode = 2;
    ready_low_per_mille = 150;
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
    while (xing < total_crossings) begin
      crossings(600);
      segment++;
      addrs.delete();
      values.delete();
      addrs.push_back(ADDR_READOUT);
      values.push_back({13'h0, 3'($urandom), 7'h0, 9'($urandom_range(500, 20))});
      if (segment % 3 == 0) begin
        addrs.push_back(ADDR_COLL_THRESH);
        values.push_back(32'h0000_6544);
        addrs.push_back(ADDR_ACCEL_THRESH);
        values.push_back(32'h0000_6544);
        for (int l = 0; l < 6; l++) begin
          addrs.push_back(ADDR_ENVELOPE + 12'(4 * l));
          values.push_back(default_value(ADDR_ENVELOPE + 12'(4 * l)));
          addrs.push_back(ADDR_OFFSET + 12'(4 * l));
          values.push_back(32'h0);
          addrs.push_back(ADDR_MASK + 12'(8 * l));
          values.push_back(32'h0);
        end
      end else begin
        for (int k = 0; k < 4; k++) begin
          addrs.push_back(random_writable());
          value = $urandom;
          if (addrs[addrs.size() - 1] == ADDR_READOUT)
            value = {13'h0, 3'($urandom), 7'h0, 9'($urandom_range(500, 20))};
          // sparse masks keep most channels alive
          if (addrs[addrs.size() - 1] >= ADDR_MASK)
            value = value & $urandom & $urandom & $urandom;
          if (addrs[addrs.size() - 1] == ADDR_COLL_THRESH || addrs[addrs.size() - 1] == ADDR_ACCEL_THRESH)
            value = {17'h0, 3'($urandom_range(6, 4)), 1'b0, 3'($urandom_range(5, 3)), 1'b0, 3'($urandom_range(4, 2)),
                     1'b0, 3'($urandom_range(4, 2))};
          values.push_back(value);
        end
      end
      quiet_writes(addrs, values);
    end
    auto_accept = 1'b0;
    background_on = 1'b0;
    ready_mode = 0;
    wait_readout_idle();
    ahb_drain();
    check_accepts_register();
    if (figure_valid_count > 1)
      $display("FIGURE crossing_cycles %0.3f", real'(figure_valid_last - figure_valid_first) / real'(figure_valid_count - 1));
    else
      fail("no candidates decided");
    $display("FIGURE candidate_latency %0d", max_latency);
    if (streams_done < 50)
      fail($sformatf("only %0d readouts in the workload", streams_done));
  endtask

  // core reset alone
  task automatic reset_core_in_traffic(int round);
    int id;
    int in_flight;
    int start;
    real offset;
    background_on = 1'b0;
    ahb_drain();

    // a readout in flight, and from the second round a register read too
    start = cycle;
    while (!in_stream && cycle - start < 3000)
      @(posedge core_clk);
    if (!in_stream)
      fail("no readout in flight before the core reset");
    in_flight = -1;
    if (round > 0) begin
      in_flight = ahb_post(1'b0, ADDR_STATUS, 32'h0);
      fabric_cycles(round);
    end
    offset = real'($urandom_range(2400)) / 100.0;
    #(offset);
    assert_core_reset();
    stop_traffic();
    $display("core reset %0d asserted at %0.1f ns, read in flight %s", round, $realtime,
             in_flight < 0 ? "none" : (ahb_done.exists(in_flight) ? "done" : "open"));

    // accesses during the core reset end with ERROR
    core_cycles(8);
    fabric_cycles(4);
    if (in_flight < 0 || ahb_done.exists(in_flight)) begin
      for (int k = 0; k < 4; k++) begin
        id = ahb_post(k % 2, random_writable(), $urandom, 3'd2, k == 2 ? 2 : 0, 1'b1);
        ahb_wait(id);
        if (!ahb_error[id])
          fail("OKAY during core reset");
      end
    end else begin
      $display("core reset %0d: the read in flight waits for the end of the reset", round);
    end
    core_cycles(10);

    // first cycle after the reset: hit beat with hit_first and l1a, and a register write; the hit bus
    // stays empty until well after the new alignment, so that the write may land in any window
    junk_after_release = 1'b1;
    release_core();
    id = ahb_post(1'b1, ADDR_COLL_THRESH, 32'h0000_5433);
    align_earliest_cycle = release_cycle + 6;
    align_request = 1'b1;
    ahb_wait(id);
    if (in_flight >= 0)
      ahb_wait(in_flight);
    first_write_taken = !ahb_error[id];
    $display("core reset %0d: write in the first cycle after the reset ended with %s", round, ahb_error[id] ? "ERROR" : "OKAY");
    while (!tb_aligned)
      @(posedge core_clk);
    crossings(10);
  endtask

  task automatic run_core_reset();
    bit [31:0] data;
    bit error;
    power_up();
    align();
    noise_per_10k = 40;
    track_per_mille = 300;
    quiet_write(ADDR_READOUT, {13'h0, 3'd7, 7'h0, 9'd24});
    quiet_write(ADDR_OFFSET + 8, 32'd5);
    quiet_write(ADDR_MASK + 16, 32'h0000_0F00);
    auto_accept = 1'b1;
    auto_accept_per_mille = 300;
    ready_mode = 2;
    ready_low_per_mille = 300;
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
    for (int round = 0; round < 3; round++) begin
      crossings(150);
      reset_core_in_traffic(round);
      if (streams_done == 0)
        fail("no readout before the core reset");
      read_all_registers(1'b1, first_write_taken ? ADDR_COLL_THRESH : 12'hFFF);
      quiet_write(ADDR_READOUT, {13'h0, 3'd7, 7'h0, 9'd24});
      noise_per_10k = 40;
      track_per_mille = 300;
      auto_accept = 1'b1;
      crossings(60);
      check_accepts_register();
      background_on = 1'b1;
      fork
        background_traffic();
      join_none
    end
    crossings(200);
    background_on = 1'b0;
    auto_accept = 1'b0;
    ready_mode = 0;
    wait_readout_idle();
    check_accepts_register();
  endtask

  // fabric reset alone, then the in-flight write sweep
  // A write to OFFSET_2 has its request in the core when the fabric reset falls, and the master is reset
  // with the slave, so the write is abandoned. The next transfer, to OFFSET_3, is sampled at edge
  // sample_edge after fabric_rst_n rises, with the bus ready from the default slave until then. At the
  // stated clocks the acknowledge falls within about 75 ns of the reset, before any reset can end, so the
  // core clock is held from the write's acknowledge until hold_cycles after the next address phase.
  localparam int ACKNOWLEDGE_HOLD_CYCLES = 8;

  // one word transfer driven straight on the bus, address phase then write data
  // address phase of a word transfer, driven straight on the bus from the next falling edge
  task automatic drive_word_address(bit [11:0] addr, bit write);
    @(negedge fabric_clk);
    direct_drive = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
  endtask

  task automatic direct_transfer(bit [11:0] addr, bit write, bit [31:0] data);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
  endtask

  task automatic held_acknowledge_case(int step, int sample_edge, bit next_write);
    bit [11:0] first_addr = ADDR_OFFSET + 8;
    bit [11:0] next_addr = ADDR_OFFSET + 12;
    bit [31:0] old_value;
    bit [31:0] issued;
    bit [31:0] next_value;
    bit [31:0] data;
    bit error;
    bit response;
    bit ended_held;
    bit reset_in_data_phase;
    int waited;
    ahb_drain();
    old_value = model.read_config(first_addr);
    issued = {27'h0, ~old_value[4:0]};
    next_value = next_write ? {27'h0, ~model.read_config(next_addr)[4:0]} : model.read_config(next_addr);

    // write, address phase at edge D0
    drive_word_address(first_addr, 1'b1);
    @(negedge fabric_clk);
    if (edge_ready !== 1'b1)
      fail($sformatf("acknowledge after fabric reset: write in step %0d not taken, the bus was not ready", step));
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = issued;

    // the request rises at D1 and the acknowledge before D2, and the slave cannot end the data phase before D5
    @(posedge fabric_clk);
    @(posedge fabric_clk);
    #(1.0 + 8.0 * step);
    core_clock_held = 1'b1;
    #0.5;
    reset_in_data_phase = ahb_hreadyout === 1'b0;
    assert_fabric_reset();
    hready_elsewhere = 1'b1;
    @(negedge fabric_clk);
    ahb_hwdata = $urandom;
    repeat (MIN_RESET_CYCLES - 1) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    fabric_release_time = $realtime;
    repeat (sample_edge - 1) @(negedge fabric_clk);
    direct_transfer(next_addr, next_write, next_value);
    hready_elsewhere = 1'b0;

    // no request and no end while the acknowledge from before the reset is high
    ended_held = 1'b0;
    repeat (ACKNOWLEDGE_HOLD_CYCLES) begin
      if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0)
        ended_held = 1'b1;
      @(negedge fabric_clk);
    end
    core_clock_held = 1'b0;
    waited = 0;
    while (edge_ready !== 1'b1 && waited < 40) begin
      @(negedge fabric_clk);
      waited++;
    end
    response = edge_resp;
    data = edge_rdata;
    @(negedge fabric_clk);
    direct_drive = 1'b0;

    if (!reset_in_data_phase)
      fail($sformatf("acknowledge after fabric reset, step %0d: the write ended before the reset fell: FAIL", step));
    if (ended_held)
      fail($sformatf("acknowledge after fabric reset, step %0d: %s sampled at edge %0d did not wait with ahb_hreadyout low while the core clock was held: FAIL",
                     step, direction(next_write), sample_edge));
    if (edge_ready !== 1'b1 || response !== 1'b0 || waited > MAX_TRANSFER_CYCLES) begin
      fail($sformatf("acknowledge after fabric reset, step %0d: %s sampled at edge %0d ended with %s %0d cycles after the core clock restarted, expected OKAY within %0d: FAIL",
                     step, direction(next_write), sample_edge, edge_ready === 1'b1 ? outcome(response) : "none",
                     waited, MAX_TRANSFER_CYCLES));
    end else if (next_write) begin
      apply_write(next_addr, next_value);
    end else if (data !== next_value) begin
      fail($sformatf("acknowledge after fabric reset, step %0d: read sampled at edge %0d returned %h, OFFSET_3 holds %h: FAIL",
                     step, sample_edge, data, next_value));
    end

    // the abandoned write leaves the old or the issued value, and the next write its own
    skip_read_checks = 1'b1;
    ahb_read(first_addr, data, error);
    if (error || (data !== old_value && data !== issued))
      fail($sformatf("acknowledge after fabric reset, step %0d: OFFSET_2 reads %s %h, old %h, issued %h: FAIL",
                     step, outcome(error), data, old_value, issued));
    else
      apply_write(first_addr, data);
    ahb_read(next_addr, data, error);
    skip_read_checks = 1'b0;
    if (error || data !== model.read_config(next_addr))
      fail($sformatf("acknowledge after fabric reset, step %0d: OFFSET_3 reads %s %h after the %s, expected %h: FAIL",
                     step, outcome(error), data, direction(next_write), model.read_config(next_addr)));
    else
      $display("acknowledge after fabric reset, step %0d: %s sampled at edge %0d waited %0d cycles with the core clock held, ended with OKAY %0d cycles after it restarted, OFFSET_2 holds the %s value: pass",
               step, direction(next_write), sample_edge, ACKNOWLEDGE_HOLD_CYCLES, waited,
               which_value(model.read_config(first_addr) != issued));
  endtask

  task automatic run_fabric_reset();
    bit [31:0] data;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] first_read;
    bit error;
    int id;
    int write_id;
    int read_id;
    int windows_before;
    int streams_before;
    int saved_noise;
    int saved_tracks;
    power_up();
    align();
    noise_per_10k = 40;
    track_per_mille = 300;
    quiet_write(ADDR_READOUT, {13'h0, 3'd5, 7'h0, 9'd30});
    quiet_write(ADDR_ENVELOPE + 4, 32'h0007_0E07);
    quiet_write(ADDR_ACCEL_THRESH, 32'h0000_5433);
    auto_accept = 1'b1;
    auto_accept_per_mille = 250;
    ready_mode = 2;
    ready_low_per_mille = 200;
    crossings(100);

    // reset with a read in flight, and a read waiting for the end of the reset; in round 1 the master is
    // reset with the slave, otherwise it goes on
    for (int round = 0; round < 3; round++) begin
      windows_before = windows_checked;
      streams_before = streams_done;
      master_follows_reset = round == 1;
      id = ahb_post(1'b0, ADDR_ENVELOPE + 4, 32'h0);
      fabric_cycles(1 + 2 * round);
      #(real'($urandom_range(2400)) / 100.0 + 0.003);
      assert_fabric_reset();
      $display("fabric reset %0d asserted at %0.1f ns", round, $realtime);
      if (master_follows_reset)
        ahb_wait(id);
      fabric_cycles(MIN_RESET_CYCLES + round);
      read_id = ahb_post(1'b0, round == 1 ? ADDR_ACCEL_THRESH : ADDR_ENVELOPE + 4, 32'h0);
      release_fabric();
      ahb_wait(id);
      ahb_wait(read_id);
      $display("fabric reset %0d: read in flight ended with %s, read posted during the reset with %s", round,
               ahb_aborted[id] ? "none" : outcome(ahb_error[id]), outcome(ahb_error[read_id]));
      if (ahb_error[read_id])
        fail($sformatf("fabric reset %0d: read posted during the reset and taken after it ended with ERROR", round));
      master_follows_reset = 1'b0;
      crossings(40);
      if (windows_checked - windows_before < 40)
        fail("candidates stopped during the fabric reset");
      read_all_registers(1'b0);
      crossings(60);
    end
    if (streams_done < 5)
      fail("too few readouts around the fabric resets");

    // fabric reset in each cycle of an in-flight write; no readout runs, so READOUT is free to change
    auto_accept = 1'b0;
    ready_mode = 0;
    wait_readout_idle();
    old_value = model.read_config(ADDR_READOUT);
    // the reset falls in 2.5 ns steps through the first two cycles of the data phase, where the request
    // reaches the core, then in half-cycle steps to well past the end of the write
    for (int step = 0; step < 36; step++) begin
      new_value = {13'h0, ~old_value[18:16], 7'h0, ~old_value[8:0]};
      skip_read_checks = 1'b1;
      write_id = ahb_post(1'b1, ADDR_READOUT, new_value);
      @(posedge fabric_clk);
      while (!(address_active && address_request.id == write_id) && !(data_active && data_request.id == write_id))
        @(posedge fabric_clk);
      #((step < 20 ? 2.5 * step : 50.0 + FABRIC_PERIOD_NS * 0.5 * (step - 20)) + real'($urandom_range(200)) / 100.0
        + 0.003);
      assert_fabric_reset();
      fabric_cycles(MIN_RESET_CYCLES);
      read_id = ahb_post(1'b0, ADDR_READOUT, 32'h0);
      release_fabric();
      ahb_wait(write_id);
      ahb_wait(read_id);
      first_read = ahb_rdata[read_id];
      if (!ahb_error[read_id] && first_read !== old_value && first_read !== new_value)
        fail($sformatf("fabric reset in step %0d of a write: READOUT reads %h, old %h, written %h",
                       step, first_read, old_value, new_value));
      fabric_cycles(8);
      ahb_read(ADDR_READOUT, data, error);
      if (error)
        fail("ERROR on read of READOUT after the fabric reset");
      else if (data !== old_value && data !== new_value)
        fail($sformatf("fabric reset in step %0d of a write: READOUT holds %h, old %h, written %h",
                       step, data, old_value, new_value));
      else if (!ahb_error[write_id] && data !== new_value)
        fail($sformatf("fabric reset in step %0d of a write that ended with OKAY: READOUT holds %h, written %h",
                       step, data, new_value));
      else if (!ahb_error[read_id] && data !== first_read)
        fail($sformatf("READOUT read %h, then %h", first_read, data));
      skip_read_checks = 1'b0;
      apply_write(ADDR_READOUT, data);
      $display("fabric reset in step %0d of a write: write ended with %s, register holds the %s value", step,
               outcome(ahb_error[write_id]), which_value(data != new_value));
      old_value = data;
      fabric_cycles($urandom_range(3));
    end

    // a request from before the reset still acknowledged when the slave leaves it
    quiet_write(ADDR_OFFSET + 8, 32'h05);
    quiet_write(ADDR_OFFSET + 12, 32'h11);
    saved_noise = noise_per_10k;
    saved_tracks = track_per_mille;
    stop_traffic();
    crossings(8);
    for (int step = 0; step < 6; step++)
      held_acknowledge_case(step, RESET_SYNC_EDGES + 1 + step % 3, step % 2 == 0);
    crossings(2);
    noise_per_10k = saved_noise;
    track_per_mille = saved_tracks;

    // the readout runs with the setting that was read back
    accept_request = 4;
    crossings(40);
    wait_readout_idle();
    if (streams_done - streams_before < 4)
      fail("no readout after the write sweep");
    read_all_registers(1'b0);
    check_accepts_register();
  endtask

  // AHB-Lite transfers
  task automatic run_ahb();
    int ids [$];
    bit [11:0] addrs [$];
    bit [31:0] values [$];
    bit [31:0] data;
    bit [11:0] random_addr;
    bit [2:0] random_size;
    bit error;
    int id;
    power_up();

    // before alignment
    ahb_read(ADDR_STATUS, data, error);
    ahb_read(ADDR_CROSSING, data, error);
    align();
    noise_per_10k = 30;
    track_per_mille = 200;
    crossings(20);

    // read after idle, unselected and selected
    for (int idle = 1; idle <= 4; idle++) begin
      id = ahb_post(1'b0, ADDR_ID, 32'h0, 3'd2, idle, idle % 2);
      ahb_wait(id);
      if (ahb_error[id] || ahb_rdata[id] !== default_value(ADDR_ID))
        fail($sformatf("read of ID after %0d idle cycles: %s %h", idle, ahb_error[id] ? "ERROR" : "OKAY", ahb_rdata[id]));
      id = ahb_post(1'b0, random_writable(), 32'h0, 3'd2, idle, 1'b1);
      ahb_wait(id);
    end

    // back-to-back reads of every register, twice
    for (int pass = 0; pass < 2; pass++)
      read_all_registers(1'b1);

    // back-to-back writes of every writable register, then write and read of one address back to back
    stop_traffic();
    crossings(8);
    for (int a = 12'h010; a < 12'h0B0; a += 4)
      if (writable(12'(a))) begin
        addrs.push_back(12'(a));
        ids.push_back(ahb_post(1'b1, 12'(a), random_value(12'(a))));
      end
    foreach (ids[i]) begin
      ahb_wait(ids[i]);
      if (ahb_error[ids[i]])
        fail($sformatf("ERROR on write of %h", addrs[i]));
    end
    read_all_registers(1'b0);
    ids.delete();
    for (int k = 0; k < 16; k++) begin
      addrs[k] = random_writable();
      ids.push_back(ahb_post(1'b1, addrs[k], random_value(addrs[k])));
      ids.push_back(ahb_post(1'b0, addrs[k], 32'h0));
    end
    foreach (ids[i])
      ahb_wait(ids[i]);
    crossings(2);
    noise_per_10k = 30;
    track_per_mille = 200;
    crossings(50);

    // ERROR responses, alone and between OKAY transfers
    ids.delete();
    ids.push_back(ahb_post(1'b0, 12'h014, 32'h0));
    ids.push_back(ahb_post(1'b0, ADDR_ID, 32'h0));
    ids.push_back(ahb_post(1'b1, 12'h028, $urandom));
    ids.push_back(ahb_post(1'b0, ADDR_READOUT + 2, 32'h0));
    ids.push_back(ahb_post(1'b0, ADDR_READOUT, 32'h0, 3'd1));
    ids.push_back(ahb_post(1'b1, ADDR_COLL_THRESH, 32'h0000_0777, 3'd0));
    ids.push_back(ahb_post(1'b1, ADDR_COLL_THRESH + 1, 32'h0000_0777));
    ids.push_back(ahb_post(1'b0, ADDR_COLL_THRESH, 32'h0));
    ids.push_back(ahb_post(1'b1, 12'hFFC, $urandom));
    ids.push_back(ahb_post(1'b0, 12'h0B0, 32'h0));
    ids.push_back(ahb_post(1'b0, ADDR_ENVELOPE + 24, 32'h0));
    ids.push_back(ahb_post(1'b0, ADDR_OFFSET, 32'h0, 3'd3));
    ids.push_back(ahb_post(1'b1, ADDR_ID, 32'hFFFF_FFFF));
    ids.push_back(ahb_post(1'b0, ADDR_ID, 32'h0));
    foreach (ids[i])
      ahb_wait(ids[i]);
    if (!ahb_error[ids[0]] || !ahb_error[ids[2]] || !ahb_error[ids[3]] || !ahb_error[ids[4]] || !ahb_error[ids[5]]
        || !ahb_error[ids[6]] || !ahb_error[ids[8]] || !ahb_error[ids[9]] || !ahb_error[ids[10]] || !ahb_error[ids[11]])
      fail("an illegal access ended with OKAY");
    if (ahb_error[ids[1]] || ahb_error[ids[7]] || ahb_error[ids[12]] || ahb_error[ids[13]])
      fail("a legal access next to an ERROR ended with ERROR");
    // random legal and illegal transfers; writes that would change the trigger become reads
    for (int k = 0; k < 60; k++) begin
      random_addr = 12'($urandom_range(12'h0C0));
      random_size = 3'($urandom_range(3));
      id = ahb_post($urandom_range(1) && !(writable(random_addr) && random_size == 3'd2), random_addr, $urandom,
                    random_size, $urandom_range(1), 1'($urandom));
    end
    ahb_wait(id);

    // ERROR while the core is in reset, back to back, then the reset values
    crossings(10);
    assert_core_reset();
    fabric_cycles(5);
    ids.delete();
    for (int k = 0; k < 8; k++)
      ids.push_back(ahb_post(k % 3 == 0, k % 3 == 0 ? random_writable() : 12'(4 * $urandom_range(43)), $urandom,
                             3'd2, k == 4 ? 1 : 0, 1'b1));
    foreach (ids[i]) begin
      ahb_wait(ids[i]);
      if (!ahb_error[ids[i]])
        fail("OKAY while the core is in reset");
    end
    release_core();
    core_cycles(60);
    read_all_registers(1'b1);
    align();
    noise_per_10k = 30;
    track_per_mille = 200;
    crossings(40);
    read_all_registers(1'b1);
  endtask

  // readout under ro_ready patterns
  task automatic run_ready();
    int streams_before;
    power_up();
    quiet_write(ADDR_READOUT, {13'h0, 3'd7, 7'h0, 9'd30});
    align();
    full_occupancy = 1'b1;
    track_per_mille = 200;
    auto_accept = 1'b1;
    auto_accept_per_mille = 150;
    auto_accept_max_outstanding = 3;

    // single-cycle lows
    ready_mode = 1;
    ready_low_per_mille = 400;
    crossings(500);
    streams_before = streams_done;
    if (streams_before < 10)
      fail($sformatf("%0d readouts with single-cycle ready lows", streams_before));

    // random ready, then long lows
    ready_mode = 2;
    ready_low_per_mille = 500;
    crossings(300);
    ready_low_per_mille = 900;
    crossings(200);
    ready_mode = 0;
    crossings(100);
    auto_accept = 1'b0;
    wait_readout_idle();
    if (streams_done - streams_before < 10)
      fail($sformatf("%0d readouts with random ready", streams_done - streams_before));
    foreach (stream_log[i])
      if (stream_log[i].a >= 40 && (stream_log[i].data_words != 48 || stream_log[i].lost != 0))
        fail($sformatf("accept %0d at full occupancy: %0d data words, lost %h", stream_log[i].a,
                       stream_log[i].data_words, stream_log[i].lost));
    check_accepts_register();
  endtask

  // single tracks, the six-layer example, thresholds and offsets
  function automatic int count_candidates(int from_window, int to_window, output candidate_t last);
    int count = 0;
    foreach (candidate_log[i]) begin
      if (candidate_log[i].window >= from_window && candidate_log[i].window <= to_window) begin
        count += candidate_log[i].first[15] + candidate_log[i].second[15];
        last = candidate_log[i];
      end
    end
    return count;
  endfunction

  task automatic run_tracks();
    int key;
    int start;
    int split;
    int count;
    candidate_t last;
    int layer_crossing [6] = '{100, 101, 101, 102, 102, 103};
    int layer_fine [6] = '{5, 1, 3, 0, 4, 2};
    power_up();
    align();

    // the six-layer example on key 10
    wait_crossing(97);
    for (int l = 0; l < 6; l++)
      schedule_hit(align_bus_crossing + layer_crossing[l], l, 12, 3'(layer_fine[l]));
    wait_crossing(112);
    crossings(6);
    count = count_candidates(90, 112, last);
    if (count != 1)
      fail($sformatf("six-layer example gave %0d candidates", count));
    else if (last.first[11:6] != 6'd10 || last.first[5:2] != 4'd0 || last.first[14:13] != 2'd3 || last.first[12]
             || named_crossing(last, last.first) != align_bus_crossing + 101)
      fail($sformatf("six-layer example gave candidate %h in crossing %0d, expected key 10, crossing 101, quality 3",
                     last.first, last.bus_crossing - align_bus_crossing));
    else
      $display("six-layer example: candidate %h in window %0d names crossing %0d", last.first, last.window,
               named_crossing(last, last.first) - align_bus_crossing);

    // single straight tracks whose hits span two crossings, key 10 first
    for (int k = 0; k < 16; k++) begin
      key = k == 0 ? 10 : $urandom_range(KEYS - 1);
      split = k == 0 ? 3 : $urandom_range(1, 5);
      start = xing + 2;
      schedule_track(align_bus_crossing + start, key, 0, split, 1000);
      wait_crossing(start + 10);
      crossings(6);
      count = count_candidates(start - 1, start + 8, last);
      if (count != 1)
        fail($sformatf("track on key %0d split after layer %0d gave %0d candidates", key, split - 1, count));
      else if (last.first[11:6] != 6'(key))
        fail($sformatf("track on key %0d gave candidate %h", key, last.first));
    end

    // random tracks and noise against the model
    noise_per_10k = 40;
    track_per_mille = 500;
    invalid_beat_per_mille = 10;
    crossings(400);
    stop_traffic();
    crossings(10);
  endtask

  task automatic run_thresholds();
    bit [11:0] addrs [$];
    bit [31:0] values [$];
    bit [31:0] settings [8] = '{32'h0000_2100, 32'h0000_7211, 32'h0000_7222, 32'h0000_7777,
                               32'h0000_2110, 32'h0000_6541, 32'h0000_3210, 32'h0000_7654};
    bit [31:0] accel_setting;
    int count;
    candidate_t last;
    int start;
    power_up();
    align();
    for (int s = 0; s < 8; s++) begin
      addrs.delete();
      values.delete();
      addrs.push_back(ADDR_COLL_THRESH);
      values.push_back(settings[s]);
      accel_setting = s == 3 ? settings[3] : settings[(s + 3) % 8];
      addrs.push_back(ADDR_ACCEL_THRESH);
      values.push_back(accel_setting);
      for (int l = 0; l < 6; l++) begin
        addrs.push_back(ADDR_OFFSET + 12'(4 * l));
        // offsets beyond the drift time on some layers
        values.push_back(s % 2 == 0 ? 32'($urandom_range(31, 25)) : 32'($urandom_range(31)));
      end
      if (s == 5) begin
        addrs.push_back(ADDR_ENVELOPE + 8);
        values.push_back(32'h001F_1F1F);
      end
      quiet_writes(addrs, values);

      // empty windows give no candidate, whatever the thresholds
      start = xing;
      crossings(12);
      count = count_candidates(start, xing - 6, last);
      if (count != 0)
        fail($sformatf("thresholds %h: %0d candidates in empty windows", settings[s], count));

      // single hits and random tracks against the model
      start = xing;
      for (int k = 0; k < 6; k++) begin
        schedule_hit(align_bus_crossing + xing + 2, $urandom_range(5), $urandom_range(2, KEYS + 1), 3'($urandom));
        crossings(6);
      end
      noise_per_10k = 60;
      track_per_mille = 400;
      crossings(120);
      stop_traffic();
      crossings(8);
      count = count_candidates(start, xing - 6, last);
      $display("thresholds %h and %h: %0d candidates", settings[s], accel_setting, count);
      if (settings[s][2:0] == 3'd7 && accel_setting[2:0] == 3'd7 && count != 0)
        fail("candidates with both validity thresholds at 7");
    end
  endtask

  // readout stalled for more than 4,096 crossings
  task automatic run_stall();
    int second_accept;
    stream_t entry;
    bit found;
    power_up();
    quiet_write(ADDR_READOUT, {13'h0, 3'd3, 7'h0, 9'd20});
    align();
    full_occupancy = 1'b1;
    crossings(40);
    ready_mode = 3;
    accept_request = 1;
    crossings(2);
    accept_request = 1;
    crossings(2);
    second_accept = pending[pending.size() - 1].a;
    crossings(4250);
    ready_mode = 0;
    wait_readout_idle();
    found = 1'b0;
    foreach (stream_log[i]) begin
      if (stream_log[i].a == second_accept) begin
        found = 1'b1;
        entry = stream_log[i];
      end
    end
    if (!found)
      fail("no readout of the queued accept");
    else if (entry.lost != {{24{1'b0}}, {24{1'b1}}} || entry.data_words != 0)
      fail($sformatf("queued accept after the stall: lost mask %h, %0d data words", entry.lost, entry.data_words));
    else
      $display("queued accept at crossing %0d read after the stall: every word flagged lost", second_accept);
    if (streams_done != 2)
      fail($sformatf("%0d readouts after the stall, expected 2", streams_done));
    full_occupancy = 1'b0;
    accept_request = 1;
    crossings(30);
    wait_readout_idle();
    check_accepts_register();
  endtask

  function automatic void review_result(int number, bit ok, string text);
    if (ok)
      $display("review case %0d: %s: pass", number, text);
    else
      fail($sformatf("review case %0d: %s: FAIL", number, text));
  endfunction

  // packet shape at full occupancy with ro_ready high: one cycle without a word after the header, the data
  // words back to back, and the trailer next unless the last address sent no word
  function automatic bit packet_compact(stream_t entry);
    int trailer_gap = entry.lost[6 * entry.width - 1 -: 6] == 6'h3F ? 1 : 0;
    return entry.words > 2 && entry.second_cycle - entry.first_cycle == 2
           && entry.penultimate_cycle - entry.second_cycle == entry.words - 3
           && entry.last_cycle - entry.penultimate_cycle == 1 + trailer_gap;
  endfunction

  function automatic string packet_shape(stream_t entry);
    return $sformatf("%0d words in %0d cycles, %0d idle after the header, %0d before the trailer", entry.words,
                     entry.last_cycle - entry.first_cycle + 1, entry.second_cycle - entry.first_cycle - 1,
                     entry.last_cycle - entry.penultimate_cycle - 1);
  endfunction

  // A lone accept at W = 8 and full occupancy with ro_ready high reads address i in the slot of crossing
  // a + 2i, so its header stands five cycles after the accept.
  task automatic readout_rate_case(int latency, bit [47:0] expected_lost);
    stream_t entry;
    int index;
    int words;
    quiet_write(ADDR_READOUT, {13'h0, 3'd7, 7'h0, 9'(latency)});
    ready_mode = 0;
    crossings(4);
    index = stream_log.size();
    accept_request = 1;
    crossings(2);
    wait_readout_idle();
    if (stream_log.size() != index + 1) begin
      review_result(1, 1'b0, $sformatf("latency %0d: %0d packets for a lone accept", latency, stream_log.size() - index));
      return;
    end
    entry = stream_log[index];
    words = 50 - $countones(expected_lost);
    review_result(1, entry.lost == expected_lost && entry.words == words,
                  $sformatf("latency %0d: %0d words, lost mask %h, expected %0d words, lost mask %h", latency,
                            entry.words, entry.lost, words, expected_lost));
    review_result(1, packet_compact(entry) && entry.last_cycle - entry.first_cycle == (expected_lost == 0 ? 50 : 45),
                  $sformatf("latency %0d: %s, expected %0d cycles", latency, packet_shape(entry),
                            expected_lost == 0 ? 51 : 46));
    review_result(1, entry.first_cycle - entry.issue_cycle == 5,
                  $sformatf("latency %0d: header %0d cycles after the accept, expected 5", latency,
                            entry.first_cycle - entry.issue_cycle));
  endtask

  // Two accepts s crossings apart at latency 501 and W = 8: the second starts as the first ends, 17 - s
  // crossings late, so its header directly follows the first trailer.
  task automatic accept_pair_case(int spacing, bit [47:0] expected_lost);
    stream_t first;
    stream_t second;
    int index;
    int words;
    ready_mode = 0;
    crossings(4);
    index = stream_log.size();
    accept_request = 1;
    crossings(spacing);
    accept_request = 1;
    crossings(2);
    wait_readout_idle();
    if (stream_log.size() != index + 2) begin
      review_result(1, 1'b0, $sformatf("spacing %0d: %0d packets for two accepts", spacing, stream_log.size() - index));
      return;
    end
    first = stream_log[index];
    second = stream_log[index + 1];
    words = 50 - $countones(expected_lost);
    review_result(1, second.a - first.a == spacing && first.lost == 0 && first.words == 50
                  && second.lost == expected_lost && second.words == words,
                  $sformatf("spacing %0d: %0d and %0d words, lost masks %h and %h, expected 50 and %0d, 0 and %h",
                            second.a - first.a, first.words, second.words, first.lost, second.lost, words,
                            expected_lost));
    review_result(1, packet_compact(first) && packet_compact(second) && second.first_cycle == first.last_cycle + 1,
                  $sformatf("spacing %0d: %s, then %s, %0d cycles from the first trailer to the second header",
                            spacing, packet_shape(first), packet_shape(second), second.first_cycle - first.last_cycle));
  endtask

  // full occupancy at the widest window
  task automatic run_occupancy();
    int count;
    int first_index;
    power_up();
    align();
    quiet_write(ADDR_READOUT, {13'h0, 3'd7, 7'h0, 9'd501});
    full_occupancy = 1'b1;
    track_per_mille = 300;
    wait_crossing(530);

    // a single accept
    first_index = stream_log.size();
    accept_request = 1;
    crossings(2);
    wait_readout_idle();
    if (stream_log.size() != first_index + 1)
      fail("no readout of the single accept");
    else if (stream_log[first_index].lost != 0 || stream_log[first_index].data_words != 48)
      fail($sformatf("single accept at full occupancy: lost %h, %0d data words", stream_log[first_index].lost,
                     stream_log[first_index].data_words));
    crossings(20);

    // review case 1: the lost edge of a lone W = 8 accept, then of two accepts at latency 501
    readout_rate_case(506, 48'h0);
    readout_rate_case(507, {6'h3F, 42'h0});
    quiet_write(ADDR_READOUT, {13'h0, 3'd7, 7'h0, 9'd501});
    crossings(20);
    accept_pair_case(12, 48'h0);
    accept_pair_case(11, {6'h3F, 42'h0});
    crossings(20);

    // accepts every 2W + 1 crossings
    first_index = stream_log.size();
    for (int k = 0; k < 4; k++) begin
      accept_request = 1;
      crossings(17);
    end
    wait_readout_idle();
    for (int i = first_index; i < stream_log.size(); i++)
      if (stream_log[i].lost != 0)
        fail($sformatf("accept at crossing %0d, 17 crossings after the previous: lost %h", stream_log[i].a,
                       stream_log[i].lost));
    crossings(20);

    // back-to-back accepts: the lost rule decides each word
    first_index = stream_log.size();
    accept_request = 4;
    crossings(6);
    wait_readout_idle();
    count = 0;
    for (int i = first_index; i < stream_log.size(); i++) begin
      $display("back-to-back accept at crossing %0d: lost mask %h, %0d data words", stream_log[i].a,
               stream_log[i].lost, stream_log[i].data_words);
      if (stream_log[i].lost != 0)
        count++;
    end
    if (stream_log.size() - first_index != 4)
      fail("back-to-back accepts not all read out");
    if (count == 0)
      fail("no word lost with back-to-back accepts at full occupancy");
    crossings(20);
    check_accepts_register();

    // queue overflow: six accepts with the readout stalled
    first_index = stream_log.size();
    ready_mode = 3;
    accept_request = 6;
    crossings(10);
    ready_mode = 0;
    wait_readout_idle();
    $display("six accepts on a stalled readout: %0d read out", stream_log.size() - first_index);
    if (stream_log.size() - first_index < 4 || stream_log.size() - first_index > 5)
      fail($sformatf("six accepts on a stalled readout gave %0d readouts", stream_log.size() - first_index));
    check_accepts_register();
  endtask

  // ghost filter against a following window whose key has no candidate
  function automatic bit window_first(int window, output bit [15:0] word);
    word = '0;
    foreach (candidate_log[i])
      if (candidate_log[i].window == window) begin
        word = candidate_log[i].first;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  task automatic run_ghost();
    bit [11:0] addrs [$];
    bit [31:0] values [$];
    bit [31:0] data;
    bit [15:0] word;
    bit error;
    int base;
    int n;
    int neighbour;
    int missed = 0;
    power_up();

    // hit_first on empty beats before alignment
    for (int p = 0; p < 3; p++) begin
      stray_first_phase = p;
      crossings(10);
      ahb_read(ADDR_STATUS, data, error);
      if (error || data[0] !== 1'b0)
        fail($sformatf("STATUS reads %h after hit_first with hit_valid low in phase %0d", data, p));
    end
    stray_first_phase = -1;
    align();
    base = align_bus_crossing;

    // hit_first on empty beats 1 and 2 after alignment
    noise_per_10k = 40;
    track_per_mille = 300;
    for (int p = 1; p < 3; p++) begin
      stray_first_phase = p;
      crossings(30);
    end
    stray_first_phase = -1;
    stop_traffic();
    crossings(10);

    // The collision pattern is never valid, the accelerator pattern sees the key's own wire group and the vote
    // sees wire group key + 2. A key then has a quality but no candidate in windows without a vote record.
    addrs.push_back(ADDR_COLL_THRESH);
    values.push_back(32'h0000_7777);
    addrs.push_back(ADDR_ACCEL_THRESH);
    values.push_back(32'h0000_3211);
    for (int l = 0; l < 6; l++) begin
      addrs.push_back(ADDR_ENVELOPE + 12'(4 * l));
      values.push_back(32'h0004_0100);
    end
    quiet_writes(addrs, values);

    // key target has quality 2 or 3 but no vote in window n + 1, and the neighbour's quality 1 candidate of
    // window n is the first of its kind, so nothing may drop it
    for (int target = 0; target < KEYS; target++) begin
      for (int d = -2; d <= 2; d++) begin
        neighbour = target + d;
        if (neighbour < 0 || neighbour >= KEYS)
          continue;
        n = xing + 5;
        if (d == 0) begin
          schedule_hit(base + n - 3, 5, target + 2, 3'd0);
          schedule_hit(base + n, 0, target, 3'd0);
          schedule_hit(base + n + 1, 1, target, 3'd0);
          schedule_hit(base + n + 1, 2, target, 3'd0);
        end else begin
          schedule_hit(base + n - 3, 0, neighbour, 3'd0);
          schedule_hit(base + n, 5, neighbour + 2, 3'd0);
          schedule_hit(base + n + 1, 1, target, 3'd0);
          schedule_hit(base + n + 1, 2, target, 3'd0);
        end
        wait_crossing(n + 8);
        if (!window_first(n, word) || word[11:6] != 6'(neighbour) || word[14:13] != 2'd1) begin
          missed++;
          fail($sformatf("key %0d with key %0d empty in the next window: window %0d gave %h", neighbour, target, n,
                         word));
        end
      end
    end
    $display("ghost filter: %0d neighbour pairs checked, %0d candidates missing", 5 * KEYS - 6, missed);
  endtask

  // A write to OFFSET_0 whose address phase is sampled at rising edge sample_edge after fabric_rst_n rises
  // (0: the last edge before), driven straight onto the bus. The bus ready comes from another slave until the
  // address phase is taken, as from an interconnect whose previous data phase went elsewhere.
  // With other_waiting the bus ready stays low from the release until the sample edge, as when another slave's
  // data phase waits, so the slave starts its release ERROR and takes the address phase in it.
  task automatic release_edge_write(int sample_edge, string label, bit other_waiting = 1'b0);
    bit [31:0] old_value;
    bit [31:0] written;
    bit [31:0] data;
    bit error;
    int waited;
    int end_edge;
    bit response;
    bit served;
    logic [1:0] first_cycle;
    ahb_drain();
    old_value = model.read_config(ADDR_OFFSET);
    written = {27'h0, ~old_value[4:0]};
    served = sample_edge >= RESET_SYNC_EDGES + 1;
    @(negedge fabric_clk);
    direct_drive = 1'b1;
    hready_elsewhere = 1'b1;
    assert_fabric_reset();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (MIN_RESET_CYCLES - (sample_edge == 0 ? 1 : 0)) @(negedge fabric_clk);
    if (sample_edge == 0) begin
      direct_transfer(ADDR_OFFSET, 1'b1, written);
      hready_elsewhere = 1'b0;
      fabric_rst_n = 1'b1;
      fabric_release_time = $realtime;
    end else begin
      fabric_rst_n = 1'b1;
      fabric_release_time = $realtime;
      if (other_waiting)
        hready_elsewhere = 1'b0;
      repeat (sample_edge - 1) @(negedge fabric_clk);
      hready_elsewhere = 1'b1;
      direct_transfer(ADDR_OFFSET, 1'b1, written);
      hready_elsewhere = 1'b0;
    end
    first_cycle = {ahb_hreadyout, ahb_hresp};

    // the data phase ends at the first rising edge with the bus ready high
    waited = 0;
    do begin
      @(negedge fabric_clk);
      waited++;
    end while (edge_ready !== 1'b1 && waited < 40);
    end_edge = $rtoi((edge_time - fabric_release_time) / FABRIC_PERIOD_NS + 0.75);
    response = edge_resp;
    @(negedge fabric_clk);
    direct_drive = 1'b0;
    if (edge_ready !== 1'b1 && waited >= 40) begin
      fail($sformatf("%s: write sampled at edge %0d after the fabric reset did not end: FAIL", label, sample_edge));
      return;
    end
    if (served && response === 1'b0)
      apply_write(ADDR_OFFSET, written);

    ahb_read(ADDR_OFFSET, data, error);
    if (served ? response !== 1'b0 : response !== 1'b1)
      fail($sformatf("%s: write sampled at edge %0d after the fabric reset ended with %s at edge %0d, expected %s: FAIL",
                     label, sample_edge, outcome(response), end_edge, outcome(!served)));
    else if (served && first_cycle !== 2'b00)
      fail($sformatf("%s: write sampled at edge %0d after the fabric reset has hreadyout %b hresp %b in its first data cycle, expected a wait state: FAIL",
                     label, sample_edge, first_cycle[1], first_cycle[0]));
    else if (!served && end_edge != RESET_SYNC_EDGES + 3)
      fail($sformatf("%s: write sampled at edge %0d after the fabric reset ended with ERROR at edge %0d, expected %0d: FAIL",
                     label, sample_edge, end_edge, RESET_SYNC_EDGES + 3));
    else if (error || data !== model.read_config(ADDR_OFFSET))
      fail($sformatf("%s: write sampled at edge %0d after the fabric reset: OFFSET_0 reads %s %h, old %h, written %h: FAIL",
                     label, sample_edge, outcome(error), data, old_value, written));
    else
      $display("%s: write sampled at edge %0d after the fabric reset ended with %s at edge %0d, OFFSET_0 holds the %s value: pass",
               label, sample_edge, outcome(response), end_edge, which_value(data == old_value));
  endtask

  task automatic fabric_release_edges();
    for (int sample_edge = 2; sample_edge <= 3; sample_edge++)
      release_edge_write(sample_edge, "release edges");
  endtask

  // one hit per channel: the fine time decides the vote bin
  task automatic check_window(int window, int key, int quality, int crossing, int layer, int group);
    bit [15:0] word;
    if (!window_first(window, word) || word[11:6] != 6'(key) || word[14:13] != 2'(quality) || word[5:2] != 4'd0
        || window - 3 + int'(word[1:0]) != crossing)
      fail($sformatf("lone hit on layer %0d wire group %0d: window %0d gave %h, expected key %0d quality %0d crossing %0d",
                     layer, group, window, word, key, quality, crossing));
  endtask

  task automatic run_channels();
    bit [11:0] addrs [$];
    bit [31:0] values [$];
    int windows [$];
    int c;
    int key;
    int errors_before;
    power_up();
    fabric_release_edges();
    align();

    // one layer gives quality 0 and two give quality 1, full envelopes
    addrs.push_back(ADDR_COLL_THRESH);
    values.push_back(32'h0000_7721);
    addrs.push_back(ADDR_ACCEL_THRESH);
    values.push_back(32'h0000_7721);
    for (int l = 0; l < 6; l++) begin
      addrs.push_back(ADDR_ENVELOPE + 12'(4 * l));
      values.push_back(32'h001F_1F1F);
    end
    quiet_writes(addrs, values);
    exact_fine = 1'b1;

    // A hit in crossing c and a second layer's hit in crossing c + 1 give a single candidate, in window c + 1.
    // There the first hit's fine time 7 against offset 7 lands on the lower edge of bin 2 and fine time 0 against
    // offset 1 just below it, so any fine bit stuck at 0 in the first pass or at 1 in the second moves the vote
    // to another bin, and so does a fine time that takes the complement on the empty beat after the hit. The
    // second hit votes into bin 3, which loses the tie.
    for (int pass = 0; pass < 2; pass++) begin
      addrs.delete();
      values.delete();
      for (int l = 0; l < 6; l++) begin
        addrs.push_back(ADDR_OFFSET + 12'(4 * l));
        values.push_back(pass == 0 ? 32'd7 : 32'd1);
      end
      quiet_writes(addrs, values);
      empty_fine = pass == 0 ? 3'd0 : 3'd7;
      windows.delete();
      for (int l = 0; l < 6; l++) begin
        for (int w = 0; w < GROUPS; w++) begin
          c = xing + 2;
          schedule_hit(align_bus_crossing + c, l, w, pass == 0 ? 3'd7 : 3'd0);
          schedule_hit(align_bus_crossing + c + 1, (l + 3) % 6, w, 3'd7);
          windows.push_back(c);
          crossings(6);
        end
      end
      crossings(8);
      errors_before = errors;
      foreach (windows[i]) begin
        key = i % GROUPS < 4 ? 0 : i % GROUPS - 4;
        check_window(windows[i] + 1, key, 1, pass == 0 ? windows[i] : windows[i] - 1, i / GROUPS, i % GROUPS);
      end
      $display("channel sweep with fine time %0d: %0d channels, %0d errors", pass == 0 ? 7 : 0, windows.size(),
               errors - errors_before);
    end

    // the same pairs with every channel masked give no candidate at all
    addrs.delete();
    values.delete();
    for (int l = 0; l < 6; l++) begin
      addrs.push_back(ADDR_MASK + 12'(8 * l));
      values.push_back(32'hFFFF_FFFF);
      addrs.push_back(ADDR_MASK + 12'(8 * l + 4));
      values.push_back(32'hFFFF_FFFF);
    end
    quiet_writes(addrs, values);
    windows.delete();
    for (int l = 0; l < 6; l++) begin
      for (int w = 0; w < GROUPS; w++) begin
        c = xing + 2;
        schedule_hit(align_bus_crossing + c, l, w, 3'd0);
        schedule_hit(align_bus_crossing + c + 1, (l + 3) % 6, w, 3'd7);
        windows.push_back(c);
        crossings(6);
      end
    end
    crossings(8);
    begin
      candidate_t last;
      int count = count_candidates(windows[0], windows[windows.size() - 1] + 4, last);
      if (count != 0)
        fail($sformatf("masked channel sweep: %0d candidates, the last in window %0d (%h %h)", count, last.window,
                       last.first, last.second));
      else
        $display("masked channel sweep: %0d channels, no candidate", windows.size());
    end
    exact_fine = 1'b0;
  endtask

  // scan test mode with scan_en low: the resets come straight from the pins
  task automatic run_scan_mode();
    int key;
    int start;
    int count;
    int id;
    candidate_t last;
    test_mode = 1'b1;
    scan_en = 1'b0;
    power_up();
    read_all_registers(1'b1);
    quiet_write(ADDR_READOUT, {13'h0, 3'd3, 7'h0, 9'd30});
    align();

    for (int k = 0; k < 8; k++) begin
      key = $urandom_range(KEYS - 1);
      start = xing + 2;
      schedule_track(align_bus_crossing + start, key, 0, $urandom_range(1, 5), 1000);
      wait_crossing(start + 10);
      crossings(6);
      count = count_candidates(start - 1, start + 8, last);
      if (count != 1 || last.first[11:6] != 6'(key))
        fail($sformatf("track on key %0d in test mode gave %0d candidates, last %h", key, count, last.first));
    end

    noise_per_10k = 30;
    track_per_mille = 300;
    auto_accept = 1'b1;
    auto_accept_per_mille = 100;
    ready_mode = 2;
    ready_low_per_mille = 200;
    crossings(300);
    stop_traffic();
    ready_mode = 0;
    wait_readout_idle();
    if (streams_done < 5)
      fail($sformatf("only %0d readouts in test mode", streams_done));
    check_accepts_register();
    read_all_registers(1'b0);

    // core reset: ERROR while it lasts, reset values after
    assert_core_reset();
    fabric_cycles(5);
    id = ahb_post(1'b0, ADDR_READOUT, 32'h0);
    ahb_wait(id);
    if (!ahb_error[id])
      fail("OKAY while the core is in reset in test mode");
    release_core();
    core_cycles(30);
    read_all_registers(1'b1);
    align();
    noise_per_10k = 30;
    track_per_mille = 300;
    crossings(60);
    stop_traffic();
  endtask

  // second review cases
  task automatic wait_bus(int target);
    while (bus_crossing < target)
      @(posedge core_clk);
  endtask

  // valid words of one key seen with cand_valid in bus crossings from_crossing to to_crossing
  function automatic int key_reports(int key, int from_crossing, int to_crossing, output int named, output int quality);
    bit [15:0] word;
    int count = 0;
    named = -1;
    quality = -1;
    foreach (candidate_log[i]) begin
      if (candidate_log[i].bus_crossing < from_crossing || candidate_log[i].bus_crossing > to_crossing)
        continue;
      for (int slot = 0; slot < 2; slot++) begin
        word = slot == 0 ? candidate_log[i].first : candidate_log[i].second;
        if (word[15] && int'(word[11:6]) == key) begin
          count++;
          named = named_crossing(candidate_log[i], word);
          quality = int'(word[14:13]);
        end
      end
    end
    return count;
  endfunction

  function automatic string relative(int crossing, int c);
    if (crossing < 0)
      return "no crossing";
    if (crossing == c)
      return "c";
    return crossing > c ? $sformatf("c + %0d", crossing - c) : $sformatf("c - %0d", c - crossing);
  endfunction

  function automatic int all_reports(int from_crossing, int to_crossing);
    int count = 0;
    foreach (candidate_log[i])
      if (candidate_log[i].bus_crossing >= from_crossing && candidate_log[i].bus_crossing <= to_crossing)
        count += candidate_log[i].first[15] + candidate_log[i].second[15];
    return count;
  endfunction

  function automatic void schedule_layers(int crossing, int group, int first_layer, int last_layer, int fine_base);
    for (int layer = first_layer; layer <= last_layer; layer++)
      schedule_hit(crossing, layer, group, 3'(fine_base + layer));
  endfunction

  task automatic default_thresholds();
    bit [11:0] addrs [$];
    bit [31:0] values [$];
    addrs.push_back(ADDR_COLL_THRESH);
    values.push_back(32'h0000_6544);
    addrs.push_back(ADDR_ACCEL_THRESH);
    values.push_back(32'h0000_6544);
    quiet_writes(addrs, values);
  endtask

  // case 2: a top-quality track on key 11 four crossings after one on key 10
  task automatic review_neighbour_tracks();
    int c;
    int count_a;
    int count_b;
    int named_a;
    int named_b;
    int quality_a;
    int quality_b;
    int total;
    default_thresholds();
    crossings(8);
    c = bus_crossing + 2;
    schedule_layers(c, 12, 0, 5, 1);
    wait_bus(c);
    schedule_layers(c + 4, 13, 0, 5, 2);
    wait_bus(c + 20);
    count_a = key_reports(10, c, c + 20, named_a, quality_a);
    count_b = key_reports(11, c, c + 20, named_b, quality_b);
    total = all_reports(c, c + 20);
    review_result(2, count_a == 1 && named_a == c && quality_a == 3,
                  $sformatf("track A on key 10 in crossing c: %0d reports, last names %s with quality %0d", count_a,
                            relative(named_a, c), quality_a));
    review_result(2, count_b == 1 && named_b == c + 4 && quality_b == 3,
                  $sformatf("track B on key 11 in crossing c + 4: %0d reports, last names %s with quality %0d",
                            count_b, relative(named_b, c), quality_b));
    review_result(2, total == 2, $sformatf("%0d candidates in all for tracks A and B", total));
  endtask

  // case 3: four layers in crossing c, the other two in c + 2
  task automatic review_rising_quality();
    int c;
    int count;
    int named;
    int quality;
    int total;
    default_thresholds();
    crossings(8);
    c = bus_crossing + 2;
    schedule_layers(c, 18, 0, 3, 3);
    schedule_layers(c + 2, 18, 4, 5, 3);
    wait_bus(c + 16);
    count = key_reports(16, c, c + 16, named, quality);
    total = all_reports(c, c + 16);
    review_result(3, count == 1 && total == 1 && named == c && quality == 3,
                  $sformatf("track on key 16 rising from quality 1 to 3: %0d candidates, last names %s with quality %0d",
                            total, relative(named, c), quality));
  endtask

  // case 5: one hit sequence after core resets released at different phases and crossings before hit_first
  task automatic review_alignment();
    candidate_t seen [2][$];
    candidate_t entry;
    int release_phases [2] = '{0, 2};
    int lead_cycles [2] = '{12, 112};
    int counter_at_start [2] = '{100, 237};
    int expected_key [3] = '{10, 20, 4};
    int expected_named [3] = '{3, 12, 24};
    int found [3];
    int start;
    int named;
    bit [15:0] word;
    bit same;
    for (int pass = 0; pass < 2; pass++) begin
      stop_traffic();
      assert_core_reset();
      core_cycles(40);
      release_phase = release_phases[pass];
      release_core();
      release_phase = 0;
      core_cycles(lead_cycles[pass]);
      align();
      start = align_bus_crossing + counter_at_start[pass];
      wait_bus(start);
      // the worked example of the time vote on key 10, named start + 3
      schedule_hit(start + 2, 0, 12, 3'd5);
      schedule_hit(start + 3, 1, 12, 3'd1);
      schedule_hit(start + 3, 2, 12, 3'd3);
      schedule_hit(start + 4, 3, 12, 3'd0);
      schedule_hit(start + 4, 4, 12, 3'd4);
      schedule_hit(start + 5, 5, 12, 3'd2);
      wait_bus(start + 6);
      schedule_layers(start + 12, 22, 0, 5, 2);
      wait_bus(start + 20);
      schedule_layers(start + 24, 6, 0, 3, 0);
      schedule_layers(start + 26, 6, 4, 5, 0);
      wait_bus(start + 45);
      foreach (candidate_log[i])
        if (candidate_log[i].bus_crossing >= start && candidate_log[i].bus_crossing <= start + 45) begin
          entry = candidate_log[i];
          entry.bus_crossing -= start;
          seen[pass].push_back(entry);
        end
      for (int t = 0; t < 3; t++)
        found[t] = 0;
      foreach (seen[pass][i])
        for (int slot = 0; slot < 2; slot++) begin
          word = slot == 0 ? seen[pass][i].first : seen[pass][i].second;
          if (!word[15])
            continue;
          named = named_crossing(seen[pass][i], word);
          for (int t = 0; t < 3; t++)
            if (int'(word[11:6]) == expected_key[t] && named == expected_named[t])
              found[t]++;
          if (seen[pass][i].phase != 2 || word[5:2] != 4'd0)
            review_result(5, 1'b0, $sformatf("pass %0d: candidate %h with cand_valid in phase %0d", pass, word,
                                             seen[pass][i].phase));
        end
      review_result(5, found[0] == 1 && found[1] == 1 && found[2] == 1 && all_reports(start, start + 45) == 3,
                    $sformatf("pass %0d, crossing counter %0d at the sequence start, release in phase %0d: keys 10, 20 and 4 named %0d, %0d and %0d times at their crossings, %0d candidates in all",
                              pass, counter_at_start[pass], release_phases[pass], found[0], found[1], found[2],
                              all_reports(start, start + 45)));
    end
    same = seen[0].size() == seen[1].size();
    for (int i = 0; same && i < seen[0].size(); i++)
      same = seen[0][i].bus_crossing == seen[1][i].bus_crossing && seen[0][i].phase == seen[1][i].phase
             && seen[0][i].first == seen[1][i].first && seen[0][i].second == seen[1][i].second;
    for (int i = 0; !same && i < seen[0].size() || !same && i < seen[1].size(); i++)
      $display("review case 5: candidate %0d: pass 0 %s, pass 1 %s", i,
               i < seen[0].size() ? $sformatf("%h %h in crossing %0d", seen[0][i].first, seen[0][i].second,
                                              seen[0][i].bus_crossing) : "none",
               i < seen[1].size() ? $sformatf("%h %h in crossing %0d", seen[1][i].first, seen[1][i].second,
                                              seen[1][i].bus_crossing) : "none");
    review_result(5, same, $sformatf("candidate words and their crossings equal after both resets (%0d and %0d cand_valid with candidates)",
                                     seen[0].size(), seen[1].size()));
  endtask

  // case 4: transfers around the release of the fabric reset, and writes in flight when it falls
  task automatic review_fabric_release();
    bit [31:0] old_value;
    bit [31:0] written;
    bit [31:0] data;
    bit error;
    int id;
    int responses_before = port_checker.release_responses;
    for (int sample_edge = 0; sample_edge <= RESET_SYNC_EDGES + 2; sample_edge++)
      release_edge_write(sample_edge, "review case 4");
    release_edge_write(RESET_SYNC_EDGES + 2, "review case 4, another slave's data phase waiting at the release", 1'b1);
    master_follows_reset = 1'b0;
    for (int delay = 0; delay < 3; delay++) begin
      ahb_drain();
      old_value = model.read_config(ADDR_OFFSET + 4);
      written = {27'h0, ~old_value[4:0]};
      id = ahb_post(1'b1, ADDR_OFFSET + 4, written);
      while (!(data_active && data_request.id == id))
        @(negedge fabric_clk);
      repeat (delay)
        @(negedge fabric_clk);
      #1.0;
      if (!data_active || data_request.id != id || ahb_done.exists(id)) begin
        review_result(4, 1'b0, $sformatf("write ended %0d cycles into its data phase, before the fabric reset could fall",
                                         delay));
        continue;
      end
      assert_fabric_reset();
      fabric_cycles(MIN_RESET_CYCLES);
      release_fabric();
      ahb_wait(id);
      fabric_cycles(2);
      skip_read_checks = 1'b1;
      ahb_read(ADDR_OFFSET + 4, data, error);
      skip_read_checks = 1'b0;
      review_result(4, ahb_error[id] && !error && (data === old_value || data === written),
                    $sformatf("write in flight %0d cycles into its data phase when fabric_rst_n fell: %s, OFFSET_1 reads %s %h (old %h, written %h)",
                              delay, outcome(ahb_error[id]), outcome(error), data, old_value, written));
      if (!error)
        apply_write(ADDR_OFFSET + 4, data);
    end
    fabric_cycles(4);
    review_result(4, port_checker.release_responses - responses_before == 9,
                  $sformatf("port checker saw the first cycle after %0d fabric resets, expected 9",
                            port_checker.release_responses - responses_before));
  endtask

  // case 6: drops on a full queue reach the next accept's header, and the count saturates
  task automatic review_dropped_accepts();
    int index;
    quiet_write(ADDR_READOUT, {13'h0, 3'd7, 7'h0, 9'd20});
    full_occupancy = 1'b1;
    crossings(30);

    // four accepts fill the queue behind a stalled packet of 50 words, seven more are dropped
    ready_mode = 3;
    accept_request = 4;
    crossings(6);
    if (certain_outstanding() != QUEUE_DEPTH)
      review_result(6, 1'b0, $sformatf("%0d accepts certainly queued, expected %0d", certain_outstanding(), QUEUE_DEPTH));
    accept_request = 7;
    crossings(9);
    full_occupancy = 1'b0;
    ready_mode = 0;
    drop_headers("drops", "seven drops", 16'd7);

    // saturation: an accept in every crossing for 65,541 crossings while the queue is full
    full_occupancy = 1'b1;
    crossings(30);
    ready_mode = 3;
    accept_request = 4;
    crossings(6);
    full_occupancy = 1'b0;
    if (certain_outstanding() != QUEUE_DEPTH)
      review_result(6, 1'b0, $sformatf("%0d accepts certainly queued, expected %0d", certain_outstanding(), QUEUE_DEPTH));
    flood_left = 65541;
    while (flood_left > 0)
      crossings(100);
    crossings(2);
    ready_mode = 0;
    drop_headers("flood", "65541 drops", 16'hFFFF);
    check_accepts_register();
  endtask

  // two accepts after a stalled queue: the first header counts the drops, the second none
  task automatic drop_headers(string cause, string drops, bit [15:0] expected);
    int index;
    wait_readout_idle();
    index = stream_log.size();
    accept_request = 2;
    crossings(4);
    wait_readout_idle();
    if (stream_log.size() != index + 2)
      review_result(6, 1'b0, $sformatf("%0d packets for two accepts after the %s", stream_log.size() - index, cause));
    else
      review_result(6, stream_log[index].header[15:0] == expected && stream_log[index + 1].header[15:0] == 16'd0,
                    $sformatf("headers after %s carry %0d and %0d dropped accepts, expected %0d and 0", drops,
                              stream_log[index].header[15:0], stream_log[index + 1].header[15:0], expected));
  endtask

  task automatic run_review();
    watchdog_ns = 2500000.0;
    power_up();
    align();
    crossings(20);
    review_neighbour_tracks();
    review_rising_quality();
    review_alignment();
    review_fabric_release();
    review_dropped_accepts();
  endtask

  // case results, one line each
  function automatic void case_result(string name, bit ok, string text);
    if (ok)
      $display("%s: %s: pass", name, text);
    else
      fail($sformatf("%s: %s: FAIL", name, text));
  endfunction

  function automatic string listed(string problems [$]);
    string text = "";
    for (int i = 0; i < problems.size() && i < 4; i++)
      text = {text, i == 0 ? "" : "; ", problems[i]};
    if (problems.size() > 4)
      text = {text, $sformatf("; %0d more", problems.size() - 4)};
    return text;
  endfunction

  task automatic restart_core();
    assert_core_reset();
    core_cycles(40);
    release_core();
    core_cycles(12);
  endtask

  // realignment
  // A track on key 7 (wire group 9) in crossings 57 to 60, with crossing 60 cut after beats beats. Window 60
  // sees all six layers and gives e1c1, which drops the candidates of windows 59 and 61.
  task automatic cut_track_case(int beats);
    int cut = 60;
    int due;
    int found = 0;
    bit [15:0] word;
    string problems [$];
    restart_core();
    align();
    exact_fine = 1'b1;
    empty_fine = 3'd0;
    wait_crossing(cut - 7);
    schedule_hit(align_bus_crossing + 57, 2, 9, 3'd3);
    schedule_hit(align_bus_crossing + 58, 3, 9, 3'd0);
    schedule_hit(align_bus_crossing + 58, 4, 9, 3'd4);
    schedule_hit(align_bus_crossing + 59, 5, 9, 3'd2);
    schedule_hit(align_bus_crossing + 60, 0, 9, 3'd5);
    schedule_hit(align_bus_crossing + 60, 1, 9, 3'd1);
    realign_beats = beats;
    realign_crossing = cut;
    wait_crossing(cut + 12);
    exact_fine = 1'b0;

    // the k-th cand_valid after alignment belongs to window k, and the track gives one word, with window 60
    foreach (valid_log[k])
      for (int slot = 0; slot < 2; slot++) begin
        word = slot == 0 ? valid_log[k].first : valid_log[k].second;
        if (word[15] && word[11:6] == 6'd7) begin
          found++;
          if (word != 16'hE1C1 || k != cut)
            problems.push_back($sformatf("key 7 gives %h with window %0d, in phase %0d of crossing %0d", word, k,
                                         valid_log[k].phase, valid_log[k].bus_crossing - align_bus_crossing));
        end
      end
    if (found != 1)
      problems.push_back($sformatf("key 7 gives %0d words in all", found));

    // every window from 52 to 63 in its cycle, and named by a receiver as that window
    for (int window = cut - 8; window <= cut + 3; window++) begin
      due = candidate_due(window);
      if (window >= valid_log.size()) begin
        problems.push_back($sformatf("window %0d without cand_valid", window));
        continue;
      end
      if (valid_log[window].cycle != due || valid_log[window].cycle - last_beat_cycle[window] > LATENCY_LIMIT)
        problems.push_back($sformatf("window %0d leaves %0d cycles after its last beat, in phase %0d of crossing %0d, expected %0d",
                                     window, valid_log[window].cycle - last_beat_cycle[window], valid_log[window].phase,
                                     valid_log[window].bus_crossing - align_bus_crossing, due - last_beat_cycle[window]));
      if (named_window(valid_log[window]) - align_bus_crossing != window)
        problems.push_back($sformatf("window %0d taken as window %0d by a receiver", window,
                                     named_window(valid_log[window]) - align_bus_crossing));
    end
    case_result($sformatf("realignment after %s in crossing 60", beats == 1 ? "one beat" : "two beats"),
                problems.size() == 0,
                problems.size() == 0 ? "key 7 gives e1c1 once, with window 60 in phase 2 of crossing 66, none with windows 59 and 61, and cand_valid of windows 52 to 63 leave in their cycles, at most 18 cycles after their last beats"
                                     : listed(problems));
  endtask

  // One hit per layer in every crossing on wire group group + layer, from alignment to crossing last, with
  // crossing 30 cut after beats beats (no cut for 0) and, if asked, an accept in crossing 40.
  task automatic buffer_run(int group, int beats, bit accept, int last);
    restart_core();
    quiet_write(ADDR_READOUT, 32'h0007_000E);
    align();
    steady_group = group;
    if (beats > 0) begin
      realign_beats = beats;
      realign_crossing = 30;
    end
    wait_crossing(39);
    accept_request = accept ? 1 : 0;
    wait_crossing(last);
    steady_group = -1;
    wait_readout_idle();
  endtask

  // the accept reads crossings 26 to 33 at latency 14 and W = 8, and with them the word of crossing 29, which
  // stands in the record builder when crossing 30 is cut
  task automatic cut_buffer_case(int group, int beats, string history);
    bit [63:0] expected [$];
    int index = stream_log.size();
    int first_difference = -1;
    string name = $sformatf("hit buffer across a realignment after %s in crossing 30%s", beats == 1 ? "one beat" : "two beats",
                            history);
    buffer_run(group, beats, 1'b1, 45);
    if (stream_log.size() != index + 1) begin
      case_result(name, 1'b0, $sformatf("%0d packets for the accept in crossing 40", stream_log.size() - index));
      return;
    end
    model.stream(stream_log[index].a, stream_log[index].number, int'(stream_log[index].dropped), 48'h0, expected);
    for (int j = 0; j < rx_words.size() && j < expected.size(); j++)
      if (first_difference < 0 && rx_words[j] !== expected[j])
        first_difference = j;
    case_result(name, stream_log[index].lost == 0 && rx_words.size() == expected.size() && first_difference < 0,
                $sformatf("accept in crossing 40 sent %0d data words with lost mask %h, expected the %0d words written and lost mask 0%s",
                          stream_log[index].data_words, stream_log[index].lost, expected.size() - 2,
                          first_difference < 0 ? "" : $sformatf(", word %0d is %h, written %h", first_difference,
                                                                rx_words[first_difference], expected[first_difference])));
  endtask

  // Read slot of cycle at, by the table of cycles around a realignment: the old count holds up to the cycle in
  // which the realigning beat is registered, and the cycle after that carries the write of crossing n - 1.
  function automatic bit read_slot(int at, output int slot);
    int m = -1;
    int step;
    slot = 0;
    foreach (crossing_cycle[k])
      if (crossing_cycle[k] <= at)
        m = k;
    if (m < 0)
      return 1'b0;
    foreach (cut_crossings[i])
      if (m == cut_crossings[i] + 1 && at <= crossing_cycle[m] + 2) begin
        step = at - crossing_cycle[m - 1];
        slot = m - 1;
        return at != crossing_cycle[m] + 2 && step >= 2;
      end
    step = at - crossing_cycle[m];
    slot = step == 0 ? m - 1 : m;
    return step == 0 || step == 2;
  endfunction

  function automatic string cycle_list(int cycles [$], int base);
    string text = "";
    foreach (cycles[i])
      text = {text, i == 0 ? "" : ", ", $sformatf("%0d", cycles[i] - base)};
    return text;
  endfunction

  // An accept on the aligning beat at latency 2 and W = 8, with crossing 0 cut after beats beats and one hit per
  // layer in every crossing. The engine starts in the cycles of the cut, while the first crossings write no word.
  task automatic cut_read_case(int beats);
    int index = stream_log.size();
    int x;
    int start;
    int at;
    int slot;
    int c;
    int sent [8];
    int due_read [$];
    int due [$];
    int first_difference = -1;
    bit [63:0] word;
    bit [63:0] expected [$];
    bit [47:0] lost = '0;
    stream_t entry;
    string problems [$];
    string name = $sformatf("readout across a realignment after %s in crossing 0", beats == 1 ? "one beat" : "two beats");

    restart_core();
    quiet_write(ADDR_READOUT, 32'h0007_0002);
    ready_mode = 0;
    steady_group = 5;
    realign_beats = beats;
    realign_crossing = 0;
    accept_request = 1;
    align();
    wait_crossing(8);
    wait_readout_idle();
    steady_group = -1;
    if (stream_log.size() != index + 1) begin
      case_result(name, 1'b0, $sformatf("%0d packets for the accept on the aligning beat", stream_log.size() - index));
      return;
    end
    entry = stream_log[index];

    // schedule from the realigning beat in cycle x
    // Phase 0 of crossing 1 comes one or two cycles after the l1a here, and the engine holds the accept only from
    // the third cycle after it, as it does at phase 0 of crossing a + 1 of an uncut crossing.
    x = crossing_cycle[1];
    start = entry.issue_cycle + 3 > x ? entry.issue_cycle + 3 : x;
    at = start;
    for (int i = 0; i < 8; i++) begin
      while (!read_slot(at, slot))
        at++;
      due_read.push_back(at);
      c = i - 2;
      sent[i] = 0;
      for (int layer = 0; layer < 6; layer++) begin
        word = model.buffer_word(c, layer);
        if (model.word_lost(c, slot))
          lost[6 * i + layer] = 1'b1;
        else if (word[31])
          sent[i]++;
      end
      at += sent[i] > 3 ? sent[i] : 3;
    end
    due.push_back(start + 2);
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < sent[i]; j++)
        due.push_back(due_read[i] + 4 + j);
    due.push_back(due_read[7] + 4 + (sent[7] > 1 ? sent[7] : 1));

    // header, words and trailer in their cycles, the words as written
    for (int j = 0; j < rx_cycle.size() && j < due.size(); j++)
      if (first_difference < 0 && rx_cycle[j] != due[j])
        first_difference = j;
    if (first_difference >= 0)
      problems.push_back($sformatf("word %0d in x + %0d, due in x + %0d", first_difference,
                                   rx_cycle[first_difference] - x, due[first_difference] - x));
    model.stream(entry.a, entry.number, int'(entry.dropped), lost, expected);
    first_difference = -1;
    for (int j = 0; j < rx_words.size() && j < expected.size(); j++)
      if (first_difference < 0 && rx_words[j] !== expected[j])
        first_difference = j;
    if (first_difference >= 0)
      problems.push_back($sformatf("word %0d is %h, written %h", first_difference, rx_words[first_difference],
                                   expected[first_difference]));

    case_result(name, problems.size() == 0 && entry.lost == lost && rx_cycle.size() == due.size(),
                $sformatf("l1a on the aligning beat, latency 2, W = 8, realigning beat in cycle x: header in x + %0d, trailer in x + %0d, %0d data words, lost mask %h; reads due in read slots x + %s, header in x + %0d, trailer in x + %0d, %0d data words, lost mask %h%s",
                          entry.first_cycle - x, entry.last_cycle - x, entry.data_words,
                          entry.lost, cycle_list(due_read, x), due[0] - x, due[due.size() - 1] - x, due.size() - 2,
                          lost, problems.size() == 0 ? "" : {"; ", listed(problems)}));
  endtask

  task automatic run_realignment();
    // every case reports its line, so a failing case must not end the run
    max_errors = 200;
    power_up();

    // window pipeline across a cut crossing
    cut_track_case(2);
    cut_track_case(1);

    // hit buffer across a cut crossing: address 29 holds crossing 541 before the first two cuts, and crossing 29
    // of the run before the core reset before the last two
    buffer_run(5, 0, 1'b0, 545);
    cut_buffer_case(10, 1, "");
    cut_buffer_case(15, 2, "");
    buffer_run(5, 0, 1'b0, 45);
    cut_buffer_case(20, 1, ", crossing 29 written before a core reset");
    buffer_run(5, 0, 1'b0, 45);
    cut_buffer_case(20, 2, ", crossing 29 written before a core reset");

    // reads of an accept that starts in the cycles of a cut crossing 0
    cut_read_case(1);
    cut_read_case(2);
  endtask

  // slave and resets
  // A write of 00001357 to COLL_THRESH driven straight on the bus, its address phase sampled at edge E, with
  // core_rst_n low for width ns from offset ns after E. COLL_THRESH is read from the fifth edge after the release.
  task automatic reset_write_case(string name, real offset, real width, bit error_only);
    bit [31:0] data;
    bit error;
    bit taken;
    bit response;
    bit ended;
    bit released = 1'b0;
    int waited = 0;
    ahb_drain();
    drive_word_address(ADDR_COLL_THRESH, 1'b1);
    fork
      begin
        #(FABRIC_PERIOD_NS / 2.0 + offset);
        assert_core_reset();
        #(width);
        release_core();
        released = 1'b1;
      end
    join_none
    @(negedge fabric_clk);
    taken = edge_ready === 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0000_1357;

    // the data phase ends at the first rising edge with the bus ready high
    do begin
      @(negedge fabric_clk);
      waited++;
    end while (edge_ready !== 1'b1 && waited < 100);
    ended = edge_ready === 1'b1;
    response = edge_resp;
    direct_drive = 1'b0;
    wait (released);
    fabric_cycles(4);
    skip_read_checks = 1'b1;
    ahb_read(ADDR_COLL_THRESH, data, error);
    skip_read_checks = 1'b0;
    case_result(name, taken && ended && (response || !error_only) && !error && data === 32'h0000_6544,
                $sformatf("core_rst_n low %0.0f ns from %s: write %s, COLL_THRESH reads %s %h, expected %s00006544",
                          width, offset < 0.0 ? $sformatf("%0.1f ns before the address phase", -offset)
                                              : $sformatf("%0.2f core cycles after the address phase", offset / core_period_ns),
                          !taken ? "not taken" : (ended ? $sformatf("ended with %s after %0d wait states", outcome(response), waited - 1)
                                                        : "did not end"),
                          outcome(error), data, error_only ? "ERROR and " : ""));
    align();
  endtask

  // A read of ID or a write of COLL_THRESH driven straight on the bus, its address phase at the rising edge at
  // start. With reset, core_rst_n falls offset ns after the rising edge edges periods after start and stays low
  // 112.5 ns. Returns the outputs in the cycle after that edge (after the edge that raises ahb_hreadyout for
  // edges -1), and how many edges after start ahb_hreadyout rises.
  task automatic timed_transfer(bit write, real start, int edges, bit reset, real offset, output logic [33:0] outputs,
                                output int completing);
    bit released = !reset;
    completing = -1;
    outputs = 'x;
    while ($realtime < start - 20.0)
      @(negedge fabric_clk);
    direct_drive = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = write ? ADDR_COLL_THRESH : ADDR_ID;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    if (reset)
      fork
        begin
          #(FABRIC_PERIOD_NS / 2.0 + edges * FABRIC_PERIOD_NS + offset);
          assert_core_reset();
          #(FABRIC_PERIOD_NS / 2.0 + 100.0);
          release_core();
          released = 1'b1;
        end
      join_none

    // the negedge after edge start + k periods shows what the slave decided at that edge
    for (int k = 0; k < 100; k++) begin
      @(negedge fabric_clk);
      if (k == 0) begin
        if ($realtime != start + FABRIC_PERIOD_NS / 2.0 || edge_ready !== 1'b1)
          fail($sformatf("transfer not taken at the rising edge at %0.3f ns", start));
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = 32'h0000_1357;
      end else if (edge_ready === 1'b1) begin
        break;
      end
      if (k == edges || (edges < 0 && completing < 0 && ahb_hreadyout === 1'b1))
        outputs = {ahb_hreadyout, ahb_hresp, ahb_hrdata};
      if (completing < 0 && ahb_hreadyout === 1'b1)
        completing = k;
    end
    direct_drive = 1'b0;
    wait (released);
    fabric_cycles(6);
  endtask

  // Runs one transfer without a reset to find the edge E at which it ends, then the same transfer twice in the
  // same phase of both clocks, with core_rst_n falling 1 ps before E and 1 ps after E.
  task automatic edge_reset_case(bit write);
    logic [33:0] outputs [3];
    int completing [3];
    real first;
    real start;
    real repeat_ns;
    int period_ps;
    int left;
    int right;
    int rest;
    int id;
    bit [31:0] data;
    bit error;

    // fabric cycles after which both clocks stand in the same phase again, from the core period in ps
    @(posedge core_clk);
    first = $realtime;
    @(posedge core_clk);
    period_ps = $rtoi(($realtime - first) * 1000.0 + 0.5);
    left = $rtoi(FABRIC_PERIOD_NS * 1000.0 + 0.5);
    right = period_ps;
    while (right != 0) begin
      rest = left % right;
      left = right;
      right = rest;
    end
    repeat_ns = FABRIC_PERIOD_NS * real'(period_ps / left);

    // every run starts with COLL_THRESH at its reset value and READOUT in ahb_hrdata
    for (int run = 0; run < 3; run++) begin
      id = ahb_post(1'b1, ADDR_COLL_THRESH, 32'h0000_6544);
      ahb_wait(id);
      ahb_read(ADDR_READOUT, data, error);
      ahb_drain();
      if (run == 0) begin
        @(posedge fabric_clk);
        start = $realtime + 2.0 * FABRIC_PERIOD_NS;
        timed_transfer(write, start, -1, 1'b0, 0.0, outputs[0], completing[0]);
      end else begin
        timed_transfer(write, start + run * repeat_ns, completing[0], 1'b1, run == 1 ? -0.001 : 0.001, outputs[run],
                       completing[run]);
      end
    end
    case_result($sformatf("core reset 1 ps before and 1 ps after the edge that ends a %s", write ? "write of COLL_THRESH" : "read of ID"),
                completing[0] > 0 && outputs[0] === outputs[2] && outputs[1] === outputs[2],
                $sformatf("edge %0d after the address phase, both clocks in the same phase every %0.3f us: hreadyout, hresp and hrdata in the next cycle %b %b %h without a core reset, %b %b %h with it falling before the edge, %b %b %h with it falling after",
                          completing[0], repeat_ns / 1000.0, outputs[0][33], outputs[0][32], outputs[0][31:0],
                          outputs[1][33], outputs[1][32], outputs[1][31:0], outputs[2][33], outputs[2][32],
                          outputs[2][31:0]));
  endtask

  // An idle cycle at edge idle_edge after fabric_rst_n rises, selected or not, with the bus ready high from
  // elsewhere. Before an idle cycle at edge 4 the bus ready is held low at edge 3, as by a waiting data phase of
  // another slave, because a ready bus at edge 3 would end the release there.
  task automatic release_idle_case(int low_ns, int idle_edge, bit select);
    logic [1:0] seen;
    logic [1:0] release_seen = 2'b01;
    ahb_drain();
    @(negedge fabric_clk);
    direct_drive = 1'b1;
    hready_elsewhere = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    assert_fabric_reset();
    repeat ($rtoi(low_ns / FABRIC_PERIOD_NS)) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    fabric_release_time = $realtime;
    repeat (2) @(negedge fabric_clk);

    // edge 3 with the bus ready low, then the idle cycle
    if (idle_edge > 3) begin
      hready_elsewhere = 1'b0;
      @(negedge fabric_clk);
      release_seen = {ahb_hreadyout, ahb_hresp};
      hready_elsewhere = 1'b1;
    end
    ahb_hsel = select;
    ahb_haddr = ADDR_ID;
    ahb_hwrite = 1'b0;
    @(negedge fabric_clk);
    seen = {ahb_hreadyout, ahb_hresp};
    ahb_hsel = 1'b0;
    repeat (4) @(negedge fabric_clk);
    hready_elsewhere = 1'b0;
    @(negedge fabric_clk);
    direct_drive = 1'b0;

    if (idle_edge > 3)
      case_result("idle cycle after the fabric reset", release_seen === 2'b01 && seen === 2'b10,
                  $sformatf("fabric_rst_n low %0d ns, the bus ready low at edge 3 and ahb_hsel with IDLE and the bus ready at edge %0d after it rises: hreadyout %b hresp %b after edge 3 and %b %b after edge %0d, expected 0 1 and 1 0",
                            low_ns, idle_edge, release_seen[1], release_seen[0], seen[1], seen[0], idle_edge));
    else
      case_result(select ? "idle cycle after the fabric reset" : "unselected cycle after the fabric reset", seen === 2'b10,
                  $sformatf("fabric_rst_n low %0d ns, ahb_hsel %s and the bus ready at edge %0d after it rises: hreadyout %b hresp %b in the next cycle, expected 1 and 0",
                            low_ns, select ? "with IDLE" : "low", idle_edge, seen[1], seen[0]));
  endtask

  task automatic run_slave_reset();
    // every case reports its line, so a failing case must not end the run
    max_errors = 200;
    power_up();
    align();
    crossings(10);

    // write held over a core reset
    for (int step = 0; step <= 12; step++)
      reset_write_case("write held over a core reset", (4.0 + step * 2.0 / 3.0) * core_period_ns, 100.0, 1'b0);
    reset_write_case("write held over a core reset", 8.0 * core_period_ns, 800.0, 1'b0);
    reset_write_case("write sampled at the first edge after core_rst_n falls", -7.5, 100.0, 1'b1);

    // core reset at the edge that ends a transfer
    edge_reset_case(1'b0);
    edge_reset_case(1'b1);

    // idle cycle after the fabric reset
    for (int low = 100; low <= 200; low += 100) begin
      release_idle_case(low, 3, 1'b1);
      release_idle_case(low, 3, 1'b0);
      release_idle_case(low, 4, 1'b1);
    end
  endtask

  // readout rate
  // a lone accept with ro_ready high against the read schedule of the model
  task automatic read_rate_case(string name);
    int read_cycle [8];
    int sent [8];
    bit [47:0] lost;
    int trailer;
    int index;
    int start;
    int late = -1;
    int due [$];
    stream_t entry;
    ready_mode = 0;
    index = stream_log.size();
    accept_request = 1;
    crossings(2);
    wait_readout_idle();
    if (stream_log.size() != index + 1) begin
      case_result(name, 1'b0, $sformatf("%0d packets for a lone accept", stream_log.size() - index));
      return;
    end
    entry = stream_log[index];
    start = entry.issue_cycle;

    // header two cycles after the first read, the words of address i from four cycles after its read
    trailer = model.read_schedule(entry.a, read_cycle, sent, lost);
    due.push_back(start + read_cycle[0] + 2);
    for (int i = 0; i < entry.width; i++)
      for (int j = 0; j < sent[i]; j++)
        due.push_back(start + read_cycle[i] + 4 + j);
    due.push_back(start + trailer);
    for (int j = 0; j < rx_cycle.size() && j < due.size(); j++)
      if (late < 0 && rx_cycle[j] != due[j])
        late = j;
    case_result(name, entry.lost == lost && rx_cycle.size() == due.size() && late < 0,
                $sformatf("latency %0d, l1a in cycle L: header in L + %0d, trailer in L + %0d, %0d data words, lost mask %h; reads due in L + %0d to L + %0d, header in L + %0d, trailer in L + %0d, %0d data words, lost mask %h%s",
                          model.latency, entry.first_cycle - start, entry.last_cycle - start, entry.data_words, entry.lost,
                          read_cycle[0], read_cycle[entry.width - 1], due[0] - start, trailer, due.size() - 2, lost,
                          late < 0 || late >= due.size() - 1 ? ""
                                   : $sformatf(", word %0d in L + %0d, due in L + %0d", late, rx_cycle[late] - start,
                                               due[late] - start)));
  endtask

  task automatic run_read_rate();
    // every case reports its line, so a failing case must not end the run
    max_errors = 200;
    power_up();
    stop_traffic();
    quiet_write(ADDR_READOUT, 32'h0007_0002);
    align();

    // no hits: no address sends a word
    crossings(20);
    read_rate_case("readout of empty crossings");

    // two hits in every crossing, one in layers 0 to 2 and one in layers 3 to 5
    restart_core();
    quiet_write(ADDR_READOUT, 32'h0007_01FF);
    pair_hits = 1'b1;
    align();
    wait_crossing(540);
    read_rate_case("readout of two words per crossing");
    pair_hits = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    foreach (plan_hit[slot, layer, group]) begin
      plan_hit[slot][layer][group] = 1'b0;
      plan_fine[slot][layer][group] = 3'd0;
    end
    model = new(KEYS);
    model.reset();
    $display("test %s, seed %0d, core period %0.4f ns", test_name, seed, core_period_ns);
    case (test_name)
      "workload": run_workload(4000);
      "core_reset": begin
        run_core_reset();
        run_slave_reset();
      end
      "fabric_reset": run_fabric_reset();
      "ahb": run_ahb();
      "ready": run_ready();
      "tracks": begin
        run_tracks();
        run_ghost();
        run_realignment();
      end
      "thresholds": run_thresholds();
      "stall": run_stall();
      "occupancy": begin
        run_occupancy();
        run_read_rate();
      end
      "ghost": run_ghost();
      "channels": run_channels();
      "scan_mode": run_scan_mode();
      "review": run_review();
      "realignment": run_realignment();
      "slave_reset": run_slave_reset();
      "read_rate": run_read_rate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    background_on = 1'b0;
    ahb_drain();
    crossings(10);
    if (windows_checked == 0)
      fail("no candidate window checked");
    $display("%0d windows and %0d readouts checked, %0d OKAY and %0d ERROR responses", windows_checked, streams_done,
             ahb_okay_count, ahb_error_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
