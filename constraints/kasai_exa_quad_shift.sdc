source /opt/signoff/sdc.tcl

# clocks, both from the tester and in phase, so paths between them are timed as within one clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ts_clk -period 10000 [get_ports ts_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift: scan_mode selects the reset pins over the synchronizers; scan_en is timed below
set_case_analysis 1 [get_ports scan_mode]

# the tester holds both resets inactive through shift, which also keeps the reset bypass
# of the synchronizers from reaching every register
set_case_analysis 1 [get_ports {core_rst_n ts_rst_n}]

source [file join [file dirname [info script]] kasai_exa_quad_common.sdc]

# scan chains: each enters a block on a core_clk flop, and chain 0 leaves on the ts_clk flops
# behind its lockup latch
set core_outside [at_mean_arrival core_clk]
set ts_outside [at_mean_arrival ts_clk]
set_input_delay {*}$core_outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$ts_outside -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$ts_outside -min 0 [get_ports {scan_out[0]}]
set core_scan_out {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend core_scan_out "scan_out\[$chain\]"
}
set_output_delay {*}$core_outside -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

# scan enable, timed rather than held so that every scan flop and each block's scan_en pin has
# its setup and hold; the time base's ts_clk flops take it in the same cycle
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# functional pins, which the tester holds during shift
set_input_delay {*}$core_outside -max 4000 [get_ports {desc_valid[*] desc_data[*] ev_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {desc_valid[*] desc_data[*] ev_ready}]
set_output_delay {*}$core_outside -max 4000 [get_ports {desc_ready[*] ev_valid[*] ev_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {desc_ready[*] ev_valid[*] ev_data[*]}]

# the ts_clk to core_clk crossings end on the first stage of their synchronizers, which capture
# their scan input in shift, so the functional data there carries no hold check; the scan path
# through the lockup latch into the ts_clk flops stays timed
set_false_path -hold -from [get_clocks ts_clk] -to [get_pins {u_time_sync.*first_stage*/D}]
