command_valid_n 0 s6_command_valid[0]
command_valid_n 1 s6_command_valid[1]
