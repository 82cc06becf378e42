include = ["signoff/kasai_exa_eco2.limits.toml", "signoff/kasai_exa.common.toml", "signoff/kasai_exa.modes.toml", "signoff/kasai_exa.power.toml"]
design = "eco/design.json"
patience = 3

# the functional ECO's own build, the kit-update layout it starts from, and the kit's run-time copy
[vars]
eco2 = "build/flow/results/asap7/kasai_exa/eco2"
start = "build/flow/results/asap7/kasai_exa/eco/6_final.def"
kit = "build/kit/asap7"

# the patched RTL's own synthesis is the reference of the proofs
[files]
synth = "build/eco2/synth/kasai_exa.v"
def = "$eco2/6_final.def"
gds = "$eco2/6_final.gds"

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

# pins, their order, the outline and the clock tree are those of the kit-update layout; the ECO adds
# no register, and the floorplan check on its layout holds the macros' places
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
