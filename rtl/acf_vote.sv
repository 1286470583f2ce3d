module acf_vote #(
  parameter int KEYS = 32
) (
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   window_load,
  input  logic                   vote_load,
  input  logic [6*(KEYS+4)-1:0]  record_valid,
  input  logic [12*(KEYS+4)-1:0] record_age,
  input  logic [18*(KEYS+4)-1:0] record_fine,
  input  logic [6*5-1:0]         envelope,
  input  logic [6*5-1:0]         offset,
  output logic [KEYS-1:0]        voted,
  output logic [2*KEYS-1:0]      bin
);

  localparam int GROUPS = KEYS + 4;

  // only the bin of the corrected time is kept: the bin rises with the time, so the bins order the
  // layers as the earliest times do

  // votes of the three earliest layers, counted per bin in one cycle
  // Layers are taken bin by bin from the earliest, so on equal bins the choice of layer does not
  // change the counts.
  function automatic logic [7:0] earliest_votes(input logic [5:0] hit, input logic [11:0] layer_bins);
    logic [2:0] count;
    logic [1:0] room;
    logic [1:0] taken;
    room = 2'd3;
    for (int b = 0; b < 4; b++) begin
      count = '0;
      for (int i = 0; i < 6; i++) begin
        count = count + 3'(hit[i] & (layer_bins[2*i+:2] == 2'(b)));
      end
      taken = count > {1'b0, room} ? room : count[1:0];
      earliest_votes[2*b+:2] = taken;
      room = room - taken;
    end
  endfunction

  logic [2:0]  late [6][GROUPS];
  logic [11:0] window_bin [KEYS];
  logic [5:0]  window_hit [KEYS];
  logic [7:0]  votes [KEYS];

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
  // have left their reset value. Without a hit or a vote the vote gate changes nothing.
  for (genvar k = 0; k < KEYS; k++) begin : g_key
    logic window_clock;
    logic vote_clock;
    logic window_active;
    logic vote_active;
    logic [11:0] held_bin;
    logic [5:0]  held_hit;
    logic [7:0]  held_votes;

    assign window_active = |window_hit[k] | |held_hit | ~&held_bin;
    assign vote_active = |held_hit | |held_votes;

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

    acf_clock_gate u_vote_gate (
      .clk        (core_clk),
      .enable     (vote_load & vote_active),
      .test_enable(scan_en),
      .gated_clk  (vote_clock)
    );

    always_ff @(posedge vote_clock or negedge rst_n) begin
      if (!rst_n) begin
        held_votes <= '0;
      end else begin
        held_votes <= earliest_votes(held_hit, held_bin);
      end
    end

    assign votes[k] = held_votes;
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
