# kasai_exa_eco3: the specification's limits, unchanged for the takeover correction by ECO on the functional ECO build
kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 4.0
fakeram_256x128 = 6.5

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

# throughput of two lookup pipelines, each 15 descriptors in 16 cycles, from the workload run
[[goal]]
figure = "bench_desc_per_cycle"
min = 1.875

# frame-interleaved traffic, lowest pipeline, from the interleaved run
[[goal]]
figure = "bench_interleaved_desc_per_cycle"
min = 0.9375

# accept to event record, from the latency run
[[goal]]
figure = "bench_event_latency_cycles"
max = 13

# outline fixed at RTL freeze: 291.60 x 145.80 um, 2:1, long side south
[[goal]]
figure = "die_area_um2"
min = 42515
max = 42516
