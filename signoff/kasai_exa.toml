include = "signoff/kasai_exa.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/kasai_exa.v"
def = "build/flow/results/asap7/kasai_exa/base/6_final.def"
gds = "build/flow/results/asap7/kasai_exa/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/kasai_exa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kasai_exa_shift.sdc"]

# kit memories
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ts_rst_n"]
modes = ["func"]
reason = "outside pins, each through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.count_gray", "u_timebase.running"]
reason = "time base Gray code and run status, each bit through a two-flop synchronizer"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
