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
  input  logic                  slot_taken,

  // a configuration packet enters the slot stage at the next edge
  output logic                  slot_packet_accepted
);

  localparam int DEPTH = 3;

  typedef struct packed {
    logic       config_packet;
    logic [1:0] pipe;
    request_t   request;
  } entry_t;

  // port registers (E0)
  logic                 port_valid;
  logic [DESC_BITS-1:0] port_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= desc_valid && desc_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= desc_data;
  end

  // field extraction
  frame_t     frame;
  iu_t        iu;
  logic [23:0] initiator;
  logic [47:0] tag;
  logic       is_config;
  logic       is_frame;
  entry_t     incoming;
  logic       push;

  assign frame = frame_t'(port_data[FRAME_BITS-1:0]);

  always_comb begin
    case (frame.r_ctl)
      RCTL_CMND: iu = IU_CMND;
      RCTL_XFER_RDY: iu = IU_XFER_RDY;
      RCTL_DATA: iu = IU_DATA;
      RCTL_RSP: iu = IU_RSP;
      RCTL_ABTS: iu = IU_ABTS;
      default: iu = IU_NONE;
    endcase
  end

  assign initiator = frame.direction ? frame.d_id : frame.s_id;
  assign tag = command_tag(initiator, frame.sq_id, frame.command_id);
  assign is_config = frame.kind == KIND_CONFIG;
  assign is_frame = frame.kind == KIND_FRAME && iu != IU_NONE;

  // a configuration packet travels in the exchange key field
  always_comb begin
    incoming.config_packet = is_config;
    incoming.pipe = link_map[2*frame.link +: 2];
    incoming.request.stamp = now;
    incoming.request.length = frame.length;
    incoming.request.command_index = command_index(tag, frame.command_id[7:0]);
    incoming.request.command_tag = tag;
    incoming.request.exchange_key = exchange_key(frame.direction, frame.s_id, frame.d_id, frame.ox_id);
    incoming.request.exchange_index = fold64(incoming.request.exchange_key);
    incoming.request.link = frame.link;
    incoming.request.iu = iu;
    if (is_config) begin
      incoming.request.exchange_key = port_data[63:0];
    end
  end

  // kinds 2 and 3 and frames of no class end here
  assign push = port_valid && (is_config || is_frame);
  assign slot_packet_accepted = push && is_config;

  // slot stage (entry 0) and two skid entries
  entry_t     entry [DEPTH];
  logic [1:0] count;
  logic [1:0] count_after_pop;
  logic [1:0] count_next;

  assign count_after_pop = count - {1'b0, slot_taken};
  assign count_next = count_after_pop + {1'b0, push};

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    entry_t shifted;

    if (i + 1 < DEPTH) begin : g_shift
      assign shifted = slot_taken ? entry[i+1] : entry[i];
    end else begin : g_last
      assign shifted = entry[i];
    end

    always_ff @(posedge clk) begin
      if (push && count_after_pop == 2'(i)) begin
        entry[i] <= incoming;
      end else begin
        entry[i] <= shifted;
      end
    end
  end

  // desc_ready is a register, so the descriptor in the port register and one more
  // accepted at the next edge must both find room
  always_ff @(posedge clk) begin
    if (port_reset) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= {1'b0, count_next} + {2'b0, desc_ready} <= 3'd2;
    end
  end

  assign slot_valid = count != 2'd0;
  assign slot_config = entry[0].config_packet;
  assign slot_pipe = entry[0].pipe;
  assign slot_request = entry[0].request;
  assign slot_packet = config_packet_t'(entry[0].request.exchange_key);

endmodule
