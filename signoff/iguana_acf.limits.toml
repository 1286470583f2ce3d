kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.3166
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["l1a"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["cand_*"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["ro_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_crossing_cycles"
max = 3.0

[[goal]]
figure = "bench_candidate_latency"
max = 18

[[goal]]
figure = "macro_area_um2"
min = 900000

[[goal]]
figure = "die_area_um2"
min = 2989245.0
max = 2989246.5
