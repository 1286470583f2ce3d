include = ["signoff/iguana_acf.limits.toml", "signoff/iguana_acf_common.toml"]

[files]
synth = "build/flow/synth/iguana_acf.v"
def = "build/flow/results/ihp-sg13g2/iguana_acf/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/iguana_acf/base/6_final.gds"
