source /opt/signoff/sdc.tcl

# clock from the tester
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the tester holds the block out of reset through shift
set_case_analysis 0 [get_ports reset]

source [file join [file dirname [info script]] exa_pipe_common.sdc]

# scan chains and their enable, 40% of the shift period each way; scan_en is timed rather than
# held, so that the block's views carry its setup and hold
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 4000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# functional pins, which the tester holds during shift
set held_inputs [get_ports {request_valid request[*] pipe_id[*] age_window_start age_position[*] now[*] time_running epoch[*] age_threshold_write age_threshold_link[*] age_threshold_value[*] credit_return[*]}]
set_input_delay {*}$core_outside -max 4000 $held_inputs
set_input_delay {*}$core_outside -min 0 $held_inputs
set held_outputs [get_ports {request_ready record_valid record[*] statistic_valid statistic[*]}]
set_output_delay {*}$core_outside -max 4000 $held_outputs
set_output_delay {*}$core_outside -min 0 $held_outputs
