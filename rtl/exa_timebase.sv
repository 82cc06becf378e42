module exa_timebase (
  input  logic        clk,
  input  logic        reset,
  output logic [63:0] count_gray,
  output logic        running
);
endmodule
