`timescale 1ns/1ps

module slice_hold_tb;
  import acf_bench_pkg::*;

  localparam int SLICE_GROUPS = GROUPS / 3;
  localparam int RING = 32;
  localparam int EPISODE_CROSSINGS = 9;
  // cand_valid of window n comes with beat 2 of crossing n + 6
  localparam int WINDOW_DELAY = 6;
  localparam int MAX_ERRORS = 10;
  localparam real WATCHDOG_NS = 400000.0;

  // V = 2, Q1 = 2, Q2 = 3, Q3 = 4: one layer gives nothing, two give quality 1
  localparam bit [31:0] THRESHOLDS = 32'h0000_4322;
  localparam int PAIR_QUALITY = 1;
  localparam bit [2:0] PARTNER_FINE = 3'd7;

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

  assign ahb_hready = ahb_hreadyout;

  iguana_acf dut (.*);

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // clocks
  real core_period_ns = 8.3166;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.3166;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.7;
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

  // hit plan, one slot per crossing
  bit                 plan_hit [RING][6][GROUPS];
  bit [2:0]           plan_fine [RING][6][GROUPS];
  bit [BEAT_BITS-1:0] beat [3];
  bit [2:0]           empty_fine = 3'd0;

  function automatic void plan(int crossing, int layer, int group, bit [2:0] fine);
    int slot = crossing % RING;
    if (plan_hit[slot][layer][group])
      fail($sformatf("bench planned two hits on layer %0d group %0d in crossing %0d", layer, group, crossing));
    plan_hit[slot][layer][group] = 1'b1;
    plan_fine[slot][layer][group] = fine;
  endfunction

  // a channel without a hit carries empty_fine, so a hold that takes the bus shows
  function automatic void build_crossing(int crossing);
    int slot = crossing % RING;
    for (int b = 0; b < 3; b++)
      beat[b] = '0;
    for (int layer = 0; layer < 6; layer++)
      for (int group = 0; group < GROUPS; group++) begin
        beat[layer / 2][8 * group + 4 * (layer % 2) +: 4] =
          plan_hit[slot][layer][group] ? {plan_fine[slot][layer][group], 1'b1} : {empty_fine, 1'b0};
        plan_hit[slot][layer][group] = 1'b0;
        plan_fine[slot][layer][group] = 3'd0;
      end
  endfunction

  // expectations per window
  bit [15:0] expected [int];
  string     note [int];
  int        windows_checked = 0;
  int        candidates_checked = 0;
  int        candidates_planned = 0;

  function automatic string describe(int window, bit [15:0] word);
    string pattern = word[12] ? "accelerator" : "collision";
    if (word == 16'h0)
      return "none";
    if (!word[15] || word[5:2] != 4'd0)
      return $sformatf("malformed word %h", word);
    return $sformatf("key %0d quality %0d %s naming crossing %0d (%h)", word[11:6], word[14:13], pattern,
                     window - 3 + int'(word[1:0]), word);
  endfunction

  function automatic void add_note(int window, string text, bit owner);
    if (!note.exists(window))
      note[window] = text;
    else if (owner)
      note[window] = {text, "; ", note[window]};
    else
      note[window] = {note[window], "; ", text};
  endfunction

  // core side
  bit        out_of_reset = 1'b0;
  bit        align_request = 1'b0;
  bit        driving = 1'b0;
  int        crossing = -1;
  int        phase = 0;
  bit [15:0] held_first;
  bit [15:0] held_second;

  function automatic void check_candidates();
    int window = crossing - WINDOW_DELAY;
    bit [15:0] want;
    if (phase == 2 && window >= 0) begin
      if (cand_valid !== 1'b1) begin
        fail($sformatf("window %0d: no cand_valid in phase 2 of crossing %0d", window, crossing));
        return;
      end
      want = expected.exists(window) ? expected[window] : 16'h0;
      if (cand_first !== want || cand_second !== 16'h0)
        fail($sformatf("window %0d: first %s, second %s; expected first %s, second none%s", window,
                       describe(window, cand_first), describe(window, cand_second), describe(window, want),
                       note.exists(window) ? {" [", note[window], "]"} : ""));
      held_first = cand_first;
      held_second = cand_second;
      windows_checked++;
      if (want[15])
        candidates_checked++;
      return;
    end
    if (cand_valid !== 1'b0)
      fail($sformatf("cand_valid %b in phase %0d of crossing %0d", cand_valid, phase, crossing));
    if (phase != 2 && window > 0 && (cand_first !== held_first || cand_second !== held_second))
      fail($sformatf("candidate words changed in phase %0d after cand_valid of window %0d", phase, window - 1));
  endfunction

  always @(negedge core_clk) begin
    if (!driving && align_request) begin
      driving = 1'b1;
      phase = 0;
    end
    if (driving) begin
      if (phase == 0) begin
        crossing++;
        build_crossing(crossing);
      end
      hit_data = beat[phase];
      hit_valid = 1'b1;
      hit_first = phase == 0;
      check_candidates();
      phase = (phase + 1) % 3;
    end else if (out_of_reset && cand_valid !== 1'b0) begin
      fail("cand_valid before alignment");
    end
  end

  // ahb-lite writes, one at a time
  task automatic ahb_write(bit [11:0] addr, bit [31:0] data);
    bit error = 1'b0;
    @(negedge fabric_clk);
    while (ahb_hreadyout !== 1'b1)
      @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    while (ahb_hreadyout !== 1'b1) begin
      error |= ahb_hresp === 1'b1;
      @(negedge fabric_clk);
    end
    error |= ahb_hresp !== 1'b0;
    @(posedge fabric_clk);
    if (error)
      fail($sformatf("write of %h to %h ended with ERROR", data, addr));
  endtask

  task automatic wait_crossing(int target);
    while (!driving || crossing < target)
      @(posedge core_clk);
  endtask

  // single-bit envelopes in every layer: a record on group g reaches key g - j and no other
  function automatic int envelope_bit(int first_group);
    case (first_group)
      0: return 0;
      1: return 1;
      9: return 3;
      10: return 4;
      default: return 2;
    endcase
  endfunction

  task automatic write_envelopes(int j);
    bit [4:0] one = 5'(1 << j);
    for (int layer = 0; layer < 6; layer++)
      ahb_write(ADDR_ENVELOPE + 12'(4 * layer), {11'h0, one, 3'h0, one, 3'h0, one});
  endtask

  task automatic write_offsets(int offset);
    for (int layer = 0; layer < 6; layer++)
      ahb_write(ADDR_OFFSET + 12'(4 * layer), 32'(offset));
  endtask

  // two layers with one vote each: the lower bin wins the tie
  function automatic int pair_bin(int channel_age, bit [2:0] fine, int offset);
    int channel_time = (3 - channel_age) * 8 + int'(fine) - offset;
    int partner_time = 24 + int'(PARTNER_FINE) - offset;
    int channel_bin = (channel_time < 0 ? 0 : channel_time) / 8;
    int partner_bin = (partner_time < 0 ? 0 : partner_time) / 8;
    return channel_bin < partner_bin ? channel_bin : partner_bin;
  endfunction

  // the channel starts in crossing c and is hit again in c + 1 and c + 3, while its slice neighbours start in
  // c - 1, c + 1, c + 2 and c + 3 with the complement fine time; the partner on the same group in layer + 3 starts
  // in c + delay, so the pair's only kept candidate is in window c + delay, at the channel's age delay, and at
  // delay 4 the channel has expired and nothing may come out
  function automatic void plan_episode(int c, int layer, int group, int delay, bit [2:0] fine, int offset, int j,
                                       int pass);
    int partner = (layer + 3) % 6;
    int low = group / SLICE_GROUPS * SLICE_GROUPS;
    int index = 0;
    int key = group - j;
    int bin;
    bit [2:0] other = ~fine;
    string text = $sformatf("pass %0d: layer %0d group %0d started in crossing %0d, partner layer %0d in %0d",
                            pass, layer, group, c, partner, c + delay);

    plan(c, layer, group, fine);
    plan(c + 1, layer, group, other);
    plan(c + 3, layer, group, other);
    plan(c + delay, partner, group, PARTNER_FINE);
    for (int g = low; g < low + SLICE_GROUPS; g++) begin
      if (g == group)
        continue;
      case (index % 3)
        0: begin
          plan(c - 1, layer, g, other);
          plan(c + 3, layer, g, other);
        end
        1: plan(c + 1, layer, g, other);
        default: plan(c + 2, layer, g, other);
      endcase
      index++;
    end

    if (delay <= 3) begin
      bin = pair_bin(delay, fine, offset);
      expected[c + delay] = {1'b1, 2'(PAIR_QUALITY), 1'b0, 6'(key), 4'h0, 2'(bin)};
      candidates_planned++;
    end
    for (int window = c + delay; window <= c + 4; window++)
      add_note(window, text, window == c + delay);
  endfunction

  // pass 0 puts the channel's time on the lower edge of a bin, so any fine bit that drops to 0 moves the vote
  // down, and pass 1 puts it just below the edge, so any bit that rises to 1 moves it up; at age 3 the time
  // clamps into bin 0 and the fine time cannot show
  task automatic run_pass(int pass);
    bit [2:0] fine = pass == 0 ? 3'd7 : 3'd0;
    int offset = pass == 0 ? 7 : 1;
    int j = -1;
    int c;
    int errors_before = errors;
    int planned = candidates_planned;

    // settings change only while no record is live
    wait_crossing(crossing + 12);
    write_offsets(offset);
    empty_fine = ~fine;
    for (int first_group = 0; first_group < SLICE_GROUPS; first_group++) begin
      if (envelope_bit(first_group) != j) begin
        j = envelope_bit(first_group);
        wait_crossing(crossing + 6);
        write_envelopes(j);
        wait_crossing(crossing + 2);
      end
      for (int delay = 1; delay <= 4; delay++)
        for (int layer = 0; layer < 6; layer++) begin
          // the three slices run one crossing apart, so no window holds two kept candidates
          c = crossing + 3;
          for (int slice = 0; slice < 3; slice++)
            plan_episode(c + slice, layer, first_group + SLICE_GROUPS * slice, delay, fine, offset, j, pass);
          wait_crossing(c + EPISODE_CROSSINGS - 3);
        end
    end
    wait_crossing(crossing + 12);
    $display("pass %0d: fine %0d against offset %0d, %0d channels, %0d candidates expected, %0d errors", pass,
             fine, offset, 6 * GROUPS, candidates_planned - planned, errors - errors_before);
  endtask

  int only_pass = -1;

  initial begin
    void'($value$plusargs("pass=%d", only_pass));
    $display("slice hold bench, pass %0s, core period %0.4f ns", only_pass < 0 ? "0 and 1" : $sformatf("%0d", only_pass),
             core_period_ns);

    // resets start high so that the synchronizers fill with ones and every register with an asynchronous
    // reset sees a falling edge, whatever it powers up with
    repeat (5) @(posedge fabric_clk);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (5) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    out_of_reset = 1'b1;
    repeat (8) @(posedge fabric_clk);

    ahb_write(ADDR_COLL_THRESH, THRESHOLDS);
    ahb_write(ADDR_ACCEL_THRESH, THRESHOLDS);

    align_request = 1'b1;
    wait_crossing(0);

    for (int pass = 0; pass < 2; pass++)
      if (only_pass < 0 || only_pass == pass)
        run_pass(pass);

    if (candidates_checked != candidates_planned)
      fail($sformatf("%0d of %0d expected candidates checked", candidates_checked, candidates_planned));
    $display("%0d windows checked, %0d candidates among them", windows_checked, candidates_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
