include = ["signoff/kasai_exa_fast.limits.toml", "signoff/kasai_exa.common.toml", "signoff/kasai_exa.power.toml"]
design = "eco/design.json"
patience = 3

# the fast build, the kit-update layout whose pins it keeps, and the kit's run-time copy
[vars]
fast = "build/flow/results/asap7/kasai_exa/fast"
start = "build/flow/results/asap7/kasai_exa/eco/6_final.def"
kit = "build/kit/asap7"

# the release 1.1 function synthesized at the fast period is the reference of the proofs
[files]
synth = "build/fast/synth/kasai_exa.v"
def = "$fast/6_final.def"
gds = "$fast/6_final.gds"

[[rebuilt]]
committed = "signoff/kasai_exa.power.toml"
built = "$fast/power_sources.toml"

# modes at 1.2 GHz; scan shift is the same as at 1.1 GHz
[[mode]]
name = "func"
sdc = ["constraints/kasai_exa_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kasai_exa_shift.sdc"]

# every corner extracts with the kit update's scaled rules
[[corner]]
name = "SS"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "$kit/rcx_patterns.rules"

# a drop-in for release 1.1: pins, their order and the outline of the kit-update layout; the
# tree is built anew, and the floorplan check holds the macros' places
[frozen]
start = "$start"
keep = ["pins", "pin_order", "outline"]

# power from the sustained workload with core_clk at the fast period
[power]
workload = "test=workload,seed=1 +period_ns=0.833"
