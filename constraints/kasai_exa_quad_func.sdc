source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name ts_clk -period 4000 [get_ports ts_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test inputs are held low in function, which selects the functional data and reset paths
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] kasai_exa_quad_common.sdc]

# descriptor bus
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 364 [get_ports {desc_valid[*] desc_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {desc_valid[*] desc_data[*]}]
set_output_delay {*}$core_outside -max 364 [get_ports {desc_ready[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {desc_ready[*]}]

# event bus
set_output_delay {*}$core_outside -max 455 [get_ports {ev_valid[*] ev_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {ev_valid[*] ev_data[*]}]
set_input_delay {*}$core_outside -max 455 [get_ports ev_ready]
set_input_delay {*}$core_outside -min 0 [get_ports ev_ready]

# the resets are asynchronous at the pins and enter two-flop synchronizers, so they are
# bounded to one core period from the pin and carry no hold check
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n ts_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ts_rst_n}]

# the scan pins are static outside shift, so they are bounded like asynchronous pins
set_max_delay 909 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 909 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# chain 0 passes from core_clk to ts_clk through its lockup latch, the only path in that direction.
# The two clocks share no period here and the timer would pair arbitrary edges, so the link is
# bounded to one core period. In shift both run in phase and the link is timed as usual.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ts_clk]

# the only paths from ts_clk to core_clk are the Gray-coded time base and its run status,
# each bit into a two-flop synchronizer; one core period bounds their wire and bit skew
set_max_delay 909 -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks core_clk]
