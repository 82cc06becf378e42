# a clock path slew limit far below what any tree on the kit reaches
set_max_transition 5 -clock_path [all_clocks]
