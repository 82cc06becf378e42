# shift mode of the release 1.5 builds: the released shift constraints with scan_en timed rather
# than held, so that every scan flop's SE pin and every clock gate's test enable has its setup and
# hold; the time base's ts_clk flops take it in the same cycle, since both clocks run in phase
source [file join [file dirname [info script]] kasai_exa_shift.sdc]

unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
