module exa_config
  import exa_pkg::*;
#(
  parameter int NUM_PIPES = 4,
  parameter int FIFO_DEPTH = 8
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic                      packet_valid,
  input  config_packet_t            packet,
  output logic                      packet_ready,

  output logic                      record_valid,
  output logic [RECORD_BITS-1:0]    record,
  input  logic [1:0]                credit_return,

  input  logic [NUM_PIPES-1:0]      statistic_valid,
  input  statistic_t [NUM_PIPES-1:0] statistic,

  output logic [15:0]               link_map,
  output logic [LINKS*32-1:0]       age_threshold
);
endmodule
