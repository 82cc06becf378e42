module exa_time_sync (
  input  logic        clk,
  input  logic [63:0] count_gray,
  input  logic        running,
  output logic [63:0] now,
  output logic        time_running,
  output logic [1:0]  epoch
);
endmodule
