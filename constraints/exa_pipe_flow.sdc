# the layout's constraints: function mode, with scan_en's hold timed from its pin as shift mode times it.
# The layout repairs one mode, so this lets its hold repair cover the scan enables too; sign-off
# times each mode with its own file.
source [file join [file dirname [info script]] exa_pipe_func.sdc]

unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -max 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]

# shift mode times scan_en's setup at the scan clock in sign-off; here only its hold is wanted,
# so that placement and setup repair see function mode alone
set_false_path -setup -from [get_ports scan_en]
