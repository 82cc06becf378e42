# exa_pipe: the specification's limits for the lookup pipeline hardened in the four-pipeline derivative
kind = "block"
kit = "asap7"
cells = 60000

# the block's share of the 3% static drop, from its own supply pins; the top takes the other 2.0%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 4.0
fakeram_256x128 = 6.5

# functional clock, SS with OCV, hold also at FF
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
