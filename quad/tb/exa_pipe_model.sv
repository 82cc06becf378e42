package exa_pipe_model;
  import exa_pkg::*;

  localparam int SETS = 256;

  typedef struct {
    bit                    valid;
    logic [63:0]           key;
    logic [2:0]            link;
    logic [STAMP_BITS-1:0] start;
    logic [31:0]           transferred;
    logic [1:0]            epoch;
    logic [7:0]            command_index;
    logic [55:0]           command_key;
    int unsigned           serial;
    longint                over_since;
  } exchange_entry_t;

  typedef struct {
    bit          valid;
    logic [55:0] key;
    int unsigned serial;
  } command_entry_t;

  typedef struct {
    bit              command_table;
    int              set;
    int              way;
    exchange_entry_t exchange;
    command_entry_t  command;
  } change_t;

  // one descriptor or aging check in acceptance order, with what it changed and what it sends
  class step_t;
    request_t    request;
    logic [1:0]  epoch;
    longint      accept_cycle;
    int unsigned number;
    bit          aging;
    change_t     changes[$];
    bit          has_output;
    bit          statistic;
    logic [RECORD_BITS-1:0] value;
  endclass

  // time, run status and epoch as driven in each cycle, for judging aging checks
  typedef struct {
    longint                cycle;
    logic [STAMP_BITS-1:0] now;
    bit                    running;
    logic [1:0]            epoch;
  } time_sample_t;

  // a link's threshold and the cycle from which the copy holds it
  typedef struct {
    longint      cycle;
    logic [31:0] value;
  } threshold_value_t;

  function automatic logic [55:0] command_key_of(request_t request);
    return {request.command_tag, request.command_index};
  endfunction

  class pipe_model;
    exchange_entry_t exchanges[SETS][2];
    command_entry_t  commands[SETS][2];
    step_t           steps[$];
    step_t           current;
    string           errors[$];
    logic [2:0]      pipe_id;
    logic [31:0]      threshold[LINKS];
    threshold_value_t threshold_log[LINKS][$];
    bit               reset_seen;
    time_sample_t    history[64];
    int unsigned     serial;
    int unsigned     accepted;

    // what the model saw, for the cases' own checks
    int              records;
    int              statistics;
    int              misses[LINKS];
    int              stales[LINKS];
    int              completions;
    int              aborts;
    int              lost;
    int              conflicts;
    int              overflows;
    int              removed_commands;
    logic [RECORD_BITS-1:0] seen[$];

    function new();
      serial = 0;
      reset_seen = 0;
      foreach (threshold[l]) begin
        threshold[l] = '0;
        threshold_log[l].push_back('{cycle: -100, value: '0});
      end
      clear();
    endfunction

    function void clear();
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < 2; w++) begin
          exchanges[s][w] = '{default: '0};
          commands[s][w] = '{default: '0};
        end
      end
      steps.delete();
    endfunction

    function void load_threshold(int link, logic [31:0] value, longint cycle);
      if (value == threshold[link]) begin
        return;
      end
      threshold[link] = value;
      threshold_log[link].push_back('{cycle: cycle, value: value});
      while (threshold_log[link].size() > 1 && threshold_log[link][1].cycle <= cycle - 64) begin
        void'(threshold_log[link].pop_front());
      end
    endfunction

    // the block's copy of the thresholds at the edge after these bus and reset levels: cleared while the
    // registered reset is high, otherwise loaded by a write
    function void threshold_edge(bit reset_now, bit write, logic [2:0] link, logic [31:0] value, longint cycle);
      if (reset_seen) begin
        foreach (threshold[l]) begin
          load_threshold(l, '0, cycle);
        end
      end else if (write) begin
        load_threshold(int'(link), value, cycle);
      end
      reset_seen = reset_now;
    endfunction

    // the last change of a link's threshold
    function longint threshold_changed(int link);
      return threshold_log[link][$].cycle;
    endfunction

    function void note_time(longint cycle, logic [STAMP_BITS-1:0] now, bit running, logic [1:0] epoch);
      history[cycle % 64] = '{cycle: cycle, now: now, running: running, epoch: epoch};
    endfunction

    // table writes go through these, so a step can be taken back
    function void write_exchange(int set, int way, exchange_entry_t value);
      change_t change;
      change.command_table = 0;
      change.set = set;
      change.way = way;
      change.exchange = exchanges[set][way];
      current.changes.push_back(change);
      exchanges[set][way] = value;
    endfunction

    function void write_command(int set, int way, command_entry_t value);
      change_t change;
      change.command_table = 1;
      change.set = set;
      change.way = way;
      change.command = commands[set][way];
      current.changes.push_back(change);
      commands[set][way] = value;
    endfunction

    function void undo(step_t step);
      for (int i = step.changes.size() - 1; i >= 0; i--) begin
        change_t change;
        change = step.changes[i];
        if (change.command_table) begin
          commands[change.set][change.way] = change.command;
        end else begin
          exchanges[change.set][change.way] = change.exchange;
        end
      end
      step.changes.delete();
      step.has_output = 0;
    endfunction

    function int find_exchange(int set, logic [63:0] key);
      for (int w = 0; w < 2; w++) begin
        if (exchanges[set][w].valid && exchanges[set][w].key == key) begin
          return w;
        end
      end
      return -1;
    endfunction

    function int find_command(int set, logic [55:0] key);
      for (int w = 0; w < 2; w++) begin
        if (commands[set][w].valid && commands[set][w].key == key) begin
          return w;
        end
      end
      return -1;
    endfunction

    function int free_exchange_way(int set);
      for (int w = 0; w < 2; w++) begin
        if (!exchanges[set][w].valid) begin
          return w;
        end
      end
      return -1;
    endfunction

    function int free_command_way(int set);
      for (int w = 0; w < 2; w++) begin
        if (!commands[set][w].valid) begin
          return w;
        end
      end
      return -1;
    endfunction

    // the way of the command entry that still pairs with an exchange, or -1
    function int paired_way(exchange_entry_t exchange);
      for (int w = 0; w < 2; w++) begin
        command_entry_t entry;
        entry = commands[exchange.command_index][w];
        if (entry.valid && entry.key == exchange.command_key && entry.serial == exchange.serial) begin
          return w;
        end
      end
      return -1;
    endfunction

    // exchange entry removed with its command entry when the pairing holds
    function void remove_exchange(int set, int way);
      exchange_entry_t exchange;
      int command_way;
      exchange = exchanges[set][way];
      command_way = paired_way(exchange);
      if (command_way >= 0) begin
        write_command(exchange.command_index, command_way, '{default: '0});
        removed_commands++;
      end
      write_exchange(set, way, '{default: '0});
    endfunction

    function logic [RECORD_BITS-1:0] exchange_record(logic [3:0] kind, exchange_entry_t exchange,
                                                     logic [STAMP_BITS-1:0] time_now, logic [1:0] epoch);
      exchange_record_t record;
      record = '0;
      record.kind = kind;
      record.source = pipe_id;
      record.link = exchange.link;
      record.restart = epoch != exchange.epoch;
      record.ox_id = exchange.key[15:0];
      record.initiator = exchange.key[63:40];
      record.elapsed = time_now - exchange.start;
      record.transferred = exchange.transferred;
      return record;
    endfunction

    function logic [RECORD_BITS-1:0] command_record(logic [3:0] kind, request_t request, bit table_exchange,
                                                    bit table_command);
      command_record_t record;
      logic [7:0] low;
      low = request.command_index ^ fold48(request.command_tag);
      record = '0;
      record.kind = kind;
      record.source = pipe_id;
      record.link = request.link;
      record.table_exchange = table_exchange;
      record.table_command = table_command;
      record.ox_id = request.exchange_key[15:0];
      record.initiator = request.exchange_key[63:40];
      record.command_id = {request.command_tag[7:0], low};
      record.sq_id = request.command_tag[23:8];
      record.target = request.exchange_key[39:16];
      return record;
    endfunction

    function void send_record(logic [RECORD_BITS-1:0] value);
      current.has_output = 1;
      current.statistic = 0;
      current.value = value;
    endfunction

    function void send_statistic(bit stale, logic [2:0] link);
      statistic_t statistic;
      statistic.stale = stale;
      statistic.miss = !stale;
      statistic.link = link;
      current.has_output = 1;
      current.statistic = 1;
      current.value = RECORD_BITS'(statistic);
    endfunction

    // the sequential rules of section Exchange tracking for one descriptor
    function void apply(step_t step);
      request_t request;
      int exchange_set;
      int command_set;
      int match;
      request = step.request;
      current = step;
      exchange_set = request.exchange_index;
      command_set = request.command_index;
      match = find_exchange(exchange_set, request.exchange_key);

      if (request.iu == IU_CMND) begin
        logic [55:0] key;
        int command_match;
        int exchange_count;
        int command_count;
        bit exchange_full;
        bit command_full;
        key = command_key_of(request);
        command_match = find_command(command_set, key);
        exchange_count = int'(exchanges[exchange_set][0].valid) + int'(exchanges[exchange_set][1].valid);
        command_count = int'(commands[command_set][0].valid) + int'(commands[command_set][1].valid);

        // the matched exchange's own command entry counts as a free way of the set
        if (match >= 0 && exchanges[exchange_set][match].command_index == command_set) begin
          int own;
          own = paired_way(exchanges[exchange_set][match]);
          if (own >= 0 && commands[command_set][own].key != key) begin
            command_count--;
          end
        end

        exchange_full = match < 0 && exchange_count == 2;
        command_full = command_match < 0 && command_count == 2;
        serial++;

        if (exchange_full || command_full) begin
          send_record(command_record(EVENT_OVERFLOW, request, exchange_full, command_full));
          if (match >= 0) begin
            remove_exchange(exchange_set, match);
          end
        end else begin
          exchange_entry_t exchange;
          command_entry_t entry;
          if (match >= 0 || command_match >= 0) begin
            send_record(command_record(EVENT_CONFLICT, request, match >= 0, command_match >= 0));
          end
          if (match >= 0) begin
            remove_exchange(exchange_set, match);
          end
          command_match = find_command(command_set, key);
          if (command_match >= 0) begin
            write_command(command_set, command_match, '{default: '0});
          end
          entry.valid = 1;
          entry.key = key;
          entry.serial = serial;
          write_command(command_set, free_command_way(command_set), entry);
          exchange.valid = 1;
          exchange.key = request.exchange_key;
          exchange.link = request.link;
          exchange.start = request.stamp;
          exchange.transferred = '0;
          exchange.epoch = step.epoch;
          exchange.command_index = request.command_index;
          exchange.command_key = key;
          exchange.serial = serial;
          exchange.over_since = -1;
          write_exchange(exchange_set, free_exchange_way(exchange_set), exchange);
        end
        return;
      end

      if (match < 0) begin
        send_statistic(0, request.link);
        return;
      end
      if (paired_way(exchanges[exchange_set][match]) < 0) begin
        send_statistic(1, request.link);
        return;
      end

      case (request.iu)
        IU_DATA: begin
          exchange_entry_t exchange;
          exchange = exchanges[exchange_set][match];
          exchange.transferred = exchange.transferred + request.length;
          write_exchange(exchange_set, match, exchange);
        end
        IU_RSP, IU_ABTS: begin
          send_record(exchange_record(request.iu == IU_RSP ? EVENT_COMPLETION : EVENT_ABORTED,
                                      exchanges[exchange_set][match], request.stamp, step.epoch));
          remove_exchange(exchange_set, match);
        end
        default: begin
        end
      endcase
    endfunction

    function void accept(request_t request, logic [1:0] epoch, longint cycle);
      step_t step;
      step = new();
      step.request = request;
      step.epoch = epoch;
      step.accept_cycle = cycle;
      step.number = accepted++;
      apply(step);
      steps.push_back(step);
    endfunction

    function string describe(bit statistic, logic [RECORD_BITS-1:0] value);
      if (statistic) begin
        statistic_t s;
        s = statistic_t'(value[4:0]);
        return $sformatf("statistic %s link %0d", s.stale ? "stale" : (s.miss ? "miss" : "none"), s.link);
      end
      return $sformatf("record type %0d %h", value[3:0], value);
    endfunction

    function void count(bit statistic, logic [RECORD_BITS-1:0] value);
      if (statistic) begin
        statistic_t s;
        s = statistic_t'(value[4:0]);
        statistics++;
        if (s.stale) begin
          stales[s.link]++;
        end else begin
          misses[s.link]++;
        end
        return;
      end
      records++;
      seen.push_back(value);
      case (value[3:0])
        EVENT_COMPLETION: completions++;
        EVENT_LOST: lost++;
        EVENT_ABORTED: aborts++;
        EVENT_CONFLICT: conflicts++;
        EVENT_OVERFLOW: overflows++;
        default: begin
        end
      endcase
    endfunction

    // silent steps that two younger descriptors have passed are older than any later aging check
    function void retire_silent(longint cycle);
      while (steps.size() > 2 && !steps[0].has_output && steps[0].accept_cycle <= cycle - 20) begin
        void'(steps.pop_front());
      end
    endfunction

    // an output at the ports, loaded at the edge of this cycle
    function void observe(bit statistic, logic [RECORD_BITS-1:0] value, longint cycle);
      int first;
      first = -1;
      foreach (steps[i]) begin
        if (steps[i].has_output) begin
          first = i;
          break;
        end
      end

      if (first >= 0 && steps[first].statistic == statistic && steps[first].value === value) begin
        if (cycle - steps[first].accept_cycle < 6) begin
          errors.push_back($sformatf("cycle %0d: %s of descriptor %0d accepted at %0d, fewer than six edges",
                                     cycle, describe(statistic, value), steps[first].number,
                                     steps[first].accept_cycle));
        end
        count(statistic, value);
        for (int i = 0; i <= first; i++) begin
          void'(steps.pop_front());
        end
        return;
      end

      if (!statistic && value[3:0] == EVENT_LOST && !$isunknown(value)) begin
        if (place_lost(value, cycle)) begin
          count(statistic, value);
          return;
        end
      end

      if (first >= 0) begin
        errors.push_back($sformatf("cycle %0d: got %s, expected %s of descriptor %0d (iu %0d) accepted at %0d",
                                   cycle, describe(statistic, value), describe(steps[first].statistic,
                                   steps[first].value), steps[first].number, steps[first].request.iu,
                                   steps[first].accept_cycle));
        for (int i = 0; i <= first; i++) begin
          void'(steps.pop_front());
        end
      end else begin
        errors.push_back($sformatf("cycle %0d: got %s, none expected", cycle, describe(statistic, value)));
      end
    endfunction

    // does a lost record fit this exchange as the tables stand
    function bit lost_fits(exchange_entry_t exchange, logic [RECORD_BITS-1:0] value, longint cycle);
      exchange_record_t record;
      logic [31:0] limit;
      bit armed;
      record = exchange_record_t'(value);
      if (!exchange.valid || exchange.key[15:0] != record.ox_id || exchange.key[63:40] != record.initiator ||
          exchange.link != record.link || exchange.transferred != record.transferred ||
          record.source != pipe_id || record.reserved != '0) begin
        return 0;
      end
      // the check may have used any value that the link's copy held in the last 12 cycles
      armed = 0;
      for (int i = 0; i < threshold_log[exchange.link].size(); i++) begin
        bit recent;
        recent = i + 1 == threshold_log[exchange.link].size() || threshold_log[exchange.link][i + 1].cycle >= cycle - 12;
        limit = threshold_log[exchange.link][i].value;
        if (recent && limit != 0 && record.elapsed > STAMP_BITS'(limit)) begin
          armed = 1;
        end
      end
      if (!armed) begin
        return 0;
      end
      for (longint c = cycle - 10; c <= cycle - 3; c++) begin
        time_sample_t sample;
        sample = history[c % 64];
        if (sample.cycle == c && sample.running && STAMP_BITS'(sample.now - exchange.start) == record.elapsed &&
            (sample.epoch != exchange.epoch) == record.restart) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // place an aging check among the descriptors that may be younger than it, and redo those behind it
    function bit place_lost(logic [RECORD_BITS-1:0] value, longint cycle);
      int older;
      int first_output;
      int highest;
      int lowest;
      int chosen_set;
      int chosen_way;
      int position;
      step_t check;

      older = 0;
      first_output = steps.size();
      foreach (steps[i]) begin
        if (steps[i].accept_cycle <= cycle - 7) begin
          older = i + 1;
        end
        if (steps[i].has_output && first_output == steps.size()) begin
          first_output = i;
        end
      end
      highest = older < first_output ? older : first_output;
      lowest = older - 2 > 0 ? older - 2 : 0;
      position = -1;

      for (int k = steps.size(); k >= lowest; k--) begin
        if (k < steps.size()) begin
          undo(steps[k]);
        end
        if (k <= highest) begin
          for (int s = 0; s < SETS && position < 0; s++) begin
            for (int w = 0; w < 2; w++) begin
              if (lost_fits(exchanges[s][w], value, cycle)) begin
                position = k;
                chosen_set = s;
                chosen_way = w;
                break;
              end
            end
          end
        end
        if (position >= 0) begin
          break;
        end
      end
      if (position < 0) begin
        lowest = position < 0 ? lowest : position;
        for (int k = lowest; k < steps.size(); k++) begin
          apply(steps[k]);
        end
        return 0;
      end

      check = new();
      check.aging = 1;
      check.accept_cycle = cycle - 5;
      current = check;
      remove_exchange(chosen_set, chosen_way);
      for (int k = position; k < steps.size(); k++) begin
        apply(steps[k]);
      end
      for (int i = 0; i < position; i++) begin
        void'(steps.pop_front());
      end
      return 1;
    endfunction

    // every exchange past its threshold is reported within one sweep and a margin
    function void check_sweep(longint cycle, bit running, logic [STAMP_BITS-1:0] now, int limit);
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < 2; w++) begin
          exchange_entry_t exchange;
          exchange = exchanges[s][w];
          if (!exchange.valid) begin
            continue;
          end
          if (!running || threshold[exchange.link] == 0 ||
              STAMP_BITS'(now - exchange.start) <= STAMP_BITS'(threshold[exchange.link])) begin
            exchanges[s][w].over_since = -1;
          end else if (exchange.over_since < 0 || threshold_changed(exchange.link) > exchange.over_since) begin
            exchanges[s][w].over_since = cycle;
          end else if (cycle - exchange.over_since > limit) begin
            errors.push_back($sformatf("cycle %0d: exchange OX_ID %h of link %0d past its threshold since cycle %0d, not reported",
                                       cycle, exchange.key[15:0], exchange.link, exchange.over_since));
            exchanges[s][w].over_since = cycle;
          end
        end
      end
    endfunction

    function int pending_outputs();
      int count;
      count = 0;
      foreach (steps[i]) begin
        count += int'(steps[i].has_output);
      end
      return count;
    endfunction

    function int open_exchanges();
      int count;
      count = 0;
      for (int s = 0; s < SETS; s++) begin
        count += int'(exchanges[s][0].valid) + int'(exchanges[s][1].valid);
      end
      return count;
    endfunction
  endclass

endpackage
