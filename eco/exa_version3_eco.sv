module exa_version3_eco
  import exa_pkg::*;
(
  input  logic [7:0] address_n,
  input  logic [7:0] opcode_n,
  input  logic       version_d,
  output logic       version_d_new
);

  // an answer from BLOCK_INFO carries version 3 in bits 9:8 of its data; bit 9 is already set
  logic info;

  assign info = ~address_n == REG_BLOCK_INFO && (~opcode_n == CONFIG_READ || ~opcode_n == CONFIG_WRITE);
  assign version_d_new = version_d | info;

endmodule
