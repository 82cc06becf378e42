`timescale 1ns / 1ps

module exa_last_way_tb;
  import exa_pkg::*;
  import exa_ref_model::*;
  import exa_traffic::*;

  `include "exa_top_harness.svh"

  localparam int WINDOW_CYCLES = 16;
  localparam int LEAD_IN = 48;
  localparam int FOLLOWERS = 64;
  localparam int IDLE_BEFORE = 12;

  // listed stalls, as the testbench bounds them
  localparam int CREDITS = 8;
  localparam int CREDIT_CYCLES = 16;
  localparam int HOLD_BEHIND = 8;
  localparam int HOLD_CYCLES = 5;
  localparam int QUEUE_CYCLES = 16;
  localparam int TAKEOVER_CYCLES = 64;
  localparam int CLEANUP_CYCLES = 160;
  localparam int BACKPRESSURE_CYCLES = 64;
  localparam int CACHE_EXCHANGES = 10;
  localparam int PORT_MARGIN = 4;

  // variants
  localparam int TABLES = 3;
  localparam int PATTERNS = 7;
  localparam int GAPS = 4;
  localparam int FOLLOWS = 4;
  localparam int LEADS = 2;

  localparam int PATTERN_FIRST = 0;
  localparam int PATTERN_SECOND = 1;
  localparam int PATTERN_TOGGLED = 2;
  localparam int PATTERN_FREED_FIRST = 3;
  localparam int PATTERN_FREED_SECOND = 4;
  localparam int PATTERN_RESPONSE_AHEAD = 5;
  localparam int PATTERN_ABTS_AHEAD = 6;

  localparam int FOLLOW_DATA_SAME = 0;
  localparam int FOLLOW_DATA_OTHER = 1;
  localparam int FOLLOW_COMMANDS_SAME = 2;
  localparam int FOLLOW_COMMANDS_OTHER = 3;

  localparam logic [7:0] SET_EXCHANGE = 8'h40;
  localparam logic [7:0] SET_COMMAND = 8'h80;

  typedef struct {
    longint cycle;
    iu_t iu;
    logic [7:0] exchange_set;
    logic [7:0] command_set;
    bit matched;
    int freed_exchange_set;
    int freed_command_set;
  } recent_t;

  typedef struct {
    longint first;
    longint last;
    int budget;
    string reason;
  } excuse_t;

  bit hold_freed_set;

  // handshake history of the case, one bit a cycle from case_start
  bit recording;
  longint case_start;
  bit presented[SLOTS][$];
  bit taken[SLOTS][$];

  // what the listed stalls need to know
  recent_t recent[MAX_PIPES][$];
  longint record_capable[MAX_PIPES][$];
  excuse_t excuses[MAX_PIPES][$];
  int commands_since_reset[MAX_PIPES];
  longint ev_low_cycle;

  // the last-way command of the case
  logic [DESC_BITS-1:0] marked;
  longint marked_cycle;
  int marked_exchange_size;
  int marked_command_size;

  // results
  int cases_run;
  int cases_failed;
  int windows_failed;
  longint windows_judged[SLOTS];
  longint windows_plain[SLOTS];
  int excused_by[string];
  int worst_listed[SLOTS];
  string worst_listed_reason[SLOTS];
  longint window_accepts[SLOTS];
  int worst_accepts[SLOTS];
  longint worst_cycle[SLOTS];
  string worst_case[SLOTS];
  int failed_by_pipe[SLOTS];
  int failed_by_table[TABLES];
  int failed_by_pattern[PATTERNS];
  int failed_by_gap[GAPS];
  int failed_by_follow[FOLLOWS];
  int failed_by_lead[LEADS];
  int run_by_pipe[SLOTS];
  int run_by_table[TABLES];
  int run_by_pattern[PATTERNS];
  int run_by_gap[GAPS];
  int run_by_follow[FOLLOWS];
  int run_by_lead[LEADS];

  string table_names[TABLES] = '{"exchange set", "command set", "both sets"};
  string pattern_names[PATTERNS] = '{"first way", "second way", "second way, toggle moved", "way freed first",
                                     "way freed second", "way freed by a response right ahead",
                                     "way freed by an ABTS two ahead"};
  string follow_names[FOLLOWS] = '{"data, same set", "data, other set", "commands, same set",
                                   "commands, other sets"};
  string lead_names[LEADS] = '{"slot busy", "slot idle"};

  function automatic void add_excuse(int pipe, longint first, longint last, int budget, string reason);
    excuse_t excuse;
    excuse.first = first;
    excuse.last = last;
    excuse.budget = budget;
    excuse.reason = reason;
    excuses[pipe].push_back(excuse);
  endfunction

  // listed stalls that a frame may bring, judged on the model's tables before the frame
  function automatic void note_frame(logic [DESC_BITS-1:0] descriptor);
    frame_t frame;
    iu_t iu;
    int pipe;
    int match;
    logic [63:0] key;
    logic [47:0] tag;
    logic [55:0] command_key;
    recent_t entry;
    int exchange_size;
    int command_size;
    bit exchange_full;
    bit command_full;
    bit held;

    frame = frame_t'(descriptor[FRAME_BITS-1:0]);
    if (frame.kind != KIND_FRAME) begin
      return;
    end
    iu = model.classify(frame.r_ctl);
    if (iu == IU_NONE) begin
      return;
    end
    pipe = model.pipe_of_link(frame.link);
    key = model.key_of(frame);
    tag = command_tag(key[63:40], frame.sq_id, frame.command_id);
    command_key = {tag, frame.command_id[7:0]};
    entry.cycle = cycle;
    entry.iu = iu;
    entry.exchange_set = fold64(key);
    entry.command_set = command_index(tag, frame.command_id[7:0]);
    match = model.find_exchange(pipe, entry.exchange_set, key);
    entry.matched = match >= 0;
    entry.freed_exchange_set = -1;
    entry.freed_command_set = -1;

    // a closing IU or a command on a valid exchange key may free a way of either table
    if (match >= 0 && iu inside {IU_CMND, IU_RSP, IU_ABTS}) begin
      entry.freed_exchange_set = entry.exchange_set;
      entry.freed_command_set = model.exchanges[pipe][entry.exchange_set][match].command_index;
    end

    if (iu inside {IU_CMND, IU_RSP, IU_ABTS}) begin
      record_capable[pipe].push_back(cycle);
    end

    if (iu == IU_CMND) begin
      exchange_size = model.exchange_set_size(pipe, entry.exchange_set);
      command_size = model.command_set_size(pipe, entry.command_set);
      exchange_full = !entry.matched && exchange_size >= 2;
      command_full = command_size >= 2 && model.find_command(pipe, entry.command_set, command_key) < 0;

      if (entry.matched) begin
        add_excuse(pipe, cycle, cycle + CLEANUP_CYCLES, -1, "cleanup of a replaced exchange");
      end
      if (command_size >= 2) begin
        add_excuse(pipe, cycle, cycle + (command_full ? QUEUE_CYCLES : TAKEOVER_CYCLES), -1, "command write queue");
      end

      // an older command of the same set may still match a key there, and then takes no free way
      held = 0;
      for (int i = 0; i < recent[pipe].size(); i++) begin
        if (cycle - recent[pipe][i].cycle <= HOLD_BEHIND) begin
          if ((exchange_full || command_full)
              && (recent[pipe][i].iu inside {IU_RSP, IU_ABTS} || recent[pipe][i].matched
                  || (recent[pipe][i].iu == IU_CMND && exchange_full
                      && recent[pipe][i].exchange_set == entry.exchange_set)
                  || (recent[pipe][i].iu == IU_CMND && command_full
                      && recent[pipe][i].command_set == entry.command_set))) begin
            held = 1;
          end

          // in the looser reading the set stays full in the block until the descriptor that frees it retires
          if (hold_freed_set
              && ((!entry.matched && exchange_size >= 1 && recent[pipe][i].freed_exchange_set == int'(entry.exchange_set))
                  || (!command_full && command_size >= 1
                      && recent[pipe][i].freed_command_set == int'(entry.command_set)))) begin
            held = 1;
          end
        end
      end
      if (held) begin
        add_excuse(pipe, cycle, cycle + HOLD_BEHIND + HOLD_CYCLES, HOLD_CYCLES, "hold on a full set");
      end

      commands_since_reset[pipe]++;
      if (commands_since_reset[pipe] == CACHE_EXCHANGES + 1) begin
        add_excuse(pipe, cycle, 64'h7fff_ffff_ffff_ffff, -1, "context cache");
      end
    end

    recent[pipe].push_back(entry);
    while (recent[pipe].size() > 16) begin
      void'(recent[pipe].pop_front());
    end
  endfunction

  // one clock edge: records, then accepts lowest slot first, then the next descriptors
  always @(posedge core_clk) begin
    bit accepted[SLOTS];
    cycle = cycle + 1;

    if (live) begin
      check_handshake();
      if (ev_valid[0] === 1'b1 && ev_ready === 1'b1) begin
        for (int r = 0; r < 2; r++) begin
          if (ev_valid[r] === 1'b1) begin
            logic [RECORD_BITS-1:0] record;
            record = ev_data[RECORD_BITS*r +: RECORD_BITS];
            learn_pipes(record);
            model.receive(record, cycle, ticks, 0);
          end
        end
      end
    end
    if (ev_ready !== 1'b1) begin
      ev_low_cycle = cycle;
    end

    for (int s = 0; s < SLOTS; s++) begin
      accepted[s] = live && desc_valid[s] === 1'b1 && desc_ready[s] === 1'b1;
      if (accepted[s]) begin
        if (desc_data[DESC_BITS*s +: DESC_BITS] === marked) begin
          frame_t frame;
          logic [63:0] key;
          logic [47:0] tag;
          frame = frame_t'(marked[FRAME_BITS-1:0]);
          key = model.key_of(frame);
          tag = command_tag(key[63:40], frame.sq_id, frame.command_id);
          marked_exchange_size = model.exchange_set_size(model.pipe_of_link(frame.link), fold64(key));
          marked_command_size = model.command_set_size(model.pipe_of_link(frame.link),
                                                       command_index(tag, frame.command_id[7:0]));
        end
        note_frame(desc_data[DESC_BITS*s +: DESC_BITS]);
        model.accept(s, desc_data[DESC_BITS*s +: DESC_BITS], cycle, ticks, 1'b1);
        if (desc_data[DESC_BITS*s +: DESC_BITS] === marked) begin
          marked_cycle = cycle;
        end
      end
      if (recording) begin
        presented[s].push_back(desc_valid[s] === 1'b1);
        taken[s].push_back(accepted[s]);
      end
    end
    while (model.errors.size() > 0) begin
      fail(model.errors.pop_front());
    end

    drive_slots(accepted);
  end

  task automatic send(int slot, logic [DESC_BITS-1:0] descriptor);
    entry_t entry;
    entry.descriptor = descriptor;
    entry.pause = 0;
    slot_queue[slot].push_back(entry);
  endtask

  task automatic pause(int slot, int cycles);
    entry_t entry;
    entry.descriptor = '0;
    entry.pause = 1;
    repeat (cycles) slot_queue[slot].push_back(entry);
  endtask

  task automatic finish_run();
    close_run($sformatf("%0d errors, seed %0d", bench_errors, seed));
  endtask

  task automatic wait_quiet(int limit);
    longint start;
    start = cycle;
    while (slot_queue[0].size() + slot_queue[1].size() + slot_queue[2].size() + slot_queue[3].size() > 0
           || model.pending_total() > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("cycle %0d: not quiet after %0d cycles, %0d records missing, first %s", cycle, limit,
                       model.pending_total(), model.first_pending()));
        finish_run();
      end
      @(negedge core_clk);
    end
    wait_cycles(8);
  endtask

  task automatic config_read(int slot, logic [7:0] address, logic [15:0] tag);
    send(slot, traffic.config_descriptor(CONFIG_READ, address, 32'(traffic.random64()), tag));
  endtask

  // tables, registers and windows start afresh, so every case meets the same aging phase and cache
  task automatic core_reset();
    hold_core_reset();
    for (int p = 0; p < MAX_PIPES; p++) begin
      recent[p].delete();
      record_capable[p].delete();
      excuses[p].delete();
      commands_since_reset[p] = 0;
    end
    release_core_reset(16);
  endtask

  // cycles beyond the aging slot that listed stalls may take from a window, -1 for no bound
  function automatic int allowance(int pipe, longint first, longint last, output string reason);
    int count;
    int total;
    count = 0;
    total = 0;
    reason = "";
    for (int i = 0; i < record_capable[pipe].size(); i++) begin
      if (record_capable[pipe][i] >= first - CREDIT_CYCLES && record_capable[pipe][i] <= last) begin
        count++;
      end
    end
    if (count >= CREDITS) begin
      reason = "record credits";
      return -1;
    end
    if (ev_low_cycle + BACKPRESSURE_CYCLES >= first) begin
      reason = "event backpressure";
      return -1;
    end
    for (int i = 0; i < excuses[pipe].size(); i++) begin
      if (excuses[pipe][i].first <= last && excuses[pipe][i].last >= first - PORT_MARGIN) begin
        reason = excuses[pipe][i].reason;
        if (excuses[pipe][i].budget < 0) begin
          return -1;
        end
        total += excuses[pipe][i].budget;
      end
    end
    return total;
  endfunction

  // every 16 cycles in which a slot presented in each cycle, whatever the aging phase
  task automatic judge_windows();
    int short_windows;
    int short_accepts;
    int short_slot;
    longint short_first;
    string short_note;
    short_windows = 0;
    short_accepts = WINDOW_CYCLES;
    for (int s = 0; s < SLOTS; s++) begin
      int run;
      run = 0;
      for (int t = 0; t < presented[s].size(); t++) begin
        run = presented[s][t] ? run + 1 : 0;
        if (run >= WINDOW_CYCLES) begin
          int accepts;
          int extra;
          int allowed;
          longint first;
          longint last;
          string reason;
          accepts = 0;
          for (int k = t - WINDOW_CYCLES + 1; k <= t; k++) begin
            accepts += taken[s][k];
          end
          first = case_start + t - WINDOW_CYCLES + 1;
          last = case_start + t;
          extra = WINDOW_CYCLES - 1 - accepts;
          allowed = allowance(s, first, last, reason);
          windows_judged[s]++;
          if (allowed == 0) begin
            windows_plain[s]++;
            window_accepts[s] += accepts;
            if (accepts < worst_accepts[s]) begin
              worst_accepts[s] = accepts;
              worst_cycle[s] = first;
              worst_case[s] = case_name;
            end
          end
          if (extra > 0 && (allowed < 0 || extra <= allowed)) begin
            excused_by[reason]++;
            if (accepts < worst_listed[s]) begin
              worst_listed[s] = accepts;
              worst_listed_reason[s] = reason;
            end
          end else if (extra > 0) begin
            windows_failed++;
            short_windows++;
            if (accepts < short_accepts) begin
              short_accepts = accepts;
              short_slot = s;
              short_first = first;
              short_note = (allowed > 0) ? $sformatf("%s allows %0d", reason, allowed) : "no listed stall";
            end
          end
        end
      end
    end
    if (short_windows > 0 && cases_failed < ERROR_LIMIT) begin
      $display("case %s: slot %0d accepted %0d in the 16 cycles from cycle %0d (last-way command in cycle %0d), %s, %0d such windows",
               case_name, short_slot, short_accepts, short_first, marked_cycle, short_note, short_windows);
    end
  endtask

  // one case: a command takes the last free way of its set on the target pipeline, all four slots busy around it
  task automatic run_case(int target, int table_kind, int pattern, int gap, int follow, int lead);
    exchange_id_t background[SLOTS];
    exchange_id_t first_entry;
    exchange_id_t second_entry;
    exchange_id_t toggler;
    exchange_id_t last_way;
    exchange_id_t same_set;
    exchange_id_t others[3];
    exchange_id_t open_ids[$];
    logic [2:0] link;
    int exchange_set;
    int command_set;
    int length;
    int windows_before;

    case_name = $sformatf("pipeline %0d, %s, %s, gap %0d, %s, %s", target, table_names[table_kind],
                          pattern_names[pattern], gap, follow_names[follow], lead_names[lead]);
    windows_before = windows_failed;
    core_reset();

    for (int s = 0; s < SLOTS; s++) begin
      presented[s].delete();
      taken[s].delete();
    end
    case_start = cycle + 1;
    recording = 1;

    link = 3'(2 * target);
    exchange_set = (table_kind != 1) ? SET_EXCHANGE : -1;
    command_set = (table_kind != 0) ? SET_COMMAND : -1;

    // keys: the chosen sets for the filling entries, fresh sets for everything else
    for (int s = 0; s < SLOTS; s++) begin
      background[s] = traffic.new_exchange(3'(2 * s), 8'h10, 8'h10);
    end
    toggler = traffic.new_exchange(link, 8'h20, 8'h20);
    first_entry = traffic.new_exchange(link, (exchange_set >= 0) ? exchange_set : 8'h30,
                                       (command_set >= 0) ? command_set : 8'h30);
    second_entry = traffic.new_exchange(link, (exchange_set >= 0) ? exchange_set : 8'h31,
                                        (command_set >= 0) ? command_set : 8'h31);
    last_way = traffic.new_exchange(link, (exchange_set >= 0) ? exchange_set : 8'h32,
                                    (command_set >= 0) ? command_set : 8'h32);
    same_set = traffic.new_exchange(link, (exchange_set >= 0) ? exchange_set : 8'h33,
                                    (command_set >= 0) ? command_set : 8'h33);
    for (int j = 0; j < 3; j++) begin
      others[j] = traffic.new_exchange(link, 8'h50 + j, 8'h90 + j);
    end
    marked = traffic.command_of(last_way, 32'd131072);
    marked_cycle = 0;

    // the other pipelines carry data at full rate for the whole case
    length = 4 + (lead == 0 ? LEAD_IN : IDLE_BEFORE) + gap + FOLLOWERS + 24;
    for (int s = 0; s < SLOTS; s++) begin
      if (s != target) begin
        send(s, traffic.command_of(background[s], 32'd1048576));
        repeat (length) send(s, traffic.data_of(background[s], 32'd2048, 1'b1));
        send(s, traffic.response_of(background[s]));
      end
    end

    // fill the set so that exactly one way is left
    send(target, traffic.command_of(background[target], 32'd1048576));
    open_ids.push_back(background[target]);
    if (pattern == PATTERN_TOGGLED) begin
      send(target, traffic.command_of(toggler, 32'd65536));
      open_ids.push_back(toggler);
    end
    if (pattern != PATTERN_FIRST) begin
      send(target, traffic.command_of(first_entry, 32'd65536));
    end
    if (pattern >= PATTERN_FREED_FIRST) begin
      send(target, traffic.command_of(second_entry, 32'd65536));
      send(target, traffic.data_of(first_entry, 32'd2048, 1'b0));
      send(target, traffic.data_of(second_entry, 32'd2048, 1'b0));
    end
    case (pattern)
      PATTERN_FIRST: begin
      end
      PATTERN_FREED_FIRST: begin
        send(target, traffic.response_of(first_entry));
        open_ids.push_back(second_entry);
      end
      PATTERN_FREED_SECOND: begin
        send(target, traffic.response_of(second_entry));
        open_ids.push_back(first_entry);
      end
      PATTERN_RESPONSE_AHEAD: begin
        open_ids.push_back(second_entry);
      end
      PATTERN_ABTS_AHEAD: begin
        open_ids.push_back(first_entry);
      end
      default: begin
        open_ids.push_back(first_entry);
      end
    endcase

    // lead-in: either the slot presses on so that the command meets full buffers, or the pipeline runs dry
    if (lead == 0) begin
      repeat (LEAD_IN) send(target, traffic.data_of(background[target], 32'd2048, 1'b1));
    end else begin
      pause(target, IDLE_BEFORE);
    end

    if (pattern == PATTERN_RESPONSE_AHEAD) begin
      send(target, traffic.response_of(first_entry));
    end
    if (pattern == PATTERN_ABTS_AHEAD) begin
      send(target, traffic.abts_of(second_entry));
      send(target, traffic.data_of(background[target], 32'd2048, 1'b1));
    end
    send(target, marked);
    open_ids.push_back(last_way);
    pause(target, gap);

    case (follow)
      FOLLOW_DATA_SAME: begin
        repeat (FOLLOWERS) send(target, traffic.data_of(last_way, 32'd2048, 1'b0));
      end
      FOLLOW_DATA_OTHER: begin
        repeat (FOLLOWERS) send(target, traffic.data_of(background[target], 32'd2048, 1'b1));
      end
      FOLLOW_COMMANDS_SAME: begin
        send(target, traffic.command_of(same_set, 32'd65536));
        open_ids.push_back(same_set);
        for (int j = 0; j < 2; j++) begin
          send(target, traffic.command_of(others[j], 32'd65536));
          open_ids.push_back(others[j]);
        end
        repeat (FOLLOWERS - 3) send(target, traffic.data_of(background[target], 32'd2048, 1'b1));
      end
      default: begin
        for (int j = 0; j < 3; j++) begin
          send(target, traffic.command_of(others[j], 32'd65536));
          open_ids.push_back(others[j]);
        end
        repeat (FOLLOWERS - 3) send(target, traffic.data_of(background[target], 32'd2048, 1'b1));
      end
    endcase
    foreach (open_ids[i]) begin
      send(target, traffic.response_of(open_ids[i]));
    end

    wait_quiet(4000);
    recording = 0;
    if (marked_cycle == 0) begin
      fail($sformatf("case %s: the last-way command was never accepted", case_name));
    end

    // the case must have formed: the command found exactly one way left, or none taken in the control
    if ((table_kind != 1 && marked_exchange_size != (pattern == PATTERN_FIRST ? 0 : 1))
        || (table_kind != 0 && marked_command_size != (pattern == PATTERN_FIRST ? 0 : 1))) begin
      fail($sformatf("case %s: the command met %0d exchange and %0d command entries in its sets", case_name,
                     marked_exchange_size, marked_command_size));
    end
    judge_windows();

    // every IU of the case paired, in the block's counters as in the model
    config_read(target, 8'(REG_MISS_COUNT + link), 16'h1000 + 16'(2 * cases_run));
    config_read(target, 8'(REG_STALE_COUNT + link), 16'h1001 + 16'(2 * cases_run));
    wait_quiet(400);
    if (model.miss_count[link] != 32'(follow == FOLLOW_COMMANDS_SAME && pattern != PATTERN_FIRST)
        || model.stale_count[link] != 0) begin
      fail($sformatf("case %s: %0d misses and %0d stale IUs in the model", case_name, model.miss_count[link],
                     model.stale_count[link]));
    end

    cases_run++;
    run_by_pipe[target]++;
    run_by_table[table_kind]++;
    run_by_pattern[pattern]++;
    run_by_gap[gap]++;
    run_by_follow[follow]++;
    run_by_lead[lead]++;
    if (windows_failed > windows_before) begin
      cases_failed++;
      failed_by_pipe[target]++;
      failed_by_table[table_kind]++;
      failed_by_pattern[pattern]++;
      failed_by_gap[gap]++;
      failed_by_follow[follow]++;
      failed_by_lead[lead]++;
    end
  endtask

  task automatic report();
    $display("last-way cases %0d, failed %0d, windows that lost a cycle without a listed stall %0d (hold rule %s)",
             cases_run, cases_failed, windows_failed, hold_freed_set ? "also for a set that an older descriptor frees" : "for a set full in acceptance order");
    for (int s = 0; s < SLOTS; s++) begin
      $display("pipeline %0d: %0d windows, %0d without a listed stall at %0.6f a cycle, worst %0d of 16 from cycle %0d (%s); worst with a listed stall %0d of 16 (%s)",
               s, windows_judged[s], windows_plain[s],
               (windows_plain[s] > 0) ? real'(window_accepts[s]) / real'(WINDOW_CYCLES * windows_plain[s]) : 0.0,
               worst_accepts[s], worst_cycle[s], worst_case[s], worst_listed[s], worst_listed_reason[s]);
    end
    foreach (excused_by[reason]) begin
      $display("windows short by a listed stall, %s: %0d", reason, excused_by[reason]);
    end
    for (int p = 0; p < SLOTS; p++) begin
      $display("failed cases, target pipeline %0d: %0d of %0d", p, failed_by_pipe[p], run_by_pipe[p]);
    end
    for (int k = 0; k < TABLES; k++) begin
      $display("failed cases, last way of the %s: %0d of %0d", table_names[k], failed_by_table[k], run_by_table[k]);
    end
    for (int k = 0; k < PATTERNS; k++) begin
      $display("failed cases, %s: %0d of %0d", pattern_names[k], failed_by_pattern[k], run_by_pattern[k]);
    end
    for (int k = 0; k < GAPS; k++) begin
      $display("failed cases, gap %0d: %0d of %0d", k, failed_by_gap[k], run_by_gap[k]);
    end
    for (int k = 0; k < FOLLOWS; k++) begin
      $display("failed cases, %s: %0d of %0d", follow_names[k], failed_by_follow[k], run_by_follow[k]);
    end
    for (int k = 0; k < LEADS; k++) begin
      $display("failed cases, %s: %0d of %0d", lead_names[k], failed_by_lead[k], run_by_lead[k]);
    end
    if (windows_failed > 0) begin
      fail($sformatf("%0d windows lost a cycle without a listed stall", windows_failed));
    end
  endtask

  initial begin
    int only_pipe;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    only_pipe = -1;
    hold_freed_set = $test$plusargs("hold_freed_set");
    if ($value$plusargs("pipe=%d", only_pipe)) begin
    end
    cycle = 0;
    ticks = 0;
    bench_errors = 0;
    pipes_known = 0;
    live = 0;
    recording = 0;
    ev_low_cycle = -1000;
    cases_run = 0;
    cases_failed = 0;
    windows_failed = 0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_queue[s].delete();
      from_queue[s] = 0;
      windows_judged[s] = 0;
      windows_plain[s] = 0;
      worst_listed[s] = WINDOW_CYCLES;
      worst_listed_reason[s] = "none";
      window_accepts[s] = 0;
      worst_accepts[s] = WINDOW_CYCLES;
      worst_cycle[s] = 0;
      worst_case[s] = "none";
      failed_by_pipe[s] = 0;
      run_by_pipe[s] = 0;
    end
    model = new();
    traffic = new(model, seed);

    power_up();
    send(0, traffic.config_descriptor(CONFIG_READ, REG_BLOCK_INFO, 32'h0, PROBE_TAG));
    wait_quiet(200);
    if (!pipes_known || model.num_pipes != 4) begin
      fail($sformatf("the case needs four pipelines, BLOCK_INFO gives %0d", model.num_pipes));
      finish_run();
    end

    for (int target = 0; target < 4; target++) begin
      if (only_pipe < 0 || only_pipe == target) begin
        for (int lead = 0; lead < LEADS; lead++) begin
          for (int table_kind = 0; table_kind < TABLES; table_kind++) begin
            for (int pattern = 0; pattern < PATTERNS; pattern++) begin
              for (int follow = 0; follow < FOLLOWS; follow++) begin
                for (int gap = 0; gap < GAPS; gap++) begin
                  run_case(target, table_kind, pattern, gap, follow, lead);
                end
              end
            end
          end
        end
      end
    end

    report();
    finish_run();
  end

endmodule
