include = ["signoff/kasai_exa_eco.limits.toml", "signoff/kasai_exa.common.toml", "signoff/kasai_exa.modes.toml", "signoff/kasai_exa.power.toml"]
design = "design.json"
patience = 3

# the ECO's own build, the original signed-off layout it starts from, and the kit's run-time copy
[vars]
eco = "build/flow/results/asap7/kasai_exa/eco"
start = "build/flow/results/asap7/kasai_exa/base/6_final.def"
kit = "build/kit/asap7"

[files]
synth = "build/synth/kasai_exa.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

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

# pins, their order, the outline and the clock tree are those of the signed-off layout;
# placement is left out because removed cells count there, and the floorplan check on the
# ECO's layout holds the macros' places
[frozen]
start = "$start"
keep = ["pins", "pin_order", "outline", "clock_tree"]

# instances that the ECO added, removed and resized, recorded
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"
