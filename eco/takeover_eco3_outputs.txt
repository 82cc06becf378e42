command_valid_masked_n 0 load s6_command_valid[0]
command_valid_masked_n 1 load s6_command_valid[1]
