package exa_pkg;

  // sizes
  localparam int SLOTS = 4;
  localparam int LINKS = 8;
  localparam int DESC_BITS = 256;
  localparam int RECORD_BITS = 128;
  localparam int TIME_BITS = 64;
  localparam int STAMP_BITS = 40;
  localparam int GEN_BITS = 7;
  localparam int INDEX_BITS = 8;
  localparam int WINDOW = 16;

  // descriptor kinds
  localparam logic [1:0] KIND_FRAME = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;

  // FC R_CTL values that the slot input classifies
  localparam logic [7:0] RCTL_DATA = 8'h01;
  localparam logic [7:0] RCTL_XFER_RDY = 8'h05;
  localparam logic [7:0] RCTL_CMND = 8'h06;
  localparam logic [7:0] RCTL_RSP = 8'h07;
  localparam logic [7:0] RCTL_ABTS = 8'h81;

  // information unit classes
  typedef enum logic [2:0] {
    IU_NONE = 3'd0,
    IU_CMND = 3'd1,
    IU_XFER_RDY = 3'd2,
    IU_DATA = 3'd3,
    IU_RSP = 3'd4,
    IU_ABTS = 3'd5
  } iu_t;

  // descriptor fields
  typedef struct packed {
    logic [1:0] kind;
    logic direction;
    logic [2:0] link;
    logic [31:0] length;
    logic [15:0] status;
    logic [15:0] command_id;
    logic [15:0] sq_id;
    logic [7:0] opcode;
    logic [15:0] rx_id;
    logic [15:0] ox_id;
    logic [23:0] f_ctl;
    logic [23:0] s_id;
    logic [23:0] d_id;
    logic [7:0] r_ctl;
  } frame_t;

  localparam int FRAME_BITS = $bits(frame_t);

  // configuration packet, in the low bits of a descriptor of kind KIND_CONFIG
  typedef struct packed {
    logic [15:0] tag;
    logic [31:0] write_data;
    logic [7:0] address;
    logic [7:0] opcode;
  } config_packet_t;

  localparam logic [7:0] CONFIG_READ = 8'h01;
  localparam logic [7:0] CONFIG_WRITE = 8'h02;

  // register addresses
  localparam logic [7:0] REG_BLOCK_INFO = 8'h00;
  localparam logic [7:0] REG_LINK_MAP = 8'h01;
  localparam logic [7:0] REG_AGE_THRESHOLD = 8'h10;
  localparam logic [7:0] REG_MISS_COUNT = 8'h20;
  localparam logic [7:0] REG_STALE_COUNT = 8'h28;

  // fields carried from the slot to a pipeline
  typedef struct packed {
    logic [STAMP_BITS-1:0] stamp;
    logic [31:0] length;
    logic [INDEX_BITS-1:0] command_index;
    logic [47:0] command_tag;
    logic [INDEX_BITS-1:0] exchange_index;
    logic [63:0] exchange_key;
    logic [2:0] link;
    iu_t iu;
  } request_t;

  localparam int REQUEST_BITS = $bits(request_t);

  // exchange context word, one 256x128 entry
  typedef struct packed {
    logic [1:0] epoch;
    logic [31:0] transferred;
    logic [31:0] expected;
    logic [STAMP_BITS-1:0] start;
    logic [GEN_BITS-1:0] generation;
    logic command_way;
    logic [INDEX_BITS-1:0] command_index;
    logic [2:0] link;
    logic [1:0] state;
    logic valid;
  } context_t;

  // exchange states
  localparam logic [1:0] STATE_COMMAND = 2'd1;
  localparam logic [1:0] STATE_XFER_RDY = 2'd2;
  localparam logic [1:0] STATE_DATA = 2'd3;

  // command table word, one 256x64 entry
  typedef struct packed {
    logic [GEN_BITS-1:0] generation;
    logic exchange_way;
    logic [INDEX_BITS-1:0] exchange_index;
    logic [47:0] tag;
  } command_entry_t;

  // old command entry of a replaced or removed exchange, waiting to be freed; the pointer fields
  // lie in the order of the command word, so both compare as one vector
  typedef struct packed {
    logic [GEN_BITS-1:0] generation;
    logic exchange_way;
    logic [INDEX_BITS-1:0] exchange_index;
    logic command_way;
    logic [INDEX_BITS-1:0] command_index;
  } cleanup_entry_t;

  // event record types
  localparam logic [3:0] EVENT_COMPLETION = 4'd1;
  localparam logic [3:0] EVENT_LOST = 4'd2;
  localparam logic [3:0] EVENT_ABORTED = 4'd3;
  localparam logic [3:0] EVENT_CONFLICT = 4'd4;
  localparam logic [3:0] EVENT_OVERFLOW = 4'd5;
  localparam logic [3:0] EVENT_CONFIG = 4'd6;

  localparam logic [2:0] SOURCE_CONFIG = 3'd7;

  // record of an exchange: completion, lost, aborted
  typedef struct packed {
    logic [31:0] transferred;
    logic [STAMP_BITS-1:0] elapsed;
    logic [23:0] initiator;
    logic [15:0] ox_id;
    logic [4:0] reserved;
    logic restart;
    logic [2:0] link;
    logic [2:0] source;
    logic [3:0] kind;
  } exchange_record_t;

  // record of a command: conflict, overflow
  typedef struct packed {
    logic [15:0] reserved_high;
    logic [23:0] target;
    logic [15:0] sq_id;
    logic [15:0] command_id;
    logic [23:0] initiator;
    logic [15:0] ox_id;
    logic [3:0] reserved;
    logic table_command;
    logic table_exchange;
    logic [2:0] link;
    logic [2:0] source;
    logic [3:0] kind;
  } command_record_t;

  // answer to a configuration packet
  typedef struct packed {
    logic [60:0] reserved_high;
    logic error;
    logic [31:0] data;
    logic [15:0] tag;
    logic [7:0] address;
    logic [1:0] reserved;
    logic write;
    logic [2:0] source;
    logic [3:0] kind;
  } config_record_t;

  // statistics increment from a pipeline
  typedef struct packed {
    logic stale;
    logic miss;
    logic [2:0] link;
  } statistic_t;

  // exchange key: {initiator, target, OX_ID}, the IDs ordered by direction
  function automatic logic [63:0] exchange_key(input logic direction, input logic [23:0] s_id,
                                               input logic [23:0] d_id, input logic [15:0] ox_id);
    if (direction) begin
      return {d_id, s_id, ox_id};
    end
    return {s_id, d_id, ox_id};
  endfunction

  function automatic logic [7:0] fold64(input logic [63:0] value);
    logic [7:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      result = result ^ value[8*i +: 8];
    end
    return result;
  endfunction

  function automatic logic [7:0] fold48(input logic [47:0] value);
    logic [7:0] result;
    result = '0;
    for (int i = 0; i < 6; i++) begin
      result = result ^ value[8*i +: 8];
    end
    return result;
  endfunction

  // command table: tag {initiator, SQ ID, command identifier [15:8]}, index from the tag and the low byte
  function automatic logic [47:0] command_tag(input logic [23:0] initiator, input logic [15:0] sq_id,
                                              input logic [15:0] command_id);
    return {initiator, sq_id, command_id[15:8]};
  endfunction

  function automatic logic [7:0] command_index(input logic [47:0] tag, input logic [7:0] command_id_low);
    return command_id_low ^ fold48(tag);
  endfunction

endpackage
