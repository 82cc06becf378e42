include = ["signoff/kasai_exa_eco3.limits.toml", "signoff/kasai_exa.common.toml", "signoff/kasai_exa.power.toml"]
design = "eco/design3.json"
patience = 3

# the takeover correction's own build, the functional ECO layout it starts from, and the kit's run-time copy
[vars]
eco3 = "build/flow/results/asap7/kasai_exa/eco3"
start = "build/flow/results/asap7/kasai_exa/eco2/6_final.def"
kit = "build/kit/asap7"

# the corrected RTL's own synthesis is the reference of the proofs
[files]
synth = "build/eco3/synth/kasai_exa.v"
def = "$eco3/6_final.def"
gds = "$eco3/6_final.gds"

# modes at 1.1 GHz; shift times scan_en from its pin
[[mode]]
name = "func"
sdc = ["constraints/kasai_exa_func.sdc"]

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

# pins, their order, the outline and the clock tree are those of the functional ECO layout; the
# ECO adds no register, and the floorplan check on its layout holds the macros' places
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
