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
  logic                   output_clock;

  for (genvar layer = 0; layer < 6; layer++) begin : g_envelope
    assign collision_envelope[5*layer+:5] = envelope[21*layer+:5];
    assign accelerator_envelope[5*layer+:5] = envelope[21*layer+8+:5];
    assign vote_envelope[5*layer+:5] = envelope[21*layer+16+:5];
  end

  // window tokens, one per stage, started by beat 2
  assign window_end = aligned & (beat_index == 2'd2);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      token <= '0;
    end else begin
      token <= {token[7:2], window_end};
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
    .window_load         (token[2]),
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
    .window_load (token[2]),
    .step_first  (token[3]),
    .step_next   (token[4] | token[5]),
    .step_last   (token[5]),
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
    .word_load       (token[6]),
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
    .group_load      (token[7]),
    .kept_present    (kept_present),
    .kept_valid      (kept_valid),
    .kept_quality    (kept_quality),
    .kept_accelerator(kept_accelerator),
    .kept_bin        (kept_bin),
    .present         (present),
    .first           (first),
    .second          (second)
  );

  // candidate output registers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= token[8] & present;
    end
  end

  acf_clock_gate u_output_gate (
    .clk        (core_clk),
    .enable     (token[8] & present),
    .test_enable(scan_en),
    .gated_clk  (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      cand_first <= '0;
      cand_second <= '0;
    end else begin
      cand_first <= first;
      cand_second <= second;
    end
  end

endmodule
