# gate patches start at register outputs and end in the update stage, well inside the period
create_clock -name core_clk -period 909
set_input_delay 60 -clock core_clk [all_inputs]
set_output_delay 700 -clock core_clk [all_outputs]
