own_ahead 0 flag:command_address_masked_n_0:s6_command_address[0]
written_way_n 0 s7_written_command_way
command_valid_n 0 load:s6_command_valid[0]
command_valid_n 1 load:s6_command_valid[1]
