include = ["signoff/kasai_exa_quad.limits.toml", "signoff/kasai_exa_quad.common.toml", "signoff/kasai_exa_quad.power.toml"]
design = "quad/design.json"
patience = 3

# the top's layout in its flow variant, the lookup pipeline's views and the kit's run-time copy
[vars]
quad = "build/flow/results/asap7/kasai_exa/quad"
views = "build/quad/views"
top = "build/quad/top"
pipe_signoff = "build/signoff/exa_pipe"
kit = "build/kit/asap7"

[files]
synth = "build/quad/synth_top/kasai_exa.v"
def = "$quad/6_final.def"
gds = "$quad/6_final.gds"

[[rebuilt]]
committed = "signoff/kasai_exa_quad.power.toml"
built = "$quad/power_sources.toml"

# the lookup pipeline, hardened once and placed four times, with the run-time copy of its abstract
# that the layout was made with; its own sign-off report must pass first. Each corner's view is the
# function view with the scan pins' setup and hold of the shift view, so both modes time them.
[[macro]]
name = "exa_pipe"
lef = "$top/exa_pipe.lef"
gds = "$views/exa_pipe.gds"
lib = { slow = "$views/exa_pipe_SS.lib", typical = "$views/exa_pipe_TT.lib", fast = "$views/exa_pipe_FF.lib" }
report = "$pipe_signoff/report.json"

# modes at 1.1 GHz
[[mode]]
name = "func"
sdc = ["constraints/kasai_exa_quad_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kasai_exa_quad_shift.sdc"]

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
