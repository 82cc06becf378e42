include = ["signoff/kasai_exa_fast_eco.limits.toml", "signoff/kasai_exa.common.toml", "signoff/kasai_exa.power.toml"]
design = "eco/design3.json"
patience = 3

# the takeover correction on the fast build, the fast layout it starts from, and the kit's run-time copy
[vars]
fast_eco = "build/flow/results/asap7/kasai_exa/fast_eco"
start = "build/flow/results/asap7/kasai_exa/fast/6_final.def"
kit = "build/kit/asap7"

# the corrected RTL synthesized at the fast period is the reference of the proofs
[files]
synth = "build/fast_eco/synth/kasai_exa.v"
def = "$fast_eco/6_final.def"
gds = "$fast_eco/6_final.gds"

[[rebuilt]]
committed = "signoff/kasai_exa.power.toml"
built = "$fast_eco/power_sources.toml"

# modes at 1.2 GHz; scan shift is the same as at 1.1 GHz, with scan_en timed from its pin
[[mode]]
name = "func"
sdc = ["constraints/kasai_exa_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kasai_exa_takeover_shift.sdc"]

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

# pins, their order, the outline and the clock tree are those of the fast layout; the ECO adds no
# register, and the floorplan check on its layout holds the macros' places
[frozen]
start = "$start"
keep = ["pins", "pin_order", "outline", "clock_tree"]

# power from the sustained workload with core_clk at the fast period
[power]
workload = "test=workload,seed=1 +period_ns=0.833"

# instances that the ECO added, removed and resized, recorded
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"
