module acf_accept_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accept,
  input  logic [11:0] crossing,
  input  logic        crossing_start,
  input  logic        pop,
  output logic [11:0] head_crossing,
  output logic [9:0]  head_age,
  output logic [11:0] next_crossing,
  output logic [9:0]  next_age,
  output logic [2:0]  occupancy,
  output logic [15:0] accepts_taken,
  output logic [15:0] accepts_dropped
);

  localparam int DEPTH = 4;

  logic [11:0] entry_crossing [DEPTH];
  logic [9:0]  entry_age [DEPTH];
  logic        full;
  logic        push;
  logic [2:0]  kept;

  assign full = occupancy == 3'(DEPTH);
  assign push = accept && !full;
  assign kept = occupancy - 3'(pop);

  // entries shift towards the head on pop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        entry_crossing[slot] <= '0;
        entry_age[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        logic [11:0] held_crossing;
        logic [9:0]  held_age;
        if (pop && slot < DEPTH - 1) begin
          held_crossing = entry_crossing[slot+1];
          held_age = entry_age[slot+1];
        end else begin
          held_crossing = entry_crossing[slot];
          held_age = entry_age[slot];
        end
        if (crossing_start && held_age != 10'd1023) begin
          held_age = held_age + 10'd1;
        end
        if (push && kept == 3'(slot)) begin
          held_crossing = crossing;
          held_age = '0;
        end
        entry_crossing[slot] <= held_crossing;
        entry_age[slot] <= held_age;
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

  assign head_crossing = entry_crossing[0];
  assign head_age = entry_age[0];
  assign next_crossing = entry_crossing[1];
  assign next_age = entry_age[1];

endmodule
