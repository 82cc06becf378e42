module exa_pipe
  import exa_pkg::*;
#(
  parameter int PIPE_ID = 0,
  parameter int FIFO_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // from the steering crossbar; request_ready never depends on request_valid
  input  logic                  request_valid,
  input  request_t              request,
  output logic                  request_ready,

  // aging schedule and time
  input  logic                  age_window_start,
  input  logic [8:0]            age_position,
  input  logic [STAMP_BITS-1:0] now,
  input  logic                  time_running,
  input  logic [1:0]            epoch,
  input  logic [LINKS*32-1:0]   age_threshold,

  // records to the merger: one credit per free FIFO entry, FIFO_DEPTH after reset
  output logic                  record_valid,
  output logic [RECORD_BITS-1:0] record,
  input  logic [1:0]            credit_return,

  // per-link statistics
  output logic                  statistic_valid,
  output statistic_t            statistic
);

  localparam int QUEUE_DEPTH = 4;
  localparam int CLEANUP_DEPTH = 8;
  localparam int CACHE_WORDS = 16;
  localparam int CREDIT_BITS = $clog2(FIFO_DEPTH + 1) + 1;
  localparam int COUNT_BITS = $clog2(CACHE_WORDS + 1);
  localparam int CLEANUP_BITS = $clog2(CLEANUP_DEPTH + 1);

  typedef struct packed {
    logic                  valid;
    logic                  aging;
    iu_t                   iu;
    logic [2:0]            link;
    logic [63:0]           key;
    logic [INDEX_BITS-1:0] exchange_index;
    logic [47:0]           tag;
    logic [INDEX_BITS-1:0] command_index;
    logic [31:0]           length;
    logic [STAMP_BITS-1:0] stamp;
    logic [1:0]            epoch;
    logic                  live;
    logic                  aging_way;
    logic [GEN_BITS-1:0]   generation;
    logic                  has_free;
    logic                  free_way;
    logic                  cleanup;
    logic                  command_way;
  } slot_t;

  // table changes that a stage applies when it retires
  typedef struct packed {
    logic                  writer;
    logic                  way;
    logic [127:0]          context_word;
    logic [1:0]            exchange_set;
    logic [1:0]            exchange_clear;
    logic [INDEX_BITS-1:0] command_index;
    logic [1:0]            command_set;
    logic [1:0]            command_clear;
    logic                  command_victim_enable;
    logic                  command_victim;
    logic                  drop;
    logic                  drop_way;
  } effect_t;

  typedef struct packed {
    logic                  writer;
    logic [INDEX_BITS-1:0] exchange_index;
    logic                  way;
    logic [127:0]          context_word;
    logic [INDEX_BITS-1:0] command_index;
    logic [1:0]            command_change;
  } history_t;

  function automatic logic is_command(input slot_t s);
    return s.valid && !s.aging && s.iu == IU_CMND;
  endfunction

  function automatic logic is_close(input slot_t s);
    return s.valid && !s.aging && (s.iu == IU_RSP || s.iu == IU_ABTS);
  endfunction

  function automatic logic is_update(input slot_t s);
    return s.valid && !s.aging && (s.iu == IU_XFER_RDY || s.iu == IU_DATA);
  endfunction

  function automatic logic is_aging(input slot_t s);
    return s.valid && s.aging;
  endfunction

  // a cleanup slot travels as an aging slot that is never live
  function automatic logic is_cleanup(input slot_t s);
    return s.valid && s.cleanup;
  endfunction

  // may free a way of its set before it retires; a close of the command's own key frees the way that already holds that key,
  // and a command frees one only when it may reuse the other way or fail on the command side
  function automatic logic blocks(input slot_t s, input logic [63:0] key, input logic key_known, input logic command_known,
                                  input logic command_frees);
    return (is_command(s) && (!command_known || command_frees)) || ((is_close(s) || (is_aging(s) && s.live)) && !(key_known && s.key == key));
  endfunction

  function automatic logic needs_word(input slot_t s);
    return is_command(s) || is_update(s);
  endfunction

  // a command without a free way may still take the way of its own key, so it holds both until it retires
  function automatic logic reserves(input slot_t s, input logic [INDEX_BITS-1:0] index, input logic way);
    return is_command(s) && s.exchange_index == index && (!s.has_free || s.free_way == way);
  endfunction

  function automatic logic alters(input history_t h, input logic [INDEX_BITS-1:0] index, input logic way);
    return h.command_index == index && h.command_change[way];
  endfunction

  function automatic logic points_back(input command_entry_t word, input cleanup_entry_t old);
    return word.generation == old.generation && word.exchange_way == old.exchange_way && word.exchange_index == old.exchange_index;
  endfunction

  logic any_threshold;

  assign any_threshold = |age_threshold;

  // stage registers
  slot_t    s3;
  slot_t    s4;
  slot_t    s5;
  slot_t    s6;
  slot_t    s7;
  effect_t  s7_effect;
  history_t h8;
  history_t h9;
  history_t h10;
  history_t s7_history;

  // input buffer
  logic       head_valid;
  request_t   head_request;
  logic [1:0] head_epoch;
  logic       skid_valid;
  request_t   skid_request;
  logic [1:0] skid_epoch;
  logic       head_advance;
  logic       accept;

  // aging schedule
  logic [3:0] window_count;
  logic [3:0] window_count_next;
  logic       window_seen;
  logic       window_last_q;
  logic       aging_due;
  logic [8:0] aging_position;
  logic       aging_due_now;
  logic [8:0] aging_position_now;
  logic       window_last;
  logic       aging_forced;
  logic       aging_first;
  logic       aging_inject;
  logic       cleanup_forced_q;
  logic       cleanup_forced;
  logic       cleanup_waiting;

  assign aging_due_now = aging_due || age_window_start;
  assign aging_position_now = age_window_start ? age_position : aging_position;
  assign window_last = window_last_q && !age_window_start;
  assign window_count_next = age_window_start ? 4'd1 : (window_count == 4'd15 ? 4'd15 : window_count + 4'd1);
  assign aging_forced = aging_due && window_last;
  assign cleanup_forced = cleanup_forced_q;

  assign request_ready = !reset && !skid_valid && !aging_forced && !cleanup_forced;
  assign accept = request_valid && request_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (head_advance || !head_valid) begin
      if (skid_valid) begin
        head_valid <= 1'b1;
        head_request <= skid_request;
        head_epoch <= skid_epoch;
        skid_valid <= 1'b0;
      end else begin
        head_valid <= accept;
        head_request <= request;
        head_epoch <= epoch;
      end
    end else if (accept) begin
      skid_valid <= 1'b1;
      skid_request <= request;
      skid_epoch <= epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_count <= '0;
      window_seen <= 1'b0;
      window_last_q <= 1'b0;
      cleanup_forced_q <= 1'b0;
      aging_due <= 1'b0;
      aging_position <= '0;
    end else begin
      window_count <= window_count_next;
      window_seen <= window_seen || age_window_start;
      window_last_q <= (window_seen || age_window_start) && window_count_next == 4'd15;
      cleanup_forced_q <= (window_seen || age_window_start) && window_count_next == 4'd8 && cleanup_waiting;
      aging_due <= aging_due_now && !aging_inject;
      aging_position <= aging_position_now;
    end
  end

  // admission: record credits, cache words, queue room, hold rule
  logic [CREDIT_BITS-1:0] slack;
  logic [COUNT_BITS-1:0]  cache_replaceable;
  logic [2:0]             queue_count;
  logic [3:0]             words_in_flight;
  logic [3:0]             commands_in_flight;
  logic [3:0]             pushes_in_flight;
  logic [CLEANUP_BITS-1:0] cleanup_count;
  slot_t                  head_slot;
  logic                   head_command;
  logic                   head_record;
  logic                   head_word;
  logic                   credit_ok;
  logic                   cache_ok;
  logic                   queue_ok;
  logic                   room_ok;
  logic                   head_ready;
  logic                   hold;
  logic [1:0]             head_map;
  logic [1:0]             reserved;
  logic [1:0]             occupied;
  logic                   set_may_free;
  logic                   late5;
  logic                   late6;
  logic [GEN_BITS-1:0]    generation;
  logic                   allocation_toggle;
  logic                   s4_release;
  logic                   s5_release;
  logic                   s6_release;
  logic                   s7_release;
  logic                   s4_late;
  logic                   s5_late;
  logic                   s6_late;
  logic                   s7_late;
  logic [1:0]             exchange_lookup_valid;
  logic [1:0]             exchange_head_valid;
  logic [INDEX_BITS-1:0]  head_index;
  logic [INDEX_BITS-1:0]  front_index;
  logic                   head_front;

  assign head_command = head_valid && head_request.iu == IU_CMND;
  assign head_record = head_valid && (head_request.iu == IU_CMND || head_request.iu == IU_RSP || head_request.iu == IU_ABTS);
  assign head_word = head_valid && (head_request.iu == IU_CMND || head_request.iu == IU_XFER_RDY || head_request.iu == IU_DATA);

  always_comb begin
    words_in_flight = 4'(needs_word(s3)) + 4'(needs_word(s4)) + 4'(needs_word(s5)) + 4'(needs_word(s6)) + 4'(needs_word(s7));
    commands_in_flight = 4'(is_command(s3)) + 4'(is_command(s4)) + 4'(late5) + 4'(late6);
    pushes_in_flight = 4'(is_command(s3)) + 4'(is_command(s4)) + 4'(is_command(s5)) + 4'(is_command(s6));
  end

  assign credit_ok = !head_record || slack != '0;
  assign cache_ok = !head_word || COUNT_BITS'(words_in_flight) < cache_replaceable;
  assign queue_ok = !head_command || 4'(queue_count) + commands_in_flight < 4'(QUEUE_DEPTH);
  assign room_ok = !head_command || 4'(cleanup_count) + pushes_in_flight < 4'(CLEANUP_DEPTH);

  // exchange set of the head, and of the descriptor entering E3 (the aging slot when the head stands aside)
  // the hold and the free way use a lookup of their own, so the aging position stays off the admission path
  assign head_index = head_request.exchange_index;
  assign head_front = head_valid && !aging_forced && !aging_first && !cleanup_forced;
  assign front_index = head_front ? head_index : aging_position_now[7:0];
  assign head_map = exchange_head_valid;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      reserved[way] = reserves(s3, head_index, way[0]) || reserves(s4, head_index, way[0]) || reserves(s5, head_index, way[0]) || reserves(s6, head_index, way[0]) || reserves(s7, head_index, way[0]);
    end
    occupied = head_map | reserved;
    set_may_free = 1'b0;
    if (s3.exchange_index == head_index && blocks(s3, head_request.exchange_key, !s3.aging, 1'b0, 1'b1)) set_may_free = 1'b1;
    if (s4.exchange_index == head_index && blocks(s4, head_request.exchange_key, 1'b1, 1'b1, s4_release || s4_late)) set_may_free = 1'b1;
    if (s5.exchange_index == head_index && blocks(s5, head_request.exchange_key, 1'b1, 1'b1, s5_release || s5_late)) set_may_free = 1'b1;
    if (s6.exchange_index == head_index && blocks(s6, head_request.exchange_key, 1'b1, 1'b1, s6_release || s6_late)) set_may_free = 1'b1;
    if (s7.exchange_index == head_index && blocks(s7, head_request.exchange_key, 1'b1, 1'b1, s7_release || s7_late)) set_may_free = 1'b1;
  end

  assign hold = head_command && occupied == 2'b11 && set_may_free;
  // while a slot is due, the last record credit goes to the slot and not to the head, so the
  // slot is only skipped when no credit comes back in its whole window
  assign aging_first = aging_due_now && head_record && slack == CREDIT_BITS'(1);
  assign head_ready = head_front && credit_ok && cache_ok && queue_ok && room_ok;
  assign head_advance = head_ready && !hold;
  assign aging_inject = aging_due_now && !reset && !head_front && !cleanup_forced && slack != '0;

  always_comb begin
    head_slot = '0;
    head_slot.valid = head_request.iu != IU_NONE;
    head_slot.iu = head_request.iu;
    head_slot.link = head_request.link;
    head_slot.key = head_request.exchange_key;
    head_slot.exchange_index = head_request.exchange_index;
    head_slot.tag = head_request.command_tag;
    head_slot.command_index = head_request.command_index;
    head_slot.length = head_request.length;
    head_slot.stamp = head_request.stamp;
    head_slot.epoch = head_epoch;
    head_slot.generation = generation;
    head_slot.has_free = head_command && occupied != 2'b11;
    if (occupied == 2'b00) begin
      head_slot.free_way = allocation_toggle;
    end else begin
      head_slot.free_way = occupied[0];
    end
  end

  slot_t aging_slot;

  always_comb begin
    aging_slot = '0;
    aging_slot.valid = 1'b1;
    aging_slot.aging = 1'b1;
    aging_slot.exchange_index = aging_position_now[7:0];
    aging_slot.aging_way = aging_position_now[8];
    aging_slot.stamp = now;
    aging_slot.epoch = epoch;
    aging_slot.live = time_running && any_threshold;
  end

  // cleanup slot: takes a cycle that no descriptor can use, or the forced ninth cycle of a window
  logic                     cleanup_ready;
  logic                     cleanup_enter;
  cleanup_entry_t           cleanup_take;
  slot_t                    cleanup_slot;
  logic                     cleanup_live;
  logic                     cleanup_push;
  cleanup_entry_t           cleanup_push_entry;
  cleanup_entry_t           cleanup_entry [CLEANUP_DEPTH];
  logic [CLEANUP_DEPTH-1:0] cleanup_entry_live;

  assign cleanup_enter = cleanup_ready && !aging_inject && !head_ready;

  // fields that the slot does not use follow the head, to keep the select narrow
  always_comb begin
    cleanup_slot = head_slot;
    cleanup_slot.aging = 1'b1;
    cleanup_slot.cleanup = 1'b1;
    cleanup_slot.live = 1'b0;
    cleanup_slot.exchange_index = cleanup_take.exchange_index;
    cleanup_slot.aging_way = cleanup_take.exchange_way;
    cleanup_slot.command_index = cleanup_take.command_index;
    cleanup_slot.command_way = cleanup_take.command_way;
    cleanup_slot.generation = cleanup_take.generation;
  end

  // E3: key ways
  // a waiting command writes its key into its free way anyway, which no other descriptor in flight can use
  logic [1:0]   key_enable;
  logic [1:0]   key_write;
  logic [63:0]  key_read_data [2];
  logic [1:0]   s3_key_read;
  logic [1:0]   s3_map;
  slot_t        s3_next;
  logic [1:0]   map_correct_s2;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      key_write[way] = head_front && head_slot.has_free && head_slot.free_way == way[0];
      key_enable[way] = (head_front && head_slot.valid) || (aging_inject && aging_slot.aging_way == way[0]);
    end
    // the hold rule reaches only the valid bit
    if (aging_inject) begin
      s3_next = aging_slot;
    end else if (cleanup_enter) begin
      s3_next = cleanup_slot;
    end else begin
      s3_next = head_slot;
    end
    s3_next.valid = aging_inject || cleanup_enter || (head_advance && head_slot.valid);
    map_correct_s2 = exchange_lookup_valid;
    if (s7.valid && s7.exchange_index == front_index) begin
      map_correct_s2 = (exchange_lookup_valid & ~s7_effect.exchange_clear) | s7_effect.exchange_set;
    end
  end

  for (genvar way = 0; way < 2; way++) begin : g_key
    exa_sram_256x64 u_key (
      .clk(clk),
      .enable(key_enable[way]),
      .write(key_write[way]),
      .address(front_index),
      .write_data(head_request.exchange_key),
      .read_data(key_read_data[way])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s3 <= '0;
      generation <= '0;
      allocation_toggle <= 1'b0;
    end else begin
      s3 <= s3_next;
      if (head_advance && head_command) begin
        generation <= generation + 1'b1;
      end
      if (head_advance && head_command && occupied == 2'b00) begin
        allocation_toggle <= !allocation_toggle;
      end
    end
    s3_key_read <= key_enable & ~key_write;
    s3_map <= map_correct_s2;
  end

  // E4: context way
  logic [1:0]   s3_match;
  logic [1:0]   s3_table_hits;
  logic         s3_table_valid;
  logic         s3_table_way;
  logic         s3_exchange_way;
  logic         s3_overflow;
  logic         s3_need_context;
  logic         s3_context_read;
  logic [1:0]   cache_hit;
  logic [127:0] cache_word;
  logic [1:0]   writeback_allowed;
  logic         writeback_valid;
  logic         writeback_way;
  logic [7:0]   writeback_index [2];
  logic [127:0] writeback_data [2];
  logic [1:0]   context_enable;
  logic [1:0]   context_write;
  logic [7:0]   context_address [2];
  logic [127:0] context_read_data [2];

  logic [1:0]   s4_match;
  logic         s4_table_way;
  logic         s4_exchange_way;
  logic         s4_overflow;
  logic         s4_cache_hit;
  logic [127:0] s4_cache_word;
  logic         s4_context_read;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      if (s3.aging) begin
        s3_match[way] = s3.aging_way == way[0];
      end else begin
        s3_match[way] = s3_key_read[way] && key_read_data[way] == s3.key;
      end
    end
    s3_table_hits = s3_match & s3_map;
    s3_table_valid = |s3_table_hits;
    s3_table_way = s3_table_hits[1];
    if (s3.has_free) begin
      s3_exchange_way = s3.free_way;
      s3_overflow = 1'b0;
    end else begin
      s3_exchange_way = s3_match[1];
      s3_overflow = s3_match == 2'b00;
    end
    // a command that reuses a key reads the old context for the old command entry
    s3_need_context = (is_command(s3) || is_update(s3) || is_close(s3) || (is_aging(s3) && !s3.cleanup)) && s3_table_valid;
  end

  assign s3_context_read = s3_need_context && !cache_hit[s3_table_way];
  assign writeback_allowed[0] = !(s3_context_read && !s3_table_way);
  assign writeback_allowed[1] = !(s3_context_read && s3_table_way);

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      context_enable[way] = !writeback_allowed[way] || (writeback_valid && writeback_way == way[0]);
      context_write[way] = writeback_allowed[way];
      context_address[way] = writeback_allowed[way] ? writeback_index[way] : s3.exchange_index;
    end
  end

  for (genvar way = 0; way < 2; way++) begin : g_context
    exa_sram_256x128 u_context (
      .clk(clk),
      .enable(context_enable[way]),
      .write(context_write[way]),
      .address(context_address[way]),
      .write_data(writeback_data[way]),
      .read_data(context_read_data[way])
    );
  end

  logic [1:0]   command_lookup_valid;
  logic         command_lookup_victim;
  logic [1:0]   command_lookup_corrected;
  logic [1:0]   s4_command_map;
  logic         s4_command_victim;

  // command set of the stage entering E4, as it will be after the retire at E4
  always_comb begin
    command_lookup_corrected = command_lookup_valid;
    if (s7.valid && s7_effect.command_index == s3.command_index) begin
      command_lookup_corrected = (command_lookup_valid & ~s7_effect.command_clear) | s7_effect.command_set;
    end
  end

  always_ff @(posedge clk) begin
    s4_command_map <= command_lookup_corrected;
    s4_command_victim <= (s7.valid && s7_effect.command_victim_enable && s7_effect.command_index == s3.command_index) ? s7_effect.command_victim : command_lookup_victim;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s4 <= '0;
    end else begin
      s4 <= s3;
      if (s3.aging) begin
        s4.key <= key_read_data[s3.aging_way];
      end
    end
    s4_match <= s3_match;
    s4_table_way <= s3_table_way;
    s4_exchange_way <= s3_exchange_way;
    s4_overflow <= is_command(s3) && s3_overflow;
    s4_release <= s3.has_free && s3_match[!s3.free_way];
    s4_cache_hit <= s3_need_context && cache_hit[s3_table_way];
    s4_cache_word <= cache_word;
    s4_context_read <= s3_context_read;
  end

  // E5: command ways
  logic [127:0]          s4_early_word;
  context_t              s4_early;
  logic                  s4_early_valid;
  logic [1:0]            command_reserved;
  logic [1:0]            command_occupied;
  logic                  s4_has_cfree;
  logic                  s4_cfree_way;
  logic [1:0]            command_enable;
  logic [1:0]            command_write;
  logic [7:0]            command_address [2];
  logic [63:0]           command_write_data [2];
  logic [63:0]           command_read_data [2];
  logic [1:0]            command_use;
  logic [INDEX_BITS-1:0] command_use_index;
  command_entry_t        s4_entry;
  logic                  drain_valid;
  logic                  drain_way;
  logic [7:0]            drain_index;
  logic [63:0]           drain_entry;
  logic [1:0]            drain_allowed;

  logic                  s7_tracked;
  logic                  s7_command_way;
  logic                  s5_has_cfree;
  logic                  s5_cfree_way;
  logic                  s6_has_cfree;
  logic                  s6_cfree_way;
  logic                  s7_has_cfree;
  logic                  s7_cfree_way;

  assign late5 = s5_late;
  assign late6 = s6_late;

  always_comb begin
    s4_early_word = s4_cache_hit ? s4_cache_word : context_read_data[s4_table_way];
    s4_early = context_t'(s4_early_word);
    s4_early_valid = s4_cache_hit || s4_context_read;

    // command ways held by older commands in flight
    command_reserved = 2'b00;
    if (is_command(s5) && s5.command_index == s4.command_index) begin
      if (s5_has_cfree) command_reserved[s5_cfree_way] = 1'b1;
      if (s5_late) command_reserved = 2'b11;
    end
    if (is_command(s6) && s6.command_index == s4.command_index) begin
      if (s6_has_cfree) command_reserved[s6_cfree_way] = 1'b1;
      if (s6_late) command_reserved = 2'b11;
    end
    if (is_command(s7) && s7.command_index == s4.command_index) begin
      if (s7_has_cfree) command_reserved[s7_cfree_way] = 1'b1;
      if (s7_late && s7_tracked) command_reserved[s7_command_way] = 1'b1;
    end
    command_occupied = s4_command_map | command_reserved;
    s4_has_cfree = is_command(s4) && !s4_overflow && command_occupied != 2'b11;
    s4_cfree_way = (command_occupied == 2'b00) ? s4_command_victim : command_occupied[0];
    s4_late = is_command(s4) && !s4_overflow && !s4_has_cfree;

    s4_entry.generation = s4.generation;
    s4_entry.exchange_way = s4_exchange_way;
    s4_entry.exchange_index = s4.exchange_index;
    s4_entry.tag = s4.tag;

    if (is_command(s4)) begin
      command_use = 2'b11;
    end else if (is_cleanup(s4)) begin
      command_use = s4.command_way ? 2'b10 : 2'b01;
    end else if (s4_early_valid) begin
      command_use = s4_early.command_way ? 2'b10 : 2'b01;
    end else begin
      command_use = 2'b00;
    end
    command_use_index = (is_command(s4) || is_cleanup(s4)) ? s4.command_index : s4_early.command_index;
  end

  assign drain_allowed = ~command_use;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      command_enable[way] = command_use[way] || (drain_valid && drain_way == way[0]);
      command_write[way] = command_use[way] ? (s4_has_cfree && s4_cfree_way == way[0]) : 1'b1;
      command_address[way] = command_use[way] ? command_use_index : drain_index;
      // an IU never writes, so its read way need not steer the write data
      command_write_data[way] = is_command(s4) ? 64'(s4_entry) : drain_entry;
    end
  end

  for (genvar way = 0; way < 2; way++) begin : g_command
    exa_sram_256x64 u_command (
      .clk(clk),
      .enable(command_enable[way]),
      .write(command_write[way]),
      .address(command_address[way]),
      .write_data(command_write_data[way]),
      .read_data(command_read_data[way])
    );
  end

  logic [1:0]   s5_match;
  logic         s5_exchange_way;
  logic         s5_overflow;
  logic [127:0] s5_early_word;
  logic         s5_early_valid;
  logic         s5_own_address;
  logic [1:0]   s5_command_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      s5 <= '0;
    end else begin
      s5 <= s4;
    end
    s5_match <= s4_match;
    s5_exchange_way <= s4_exchange_way;
    s5_overflow <= s4_overflow;
    s5_early_word <= s4_early_word;
    s5_early_valid <= s4_early_valid;
    s5_own_address <= is_command(s4) || is_cleanup(s4);
    s5_has_cfree <= s4_has_cfree;
    s5_cfree_way <= s4_cfree_way;
    s5_late <= s4_late;
    s5_release <= s4_release;
    s5_command_read <= command_use & ~(command_write & command_use);
  end

  // E6: check register
  context_t              s5_early;
  context_t              s5_pointer_context;
  logic                  s5_pointer_valid;
  logic [INDEX_BITS-1:0] s5_command_address;
  logic [1:0]            queue_hit;
  logic [127:0]          queue_entry;
  command_entry_t        s5_entry [2];
  logic [1:0]            s5_tag_equal;
  command_entry_t        s5_pointer;
  logic                  s5_pointer_equal;
  logic                  s5_tag_equal_next;
  logic [3:0]            s5_same_index;

  assign s5_early = context_t'(s5_early_word);
  assign s5_command_address = s5_own_address ? s5.command_index : s5_early.command_index;

  // the cleanup slot checks its carried entry as an aging slot checks its context
  always_comb begin
    s5_pointer_context = s5_early;
    s5_pointer_valid = s5_early_valid;
    if (is_cleanup(s5)) begin
      s5_pointer_context.command_index = s5.command_index;
      s5_pointer_context.command_way = s5.command_way;
      s5_pointer_context.generation = s5.generation;
      s5_pointer_valid = 1'b1;
    end
  end

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      s5_entry[way] = queue_hit[way] ? command_entry_t'(queue_entry[64*way +: 64]) : command_entry_t'(command_read_data[way]);
      s5_tag_equal[way] = s5_command_read[way] && s5_entry[way].tag == s5.tag;
    end
    s5_pointer = s5_entry[s5_pointer_context.command_way];
    s5_pointer_equal = s5_pointer_valid && s5_command_read[s5_pointer_context.command_way] && s5_pointer.exchange_index == s5.exchange_index && s5_pointer.generation == s5_pointer_context.generation;
    s5_tag_equal_next = s6.tag == s5.tag;
    s5_same_index[0] = s6.exchange_index == s5.exchange_index;
    s5_same_index[1] = s7.exchange_index == s5.exchange_index;
    s5_same_index[2] = h8.exchange_index == s5.exchange_index;
    s5_same_index[3] = h9.exchange_index == s5.exchange_index;
  end

  // old entries hidden from a command: those in the queue, and the one that the stage ahead pushes at this edge;
  // the match of each queue entry is registered alone, so the compare is no deeper than the tag compare
  logic [1:0] s5_hidden [CLEANUP_DEPTH];
  logic [1:0] s5_hidden_next;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      for (int k = 0; k < CLEANUP_DEPTH; k++) begin
        s5_hidden[k][way] = is_command(s5) && s5_command_read[way] && cleanup_entry_live[k] && cleanup_entry[k].command_index == s5.command_index && cleanup_entry[k].command_way == way[0] && points_back(s5_entry[way], cleanup_entry[k]);
      end
      s5_hidden_next[way] = is_command(s5) && s5_command_read[way] && cleanup_push_entry.command_index == s5.command_index && cleanup_push_entry.command_way == way[0] && points_back(s5_entry[way], cleanup_push_entry);
    end
  end

  // lookups at the check stage, corrected by the stage that retires at E6
  logic [1:0] exchange_check_valid;
  logic [1:0] command_check_valid;
  logic       command_check_victim;
  logic [1:0] exchange_check_corrected;
  logic [1:0] command_check_corrected;

  always_comb begin
    exchange_check_corrected = exchange_check_valid;
    if (s7.valid && s7.exchange_index == s5.exchange_index) begin
      exchange_check_corrected = (exchange_check_valid & ~s7_effect.exchange_clear) | s7_effect.exchange_set;
    end
    command_check_corrected = command_check_valid;
    if (s7.valid && s7_effect.command_index == s5_command_address) begin
      command_check_corrected = (command_check_valid & ~s7_effect.command_clear) | s7_effect.command_set;
    end
  end

  logic [1:0]     s6_match;
  logic           s6_exchange_way;
  logic           s6_overflow;
  logic [127:0]   s6_early_word;
  logic [1:0]     s6_tag_equal;
  logic           s6_tag_equal_next;
  logic           s6_pointer_way;
  logic           s6_pointer_equal;
  logic [1:0]     s6_exchange_valid;
  logic [1:0]     s6_command_valid;
  logic           s6_command_victim;
  logic [3:0]     s6_same_index;
  logic [INDEX_BITS-1:0] s6_command_address;
  logic [1:0]     s6_hidden [CLEANUP_DEPTH];
  logic [1:0]     s6_hidden_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      s6 <= '0;
    end else begin
      s6 <= s5;
    end
    s6_match <= s5_match;
    s6_exchange_way <= s5_exchange_way;
    s6_overflow <= s5_overflow;
    s6_early_word <= s5_pointer_context;
    s6_has_cfree <= s5_has_cfree;
    s6_cfree_way <= s5_cfree_way;
    s6_late <= s5_late;
    s6_release <= s5_release;
    s6_tag_equal <= s5_tag_equal;
    s6_tag_equal_next <= s5_tag_equal_next;
    s6_pointer_way <= s5_pointer.exchange_way;
    s6_pointer_equal <= s5_pointer_equal;
    s6_exchange_valid <= exchange_check_corrected;
    s6_command_valid <= command_check_corrected;
    s6_command_victim <= command_check_victim;
    // a cleanup slot takes no forwarded base, so its base is the carried entry
    s6_same_index <= is_cleanup(s5) ? 4'b0000 : s5_same_index;
    s6_command_address <= s5_command_address;
    s6_hidden <= s5_hidden;
    s6_hidden_next <= s5_hidden_next;
  end

  // E7: update register
  context_t   s6_early;
  logic [1:0] exchange_valid_now;
  logic [1:0] command_valid_now;
  logic [1:0] s6_hits;
  logic       s6_hit;
  logic       s6_way;
  logic [3:0] source;
  context_t   base;
  logic       paired;
  logic       paired_early;
  logic [1:0] tag_equal_now;
  logic [1:0] command_match;
  logic       exchange_reuse;
  logic       reuse_way;
  logic       exchange_remove;
  logic       exchange_full;
  logic       command_reuse;
  logic       command_full;
  logic       command_way;
  logic       tracked;
  logic       command_push;
  logic [1:0] hidden_now;
  context_t   h8_context;
  context_t   h9_context;
  context_t   h10_context;
  logic [INDEX_BITS-1:0] old_index;
  logic       old_way;
  logic [GEN_BITS-1:0] old_generation;
  logic       cleanup_free;
  logic       s7_cleanup_push;
  logic       s7_written;
  logic       s7_written_way;
  logic [INDEX_BITS-1:0] s7_written_index;
  logic       s7_written_command_way;
  logic [GEN_BITS-1:0] s7_written_generation;
  logic [INDEX_BITS-1:0] s7_change_index;
  logic [1:0] s7_change;
  logic       d1_same;
  logic       d1_pushes;
  logic [STAMP_BITS-1:0] age;
  logic [31:0] threshold;
  logic       lost;
  effect_t    s6_effect;
  context_t   new_context;
  logic       s6_record;
  logic [3:0] s6_record_kind;
  logic       s6_table_exchange;
  logic       s6_table_command;
  logic       s6_statistic;
  logic       s6_miss;
  logic       s6_stale;
  command_entry_t push_entry;

  assign s6_early = context_t'(s6_early_word);
  assign h8_context = context_t'(h8.context_word);
  assign h9_context = context_t'(h9.context_word);
  assign h10_context = context_t'(h10.context_word);
  assign d1_same = s7.valid && s6_same_index[0];
  // the stage ahead pushes its command word into the queue at E7, after this stage read the queue
  assign d1_pushes = s7_late && s7_tracked && s7.command_index == s6_command_address;

  always_comb begin
    exchange_valid_now = s6_exchange_valid;
    if (d1_same) begin
      exchange_valid_now = (s6_exchange_valid & ~s7_effect.exchange_clear) | s7_effect.exchange_set;
    end
    // hidden entries count as free, before the correction for the stage ahead
    hidden_now = s6_hidden_next & {2{s7_cleanup_push}};
    for (int k = 0; k < CLEANUP_DEPTH; k++) begin
      hidden_now = hidden_now | s6_hidden[k];
    end
    command_valid_now = s6_command_valid & ~hidden_now;
    if (s7.valid && s7_effect.command_index == s6_command_address) begin
      command_valid_now = (command_valid_now & ~s7_effect.command_clear) | s7_effect.command_set;
    end

    // exchange hit
    s6_hits = s6_match & exchange_valid_now;
    s6_hit = |s6_hits;
    s6_way = s6.aging ? s6.aging_way : s6_hits[1];

    // base context: youngest older result for this index and way
    source[0] = d1_same && s7_effect.writer && s7_effect.way == s6_way;
    source[1] = h8.writer && s6_same_index[1] && h8.way == s6_way;
    source[2] = h9.writer && s6_same_index[2] && h9.way == s6_way;
    source[3] = h10.writer && s6_same_index[3] && h10.way == s6_way;
    if (source[0]) begin
      base = context_t'(s7_effect.context_word);
    end else if (source[1]) begin
      base = context_t'(h8.context_word);
    end else if (source[2]) begin
      base = context_t'(h9.context_word);
    end else if (source[3]) begin
      base = context_t'(h10.context_word);
    end else begin
      base = s6_early;
    end

    // pairing: a forwarded result was paired when it was made, so only the command changes since then count
    paired_early = s6_pointer_equal && s6_pointer_way == s6_way && command_valid_now[s6_early.command_way];
    if (d1_pushes && s7_command_way == s6_early.command_way) begin
      paired_early = s7.exchange_index == s6.exchange_index && s7_effect.way == s6_way && s7.generation == s6_early.generation && command_valid_now[s6_early.command_way];
    end
    if (source[0]) begin
      paired = 1'b1;
    end else if (source[1]) begin
      paired = !alters(s7_history, base.command_index, base.command_way);
    end else if (source[2]) begin
      paired = !alters(s7_history, base.command_index, base.command_way) && !alters(h8, base.command_index, base.command_way);
    end else if (source[3]) begin
      paired = !alters(s7_history, base.command_index, base.command_way) && !alters(h8, base.command_index, base.command_way) && !alters(h9, base.command_index, base.command_way);
    end else begin
      paired = paired_early;
    end

    // command outcome
    for (int way = 0; way < 2; way++) begin
      tag_equal_now[way] = s6_tag_equal[way];
      if (d1_pushes && s7_command_way == way[0]) begin
        tag_equal_now[way] = s6_tag_equal_next;
      end
    end
    command_match = tag_equal_now & command_valid_now;
    if (s6.has_free) begin
      reuse_way = !s6.free_way;
      exchange_reuse = s6_match[!s6.free_way] && exchange_valid_now[!s6.free_way];
      exchange_full = 1'b0;
    end else begin
      reuse_way = s6_exchange_way;
      exchange_reuse = !s6_overflow && exchange_valid_now[s6_exchange_way];
      exchange_full = s6_overflow;
    end
    command_full = 1'b0;
    if (s6_has_cfree) begin
      command_reuse = command_match[!s6_cfree_way];
      command_way = s6_cfree_way;
    end else begin
      command_reuse = |command_match;
      if (command_reuse) begin
        command_way = command_match[1];
      end else if (command_valid_now == 2'b00) begin
        command_way = s6_command_victim;
      end else begin
        command_way = command_valid_now[0];
      end
      command_full = !command_reuse && command_valid_now == 2'b11;
    end
    tracked = !exchange_full && !command_full;
    // the entry of its key is cleared by a reuse into the free way, and by any command that is not tracked
    exchange_remove = exchange_reuse && (s6.has_free || !tracked);
    command_push = is_command(s6) && tracked && !s6_has_cfree;

    // old command entry of the exchange that the command replaces or removes; a select of its own,
    // on copies of the update register, keeps the compare and the queue off the update loop
    if (s7_written && s6_same_index[0] && s7_written_way == reuse_way) begin
      old_index = s7_written_index;
      old_way = s7_written_command_way;
      old_generation = s7_written_generation;
    end else if (h8.writer && s6_same_index[1] && h8.way == reuse_way) begin
      old_index = h8_context.command_index;
      old_way = h8_context.command_way;
      old_generation = h8_context.generation;
    end else if (h9.writer && s6_same_index[2] && h9.way == reuse_way) begin
      old_index = h9_context.command_index;
      old_way = h9_context.command_way;
      old_generation = h9_context.generation;
    end else if (h10.writer && s6_same_index[3] && h10.way == reuse_way) begin
      old_index = h10_context.command_index;
      old_way = h10_context.command_way;
      old_generation = h10_context.generation;
    end else begin
      old_index = s6_early.command_index;
      old_way = s6_early.command_way;
      old_generation = s6_early.generation;
    end
    cleanup_push = is_command(s6) && exchange_reuse;
    cleanup_push_entry.generation = old_generation;
    cleanup_push_entry.exchange_way = reuse_way;
    cleanup_push_entry.exchange_index = s6.exchange_index;
    cleanup_push_entry.command_way = old_way;
    cleanup_push_entry.command_index = old_index;

    // the cleanup slot frees its entry only if nothing has changed it since the replacement
    cleanup_free = is_cleanup(s6) && paired_early && cleanup_live && !(s7_change_index == s6_early.command_index && s7_change[s6_early.command_way]);

    push_entry.generation = s6.generation;
    push_entry.exchange_way = s6_exchange_way;
    push_entry.exchange_index = s6.exchange_index;
    push_entry.tag = s6.tag;

    // aging check
    age = s6.stamp - base.start;
    threshold = age_threshold[32*base.link +: 32];
    lost = is_aging(s6) && s6_hit && s6.live && threshold != '0 && age > {8'd0, threshold};

    // new context of a command or an update
    new_context = base;
    if (is_command(s6)) begin
      new_context = '0;
      new_context.valid = 1'b1;
      new_context.state = STATE_COMMAND;
      new_context.link = s6.link;
      new_context.command_index = s6.command_index;
      new_context.command_way = command_way;
      new_context.generation = s6.generation;
      new_context.start = s6.stamp;
      new_context.expected = s6.length;
      new_context.transferred = '0;
      new_context.epoch = s6.epoch;
    end else if (s6.iu == IU_XFER_RDY) begin
      new_context.state = STATE_XFER_RDY;
    end else if (s6.iu == IU_DATA) begin
      new_context.state = STATE_DATA;
      new_context.transferred = base.transferred + s6.length;
    end

    // effects, records and statistics
    s6_effect = '0;
    s6_effect.context_word = new_context;
    s6_effect.command_index = is_command(s6) ? s6.command_index : base.command_index;
    s6_record = 1'b0;
    s6_record_kind = EVENT_COMPLETION;
    s6_table_exchange = 1'b0;
    s6_table_command = 1'b0;
    s6_statistic = 1'b0;
    s6_miss = 1'b0;
    s6_stale = 1'b0;
    if (is_command(s6)) begin
      s6_effect.way = s6_exchange_way;
      s6_record = !tracked || exchange_reuse || command_reuse;
      s6_record_kind = tracked ? EVENT_CONFLICT : EVENT_OVERFLOW;
      s6_table_exchange = tracked ? exchange_reuse : exchange_full;
      s6_table_command = tracked ? command_reuse : command_full;
      s6_effect.exchange_clear[reuse_way] = exchange_remove;
      s6_effect.drop = exchange_remove;
      s6_effect.drop_way = reuse_way;
      if (tracked) begin
        s6_effect.writer = 1'b1;
        s6_effect.exchange_set[s6_exchange_way] = 1'b1;
        s6_effect.command_set[command_way] = 1'b1;
        if (s6_has_cfree) begin
          s6_effect.command_clear[!s6_cfree_way] = command_reuse;
        end
        s6_effect.command_victim_enable = !command_reuse || s6_has_cfree;
        s6_effect.command_victim = !command_way;
      end
    end else if (is_update(s6) || is_close(s6) || is_aging(s6)) begin
      s6_effect.way = s6_way;
      if (!is_aging(s6)) begin
        s6_statistic = !s6_hit || !paired;
        s6_miss = !s6_hit;
        s6_stale = s6_hit && !paired;
      end
      if (is_update(s6)) begin
        s6_effect.writer = s6_hit && paired;
      end else if ((is_close(s6) && s6_hit && paired) || lost) begin
        s6_record = 1'b1;
        s6_record_kind = is_aging(s6) ? EVENT_LOST : (s6.iu == IU_RSP ? EVENT_COMPLETION : EVENT_ABORTED);
        s6_effect.context_word = base;
        s6_effect.exchange_clear[s6_way] = 1'b1;
        s6_effect.command_clear[base.command_way] = paired;
        s6_effect.drop = 1'b1;
        s6_effect.drop_way = s6_way;
      end
      if (is_cleanup(s6)) begin
        s6_effect.command_clear[s6_early.command_way] = cleanup_free;
      end
    end
  end

  logic                  s7_record;
  logic [3:0]            s7_record_kind;
  logic                  s7_table_exchange;
  logic                  s7_table_command;
  logic                  s7_statistic;
  logic                  s7_miss;
  logic                  s7_stale;
  logic [STAMP_BITS-1:0] s7_elapsed;

  always_ff @(posedge clk) begin
    if (reset) begin
      s7 <= '0;
      s7_effect <= '0;
      s7_record <= 1'b0;
      s7_statistic <= 1'b0;
      s7_late <= 1'b0;
      s7_tracked <= 1'b0;
      s7_has_cfree <= 1'b0;
      s7_cleanup_push <= 1'b0;
      s7_written <= 1'b0;
      s7_change <= 2'b00;
    end else begin
      s7 <= s6;
      s7_effect <= s6_effect;
      s7_record <= s6_record;
      s7_statistic <= s6_statistic;
      s7_late <= s6_late;
      s7_tracked <= is_command(s6) && tracked;
      s7_has_cfree <= s6_has_cfree;
      s7_cleanup_push <= cleanup_push;
      s7_written <= s6.valid && s6_effect.writer;
      s7_change <= s6.valid ? (s6_effect.command_set | s6_effect.command_clear) : 2'b00;
    end
    s7_written_way <= s6_effect.way;
    s7_written_index <= new_context.command_index;
    s7_written_command_way <= new_context.command_way;
    s7_written_generation <= new_context.generation;
    s7_change_index <= s6_effect.command_index;
    s7_cfree_way <= s6_cfree_way;
    s7_release <= s6_release;
    s7_command_way <= command_way;
    s7_record_kind <= s6_record_kind;
    s7_table_exchange <= s6_table_exchange;
    s7_table_command <= s6_table_command;
    s7_miss <= s6_miss;
    s7_stale <= s6_stale;
    s7_elapsed <= age;
  end

  // E8: retire
  context_t         s7_context;
  exchange_record_t exchange_record;
  command_record_t  command_record;
  logic             s7_capable;

  assign s7_context = context_t'(s7_effect.context_word);
  // a cleanup slot took no record credit
  assign s7_capable = is_command(s7) || is_close(s7) || (is_aging(s7) && !s7.cleanup);

  always_comb begin
    exchange_record = '0;
    exchange_record.kind = s7_record_kind;
    exchange_record.source = 3'(PIPE_ID);
    exchange_record.link = s7_context.link;
    exchange_record.restart = s7_context.epoch != s7.epoch;
    exchange_record.ox_id = s7.key[15:0];
    exchange_record.initiator = s7.key[63:40];
    exchange_record.elapsed = s7_elapsed;
    exchange_record.transferred = s7_context.transferred;

    command_record = '0;
    command_record.kind = s7_record_kind;
    command_record.source = 3'(PIPE_ID);
    command_record.link = s7.link;
    command_record.table_exchange = s7_table_exchange;
    command_record.table_command = s7_table_command;
    command_record.ox_id = s7.key[15:0];
    command_record.initiator = s7.key[63:40];
    command_record.command_id = {s7.tag[7:0], s7.command_index ^ fold48(s7.tag)};
    command_record.sq_id = s7.tag[23:8];
    command_record.target = s7.key[39:16];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
      statistic_valid <= 1'b0;
    end else begin
      record_valid <= s7.valid && s7_record;
      statistic_valid <= s7.valid && s7_statistic;
    end
    record <= is_command(s7) ? RECORD_BITS'(command_record) : RECORD_BITS'(exchange_record);
    statistic.link <= s7.link;
    statistic.miss <= s7_miss;
    statistic.stale <= s7_stale;
  end

  // credits not yet promised to a record in flight
  logic                   admit_record;
  logic                   release_credit;
  logic [CREDIT_BITS-1:0] slack_returned;

  assign admit_record = (head_advance && head_record) || aging_inject;
  assign release_credit = s7.valid && s7_capable && !s7_record;
  assign slack_returned = slack + CREDIT_BITS'(release_credit) + CREDIT_BITS'(credit_return);

  always_ff @(posedge clk) begin
    if (reset) begin
      slack <= CREDIT_BITS'(FIFO_DEPTH);
    end else begin
      slack <= admit_record ? slack_returned - 1'b1 : slack_returned;
    end
  end

  // results of the last three retired stages, for the update stage
  always_comb begin
    s7_history.writer = s7.valid && s7_effect.writer;
    s7_history.exchange_index = s7.exchange_index;
    s7_history.way = s7_effect.way;
    s7_history.context_word = s7_effect.context_word;
    s7_history.command_index = s7_effect.command_index;
    s7_history.command_change = s7.valid ? (s7_effect.command_set | s7_effect.command_clear) : 2'b00;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      h8 <= '0;
      h9 <= '0;
      h10 <= '0;
    end else begin
      h8 <= s7_history;
      h9 <= h8;
      h10 <= h9;
    end
  end

  // tables
  // a new exchange takes its way from the allocation toggle alone, so the exchange map keeps no victim bits
  exa_valid_map #(.LOOKUPS(3), .VICTIM(1'b0)) u_exchange_map (
    .clk(clk),
    .reset(reset),
    .lookup_index({head_index, s5.exchange_index, front_index}),
    .lookup_valid({exchange_head_valid, exchange_check_valid, exchange_lookup_valid}),
    .lookup_victim(),
    .write_enable(s7.valid && (s7_effect.exchange_set != 2'b00 || s7_effect.exchange_clear != 2'b00)),
    .write_index(s7.exchange_index),
    .write_set(s7_effect.exchange_set),
    .write_clear(s7_effect.exchange_clear),
    .victim_enable(1'b0),
    .victim_way(1'b0)
  );

  exa_valid_map #(.LOOKUPS(2)) u_command_map (
    .clk(clk),
    .reset(reset),
    .lookup_index({s5_command_address, s3.command_index}),
    .lookup_valid({command_check_valid, command_lookup_valid}),
    .lookup_victim({command_check_victim, command_lookup_victim}),
    .write_enable(s7.valid && (s7_effect.command_set != 2'b00 || s7_effect.command_clear != 2'b00)),
    .write_index(s7_effect.command_index),
    .write_set(s7_effect.command_set),
    .write_clear(s7_effect.command_clear),
    .victim_enable(s7.valid && s7_effect.command_victim_enable),
    .victim_way(s7_effect.command_victim)
  );

  exa_ctx_cache #(.WORDS(CACHE_WORDS)) u_cache (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .lookup_index(s3.exchange_index),
    .lookup_hit(cache_hit),
    .lookup_way(s3_table_way),
    .lookup_word(cache_word),
    .write_enable(s7.valid && s7_effect.writer),
    .write_index(s7.exchange_index),
    .write_way(s7_effect.way),
    .write_data(s7_effect.context_word),
    .drop_enable(s7.valid && s7_effect.drop),
    .drop_index(s7.exchange_index),
    .drop_way(s7_effect.drop_way),
    .writeback_allowed(writeback_allowed),
    .writeback_valid(writeback_valid),
    .writeback_way(writeback_way),
    .writeback_index(writeback_index),
    .writeback_data(writeback_data),
    .replaceable(cache_replaceable)
  );

  exa_pipe_queue #(.DEPTH(QUEUE_DEPTH)) u_queue (
    .clk(clk),
    .reset(reset),
    .push_valid(command_push),
    .push_index(s6.command_index),
    .push_way(command_way),
    .push_entry(64'(push_entry)),
    .kill_valid(s4_has_cfree),
    .kill_index(s4.command_index),
    .kill_way(s4_cfree_way),
    .drain_allowed(drain_allowed),
    .drain_valid(drain_valid),
    .drain_way(drain_way),
    .drain_index(drain_index),
    .drain_entry(drain_entry),
    .lookup_index(s5_command_address),
    .lookup_hit(queue_hit),
    .lookup_entry(queue_entry),
    .count(queue_count)
  );

  exa_cleanup_queue #(.DEPTH(CLEANUP_DEPTH)) u_cleanup (
    .clk(clk),
    .reset(reset),
    .push_valid(cleanup_push),
    .push_entry(cleanup_push_entry),
    .kill_index(s7_change_index),
    .kill_change(s7_change),
    .waiting(cleanup_waiting),
    .take_ready(cleanup_ready),
    .take_entry(cleanup_take),
    .take(cleanup_enter),
    .check_second(is_cleanup(s7)),
    .check_live(cleanup_live),
    .pop(is_cleanup(s7)),
    .entry(cleanup_entry),
    .entry_live(cleanup_entry_live),
    .count(cleanup_count)
  );

`ifndef SYNTHESIS
  cleanup_entry_t s7_cleanup_entry;

  assign s7_cleanup_entry = '{generation: s7.generation, exchange_way: s7.aging_way, exchange_index: s7.exchange_index, command_way: s7.command_way, command_index: s7.command_index};

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!is_cleanup(s7) || cleanup_entry[0] === s7_cleanup_entry) else $error("cleanup slot popped an entry other than the one it checked");
      assert (!is_command(s6) || command_match !== 2'b11) else $error("command matched two visible entries of its key");
    end
  end
`endif

endmodule
