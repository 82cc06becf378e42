module exa_own_entry_eco
  import exa_pkg::*;
(
`include "own_entry_ports.svh"
  input  logic                    command_address_n,
  output logic [1:0]              command_valid_masked_n,
  output logic                    command_address_masked_n
);

  // the gates see each register through its inverted output, as the netlist holds them
  logic [1:0] own_free;
  logic       own_ahead;

`include "own_entry_instance.svh"

  assign command_valid_masked_n = command_valid_n | own_free;
  assign command_address_masked_n = command_address_n ^ own_ahead;

endmodule
