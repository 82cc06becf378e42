  input  logic                    slot_valid_n,
  input  logic                    slot_aging_n,
  input  logic [2:0]              slot_iu_n,
  input  logic [INDEX_BITS-1:0]   command_index_n,
  input  logic                    has_cfree_n,
  input  logic                    has_free_n,
  input  logic                    free_way_n,
  input  logic [1:0]              match_n,
  input  logic                    overflow_n,
  input  logic                    exchange_way_n,
  input  logic [1:0]              exchange_valid_n,
  input  logic [1:0]              tag_equal_n,
  input  logic                    tag_equal_next_n,
  input  logic [3:0]              same_index_n,
  input  logic                    d1_valid_n,
  input  logic [1:0]              d1_exchange_set_n,
  input  logic [1:0]              d1_exchange_clear_n,
  input  logic                    d1_written_n,
  input  logic                    d1_way_n,
  input  logic [INDEX_BITS-1:0]   d1_command_index_n,
  input  logic                    d1_command_way_n,
  input  logic [INDEX_BITS-1:0]   d1_change_index_n,
  input  logic [1:0]              d1_change_n,
  input  logic                    d1_late_n,
  input  logic                    d1_tracked_n,
  input  logic [INDEX_BITS-1:0]   d1_slot_command_index_n,
  input  logic                    d1_push_way_n,
  input  logic                    h8_writer_n,
  input  logic                    h8_way_n,
  input  logic [INDEX_BITS-1:0]   h8_command_index_n,
  input  logic                    h8_command_way_n,
  input  logic [INDEX_BITS-1:0]   h8_change_index_n,
  input  logic [1:0]              h8_change_n,
  input  logic                    h9_writer_n,
  input  logic                    h9_way_n,
  input  logic [INDEX_BITS-1:0]   h9_command_index_n,
  input  logic                    h9_command_way_n,
  input  logic [INDEX_BITS-1:0]   h9_change_index_n,
  input  logic [1:0]              h9_change_n,
  input  logic                    h10_writer_n,
  input  logic                    h10_way_n,
  input  logic [INDEX_BITS-1:0]   h10_command_index_n,
  input  logic                    h10_command_way_n,
  input  logic [INDEX_BITS-1:0]   early_command_index_n,
  input  logic                    early_command_way_n,
  input  logic                    pointer_equal_n,
  input  logic                    pointer_way_n,
  input  logic [1:0]              command_valid_n,
