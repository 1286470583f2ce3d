module acf_ghost #(
  parameter int KEYS = 32
) (
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              word_load,
  input  logic [KEYS-1:0]   word_valid,
  input  logic [2*KEYS-1:0] word_quality,
  input  logic [KEYS-1:0]   word_accelerator,
  input  logic [2*KEYS-1:0] word_bin,
  output logic              kept_present,
  output logic [KEYS-1:0]   kept_valid,
  output logic [2*KEYS-1:0] kept_quality,
  output logic [KEYS-1:0]   kept_accelerator,
  output logic [2*KEYS-1:0] kept_bin
);

  // windows n - 1 to n + 2 are held, window n + 3 comes straight from the vote
  localparam int HELD = 4;
  localparam int DECIDED = 2;
  localparam int PREVIOUS = 3;

  logic [HELD-1:0]   slot_present;
  logic [KEYS-1:0]   slot_valid [HELD];
  logic [2*KEYS-1:0] slot_quality [HELD];
  logic [KEYS-1:0]   slot_accelerator [HELD];
  logic [2*KEYS-1:0] slot_bin [HELD];
  logic [KEYS-1:0]   later_valid [3];
  logic [2*KEYS-1:0] later_quality [3];
  logic [2*KEYS-1:0] later_bin [3];
  logic [KEYS-1:0]   survives;
  logic              word_clock;

  acf_clock_gate u_word_gate (
    .clk        (core_clk),
    .enable     (word_load),
    .test_enable(scan_en),
    .gated_clk  (word_clock)
  );

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      slot_present <= '0;
      for (int slot = 0; slot < HELD; slot++) begin
        slot_valid[slot] <= '0;
        slot_quality[slot] <= '0;
        slot_accelerator[slot] <= '0;
        slot_bin[slot] <= '0;
      end
    end else begin
      slot_present <= {slot_present[HELD-2:0], 1'b1};
      slot_valid[0] <= word_valid;
      slot_quality[0] <= word_quality;
      slot_accelerator[0] <= word_accelerator;
      slot_bin[0] <= word_bin;
      for (int slot = 1; slot < HELD; slot++) begin
        slot_valid[slot] <= slot_valid[slot-1];
        slot_quality[slot] <= slot_quality[slot-1];
        slot_accelerator[slot] <= slot_accelerator[slot-1];
        slot_bin[slot] <= slot_bin[slot-1];
      end
    end
  end

  // windows n + 1 to n + 3
  assign later_valid[0] = slot_valid[1];
  assign later_quality[0] = slot_quality[1];
  assign later_bin[0] = slot_bin[1];
  assign later_valid[1] = slot_valid[0];
  assign later_quality[1] = slot_quality[0];
  assign later_bin[1] = slot_bin[0];
  assign later_valid[2] = word_valid;
  assign later_quality[2] = word_quality;
  assign later_bin[2] = word_bin;

  // named crossings j windows apart differ by j + other bin - own bin
  function automatic logic near(input int j, input logic [1:0] own, input logic [1:0] other, input int earliest);
    int difference;
    difference = j + int'(other) - int'(own);
    return difference >= earliest && difference <= 1;
  endfunction

  // ghost decision for window n
  always_comb begin
    for (int k = 0; k < KEYS; k++) begin
      logic [1:0] own;
      logic [1:0] own_bin;
      logic       drop;
      own = slot_quality[DECIDED][2*k+:2];
      own_bin = slot_bin[DECIDED][2*k+:2];
      drop = 1'b0;
      for (int d = -2; d <= 2; d++) begin
        if (k + d >= 0 && k + d < KEYS) begin
          if (d != 0) begin
            drop = drop | (slot_valid[DECIDED][k+d] & near(0, own_bin, slot_bin[DECIDED][2*(k+d)+:2], -1)
                           & (slot_quality[DECIDED][2*(k+d)+:2] > own
                              | (d < 0 & slot_quality[DECIDED][2*(k+d)+:2] == own)));
          end
          drop = drop | (slot_valid[PREVIOUS][k+d] & near(-1, own_bin, slot_bin[PREVIOUS][2*(k+d)+:2], d == 0 ? -3 : -1)
                         & (slot_quality[PREVIOUS][2*(k+d)+:2] >= own));
          for (int j = 1; j <= 3; j++) begin
            drop = drop | (later_valid[j-1][k+d] & near(j, own_bin, later_bin[j-1][2*(k+d)+:2], -1)
                           & (later_quality[j-1][2*(k+d)+:2] > own));
          end
        end
      end
      survives[k] = slot_valid[DECIDED][k] & ~drop;
    end
  end

  // the decision is taken with the shift, so the decided window stands in the previous slot after it
  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid <= '0;
    end else begin
      kept_valid <= survives;
    end
  end

  assign kept_present = slot_present[PREVIOUS];
  assign kept_quality = slot_quality[PREVIOUS];
  assign kept_accelerator = slot_accelerator[PREVIOUS];
  assign kept_bin = slot_bin[PREVIOUS];

endmodule
