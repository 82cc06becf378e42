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
