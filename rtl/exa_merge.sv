module exa_merge
  import exa_pkg::*;
#(
  parameter int SOURCES = 5,
  parameter int FIFO_DEPTH = 8
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         port_reset,
  input  logic                         scan_en,

  input  logic [SOURCES-1:0]           source_valid,
  input  logic [SOURCES*RECORD_BITS-1:0] source_record,
  output logic [SOURCES*2-1:0]         credit_return,

  // pins
  output logic [1:0]                   ev_valid,
  output logic [2*RECORD_BITS-1:0]     ev_data,
  input  logic                         ev_ready
);
endmodule
