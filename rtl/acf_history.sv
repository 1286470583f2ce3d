module acf_history #(
  parameter int KEYS = 32
) (
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [8*(KEYS+4)-1:0]  beat_data,
  input  logic                   beat_valid,
  input  logic [1:0]             beat_index,
  input  logic                   aligned,
  input  logic [6*(KEYS+4)-1:0]  mask,
  output logic [6*(KEYS+4)-1:0]  record_valid,
  output logic [12*(KEYS+4)-1:0] record_age,
  output logic [18*(KEYS+4)-1:0] record_fine
);

  localparam int GROUPS = KEYS + 4;
  // slices of a layer's wire groups, each with its own gates
  localparam int SLICES = 3;

  logic aging;

  assign aging = beat_index == 2'd0;

  // A channel without a record has age 0, so a slice with no record and no start needs no edge.
  // Records age only at beat 0 and start only on their own beat.
  for (genvar beat = 0; beat < 3; beat++) begin : g_beat
    logic loading;

    assign loading = beat_index == 2'(beat);

    for (genvar side = 0; side < 2; side++) begin : g_layer
      localparam int LAYER = 2 * beat + side;

      logic [GROUPS-1:0] holding;
      logic [GROUPS-1:0] starting;

      for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
        localparam int LOW = slice * GROUPS / SLICES;
        localparam int HIGH = (slice + 1) * GROUPS / SLICES;

        logic age_clock;
        logic fine_clock;

        // every record ages at beat 0, so a crossing cut short by a realignment still ages all layers
        acf_clock_gate u_age_gate (
          .clk        (core_clk),
          .enable     (aligned & (aging & |holding[HIGH-1:LOW] | loading & |starting[HIGH-1:LOW])),
          .test_enable(scan_en),
          .gated_clk  (age_clock)
        );

        acf_clock_gate u_fine_gate (
          .clk        (core_clk),
          .enable     (aligned & beat_valid & loading & |starting[HIGH-1:LOW]),
          .test_enable(scan_en),
          .gated_clk  (fine_clock)
        );

        for (genvar w = LOW; w < HIGH; w++) begin : g_channel
          localparam int CHANNEL = LAYER * GROUPS + w;

          logic       valid;
          logic [1:0] age;
          logic [2:0] fine;
          logic       hit;
          logic       live;
          logic       start;

          assign hit = beat_data[8*w+4*side] & ~mask[CHANNEL];

          // the gated clocks tick only on their own beats, so only layers 2 to 5 decode the beat
          if (beat == 0) begin : g_first
            assign live = valid & (age != 2'd3);
            assign start = hit & ~live;

            always_ff @(posedge age_clock or negedge rst_n) begin
              if (!rst_n) begin
                valid <= 1'b0;
                age <= 2'd0;
              end else begin
                valid <= live | start;
                age <= live ? age + 2'd1 : 2'd0;
              end
            end
          end else begin : g_later
            assign live = valid & ~(aging & (age == 2'd3));
            assign start = ~aging & hit & ~valid;

            always_ff @(posedge age_clock or negedge rst_n) begin
              if (!rst_n) begin
                valid <= 1'b0;
                age <= 2'd0;
              end else begin
                valid <= live | start;
                age <= live ? age + {1'b0, aging} : 2'd0;
              end
            end
          end

          // fine time of a record start only
          always_ff @(posedge fine_clock or negedge rst_n) begin
            if (!rst_n) begin
              fine <= 3'd0;
            end else if (start) begin
              fine <= beat_data[8*w+4*side+1+:3];
            end
          end

          assign holding[w] = valid;
          assign starting[w] = start;
          assign record_valid[CHANNEL] = valid;
          assign record_age[2*CHANNEL+:2] = age;
          assign record_fine[3*CHANNEL+:3] = fine;
        end
      end
    end
  end

endmodule
