# the rebuilt flag joins the own-entry decision, the fast build's deepest path, and reaches the command
# valid loads about 200 ps after the registers switch there, so the cone is mapped for speed
create_clock -name core_clk -period 833
set_input_delay 60 -clock core_clk [all_inputs]
set_output_delay 600 -clock core_clk [all_outputs]
