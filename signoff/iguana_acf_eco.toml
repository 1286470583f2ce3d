include = ["signoff/iguana_acf.limits.toml", "signoff/iguana_acf_common.toml"]

[vars]
frozen = "build/flow/results/ihp-sg13g2/iguana_acf/base"
eco = "build/eco"

[files]
synth = "build/flow/synth/iguana_acf.v"
def = "$eco/7_eco.def"
gds = "$eco/7_eco.gds"

# the kit update's extraction rules, with 12% more capacitance on Metal1 to Metal5
[[corner]]
name = "slow_1p08V_125C"
rcx = "$eco/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "$eco/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "$eco/kit/IHP_rcx_patterns.rules"

# Every cell may be replaced, moved or resized, so placement, logic and the clock tree are not
# kept. The SRAM placements are compared by the ECO's own check.
[frozen]
start = "$frozen/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# workload power at the typical corner, 10% below release 1.1.1 (49.68 mW in c111-eco)
[[goal]]
figure = "power_mw"
max = 44.7
