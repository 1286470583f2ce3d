`timescale 1ns/1ps

module release_compare_tb;
  import acf_bench_pkg::*;

  localparam int REPORT_LIMIT = 20;
  // a core reset must span four fabric cycles, 13 core cycles at the nominal period
  localparam int CORE_RESET_MIN = 13;
  localparam int FABRIC_RESET_MIN = 5;

  // inputs, shared by both releases
  logic                 core_clk = 1'b0;
  logic                 fabric_clk = 1'b0;
  logic                 core_rst_n = 1'b0;
  logic                 fabric_rst_n = 1'b0;
  logic [BEAT_BITS-1:0] hit_data = '0;
  logic                 hit_valid = 1'b0;
  logic                 hit_first = 1'b0;
  logic                 l1a = 1'b0;
  logic                 ro_ready = 1'b1;
  logic                 ahb_hsel = 1'b0;
  logic [11:0]          ahb_haddr = '0;
  logic [1:0]           ahb_htrans = 2'b00;
  logic                 ahb_hwrite = 1'b0;
  logic [2:0]           ahb_hsize = 3'd2;
  logic [31:0]          ahb_hwdata = '0;
  logic                 ahb_hready;
  logic                 test_mode = 1'b0;
  logic                 scan_en = 1'b0;
  logic [8:0]           scan_in = '0;

  // outputs of the current design
  logic        cand_valid_current;
  logic [15:0] cand_first_current;
  logic [15:0] cand_second_current;
  logic        ro_valid_current;
  logic [63:0] ro_data_current;
  logic        ro_last_current;
  logic        ahb_hreadyout_current;
  logic        ahb_hresp_current;
  logic [31:0] ahb_hrdata_current;
  logic [8:0]  scan_out_current;

  // outputs of release 1.1.1
  logic        cand_valid_r111;
  logic [15:0] cand_first_r111;
  logic [15:0] cand_second_r111;
  logic        ro_valid_r111;
  logic [63:0] ro_data_r111;
  logic        ro_last_r111;
  logic        ahb_hreadyout_r111;
  logic        ahb_hresp_r111;
  logic [31:0] ahb_hrdata_r111;
  logic [8:0]  scan_out_r111;

  // the master follows the current design; a ready that differs is reported anyway
  assign ahb_hready = ahb_hreadyout_current;

  iguana_acf u_current (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .hit_data     (hit_data),
    .hit_valid    (hit_valid),
    .hit_first    (hit_first),
    .l1a          (l1a),
    .cand_valid   (cand_valid_current),
    .cand_first   (cand_first_current),
    .cand_second  (cand_second_current),
    .ro_valid     (ro_valid_current),
    .ro_data      (ro_data_current),
    .ro_last      (ro_last_current),
    .ro_ready     (ro_ready),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout_current),
    .ahb_hresp    (ahb_hresp_current),
    .ahb_hrdata   (ahb_hrdata_current),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out_current)
  );

  iguana_acf_r111 u_r111 (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .hit_data     (hit_data),
    .hit_valid    (hit_valid),
    .hit_first    (hit_first),
    .l1a          (l1a),
    .cand_valid   (cand_valid_r111),
    .cand_first   (cand_first_r111),
    .cand_second  (cand_second_r111),
    .ro_valid     (ro_valid_r111),
    .ro_data      (ro_data_r111),
    .ro_last      (ro_last_r111),
    .ro_ready     (ro_ready),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout_r111),
    .ahb_hresp    (ahb_hresp_r111),
    .ahb_hrdata   (ahb_hrdata_r111),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out_r111)
  );

  // run settings
  int  seed = 1;
  real core_period_ns = 8.3166;
  real fabric_phase_ns = 3.7;
  int  run_crossings = 6000;
  int  density = 50;
  int  accept_rate = 40;
  int  total_cycles;

  // activity, for the summary
  int  core_cycle = 0;
  int  aligned_crossings = 0;
  int  accepts_sent = 0;
  int  candidates_seen = 0;
  int  words_seen = 0;
  int  packets_seen = 0;
  int  ready_low_cycles = 0;
  int  unknown_cycles = 0;
  int  writes_okay = 0;
  int  reads_okay = 0;
  int  errors_seen = 0;
  int  core_resets = 0;
  int  fabric_resets = 0;

  // comparison
  int differences = 0;
  int compared_edges = 0;

  function automatic void finish_run();
    $display("summary: seed %0d, density %0d per mille, %0d core cycles, %0d crossings aligned",
             seed, density, core_cycle, aligned_crossings);
    $display("summary: %0d accepts, %0d valid candidate words, %0d stream words, %0d packets, %0d cycles of ro_ready low",
             accepts_sent, candidates_seen, words_seen, packets_seen, ready_low_cycles);
    $display("summary: %0d writes and %0d reads with OKAY, %0d ERROR responses, %0d core and %0d fabric resets",
             writes_okay, reads_okay, errors_seen, core_resets, fabric_resets);
    $display("summary: %0d edges compared, %0d core cycles with an unknown output", compared_edges, unknown_cycles);
    if (differences == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d differences", differences);
    end
    $finish;
  endfunction

  function automatic void match(string clock_edge, string port, logic [63:0] current, logic [63:0] old);
    if (current !== old) begin
      differences++;
      $display("BENCH FAIL at %0.3f ns (%s): %s current %0h, release 1.1.1 %0h", $realtime, clock_edge, port,
               current, old);
      if (differences >= REPORT_LIMIT)
        finish_run();
    end
  endfunction

  function automatic void compare(string clock_edge);
    compared_edges++;
    match(clock_edge, "cand_valid", cand_valid_current, cand_valid_r111);
    match(clock_edge, "cand_first", cand_first_current, cand_first_r111);
    match(clock_edge, "cand_second", cand_second_current, cand_second_r111);
    // The stream is not compared. Release 1.1.1 reads the next address four cycles after an address
    // with three words or fewer, where the read schedule reads it three cycles after.
    match(clock_edge, "ahb_hreadyout", ahb_hreadyout_current, ahb_hreadyout_r111);
    match(clock_edge, "ahb_hresp", ahb_hresp_current, ahb_hresp_r111);
    // STATUS and ACCEPTS follow the stream, so their read data is compared only in neither release
    if (!data_queue && !result_queue)
      match(clock_edge, "ahb_hrdata", ahb_hrdata_current, ahb_hrdata_r111);
    match(clock_edge, "scan_out", scan_out_current, scan_out_r111);
  endfunction

  always @(posedge core_clk) compare("core_clk rise");
  always @(negedge core_clk) compare("core_clk fall");
  always @(posedge fabric_clk) compare("fabric_clk rise");
  always @(negedge fabric_clk) compare("fabric_clk fall");

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.3166;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("fabric_phase_ns=%f", fabric_phase_ns))
      fabric_phase_ns = 1.3 + 0.731 * (seed % 29);
    #(fabric_phase_ns);
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  // core side state
  int  phase = 0;
  bit  aligned = 1'b0;
  int  align_wait = 0;
  int  core_hold_left = 0;
  int  core_reset_request = 0;
  int  crossing_count = 0;

  int  segment_left = 0;
  int  density_now = 0;
  int  track_rate = 0;
  int  invalid_rate = 0;
  int  ready_low_rate = 0;
  int  stall_rate = 0;
  int  stall_left = 0;
  int  burst_left = 0;

  bit                 plan_hit [4][6][GROUPS];
  bit [BEAT_BITS-1:0] beat_word [3];
  bit                 beat_valid [3];

  function automatic int pick(int choices [$]);
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  function automatic void new_segment();
    segment_left = 3 * $urandom_range(100, 600);
    density_now = pick('{density, density, density, 0, 1, 10, 50, 200});
    track_rate = pick('{0, 20, 100});
    invalid_rate = pick('{0, 20, 20, 100});
    ready_low_rate = pick('{0, 0, 100, 300, 700});
    stall_rate = pick('{0, 0, 1, 2});
  endfunction

  // a straight or leaning track, its later layers possibly one crossing late
  function automatic void plan_track();
    int key = $urandom_range(KEYS - 1);
    int lean = $urandom_range(2) - 1;
    int split = $urandom_range(1, 6);
    int group;
    for (int layer = 0; layer < 6; layer++) begin
      group = key + 2 + (lean * (layer - 2)) / 2;
      if (group >= 0 && group < GROUPS && $urandom_range(99) < 90)
        plan_hit[(crossing_count + 1 + (layer >= split ? 1 : 0)) % 4][layer][group] = 1'b1;
    end
  endfunction

  function automatic void build_crossing();
    int slot;
    crossing_count++;
    slot = crossing_count % 4;
    for (int b = 0; b < 3; b++) begin
      for (int chunk = 0; chunk < BEAT_BITS; chunk += 32)
        beat_word[b][chunk +: 32] = $urandom;
      beat_valid[b] = $urandom_range(999) >= invalid_rate;
    end
    for (int layer = 0; layer < 6; layer++) begin
      for (int w = 0; w < GROUPS; w++) begin
        beat_word[layer / 2][8 * w + 4 * (layer % 2)] = plan_hit[slot][layer][w]
                                                         || $urandom_range(999) < density_now;
        plan_hit[slot][layer][w] = 1'b0;
      end
    end
    if ($urandom_range(999) < track_rate)
      plan_track();
  endfunction

  task automatic drive_core();
    bit stray;
    bit aligning;
    forever begin
      @(negedge core_clk);
      core_cycle++;
      if (segment_left == 0)
        new_segment();
      else
        segment_left--;

      // core reset, asserted and released between edges
      if (core_reset_request > 0) begin
        core_rst_n = 1'b0;
        core_hold_left = core_reset_request;
        core_reset_request = 0;
        aligned = 1'b0;
        core_resets++;
      end else if (core_hold_left > 0) begin
        core_hold_left--;
        if (core_hold_left == 0) begin
          core_rst_n = 1'b1;
          align_wait = $urandom_range(1, 60);
        end
      end

      // beats
      // Release 1.1.1 gives no window to a crossing cut by a realignment, so the beats never realign.
      phase = (phase + 1) % 3;
      aligning = 1'b0;
      if (!aligned && core_rst_n && align_wait > 0) begin
        align_wait--;
        if (align_wait == 0) begin
          phase = 0;
          aligned = 1'b1;
          aligning = 1'b1;
        end
      end
      if (phase == 0)
        build_crossing();
      if (aligning)
        beat_valid[0] = 1'b1;
      if (aligned && phase == 0)
        aligned_crossings++;
      hit_data = beat_word[phase];
      hit_valid = beat_valid[phase];
      hit_first = aligned && phase == 0;

      // a hit_first on an invalid beat, which must neither align nor realign
      stray = $urandom_range(999) < 2 && !(aligned && phase == 0);
      if (stray) begin
        hit_valid = 1'b0;
        hit_first = 1'b1;
      end

      // accepts, in bursts that fill the queue
      l1a = 1'b0;
      if (aligned && phase == 0) begin
        if (burst_left == 0 && $urandom_range(999) < 5)
          burst_left = $urandom_range(3, 12);
        if (burst_left > 0) begin
          burst_left--;
          l1a = 1'b1;
        end else begin
          l1a = $urandom_range(999) < accept_rate;
        end
        accepts_sent += l1a;
      end else begin
        l1a = $urandom_range(999) < 3;
      end

      // receiver, with long stalls now and then
      if (stall_left == 0 && $urandom_range(999) < stall_rate)
        stall_left = $urandom_range(50, 1000);
      if (stall_left > 0) begin
        stall_left--;
        ro_ready = 1'b0;
      end else begin
        ro_ready = $urandom_range(999) >= ready_low_rate;
      end
      ready_low_cycles += !ro_ready;
    end
  endtask

  // activity of the current design, for the summary
  always @(posedge core_clk) begin
    if (cand_valid_current === 1'b1)
      candidates_seen += (cand_first_current[15] === 1'b1) + (cand_second_current[15] === 1'b1);
    if (ro_valid_current === 1'b1 && ro_ready === 1'b1) begin
      words_seen++;
      packets_seen += ro_last_current === 1'b1;
    end
  end

  always @(negedge core_clk) begin
    if (core_cycle > 50 && core_rst_n
        && $isunknown({cand_valid_current, cand_first_current, cand_second_current, ro_valid_current, ro_last_current,
                       ro_valid_current ? ro_data_current : 64'h0, ahb_hreadyout_current, ahb_hresp_current,
                       ahb_hrdata_current, scan_out_current}))
      unknown_cycles++;
  end

  // ahb-lite master on fabric_clk
  bit        ready_seen = 1'b0;
  bit        response_seen = 1'b0;
  bit        address_active = 1'b0;
  bit        data_active = 1'b0;
  bit        address_write = 1'b0;
  bit        data_write = 1'b0;
  bit [31:0] address_value = '0;
  bit [31:0] data_value = '0;
  bit        address_queue = 1'b0;
  bit        data_queue = 1'b0;
  bit        result_queue = 1'b0;
  int        gap_left = 0;
  int        fabric_hold_left = 0;
  int        fabric_reset_request = 0;
  bit        bus_quiet = 1'b0;

  always @(posedge fabric_clk) begin
    ready_seen = ahb_hready === 1'b1;
    response_seen = ahb_hresp_current === 1'b1;
  end

  function automatic bit [11:0] random_register();
    bit [11:0] list [$] = '{ADDR_ID, ADDR_STATUS, ADDR_CROSSING, ADDR_ACCEPTS, ADDR_READOUT, ADDR_COLL_THRESH,
                            ADDR_ACCEL_THRESH};
    for (int i = 0; i < 6; i++) begin
      list.push_back(ADDR_ENVELOPE + 12'(4 * i));
      list.push_back(ADDR_OFFSET + 12'(4 * i));
      list.push_back(ADDR_MASK + 12'(8 * i));
      list.push_back(ADDR_MASK + 12'(8 * i + 4));
    end
    return list[$urandom_range(list.size() - 1)];
  endfunction

  function automatic bit [11:0] random_setting();
    bit [11:0] addr;
    do
      addr = random_register();
    while (addr < ADDR_READOUT);
    return addr;
  endfunction

  function automatic bit [2:0] threshold_field();
    return 3'($urandom_range(99) < 70 ? $urandom_range(2, 6) : $urandom_range(0, 7));
  endfunction

  function automatic bit [4:0] envelope_field();
    return 5'($urandom) | ($urandom_range(99) < 70 ? 5'b00100 : 5'b00000);
  endfunction

  // settings that keep the trigger and the stream busy, with stray upper bits now and then
  function automatic bit [31:0] random_value(bit [11:0] addr);
    bit [31:0] value = '0;
    int        latency;
    if (addr == ADDR_READOUT) begin
      case ($urandom_range(3))
        0, 1: latency = $urandom_range(2, 40);
        2: latency = $urandom_range(480, 511);
        default: latency = $urandom_range(0, 511);
      endcase
      value = {13'h0, 3'($urandom), 7'h0, 9'(latency)};
    end else if (addr == ADDR_COLL_THRESH || addr == ADDR_ACCEL_THRESH) begin
      value = {17'h0, threshold_field(), 1'b0, threshold_field(), 1'b0, threshold_field(), 1'b0, threshold_field()};
    end else if (addr >= ADDR_ENVELOPE && addr < ADDR_OFFSET) begin
      value = {11'h0, envelope_field(), 3'h0, envelope_field(), 3'h0, envelope_field()};
    end else if (addr >= ADDR_OFFSET && addr < ADDR_MASK) begin
      value = 32'($urandom_range(99) < 50 ? $urandom_range(0, 8) : $urandom_range(0, 31));
    end else begin
      case ($urandom_range(9))
        0, 1, 2, 3, 4, 5, 6: value = '0;
        7, 8: value = 32'h1 << $urandom_range(31);
        default: value = $urandom & $urandom;
      endcase
    end
    if ($urandom_range(99) < 10)
      value |= $urandom & ~32'h001F_FFFF;
    return value;
  endfunction

  function automatic int random_gap();
    case ($urandom_range(19))
      0, 1, 2, 3, 4, 5, 6: return 0;
      7, 8, 9, 10, 11, 12, 13, 14, 15: return $urandom_range(1, 4);
      16, 17, 18: return $urandom_range(5, 20);
      default: return $urandom_range(50, 200);
    endcase
  endfunction

  // address phase of the next transfer; a few are unaligned, unlisted or not word sized
  task automatic start_transfer();
    int kind = $urandom_range(99);
    address_active = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hsize = 3'd2;
    address_write = kind < 45;
    if (kind < 45) begin
      ahb_haddr = random_setting();
      address_value = random_value(ahb_haddr);
    end else if (kind < 97) begin
      ahb_haddr = random_register();
      address_value = $urandom;
    end else begin
      address_write = $urandom_range(1);
      address_value = $urandom;
      case ($urandom_range(2))
        0: ahb_haddr = random_register() | 12'($urandom_range(1, 3));
        1: ahb_haddr = 12'h100 + 12'(4 * $urandom_range(0, 900));
        default: begin
          ahb_haddr = random_register();
          ahb_hsize = pick('{0, 1, 3});
        end
      endcase
    end
    ahb_hwrite = address_write;
    address_queue = ahb_haddr == ADDR_STATUS || ahb_haddr == ADDR_ACCEPTS;
  endtask

  task automatic drive_fabric();
    forever begin
      @(negedge fabric_clk);

      if (fabric_reset_request > 0) begin
        fabric_rst_n = 1'b0;
        fabric_hold_left = fabric_reset_request;
        fabric_reset_request = 0;
        fabric_resets++;
      end else if (fabric_hold_left > 0) begin
        fabric_hold_left--;
        if (fabric_hold_left == 0)
          fabric_rst_n = 1'b1;
      end

      // the bus moves on only after a ready edge
      if (ready_seen) begin
        if (data_active) begin
          if (response_seen)
            errors_seen++;
          else if (data_write)
            writes_okay++;
          else
            reads_okay++;
        end
        // an ERROR from the fabric side leaves the read data of the transfer before
        if (data_active && !response_seen)
          result_queue = data_queue;
        data_active = address_active;
        data_write = address_write;
        data_value = address_value;
        data_queue = address_active && address_queue;
        address_active = 1'b0;

        if (bus_quiet) begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
        end else if (gap_left > 0) begin
          gap_left--;
          ahb_hsel = $urandom_range(3) == 0;
          ahb_htrans = 2'b00;
          ahb_haddr = 12'($urandom);
          ahb_hwrite = 1'($urandom);
          ahb_hsize = 3'($urandom);
        end else begin
          start_transfer();
          gap_left = random_gap();
        end
        ahb_hwdata = data_active && data_write ? data_value : $urandom;
      end
    end
  endtask

  // resets and run length
  task automatic wait_cycles(int count);
    int target = core_cycle + count;
    while (core_cycle < target)
      @(posedge core_clk);
  endtask

  // The bus is quiet from before a reset until after its release. The outcome of a transfer in flight
  // at a core reset is free, and an IDLE right after a fabric reset gets an ERROR in release 1.1.1.
  task automatic quiet_bus();
    bus_quiet = 1'b1;
    while (address_active || data_active)
      @(posedge fabric_clk);
  endtask

  task automatic release_bus();
    repeat (2)
      @(posedge core_clk);
    while (!core_rst_n || !fabric_rst_n || core_hold_left > 0 || fabric_hold_left > 0)
      @(posedge fabric_clk);
    repeat (8)
      @(posedge fabric_clk);
    bus_quiet = 1'b0;
  endtask

  task automatic core_reset();
    quiet_bus();
    core_reset_request = $urandom_range(CORE_RESET_MIN, 80);
    release_bus();
  endtask

  task automatic fabric_reset();
    quiet_bus();
    fabric_reset_request = $urandom_range(FABRIC_RESET_MIN, 30);
    release_bus();
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("crossings=%d", run_crossings));
    void'($value$plusargs("density=%d", density));
    void'($value$plusargs("accepts=%d", accept_rate));
    process::self().srandom(seed);
    total_cycles = 3 * run_crossings;
    $display("seed %0d, core period %0.4f ns, fabric phase %0.3f ns, %0d crossings, density %0d, accepts %0d per mille",
             seed, core_period_ns, fabric_phase_ns, run_crossings, density, accept_rate);

    // both resets low from the start
    core_hold_left = $urandom_range(20, 40);
    fabric_hold_left = $urandom_range(FABRIC_RESET_MIN, 12);
    fork
      drive_core();
      drive_fabric();
    join_none

    // one core and one fabric reset mid-run, then sometimes another of either kind or both
    wait_cycles(total_cycles * $urandom_range(25, 40) / 100);
    core_reset();
    wait_cycles(total_cycles * $urandom_range(15, 25) / 100);
    fabric_reset();
    wait_cycles(total_cycles * $urandom_range(10, 20) / 100);
    case ($urandom_range(3))
      0: core_reset();
      1: fabric_reset();
      2: begin
        quiet_bus();
        core_reset_request = $urandom_range(CORE_RESET_MIN, 80);
        fabric_reset_request = $urandom_range(FABRIC_RESET_MIN, 30);
        release_bus();
      end
      default: ;
    endcase

    wait_cycles(total_cycles - core_cycle);
    finish_run();
  end

  // watchdog
  initial begin
    real limit_ns;
    #1;
    limit_ns = 2.0 * total_cycles * core_period_ns + 20000.0;
    #(limit_ns);
    $display("BENCH FAIL watchdog: run still going at %0.1f ns", $realtime);
    differences++;
    finish_run();
  end

endmodule
