# a hand-off SDC with one fault of each kind: the procedure file sourced, a budget through its
# procedure, a variable, a port beyond the bus and a reference pin that the netlist lacks
source /opt/signoff/sdc.tcl

create_clock -name core_clk -period 909.0000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]

set_input_delay 364.0000 -max {*}[at_mean_arrival core_clk] [get_ports {desc_valid[0]}]

set event_budget 455.0000
set_output_delay $event_budget -max -clock [get_clocks {core_clk}] [get_ports {ev_valid[0]}]

set_input_delay 364.0000 -max -clock [get_clocks {core_clk}] [get_ports {desc_data[1024]}]
set_input_delay 0.0000 -min -clock [get_clocks {core_clk}] -reference_pin [get_pins {g_slot[0].u_slot.port_ready$_DFF_P_/CLK}] [get_ports {desc_data[0]}]

set_load -pin_load 3.0000 [get_ports {ev_data[0]}]
