# kasai_exa_quad: the specification's limits for the four-pipeline derivative, top level
kind = "block"
kit = "asap7"
cells = 60000

# the top's share of the 3% static drop, from the bumps to the blocks' supply pins and the top's cells;
# each block takes the other 1.0% from its own supply pins
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# no macro power here: the SRAMs sit inside the hardened blocks, and each copy's power is that of
# the block's own sign-off run, which takes 4.0 and 6.5 mW per macro

# longest bound on a crossing or an asynchronous input
[timing]
max_delay_ns = 0.909

# functional clocks, SS with OCV, hold also at FF
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ts_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# descriptor bus, adjacent framer
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

# event bus, capture writer across a channel
[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# throughput of four lookup pipelines, each 15 descriptors in 16 cycles, from the workload run
[[goal]]
figure = "bench_desc_per_cycle"
min = 3.75

# frame-interleaved traffic, lowest pipeline, from the interleaved run
[[goal]]
figure = "bench_interleaved_desc_per_cycle"
min = 0.9375

# accept to event record, from the latency run
[[goal]]
figure = "bench_event_latency_cycles"
max = 13

# the outline frozen at the derivative's RTL freeze: 401.760 x 200.880 um, 2:1, long side south
[[goal]]
figure = "die_area_um2"
min = 80705
max = 80706
