include = ["signoff/kasai_exa.limits.toml", "signoff/kasai_exa.common.toml", "signoff/kasai_exa.modes.toml", "signoff/kasai_exa.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/kasai_exa.v"
def = "build/flow/results/asap7/kasai_exa/base/6_final.def"
gds = "build/flow/results/asap7/kasai_exa/base/6_final.gds"

[[rebuilt]]
committed = "signoff/kasai_exa.power.toml"
built = "build/flow/results/asap7/kasai_exa/base/power_sources.toml"
