module acf_ghost #(
  parameter int KEYS = 32
) (
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              word_load,
  input  logic              decide,
  input  logic [KEYS-1:0]   word_valid,
  input  logic [2*KEYS-1:0] word_quality,
  input  logic [KEYS-1:0]   word_accelerator,
  input  logic [2*KEYS-1:0] word_bin,
  input  logic [5:0]        word_base,
  output logic              kept_present,
  output logic [KEYS-1:0]   kept_valid,
  output logic [2*KEYS-1:0] kept_quality,
  output logic [KEYS-1:0]   kept_accelerator,
  output logic [2*KEYS-1:0] kept_bin,
  output logic [5:0]        kept_base
);

  // words of the following, the decided and the previous window
  logic              next_present;
  logic [KEYS-1:0]   next_valid;
  logic [2*KEYS-1:0] next_quality;
  logic [KEYS-1:0]   next_accelerator;
  logic [2*KEYS-1:0] next_bin;
  logic [5:0]        next_base;
  logic              this_present;
  logic [KEYS-1:0]   this_valid;
  logic [2*KEYS-1:0] this_quality;
  logic [KEYS-1:0]   this_accelerator;
  logic [2*KEYS-1:0] this_bin;
  logic [5:0]        this_base;
  logic [KEYS-1:0]   previous_valid;
  logic [2*KEYS-1:0] previous_quality;
  logic [KEYS-1:0]   survives;
  logic              word_clock;
  logic              decide_clock;

  acf_clock_gate u_word_gate (
    .clk        (core_clk),
    .enable     (word_load),
    .test_enable(scan_en),
    .gated_clk  (word_clock)
  );

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      next_present <= 1'b0;
      next_valid <= '0;
      next_quality <= '0;
      next_accelerator <= '0;
      next_bin <= '0;
      next_base <= '0;
      this_present <= 1'b0;
      this_valid <= '0;
      this_quality <= '0;
      this_accelerator <= '0;
      this_bin <= '0;
      this_base <= '0;
      previous_valid <= '0;
      previous_quality <= '0;
    end else begin
      next_present <= 1'b1;
      next_valid <= word_valid;
      next_quality <= word_quality;
      next_accelerator <= word_accelerator;
      next_bin <= word_bin;
      next_base <= word_base;
      this_present <= next_present;
      this_valid <= next_valid;
      this_quality <= next_quality;
      this_accelerator <= next_accelerator;
      this_bin <= next_bin;
      this_base <= next_base;
      previous_valid <= this_valid;
      previous_quality <= this_quality;
    end
  end

  // ghost decision
  always_comb begin
    for (int k = 0; k < KEYS; k++) begin
      logic [1:0] own;
      logic       drop;
      own = this_quality[2*k+:2];
      drop = 1'b0;
      for (int d = -2; d <= 2; d++) begin
        if (k + d >= 0 && k + d < KEYS) begin
          if (d != 0) begin
            drop = drop | (this_valid[k+d] & (this_quality[2*(k+d)+:2] > own));
          end
          if (d < 0) begin
            drop = drop | (this_valid[k+d] & (this_quality[2*(k+d)+:2] == own));
          end
          drop = drop | (previous_valid[k+d] & (previous_quality[2*(k+d)+:2] >= own));
          drop = drop | (next_valid[k+d] & (next_quality[2*(k+d)+:2] > own));
        end
      end
      survives[k] = this_valid[k] & ~drop;
    end
  end

  acf_clock_gate u_decide_gate (
    .clk        (core_clk),
    .enable     (decide),
    .test_enable(scan_en),
    .gated_clk  (decide_clock)
  );

  always_ff @(posedge decide_clock or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid <= '0;
    end else begin
      kept_valid <= survives;
    end
  end

  // the next shift is at least three cycles away, so the tournament reads the rest in place
  assign kept_present = this_present;
  assign kept_quality = this_quality;
  assign kept_accelerator = this_accelerator;
  assign kept_bin = this_bin;
  assign kept_base = this_base;

endmodule
