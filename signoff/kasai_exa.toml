include = ["signoff/kasai_exa.limits.toml", "signoff/kasai_exa.power.toml"]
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

# ports: driver and load of the neighbouring blocks
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

# scan pins take 40% of the shift period each way, from the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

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

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the ts_clk flops at the head of scan chain 0 and the core_clk flops behind them"

[[rebuilt]]
committed = "signoff/kasai_exa.power.toml"
built = "build/flow/results/asap7/kasai_exa/base/power_sources.toml"
