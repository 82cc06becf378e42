include = ["signoff/exa_pipe.limits.toml"]
design = "quad/exa_pipe.json"
patience = 2

# the block's layout in the quad flow variant, and the kit's run-time copy
[vars]
pipe = "build/flow/results/asap7/exa_pipe/quad"
kit = "build/kit/asap7"

[files]
synth = "build/quad/synth_pipe/exa_pipe.v"
def = "$pipe/6_final.def"
gds = "$pipe/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/exa_pipe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exa_pipe_shift.sdc"]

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

# ports: the top's buffers drive the inputs and its registers load the outputs
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

# crossbar: the top's slot register, the crossbar's logic and up to 300 um of wire
[[timing.port]]
name = "request_valid"
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = "request[*]"
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = "request_ready"
modes = ["func"]
output_ns = [0.0, 0.56]

# aging schedule, time, thresholds, reset and pipeline number, from top registers
[[timing.port]]
name = "reset"
modes = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = "pipe_id[*]"
modes = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = "age_*"
modes = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = "now[*]"
modes = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = "time_running"
modes = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = "epoch[*]"
modes = ["func"]
input_ns = [0.0, 0.455]

# merger: records and statistics to its FIFOs
[[timing.port]]
name = "record*"
modes = ["func"]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "statistic*"
modes = ["func"]
output_ns = [0.0, 0.455]

# credits leave the merger's pop select unregistered, in the cycle of the pop
[[timing.port]]
name = "credit_return[*]"
modes = ["func"]
input_ns = [0.0, 0.56]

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

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# the block fills its slot in the top's row of copies: three bump pitches less the channel
[[goal]]
figure = "die_width_um"
max = 95.04

# the block's own bench: its workload run at the top's rate per pipeline, over the measured windows
[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
