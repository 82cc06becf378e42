# clock tree slew, the specification's limit at the clock pins, held on every clock path
set_max_transition 60 -clock_path [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# on-chip variation; the lookup pipelines are timed by their own view at each corner, and their
# SRAMs carry their derates inside it
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# chain 0 passes from core_clk to ts_clk through its lockup latch, the only path in that direction.
# In function the two clocks share no period and the timer would pair arbitrary edges, so the link
# is bounded to one core period in both modes.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ts_clk]
