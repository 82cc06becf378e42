# database to Verilog, for the gate-level checks of the layout
read_db $::env(NETLIST_DATABASE)
write_verilog $::env(NETLIST_OUTPUT)
