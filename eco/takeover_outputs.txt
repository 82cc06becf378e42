command_valid_masked_n 0 loads s6_command_valid[0]
command_valid_masked_n 1 loads s6_command_valid[1]
