module exa_aging #(
  parameter int NUM_PIPES = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  output logic [NUM_PIPES-1:0] age_window_start,
  output logic [8:0]           age_position
);
endmodule
