# Top level with the eight slices placed: implementation settings beside the specification's limits
include = ["signoff/atu_top.limits.toml", "signoff/atu_top_common.toml"]
design = "designs/atu_top.json"
patience = 3

[files]
synth = "build/top/synth/atu_top.v"
def = "build/top/flow/results/asap7/atu_top/base/6_final.def"
gds = "build/top/flow/results/asap7/atu_top/base/6_final.gds"
