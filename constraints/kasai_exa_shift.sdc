# clocks, both from the tester and in phase
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ts_clk -period 10000 [get_ports ts_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] kasai_exa_common.sdc]

# the tester drives and strobes every data pin half a shift period from the clock edge, and
# the specification gives no port budget in shift, so each pin is bounded without a hold check
set tester_inputs [get_ports {scan_in[*] desc_valid[*] desc_data[*] ev_ready}]
set tester_outputs [get_ports {scan_out[*] desc_ready[*] ev_valid[*] ev_data[*]}]
set_max_delay 5000 -ignore_clock_latency -from $tester_inputs
set_false_path -hold -from $tester_inputs
set_max_delay 5000 -ignore_clock_latency -to $tester_outputs
set_false_path -hold -to $tester_outputs

# the resets stay asynchronous in shift and reach every register through the scan bypass of
# the reset synchronizers, so they are bounded to one shift period without a hold check
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n ts_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ts_rst_n}]
