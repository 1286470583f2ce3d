module acf_pattern #(
  parameter int KEYS = 32
) (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  window_load,
  input  logic                  result_load,
  input  logic [6*(KEYS+4)-1:0] record_valid,
  input  logic [6*5-1:0]        collision_envelope,
  input  logic [6*5-1:0]        accelerator_envelope,
  input  logic [11:0]           collision_thresh,
  input  logic [11:0]           accelerator_thresh,
  output logic [KEYS-1:0]       pattern_valid,
  output logic [2*KEYS-1:0]     quality,
  output logic [KEYS-1:0]       accelerator
);

  localparam int GROUPS = KEYS + 4;

  // valid flag and quality from the layer count, thresholds {q3, q2, q1, v}
  function automatic logic [2:0] grade(input logic [5:0] layers, input logic [11:0] thresh);
    logic [2:0] count;
    logic [1:0] level;
    count = '0;
    for (int layer = 0; layer < 6; layer++) begin
      count = count + {2'd0, layers[layer]};
    end
    level = 2'(count >= thresh[5:3]) + 2'(count >= thresh[8:6]) + 2'(count >= thresh[11:9]);
    return {count >= thresh[2:0], level};
  endfunction

  logic [5:0] collision_layers [KEYS];
  logic [5:0] accelerator_layers [KEYS];
  logic [5:0] collision_hit [KEYS];
  logic [5:0] accelerator_hit [KEYS];
  logic       window_clock;
  logic       result_clock;

  // envelope ors
  always_comb begin
    for (int k = 0; k < KEYS; k++) begin
      for (int layer = 0; layer < 6; layer++) begin
        collision_layers[k][layer] = |(collision_envelope[5*layer+:5] & record_valid[layer*GROUPS+k+:5]);
        accelerator_layers[k][layer] = |(accelerator_envelope[5*layer+:5] & record_valid[layer*GROUPS+k+:5]);
      end
    end
  end

  acf_clock_gate u_window_gate (
    .clk        (core_clk),
    .enable     (window_load),
    .test_enable(scan_en),
    .gated_clk  (window_clock)
  );

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < KEYS; k++) begin
        collision_hit[k] <= '0;
        accelerator_hit[k] <= '0;
      end
    end else begin
      for (int k = 0; k < KEYS; k++) begin
        collision_hit[k] <= collision_layers[k];
        accelerator_hit[k] <= accelerator_layers[k];
      end
    end
  end

  // counts, quality and pattern choice
  acf_clock_gate u_result_gate (
    .clk        (core_clk),
    .enable     (result_load),
    .test_enable(scan_en),
    .gated_clk  (result_clock)
  );

  logic [2:0] collision_grade [KEYS];
  logic [2:0] accelerator_grade [KEYS];
  logic       take_accelerator [KEYS];

  always_comb begin
    for (int k = 0; k < KEYS; k++) begin
      collision_grade[k] = grade(collision_hit[k], collision_thresh);
      accelerator_grade[k] = grade(accelerator_hit[k], accelerator_thresh);
      take_accelerator[k] = accelerator_grade[k][2] & (~collision_grade[k][2] | (accelerator_grade[k][1:0] > collision_grade[k][1:0]));
    end
  end

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      pattern_valid <= '0;
      quality <= '0;
      accelerator <= '0;
    end else begin
      for (int k = 0; k < KEYS; k++) begin
        pattern_valid[k] <= collision_grade[k][2] | accelerator_grade[k][2];
        quality[2*k+:2] <= take_accelerator[k] ? accelerator_grade[k][1:0] : collision_grade[k][1:0];
        accelerator[k] <= take_accelerator[k];
      end
    end
  end

endmodule
