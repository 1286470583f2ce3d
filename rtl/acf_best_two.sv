module acf_best_two #(
  parameter int KEYS = 32
) (
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              group_load,
  input  logic              kept_present,
  input  logic [KEYS-1:0]   kept_valid,
  input  logic [2*KEYS-1:0] kept_quality,
  input  logic [KEYS-1:0]   kept_accelerator,
  input  logic [2*KEYS-1:0] kept_bin,
  output logic              present,
  output logic [15:0]       first,
  output logic [15:0]       second
);

  localparam int GROUPS = (KEYS + 7) / 8;
  localparam int FINALISTS = 2 * GROUPS;

  // entry: [8:6] local key, [5:4] bin, [3] accelerator, [2:1] quality, [0] valid
  localparam int ENTRY = 9;

  // order key of an entry, valid above quality
  function automatic logic [2:0] score(input logic [2:0] field);
    return {field[0], field[2:1]};
  endfunction

  logic [ENTRY-1:0] group_first [GROUPS];
  logic [ENTRY-1:0] group_second [GROUPS];
  logic [ENTRY-1:0] leader [GROUPS];
  logic [ENTRY-1:0] runner [GROUPS];
  logic             group_clock;

  // stage 1: best two of each group of eight keys
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [ENTRY-1:0] entry [8];
      logic [7:0]       beaten [8];
      logic [7:0]       top;
      logic [7:0]       next;
      for (int i = 0; i < 8; i++) begin
        if (8 * g + i < KEYS) begin
          entry[i] = {3'(i), kept_bin[2*(8*g+i)+:2], kept_accelerator[8*g+i], kept_quality[2*(8*g+i)+:2], kept_valid[8*g+i]};
        end else begin
          entry[i] = {3'(i), 6'd0};
        end
      end
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          if (j < i) begin
            beaten[i][j] = score(entry[j][2:0]) >= score(entry[i][2:0]);
          end else if (j > i) begin
            beaten[i][j] = score(entry[j][2:0]) > score(entry[i][2:0]);
          end else begin
            beaten[i][j] = 1'b0;
          end
        end
        top[i] = ~|beaten[i];
      end
      for (int i = 0; i < 8; i++) begin
        next[i] = ~top[i] & ~|(beaten[i] & ~top);
      end
      leader[g] = '0;
      runner[g] = '0;
      for (int i = 0; i < 8; i++) begin
        leader[g] = leader[g] | (entry[i] & {ENTRY{top[i]}});
        runner[g] = runner[g] | (entry[i] & {ENTRY{next[i]}});
      end
    end
  end

  acf_clock_gate u_group_gate (
    .clk        (core_clk),
    .enable     (group_load),
    .test_enable(scan_en),
    .gated_clk  (group_clock)
  );

  always_ff @(posedge group_clock or negedge rst_n) begin
    if (!rst_n) begin
      present <= 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        group_first[g] <= '0;
        group_second[g] <= '0;
      end
    end else begin
      present <= kept_present;
      for (int g = 0; g < GROUPS; g++) begin
        group_first[g] <= leader[g];
        group_second[g] <= runner[g];
      end
    end
  end

  // stage 2: best two of the group winners, listed in key order
  always_comb begin
    logic [ENTRY-1:0]     entry [FINALISTS];
    logic [2:0]           group [FINALISTS];
    logic [FINALISTS-1:0] beaten [FINALISTS];
    logic [FINALISTS-1:0] top;
    logic [FINALISTS-1:0] next;
    logic [ENTRY-1:0]     best;
    logic [ENTRY-1:0]     runner_up;
    logic [2:0]           best_group;
    logic [2:0]           runner_group;
    for (int g = 0; g < GROUPS; g++) begin
      entry[2*g] = group_first[g];
      entry[2*g+1] = group_second[g];
      group[2*g] = 3'(g);
      group[2*g+1] = 3'(g);
    end
    for (int i = 0; i < FINALISTS; i++) begin
      for (int j = 0; j < FINALISTS; j++) begin
        if (j < i) begin
          beaten[i][j] = score(entry[j][2:0]) >= score(entry[i][2:0]);
        end else if (j > i) begin
          beaten[i][j] = score(entry[j][2:0]) > score(entry[i][2:0]);
        end else begin
          beaten[i][j] = 1'b0;
        end
      end
      top[i] = ~|beaten[i];
    end
    for (int i = 0; i < FINALISTS; i++) begin
      next[i] = ~top[i] & ~|(beaten[i] & ~top);
    end
    best = '0;
    runner_up = '0;
    best_group = '0;
    runner_group = '0;
    for (int i = 0; i < FINALISTS; i++) begin
      best = best | (entry[i] & {ENTRY{top[i]}});
      runner_up = runner_up | (entry[i] & {ENTRY{next[i]}});
      best_group = best_group | (group[i] & {3{top[i]}});
      runner_group = runner_group | (group[i] & {3{next[i]}});
    end
    first = best[0] ? {1'b1, best[2:1], best[3], best_group, best[8:6], 4'd0, best[5:4]} : 16'd0;
    second = runner_up[0] ? {1'b1, runner_up[2:1], runner_up[3], runner_group, runner_up[8:6], 4'd0, runner_up[5:4]} : 16'd0;
  end

endmodule
