include = ["signoff/sandbank_srs.limits.toml", "signoff/sandbank_srs_common.toml"]
design = "design.json"

# Layout files, from the flow's default build folder (-D build=DIR for another)
[vars]
build = "build"

[files]
synth = "$build/synth/sandbank_srs.v"
def = "$build/flow/results/asap7/sandbank_srs/base/6_final.def"
gds = "$build/flow/results/asap7/sandbank_srs/base/6_final.gds"

