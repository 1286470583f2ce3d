include = ["signoff/iguana_acf.limits.toml", "signoff/iguana_acf_common.toml"]

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/iguana_acf.v"
def = "$flow/results/ihp-sg13g2/iguana_acf/base/6_final.def"
gds = "$flow/results/ihp-sg13g2/iguana_acf/base/6_final.gds"
