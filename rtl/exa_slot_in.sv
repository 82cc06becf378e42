module exa_slot_in
  import exa_pkg::*;
#(
  parameter int NUM_PIPES = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  port_reset,

  // pins
  input  logic                  desc_valid,
  input  logic [DESC_BITS-1:0]  desc_data,
  output logic                  desc_ready,

  input  logic [15:0]           link_map,
  input  logic [STAMP_BITS-1:0] now,

  // slot stage register (E1) to the crossbar
  output logic                  slot_valid,
  output logic                  slot_config,
  output logic [1:0]            slot_pipe,
  output request_t              slot_request,
  output config_packet_t        slot_packet,
  input  logic                  slot_taken
);
endmodule
