module acf_trigger #(
  parameter int KEYS = 32
) (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [8*(KEYS+4)-1:0] beat_data,
  input  logic                  beat_valid,
  input  logic [1:0]            beat_index,
  input  logic                  aligned,
  input  logic                  realign,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]           coll_thresh,
  input  logic [15:0]           accel_thresh,
  input  logic [6*21-1:0]       envelope,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [6*5-1:0]        offset,
  input  logic [6*(KEYS+4)-1:0] mask,
  output logic                  cand_valid,
  output logic [15:0]           cand_first,
  output logic [15:0]           cand_second
);

  localparam int GROUPS = KEYS + 4;

  logic [8:2]             token;
  logic                   window_end;
  logic                   window_load;
  logic [6*5-1:0]         collision_envelope;
  logic [6*5-1:0]         accelerator_envelope;
  logic [6*5-1:0]         vote_envelope;
  logic [6*GROUPS-1:0]    record_valid;
  logic [12*GROUPS-1:0]   record_age;
  logic [18*GROUPS-1:0]   record_fine;
  logic [KEYS-1:0]        pattern_valid;
  logic [2*KEYS-1:0]      quality;
  logic [KEYS-1:0]        accelerator;
  logic [KEYS-1:0]        voted;
  logic [2*KEYS-1:0]      bin;
  logic                   kept_present;
  logic [KEYS-1:0]        kept_valid;
  logic [2*KEYS-1:0]      kept_quality;
  logic [KEYS-1:0]        kept_accelerator;
  logic [2*KEYS-1:0]      kept_bin;
  logic                   present;
  logic [15:0]            first;
  logic [15:0]            second;
  logic                   delay_present [3];
  logic [15:0]            delay_first [3];
  logic [15:0]            delay_second [3];
  logic                   output_clock;

  for (genvar layer = 0; layer < 6; layer++) begin : g_envelope
    assign collision_envelope[5*layer+:5] = envelope[21*layer+:5];
    assign accelerator_envelope[5*layer+:5] = envelope[21*layer+8+:5];
    assign vote_envelope[5*layer+:5] = envelope[21*layer+16+:5];
  end

  // window tokens, one per stage, started by beat 2
  // A realigning beat ends the cut crossing, whose window is taken from the history in that cycle,
  // before the beat ages it. Windows can then follow each other one or two cycles apart, so every
  // stage takes a window in one cycle.
  assign window_end = aligned & (beat_index == 2'd2);
  assign window_load = token[2] | realign;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      token <= '0;
    end else begin
      token <= {token[7:3], window_load, window_end};
    end
  end

  acf_history #(
    .KEYS(KEYS)
  ) u_history (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .beat_data   (beat_data),
    .beat_valid  (beat_valid),
    .beat_index  (beat_index),
    .aligned     (aligned),
    .mask        (mask),
    .record_valid(record_valid),
    .record_age  (record_age),
    .record_fine (record_fine)
  );

  acf_pattern #(
    .KEYS(KEYS)
  ) u_pattern (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .window_load         (window_load),
    .result_load         (token[3]),
    .record_valid        (record_valid),
    .collision_envelope  (collision_envelope),
    .accelerator_envelope(accelerator_envelope),
    .collision_thresh    ({coll_thresh[14:12], coll_thresh[10:8], coll_thresh[6:4], coll_thresh[2:0]}),
    .accelerator_thresh  ({accel_thresh[14:12], accel_thresh[10:8], accel_thresh[6:4], accel_thresh[2:0]}),
    .pattern_valid       (pattern_valid),
    .quality             (quality),
    .accelerator         (accelerator)
  );

  acf_vote #(
    .KEYS(KEYS)
  ) u_vote (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .window_load (window_load),
    .vote_load   (token[3]),
    .record_valid(record_valid),
    .record_age  (record_age),
    .record_fine (record_fine),
    .envelope    (vote_envelope),
    .offset      (offset),
    .voted       (voted),
    .bin         (bin)
  );

  acf_ghost #(
    .KEYS(KEYS)
  ) u_ghost (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .word_load       (token[4]),
    .word_valid      (pattern_valid & voted),
    .word_quality    (quality),
    .word_accelerator(accelerator),
    .word_bin        (bin),
    .kept_present    (kept_present),
    .kept_valid      (kept_valid),
    .kept_quality    (kept_quality),
    .kept_accelerator(kept_accelerator),
    .kept_bin        (kept_bin)
  );

  acf_best_two #(
    .KEYS(KEYS)
  ) u_best_two (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .group_load      (token[5]),
    .kept_present    (kept_present),
    .kept_valid      (kept_valid),
    .kept_quality    (kept_quality),
    .kept_accelerator(kept_accelerator),
    .kept_bin        (kept_bin),
    .present         (present),
    .first           (first),
    .second          (second)
  );

  // two stages of delay to the output phase
  assign delay_present[0] = present;
  assign delay_first[0] = first;
  assign delay_second[0] = second;

  for (genvar stage = 1; stage <= 2; stage++) begin : g_delay
    logic delay_clock;

    acf_clock_gate u_delay_gate (
      .clk        (core_clk),
      .enable     (token[5+stage]),
      .test_enable(scan_en),
      .gated_clk  (delay_clock)
    );

    always_ff @(posedge delay_clock or negedge rst_n) begin
      if (!rst_n) begin
        delay_present[stage] <= 1'b0;
        delay_first[stage] <= '0;
        delay_second[stage] <= '0;
      end else begin
        delay_present[stage] <= delay_present[stage-1];
        delay_first[stage] <= delay_first[stage-1];
        delay_second[stage] <= delay_second[stage-1];
      end
    end
  end

  // candidate output registers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= token[8] & delay_present[2];
    end
  end

  acf_clock_gate u_output_gate (
    .clk        (core_clk),
    .enable     (token[8] & delay_present[2]),
    .test_enable(scan_en),
    .gated_clk  (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      cand_first <= '0;
      cand_second <= '0;
    end else begin
      cand_first <= delay_first[2];
      cand_second <= delay_second[2];
    end
  end

endmodule
