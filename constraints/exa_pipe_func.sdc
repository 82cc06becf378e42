source /opt/signoff/sdc.tcl

# clock
create_clock -name core_clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable is held low in function
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] exa_pipe_common.sdc]

# every input but clk and scan_en enters a register and every output leaves one; the budgets are
# the top's share of the period, counted from the mean clock arrival
set core_outside [at_mean_arrival core_clk]

# crossbar: the top's slot register, the crossbar's logic and up to 300 um of wire
set requests [get_ports {request_valid request[*]}]
set_input_delay {*}$core_outside -max 560 $requests
set_input_delay {*}$core_outside -min 0 $requests
set_output_delay {*}$core_outside -max 560 [get_ports request_ready]
set_output_delay {*}$core_outside -min 0 [get_ports request_ready]

# aging schedule, time, thresholds, reset and pipeline number: a top register and its wire
set schedule [get_ports {reset pipe_id[*] age_window_start age_position[*] now[*] time_running epoch[*] age_threshold_write age_threshold_link[*] age_threshold_value[*]}]
set_input_delay {*}$core_outside -max 455 $schedule
set_input_delay {*}$core_outside -min 0 $schedule

# merger: its FIFO registers and their wire
set records [get_ports {record_valid record[*] statistic_valid statistic[*]}]
set_output_delay {*}$core_outside -max 455 $records
set_output_delay {*}$core_outside -min 0 $records

# the merger returns credits in the cycle of the FIFO pop, unregistered, so credit_return carries
# its pop select and takes the crossbar's budget
set_input_delay {*}$core_outside -max 560 [get_ports {credit_return[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {credit_return[*]}]

# the scan pins are static outside shift, so they are bounded like asynchronous pins
set_max_delay 909 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 909 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
