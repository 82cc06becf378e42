module exa_takeover_eco (
  input  logic       own_ahead,
  input  logic       written_way_n,
  input  logic [1:0] command_valid_n,
  output logic [1:0] command_valid_masked_n
);

  logic [1:0] ahead_free;

  assign ahead_free = {~written_way_n, written_way_n} & {2{own_ahead}};
  assign command_valid_masked_n = command_valid_n | ahead_free;

endmodule
