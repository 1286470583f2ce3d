module acf_vote #(
  parameter int KEYS = 32
) (
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   window_load,
  input  logic                   step_first,
  input  logic                   step_next,
  input  logic                   step_last,
  input  logic [6*(KEYS+4)-1:0]  record_valid,
  input  logic [12*(KEYS+4)-1:0] record_age,
  input  logic [18*(KEYS+4)-1:0] record_fine,
  input  logic [6*5-1:0]         envelope,
  input  logic [6*5-1:0]         offset,
  output logic [KEYS-1:0]        voted,
  output logic [2*KEYS-1:0]      bin
);

  localparam int GROUPS = KEYS + 4;

  // only the bin of the corrected time is kept: the bin rises with the time, so the lowest bin
  // gives the same vote in every step as the earliest time

  // lowest bin among the available layers, one-hot
  function automatic logic [3:0] lowest_bin(input logic [5:0] available, input logic [11:0] layer_bins);
    logic [3:0] present;
    present = '0;
    for (int i = 0; i < 6; i++) begin
      for (int b = 0; b < 4; b++) begin
        present[b] = present[b] | (available[i] & (layer_bins[2*i+:2] == 2'(b)));
      end
    end
    return {present[3] & ~|present[2:0], present[2] & ~|present[1:0], present[1] & ~present[0], present[0]};
  endfunction

  // first available layer in that bin
  function automatic logic [5:0] first_layer(input logic [5:0] available, input logic [11:0] layer_bins, input logic [3:0] lowest);
    logic [5:0] taken;
    logic       found;
    logic       match;
    found = 1'b0;
    for (int i = 0; i < 6; i++) begin
      match = available[i] & lowest[layer_bins[2*i+:2]];
      taken[i] = match & ~found;
      found = found | match;
    end
    return taken;
  endfunction

  logic [2:0]  late [6][GROUPS];
  logic [11:0] window_bin [KEYS];
  logic [5:0]  window_hit [KEYS];
  logic [11:0] layer_bin [KEYS];
  logic [5:0]  layer_hit [KEYS];
  logic [5:0]  used [KEYS];
  logic [7:0]  votes [KEYS];
  logic [5:0]  next_used [KEYS];
  logic [7:0]  next_votes [KEYS];

  // corrected time per channel as a thermometer of its bin
  always_comb begin
    for (int layer = 0; layer < 6; layer++) begin
      for (int w = 0; w < GROUPS; w++) begin
        logic [2:0] upper;
        upper = 3'(({1'b0, ~record_age[2*(layer*GROUPS+w)+:2], record_fine[3*(layer*GROUPS+w)+:3]} - {1'b0, offset[5*layer+:5]}) >> 3);
        late[layer][w] = upper[2] ? 3'd0 : {&upper[1:0], upper[1], |upper[1:0]};
      end
    end
  end

  // bin of the earliest time per key and layer
  always_comb begin
    for (int k = 0; k < KEYS; k++) begin
      for (int layer = 0; layer < 6; layer++) begin
        logic [4:0] select;
        logic [2:0] all_late;
        all_late = 3'b111;
        for (int j = 0; j < 5; j++) begin
          select[j] = envelope[5*layer+j] & record_valid[layer*GROUPS+k+j];
          all_late = all_late & (~{3{select[j]}} | late[layer][k+j]);
        end
        window_hit[k][layer] = |select;
        window_bin[k][2*layer+:2] = {all_late[1], all_late[2] | (all_late[0] & ~all_late[1])};
      end
    end
  end

  // gates per key
  // A window without hits gives every bin 3, so a shut window gate changes nothing once the bins
  // have left their reset value. Without a hit, a vote or a used layer a step changes nothing.
  for (genvar k = 0; k < KEYS; k++) begin : g_key
    logic window_clock;
    logic step_clock;
    logic window_active;
    logic step_active;
    logic [11:0] held_bin;
    logic [5:0]  held_hit;
    logic [5:0]  held_used;
    logic [7:0]  held_votes;

    assign window_active = |window_hit[k] | |held_hit | ~&held_bin;
    assign step_active = |held_hit | |held_used | |held_votes;

    acf_clock_gate u_window_gate (
      .clk        (core_clk),
      .enable     (window_load & window_active),
      .test_enable(scan_en),
      .gated_clk  (window_clock)
    );

    always_ff @(posedge window_clock or negedge rst_n) begin
      if (!rst_n) begin
        held_bin <= '0;
        held_hit <= '0;
      end else begin
        held_bin <= window_bin[k];
        held_hit <= window_hit[k];
      end
    end

    acf_clock_gate u_step_gate (
      .clk        (core_clk),
      .enable     ((step_first | step_next) & step_active),
      .test_enable(scan_en),
      .gated_clk  (step_clock)
    );

    always_ff @(posedge step_clock or negedge rst_n) begin
      if (!rst_n) begin
        held_used <= '0;
        held_votes <= '0;
      end else begin
        held_used <= next_used[k];
        held_votes <= next_votes[k];
      end
    end

    assign layer_bin[k] = held_bin;
    assign layer_hit[k] = held_hit;
    assign used[k] = held_used;
    assign votes[k] = held_votes;
  end

  // accumulate steps
  // the window registers hold for all three steps; the last step clears the used layers,
  // which keeps the step select off the layer choice
  always_comb begin
    for (int k = 0; k < KEYS; k++) begin
      logic [5:0] available;
      logic [3:0] vote;
      available = layer_hit[k] & ~used[k];
      vote = lowest_bin(available, layer_bin[k]);
      next_used[k] = step_last ? 6'd0 : used[k] | first_layer(available, layer_bin[k], vote);
      for (int b = 0; b < 4; b++) begin
        next_votes[k][2*b+:2] = (step_first ? 2'd0 : votes[k][2*b+:2]) + {1'b0, vote[b]};
      end
    end
  end

  // winning bin, ties to the lower bin
  always_comb begin
    for (int k = 0; k < KEYS; k++) begin
      logic [1:0] low_count;
      logic [1:0] high_count;
      logic       low_bin;
      logic       high_bin;
      if (votes[k][3:2] > votes[k][1:0]) begin
        low_bin = 1'b1;
        low_count = votes[k][3:2];
      end else begin
        low_bin = 1'b0;
        low_count = votes[k][1:0];
      end
      if (votes[k][7:6] > votes[k][5:4]) begin
        high_bin = 1'b1;
        high_count = votes[k][7:6];
      end else begin
        high_bin = 1'b0;
        high_count = votes[k][5:4];
      end
      if (high_count > low_count) begin
        bin[2*k+:2] = {1'b1, high_bin};
      end else begin
        bin[2*k+:2] = {1'b0, low_bin};
      end
      voted[k] = |votes[k];
    end
  end

endmodule
