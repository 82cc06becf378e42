module exa_steer
  import exa_pkg::*;
#(
  parameter int NUM_PIPES = 4
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic [SLOTS-1:0]      slot_valid,
  input  logic [SLOTS-1:0]      slot_config,
  input  logic [SLOTS*2-1:0]    slot_pipe,
  input  request_t [SLOTS-1:0]  slot_request,
  input  config_packet_t [SLOTS-1:0] slot_packet,
  output logic [SLOTS-1:0]      slot_taken,

  output logic [NUM_PIPES-1:0]  pipe_valid,
  output request_t [NUM_PIPES-1:0] pipe_request,
  input  logic [NUM_PIPES-1:0]  pipe_ready,

  output logic                  config_valid,
  output config_packet_t        config_packet,
  input  logic                  config_ready
);
endmodule
