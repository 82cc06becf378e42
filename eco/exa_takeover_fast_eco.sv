module exa_takeover_fast_eco
  import exa_pkg::*;
(
`include "own_entry_ports.svh"
  output logic [1:0]              command_valid_masked_n
);

  // the gates see each register through its inverted output, as the netlist holds them; own_free
  // is already in the layout's logic
  logic [1:0] own_free;
  logic       own_ahead;
  logic [1:0] ahead_free;

`include "own_entry_instance.svh"

  assign ahead_free = {~d1_command_way_n, d1_command_way_n} & {2{own_ahead}};
  assign command_valid_masked_n = command_valid_n | ahead_free;

endmodule
