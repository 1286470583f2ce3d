module acf_accept_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accept,
  input  logic [11:0] crossing,
  input  logic        crossing_start,
  input  logic        pop,
  output logic [11:0] head_crossing,
  output logic [9:0]  head_age,
  output logic [15:0] head_dropped,
  output logic [11:0] next_crossing,
  output logic [9:0]  next_age,
  output logic [2:0]  occupancy,
  output logic [15:0] accepts_taken,
  output logic [15:0] accepts_dropped
);

  localparam int DEPTH = 4;

  logic [11:0] entry_crossing [DEPTH];
  logic [9:0]  entry_age [DEPTH];
  logic [15:0] entry_dropped [DEPTH];
  logic [15:0] dropped_since;
  logic        full;
  logic        push;
  logic [2:0]  kept;

  assign full = occupancy == 3'(DEPTH);
  assign push = accept && !full;
  assign kept = occupancy - 3'(pop);

  logic [11:0] following_crossing [DEPTH];
  logic [9:0]  following_age [DEPTH];
  logic [15:0] following_dropped [DEPTH];
  logic [9:0]  aged [DEPTH];

  // entries shift towards the head on pop
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (pop && slot < DEPTH - 1) begin
        following_crossing[slot] = entry_crossing[slot+1];
        following_age[slot] = entry_age[slot+1];
        following_dropped[slot] = entry_dropped[slot+1];
      end else begin
        following_crossing[slot] = entry_crossing[slot];
        following_age[slot] = entry_age[slot];
        following_dropped[slot] = entry_dropped[slot];
      end
      aged[slot] = following_age[slot] + 10'(crossing_start && following_age[slot] != 10'd1023);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        entry_crossing[slot] <= '0;
        entry_age[slot] <= '0;
        entry_dropped[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (push && kept == 3'(slot)) begin
          entry_crossing[slot] <= crossing;
          entry_age[slot] <= '0;
          entry_dropped[slot] <= dropped_since;
        end else begin
          entry_crossing[slot] <= following_crossing[slot];
          entry_age[slot] <= aged[slot];
          entry_dropped[slot] <= following_dropped[slot];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= kept + 3'(push);
    end
  end

  // accept counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepts_taken <= '0;
      accepts_dropped <= '0;
    end else begin
      if (push) begin
        accepts_taken <= accepts_taken + 16'd1;
      end
      if (accept && full && accepts_dropped != 16'hFFFF) begin
        accepts_dropped <= accepts_dropped + 16'd1;
      end
    end
  end

  // accepts dropped since the last one taken, for the header of the next
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_since <= '0;
    end else begin
      if (push) begin
        dropped_since <= '0;
      end else if (accept && dropped_since != 16'hFFFF) begin
        dropped_since <= dropped_since + 16'd1;
      end
    end
  end

  assign head_crossing = entry_crossing[0];
  assign head_dropped = entry_dropped[0];
  assign head_age = entry_age[0];
  assign next_crossing = entry_crossing[1];
  assign next_age = entry_age[1];

endmodule
