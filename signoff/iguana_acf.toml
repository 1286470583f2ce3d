include = ["signoff/iguana_acf.limits.toml", "signoff/iguana_acf_common.toml"]

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/iguana_acf.v"
def = "$flow/results/ihp-sg13g2/iguana_acf/base/6_final.def"
gds = "$flow/results/ihp-sg13g2/iguana_acf/base/6_final.gds"

# workload power at the typical corner, 10% below release 1.1.1 (48.47 mW in c111)
[[goal]]
figure = "power_mw"
max = 43.6
