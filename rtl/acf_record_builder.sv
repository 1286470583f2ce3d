module acf_record_builder #(
  parameter int KEYS = 32
) (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [8*(KEYS+4)-1:0] beat_data,
  input  logic [1:0]            beat_index,
  input  logic                  aligned,
  input  logic                  realign,
  input  logic [11:0]           crossing,
  input  logic [6*(KEYS+4)-1:0] mask,
  output logic [6*64-1:0]       record_word,
  output logic [8:0]            record_address,
  output logic                  record_ready,
  output logic [9:0]            crossings_seen,
  output logic                  filled
);

  localparam int GROUPS = KEYS + 4;
  localparam int LEAVES = 64;
  localparam int LEVELS = 6;

  typedef struct packed {
    logic       valid;
    logic [5:0] group;
    logic [2:0] fine;
  } hit_t;

  typedef struct packed {
    hit_t       first;
    hit_t       second;
    logic [5:0] count;
  } layer_t;

  // lane mask of the registered beat
  logic [GROUPS-1:0] lane_mask [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      case (beat_index)
        2'd1:    lane_mask[lane] = mask[(2+lane)*GROUPS +: GROUPS];
        2'd2:    lane_mask[lane] = mask[(4+lane)*GROUPS +: GROUPS];
        default: lane_mask[lane] = mask[lane*GROUPS +: GROUPS];
      endcase
    end
  end

  // hit count sums
  // Each pairwise sum is written bit by bit. Synthesis then keeps the pairs' partial counts
  // instead of merging the tree into one compressor, and the check of the netlist against the
  // RTL can match them, where it could not prove the low count bits of a merged tree.
  function automatic logic [5:0] count_sum(input logic [5:0] left, input logic [5:0] right);
    logic carry;
    carry = 1'b0;
    for (int position = 0; position < 6; position++) begin
      count_sum[position] = left[position] ^ right[position] ^ carry;
      carry = (left[position] & right[position]) | (carry & (left[position] ^ right[position]));
    end
  endfunction

  // lowest two hits and hit count per lane
  hit_t       first_node  [2][LEVELS+1][LEAVES];
  hit_t       second_node [2][LEVELS+1][LEAVES];
  logic [5:0] count_node  [2][LEVELS+1][LEAVES];
  layer_t     lane_layer  [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int w = 0; w < LEAVES; w++) begin
        first_node[lane][0][w] = '0;
        second_node[lane][0][w] = '0;
        count_node[lane][0][w] = '0;
        if (w < GROUPS) begin
          if (beat_data[8*w+4*lane] && !lane_mask[lane][w]) begin
            first_node[lane][0][w].valid = 1'b1;
            first_node[lane][0][w].group = 6'(w);
            first_node[lane][0][w].fine = beat_data[8*w+4*lane+1 +: 3];
            count_node[lane][0][w] = 6'd1;
          end
        end
      end
      for (int level = 1; level <= LEVELS; level++) begin
        for (int node = 0; node < (LEAVES >> level); node++) begin
          if (first_node[lane][level-1][2*node].valid) begin
            first_node[lane][level][node] = first_node[lane][level-1][2*node];
          end else begin
            first_node[lane][level][node] = first_node[lane][level-1][2*node+1];
          end
          if (second_node[lane][level-1][2*node].valid) begin
            second_node[lane][level][node] = second_node[lane][level-1][2*node];
          end else if (first_node[lane][level-1][2*node].valid) begin
            second_node[lane][level][node] = first_node[lane][level-1][2*node+1];
          end else begin
            second_node[lane][level][node] = second_node[lane][level-1][2*node+1];
          end
          count_node[lane][level][node] = count_sum(count_node[lane][level-1][2*node], count_node[lane][level-1][2*node+1]);
        end
        for (int node = LEAVES >> level; node < LEAVES; node++) begin
          first_node[lane][level][node] = '0;
          second_node[lane][level][node] = '0;
          count_node[lane][level][node] = '0;
        end
      end
      lane_layer[lane].first = first_node[lane][LEVELS][0];
      lane_layer[lane].second = second_node[lane][LEVELS][0];
      lane_layer[lane].count = count_node[lane][LEVELS][0];
    end
  end

  // crossing stages
  logic   crossing_start;
  logic   pair_enable [3];
  logic   pair_clk [3];
  logic   shift_clk;
  layer_t current [6];
  layer_t previous [6];
  logic [11:0] previous_crossing;
  logic   older_clk;
  logic   older_due;
  layer_t older [6];
  logic [11:0] older_crossing;
  layer_t stored [6];
  logic [11:0] stored_crossing;

  assign crossing_start = aligned && beat_index == 2'd0;

  // pairs 1 and 2 clear at beat 0, so a realigned crossing keeps its missing beats empty
  assign pair_enable[0] = crossing_start;
  assign pair_enable[1] = aligned && (beat_index == 2'd0 || beat_index == 2'd1);
  assign pair_enable[2] = aligned && (beat_index == 2'd0 || beat_index == 2'd2);

  for (genvar pair = 0; pair < 3; pair++) begin : g_pair
    acf_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (pair_enable[pair]),
      .test_enable(scan_en),
      .gated_clk  (pair_clk[pair])
    );

    layer_t stage [2];

    always_ff @(posedge pair_clk[pair] or negedge rst_n) begin
      if (!rst_n) begin
        stage[0] <= '0;
        stage[1] <= '0;
      end else if (beat_index == 2'(pair)) begin
        stage[0] <= lane_layer[0];
        stage[1] <= lane_layer[1];
      end else begin
        stage[0] <= '0;
        stage[1] <= '0;
      end
    end

    assign current[2*pair] = stage[0];
    assign current[2*pair+1] = stage[1];
  end

  acf_clock_gate u_shift_gate (
    .clk        (core_clk),
    .enable     (crossing_start),
    .test_enable(scan_en),
    .gated_clk  (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int layer = 0; layer < 6; layer++) begin
        previous[layer] <= '0;
      end
      previous_crossing <= '0;
    end else begin
      for (int layer = 0; layer < 6; layer++) begin
        previous[layer] <= current[layer];
      end
      previous_crossing <= crossing - 12'd1;
    end
  end

  // word of the crossing before a cut one
  // A realigning beat moves the cut crossing into previous before the word there was written, so
  // that word is kept here and written in the next cycle.
  acf_clock_gate u_older_gate (
    .clk        (core_clk),
    .enable     (realign),
    .test_enable(scan_en),
    .gated_clk  (older_clk)
  );

  always_ff @(posedge older_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int layer = 0; layer < 6; layer++) begin
        older[layer] <= '0;
      end
      older_crossing <= '0;
    end else begin
      for (int layer = 0; layer < 6; layer++) begin
        older[layer] <= previous[layer];
      end
      older_crossing <= previous_crossing;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      older_due <= 1'b0;
    end else begin
      older_due <= realign;
    end
  end

  always_comb begin
    for (int layer = 0; layer < 6; layer++) begin
      stored[layer] = older_due ? older[layer] : previous[layer];
    end
    stored_crossing = older_due ? older_crossing : previous_crossing;
  end

  // crossings since alignment
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      crossings_seen <= '0;
    end else if (crossing_start && crossings_seen != 10'd1023) begin
      crossings_seen <= crossings_seen + 10'd1;
    end
  end

  assign record_ready = crossings_seen >= 10'd2;
  assign filled = crossings_seen >= 10'd514;

  // sram words
  for (genvar layer = 0; layer < 6; layer++) begin : g_word
    assign record_word[64*layer +: 32] = {stored[layer].first.valid, 3'(layer), stored_crossing, stored[layer].first.group, stored[layer].first.fine, stored[layer].count, 1'b0};
    assign record_word[64*layer+32 +: 32] = {stored[layer].second.valid, 3'(layer), stored_crossing, stored[layer].second.group, stored[layer].second.fine, stored[layer].count, 1'b0};
  end

  assign record_address = previous_crossing[8:0];

endmodule
