module exa_version_eco
  import exa_pkg::*;
(
  input  logic [7:0] address_n,
  input  logic [7:0] opcode_n,
  input  logic [1:0] version_d,
  output logic [1:0] version_d_new
);

  // an answer from BLOCK_INFO carries version 2 in bits 9:8 of its data
  logic info;

  assign info = ~address_n == REG_BLOCK_INFO && (~opcode_n == CONFIG_READ || ~opcode_n == CONFIG_WRITE);
  assign version_d_new = {version_d[1] | info, version_d[0] & !info};

endmodule
