address_n 0 held[8]
address_n 1 held[9]
address_n 2 held[10]
address_n 3 held[11]
address_n 4 held[12]
address_n 5 held[13]
address_n 6 held[14]
address_n 7 held[15]
opcode_n 0 held[0]
opcode_n 1 held[1]
opcode_n 2 held[2]
opcode_n 3 held[3]
opcode_n 4 held[4]
opcode_n 5 held[5]
opcode_n 6 held[6]
opcode_n 7 held[7]
version_d 0 d:record[42]
