# the release 1.5 ECO stage's constraints: function mode, with scan_en's hold timed from its pin as
# shift mode times it. The stage repairs one mode, so this lets its hold repair cover the scan
# enables too; sign-off times each mode with its own file. The stage repairs hold to zero, so that
# the scan chains and function paths that met hold stay as they are, and scan_en arrives 5 ps
# early here as its own margin against sign-off's extraction.
source [file join [file dirname [info script]] kasai_exa_func.sdc]

unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -max 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min -5 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival ts_clk] -max 0 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival ts_clk] -min -5 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ts_clk]
set_false_path -from [get_clocks ts_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# shift mode times scan_en's setup at the scan clock in sign-off; here only its hold is wanted,
# so that setup repair sees function mode alone
set_false_path -setup -from [get_ports scan_en]
