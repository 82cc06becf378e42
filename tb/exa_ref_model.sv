package exa_ref_model;
  import exa_pkg::*;

  localparam int MAX_PIPES = 4;
  localparam int SETS = 256;
  localparam int WAYS = 2;
  localparam int CONFIG_QUEUE = 7;

  // time tolerances in ticks
  localparam int LAG_TICKS = 3;
  localparam int RESTART_TICKS = 4;
  localparam int SWEEP_CYCLES = 8192;

  // a ts reset makes records near it ambiguous in cycles before the fall and after the rise
  localparam int RESTART_BEFORE = 8;
  localparam int RESTART_AFTER = 40;

  // records of one pipeline fed by several slots may swap within this many cycles
  localparam int REORDER_CYCLES = 32;

  // accept to record, and the longer bound for a command that the cleanup queue may hold
  localparam int LATENCY_CYCLES = 13;
  localparam int HELD_LATENCY_CYCLES = 20;
  localparam int HELD_REPLACEMENTS = 4;
  localparam int HELD_WINDOW_CYCLES = 134;

  // the window runs from a queue push to the hold, neither of which shows at the ports. a push comes
  // at least 5 cycles before the record of its command, and a hold at least 2 cycles after the accept.
  localparam int PUSH_BEFORE_RECORD = 5;
  localparam int HOLD_AFTER_ACCEPT = 2;

  typedef struct {
    logic [63:0] key;
    int unsigned serial;
    logic [2:0] link;
    logic [31:0] transferred;
    logic [7:0] command_index;
    longint open_cycle;
    longint open_ticks;
    longint open_sequence;
    bit open_calm;
    longint overdue_cycle;
  } exchange_t;

  typedef struct {
    logic [55:0] key;
    int unsigned serial;
  } command_t;

  typedef struct {
    logic [127:0] record;
    int slot;
    longint cause_cycle;
    longint cause_sequence;
    bit timed;
    bit replacing;
    longint open_cycle;
    longint open_ticks;
    longint open_sequence;
    bit open_calm;
    longint close_ticks;
    bit close_calm;
    logic [2:0] frame_link;
  } expect_t;

  typedef struct {
    longint fall_cycle;
    longint rise_cycle;
  } restart_t;

  class reference_model;
    int num_pipes;

    exchange_t exchanges[MAX_PIPES][SETS][$];
    command_t commands[MAX_PIPES][SETS][$];
    expect_t pending[8][$];

    logic [15:0] link_map;
    logic [31:0] threshold[8];
    logic [31:0] miss_count[8];
    logic [31:0] stale_count[8];

    int unsigned serial;
    longint next_position[MAX_PIPES];
    longint retire_sequence[MAX_PIPES][$];
    longint retire_ticks[MAX_PIPES][$];
    restart_t restarts[$];

    int lost_pipes[$];
    int lost_sets[$];
    longint lost_cycles[$];

    string errors[$];
    string first_error;
    int error_count;
    int records_checked;
    int lost_records;
    int raced_closings;
    int max_latency;
    longint max_latency_cycle;
    int latency_excess;

    // record cycles of commands that replaced or removed an exchange
    longint replace_cycles[MAX_PIPES][$];
    int unsigned removed_commands;

    // expected records of the pipelines, kept while a directed case asks for them
    bit logging;
    logic [127:0] record_log[MAX_PIPES][$];

    function new();
      num_pipes = MAX_PIPES;
      serial = 0;
      error_count = 0;
      records_checked = 0;
      lost_records = 0;
      raced_closings = 0;
      max_latency = 0;
      max_latency_cycle = 0;
      latency_excess = 0;
      removed_commands = 0;
      logging = 0;
      for (int p = 0; p < MAX_PIPES; p++) begin
        next_position[p] = 0;
      end
      core_reset();
    endfunction

    function void fail(string message);
      if (first_error == "") begin
        first_error = message;
      end
      error_count++;
      errors.push_back(message);
    endfunction

    function logic [15:0] default_link_map();
      logic [15:0] value;
      for (int l = 0; l < 8; l++) begin
        value[2*l +: 2] = 2'((l / 2) % num_pipes);
      end
      return value;
    endfunction

    function void set_num_pipes(int count);
      num_pipes = count;
      link_map = default_link_map();
    endfunction

    // tables empty, registers at reset values, waiting records gone
    function void core_reset();
      for (int p = 0; p < MAX_PIPES; p++) begin
        for (int s = 0; s < SETS; s++) begin
          exchanges[p][s].delete();
          commands[p][s].delete();
        end
      end
      for (int q = 0; q < 8; q++) begin
        pending[q].delete();
      end
      for (int p = 0; p < MAX_PIPES; p++) begin
        replace_cycles[p].delete();
      end
      link_map = default_link_map();
      for (int l = 0; l < 8; l++) begin
        threshold[l] = '0;
        miss_count[l] = '0;
        stale_count[l] = '0;
      end
    endfunction

    function int pipe_of_link(logic [2:0] link);
      return int'(link_map[2*link +: 2]);
    endfunction

    function void note_restart_fall(longint cycle);
      restart_t entry;
      entry.fall_cycle = cycle;
      entry.rise_cycle = 64'h7fff_ffff_ffff_ffff;
      restarts.push_back(entry);
    endfunction

    function void note_restart_rise(longint cycle);
      if (restarts.size() > 0) begin
        restarts[restarts.size() - 1].rise_cycle = cycle;
      end
    endfunction

    // restarts whose fall lies between the two accepts, and whether either accept is near one
    function void restarts_between(longint open_cycle, longint close_cycle, output int count,
                                   output bit ambiguous);
      count = 0;
      ambiguous = 0;
      foreach (restarts[i]) begin
        if (restarts[i].rise_cycle + RESTART_AFTER >= open_cycle && restarts[i].fall_cycle - RESTART_BEFORE <= close_cycle) begin
          count++;
        end
        if (open_cycle >= restarts[i].fall_cycle - RESTART_BEFORE && open_cycle <= restarts[i].rise_cycle + RESTART_AFTER) begin
          ambiguous = 1;
        end
        if (close_cycle >= restarts[i].fall_cycle - RESTART_BEFORE && close_cycle <= restarts[i].rise_cycle + RESTART_AFTER) begin
          ambiguous = 1;
        end
      end
    endfunction

    function logic [63:0] key_of(frame_t frame);
      return exchange_key(frame.direction, frame.s_id, frame.d_id, frame.ox_id);
    endfunction

    function iu_t classify(logic [7:0] r_ctl);
      case (r_ctl)
        RCTL_CMND: return IU_CMND;
        RCTL_XFER_RDY: return IU_XFER_RDY;
        RCTL_DATA: return IU_DATA;
        RCTL_RSP: return IU_RSP;
        RCTL_ABTS: return IU_ABTS;
        default: return IU_NONE;
      endcase
    endfunction

    function int find_exchange(int pipe, logic [7:0] index, logic [63:0] key);
      for (int i = 0; i < exchanges[pipe][index].size(); i++) begin
        if (exchanges[pipe][index][i].key == key) begin
          return i;
        end
      end
      return -1;
    endfunction

    function int find_command(int pipe, logic [7:0] index, logic [55:0] key);
      for (int i = 0; i < commands[pipe][index].size(); i++) begin
        if (commands[pipe][index][i].key == key) begin
          return i;
        end
      end
      return -1;
    endfunction

    function int find_command_serial(int pipe, logic [7:0] index, int unsigned wanted);
      for (int i = 0; i < commands[pipe][index].size(); i++) begin
        if (commands[pipe][index][i].serial == wanted) begin
          return i;
        end
      end
      return -1;
    endfunction

    function void push_expect(int target_queue, logic [127:0] record, int slot, longint cycle, longint cause_sequence);
      expect_t entry;
      entry = '{default: 0};
      entry.record = record;
      entry.slot = slot;
      entry.cause_cycle = cycle;
      entry.cause_sequence = cause_sequence;
      pending[target_queue].push_back(entry);
      if (logging && target_queue != CONFIG_QUEUE) begin
        record_log[target_queue].push_back(record);
      end
    endfunction

    function logic [127:0] command_record(logic [3:0] kind, int pipe, frame_t frame, bit table_exchange,
                                          bit table_command);
      command_record_t record;
      logic [63:0] key;
      key = key_of(frame);
      record = '0;
      record.kind = kind;
      record.source = 3'(pipe);
      record.link = frame.link;
      record.table_exchange = table_exchange;
      record.table_command = table_command;
      record.ox_id = frame.ox_id;
      record.initiator = key[63:40];
      record.command_id = frame.command_id;
      record.sq_id = frame.sq_id;
      record.target = key[39:16];
      return record;
    endfunction

    // sequential rules of one descriptor, applied at its accept edge
    function void accept(int slot, logic [DESC_BITS-1:0] descriptor, longint cycle, longint ticks, bit calm);
      frame_t frame;
      frame = frame_t'(descriptor[FRAME_BITS-1:0]);
      if (frame.kind == KIND_CONFIG) begin
        accept_config(config_packet_t'(descriptor[63:0]), slot, cycle);
      end else if (frame.kind == KIND_FRAME) begin
        accept_frame(frame, slot, cycle, ticks, calm);
      end
    endfunction

    function logic [31:0] block_info();
      return {16'h0000, 8'h01, 4'h0, 4'(num_pipes)};
    endfunction

    function void accept_config(config_packet_t packet, int slot, longint cycle);
      config_record_t record;
      logic [7:0] address;
      bit known;
      record = '0;
      record.kind = EVENT_CONFIG;
      record.source = SOURCE_CONFIG;
      record.address = packet.address;
      record.tag = packet.tag;
      address = packet.address;
      known = (address == REG_BLOCK_INFO) || (address == REG_LINK_MAP) || (address >= 8'h10 && address <= 8'h17)
              || (address >= 8'h20 && address <= 8'h2f);
      if (packet.opcode == CONFIG_WRITE) begin
        record.write = 1'b1;
      end
      if ((packet.opcode != CONFIG_READ && packet.opcode != CONFIG_WRITE) || !known) begin
        record.error = 1'b1;
        record.data = '0;
      end else begin
        if (packet.opcode == CONFIG_WRITE) begin
          write_register(address, packet.write_data);
        end
        record.data = read_register(address);
      end
      push_expect(CONFIG_QUEUE, record, slot, cycle, 0);
    endfunction

    function logic [31:0] read_register(logic [7:0] address);
      if (address == REG_BLOCK_INFO) begin
        return block_info();
      end
      if (address == REG_LINK_MAP) begin
        return {16'h0000, link_map};
      end
      if (address >= 8'h10 && address <= 8'h17) begin
        return threshold[address[2:0]];
      end
      if (address >= 8'h20 && address <= 8'h27) begin
        return miss_count[address[2:0]];
      end
      return stale_count[address[2:0]];
    endfunction

    function void write_register(logic [7:0] address, logic [31:0] data);
      if (address == REG_LINK_MAP) begin
        for (int l = 0; l < 8; l++) begin
          int field;
          field = int'(data[2*l +: 2]);
          if (field >= num_pipes) begin
            field = field - num_pipes;
          end
          link_map[2*l +: 2] = 2'(field);
        end
      end else if (address >= 8'h10 && address <= 8'h17) begin
        threshold[address[2:0]] = data;
      end else if (address >= 8'h20 && address <= 8'h27) begin
        miss_count[address[2:0]] = '0;
      end else if (address >= 8'h28 && address <= 8'h2f) begin
        stale_count[address[2:0]] = '0;
      end
    endfunction

    function void accept_frame(frame_t frame, int slot, longint cycle, longint ticks, bit calm);
      iu_t iu;
      int pipe;
      longint position;
      iu = classify(frame.r_ctl);
      if (iu == IU_NONE) begin
        return;
      end
      pipe = pipe_of_link(frame.link);
      position = next_position[pipe];
      next_position[pipe]++;
      if (iu == IU_CMND) begin
        accept_command(frame, pipe, slot, cycle, ticks, calm, position);
      end else begin
        accept_iu(iu, frame, pipe, slot, cycle, ticks, calm, position);
      end
    endfunction

    function void accept_command(frame_t frame, int pipe, int slot, longint cycle, longint ticks, bit calm,
                                 longint position);
      logic [63:0] key;
      logic [7:0] index;
      logic [47:0] tag;
      logic [55:0] command_key;
      logic [7:0] command_set;
      int exchange_match;
      int command_match;
      bit exchange_full;
      bit command_full;
      exchange_t entry;
      command_t command;

      key = key_of(frame);
      index = fold64(key);
      tag = command_tag(key[63:40], frame.sq_id, frame.command_id);
      command_key = {tag, frame.command_id[7:0]};
      command_set = command_index(tag, frame.command_id[7:0]);
      exchange_match = find_exchange(pipe, index, key);
      command_match = find_command(pipe, command_set, command_key);
      exchange_full = (exchange_match < 0) && (exchanges[pipe][index].size() >= WAYS);
      command_full = (command_match < 0) && (commands[pipe][command_set].size() >= WAYS);

      // an untracked command still takes its OX_ID away from the exchange that held it
      if (exchange_full || command_full) begin
        push_expect(pipe, command_record(EVENT_OVERFLOW, pipe, frame, exchange_full, command_full), slot, cycle,
                    position);
        if (exchange_match >= 0) begin
          pending[pipe][pending[pipe].size() - 1].replacing = 1;
          remove_replaced(pipe, index, exchange_match);
        end
        return;
      end

      if (exchange_match >= 0 || command_match >= 0) begin
        push_expect(pipe, command_record(EVENT_CONFLICT, pipe, frame, exchange_match >= 0, command_match >= 0),
                    slot, cycle, position);
        pending[pipe][pending[pipe].size() - 1].replacing = exchange_match >= 0;
      end

      // the old command entry counts in the lookups above and goes before the new entry is written
      if (exchange_match >= 0) begin
        remove_replaced(pipe, index, exchange_match);
      end
      command_match = find_command(pipe, command_set, command_key);
      if (command_match >= 0) begin
        commands[pipe][command_set].delete(command_match);
      end

      serial++;
      entry.key = key;
      entry.serial = serial;
      entry.link = frame.link;
      entry.transferred = '0;
      entry.command_index = command_set;
      entry.open_cycle = cycle;
      entry.open_ticks = ticks;
      entry.open_sequence = position;
      entry.open_calm = calm;
      entry.overdue_cycle = 0;
      exchanges[pipe][index].push_back(entry);
      command.key = command_key;
      command.serial = serial;
      commands[pipe][command_set].push_back(command);
    endfunction

    // a replaced or removed exchange takes its command entry along while their pairing holds
    function void remove_replaced(int pipe, logic [7:0] index, int match);
      exchange_t old;
      int paired;
      old = exchanges[pipe][index][match];
      paired = find_command_serial(pipe, old.command_index, old.serial);
      if (paired >= 0) begin
        commands[pipe][old.command_index].delete(paired);
        removed_commands++;
      end
      exchanges[pipe][index].delete(match);
    endfunction

    // the cleanup queue can hold a command only after several replacements ahead of it in its pipeline
    function int latency_bound(int pipe, longint cause_cycle);
      int count;
      if (pipe >= MAX_PIPES) begin
        return LATENCY_CYCLES;
      end
      count = 0;
      for (int i = 0; i < replace_cycles[pipe].size(); i++) begin
        if (cause_cycle + HOLD_AFTER_ACCEPT - (replace_cycles[pipe][i] - PUSH_BEFORE_RECORD) < HELD_WINDOW_CYCLES) begin
          count++;
        end
      end
      return (count >= HELD_REPLACEMENTS) ? HELD_LATENCY_CYCLES : LATENCY_CYCLES;
    endfunction

    function void note_replacement(int pipe, longint cycle);
      while (replace_cycles[pipe].size() > 0 && cycle - replace_cycles[pipe][0] > 4 * HELD_WINDOW_CYCLES) begin
        void'(replace_cycles[pipe].pop_front());
      end
      replace_cycles[pipe].push_back(cycle);
    endfunction

    function void accept_iu(iu_t iu, frame_t frame, int pipe, int slot, longint cycle, longint ticks, bit calm,
                            longint position);
      logic [63:0] key;
      logic [7:0] index;
      int match;
      int paired;
      exchange_t entry;
      exchange_record_t record;
      expect_t closing;

      key = key_of(frame);
      index = fold64(key);
      match = find_exchange(pipe, index, key);
      if (match < 0) begin
        miss_count[frame.link]++;
        return;
      end
      entry = exchanges[pipe][index][match];
      paired = find_command_serial(pipe, entry.command_index, entry.serial);
      if (paired < 0) begin
        stale_count[frame.link]++;
        return;
      end

      case (iu)
        IU_DATA: begin
          exchanges[pipe][index][match].transferred = entry.transferred + frame.length;
        end
        IU_RSP, IU_ABTS: begin
          record = '0;
          record.kind = (iu == IU_RSP) ? EVENT_COMPLETION : EVENT_ABORTED;
          record.source = 3'(pipe);
          record.link = entry.link;
          record.ox_id = key[15:0];
          record.initiator = key[63:40];
          record.transferred = entry.transferred;
          closing = '{default: 0};
          closing.record = record;
          closing.slot = slot;
          closing.cause_cycle = cycle;
          closing.cause_sequence = position;
          closing.timed = 1;
          closing.open_cycle = entry.open_cycle;
          closing.open_ticks = entry.open_ticks;
          closing.open_sequence = entry.open_sequence;
          closing.open_calm = entry.open_calm;
          closing.close_ticks = ticks;
          closing.close_calm = calm;
          closing.frame_link = frame.link;
          pending[pipe].push_back(closing);
          if (logging) begin
            record_log[pipe].push_back(record);
          end
          exchanges[pipe][index].delete(match);
          commands[pipe][entry.command_index].delete(paired);
        end
        default: begin
        end
      endcase
    endfunction

    // elapsed is compared on 40 bits, as a signed distance
    function longint distance40(logic [39:0] measured, longint estimate);
      logic [39:0] difference;
      difference = measured - 40'(estimate);
      return longint'($signed(difference));
    endfunction

    function longint retired_ticks(int pipe, longint wanted, longint fallback);
      int low;
      int high;
      low = 0;
      high = retire_sequence[pipe].size();
      while (low < high) begin
        int middle;
        middle = (low + high) / 2;
        if (retire_sequence[pipe][middle] >= wanted) begin
          high = middle;
        end else begin
          low = middle + 1;
        end
      end
      if (low < retire_sequence[pipe].size()) begin
        return retire_ticks[pipe][low];
      end
      return fallback;
    endfunction

    function void note_retired(int pipe, longint position, longint ticks);
      longint last;
      last = (retire_sequence[pipe].size() > 0) ? retire_sequence[pipe][retire_sequence[pipe].size() - 1] : -1;
      retire_sequence[pipe].push_back((position > last) ? position : last);
      retire_ticks[pipe].push_back(ticks);
    endfunction

    function string describe(logic [127:0] record);
      exchange_record_t exchange;
      command_record_t command;
      config_record_t answer;
      exchange = exchange_record_t'(record);
      command = command_record_t'(record);
      answer = config_record_t'(record);
      case (record[3:0])
        EVENT_COMPLETION, EVENT_LOST, EVENT_ABORTED:
          return $sformatf("type %0d source %0d link %0d restart %0d ox_id %h initiator %h elapsed %0d transferred %0d",
                           exchange.kind, exchange.source, exchange.link, exchange.restart, exchange.ox_id,
                           exchange.initiator, exchange.elapsed, exchange.transferred);
        EVENT_CONFLICT, EVENT_OVERFLOW:
          return $sformatf("type %0d source %0d link %0d tables %0d%0d ox_id %h initiator %h command_id %h sq_id %h target %h",
                           command.kind, command.source, command.link, command.table_exchange,
                           command.table_command, command.ox_id, command.initiator, command.command_id,
                           command.sq_id, command.target);
        EVENT_CONFIG:
          return $sformatf("type 6 source %0d write %0d address %h tag %h data %h error %0d", answer.source,
                           answer.write, answer.address, answer.tag, answer.data, answer.error);
        default:
          return $sformatf("unknown record %h", record);
      endcase
    endfunction

    // fields that name the cause; the rest is compared after a match
    function bit same_cause(logic [127:0] record, logic [127:0] wanted);
      if (record[6:0] != wanted[6:0]) begin
        return 0;
      end
      if (record[3:0] == EVENT_CONFIG) begin
        return 1;
      end
      if (record[3:0] == EVENT_CONFLICT || record[3:0] == EVENT_OVERFLOW) begin
        return record === wanted;
      end
      return record[9:7] == wanted[9:7] && record[55:16] == wanted[55:16];
    endfunction

    // a record taken at the edge of the given cycle
    function void receive(logic [127:0] record, longint cycle, longint ticks, int measure);
      int source;
      int found;
      expect_t entry;
      string problem;

      records_checked++;
      if ($isunknown(record)) begin
        fail($sformatf("cycle %0d: record with unknown bits %h", cycle, record));
        return;
      end
      source = int'(record[6:4]);
      if (record[3:0] == EVENT_LOST) begin
        receive_lost(record, cycle, ticks);
        return;
      end
      if (source != CONFIG_QUEUE && source >= num_pipes) begin
        fail($sformatf("cycle %0d: record from a pipeline that does not exist: %s", cycle, describe(record)));
        return;
      end

      found = -1;
      for (int i = 0; i < pending[source].size(); i++) begin
        if (same_cause(record, pending[source][i].record)) begin
          found = i;
          break;
        end
        if (source == CONFIG_QUEUE) begin
          break;
        end
      end
      if (found < 0) begin
        if (pending[source].size() > 0) begin
          fail($sformatf("cycle %0d: record %s where the model expects %s", cycle, describe(record),
                         describe(pending[source][0].record)));
        end else begin
          fail($sformatf("cycle %0d: unexpected record %s", cycle, describe(record)));
        end
        return;
      end
      entry = pending[source][found];
      for (int i = 0; i < found; i++) begin
        if (pending[source][i].slot == entry.slot || entry.cause_cycle - pending[source][i].cause_cycle > REORDER_CYCLES) begin
          fail($sformatf("cycle %0d: record %s overtakes %s", cycle, describe(record),
                         describe(pending[source][i].record)));
          break;
        end
      end
      pending[source].delete(found);

      if (entry.timed) begin
        problem = check_exchange_record(record, entry, source, ticks);
      end else begin
        problem = (record === entry.record) ? "" : "fields differ";
      end
      if (problem != "") begin
        fail($sformatf("cycle %0d: record %s, model %s: %s", cycle, describe(record), describe(entry.record),
                       problem));
      end
      if (source != CONFIG_QUEUE) begin
        note_retired(source, entry.cause_sequence, ticks);
      end
      if (measure != 0 && cycle - entry.cause_cycle > max_latency) begin
        max_latency = int'(cycle - entry.cause_cycle);
        max_latency_cycle = cycle;
      end
      if (measure != 0 && cycle - entry.cause_cycle > latency_bound(source, entry.cause_cycle)) begin
        latency_excess++;
        fail($sformatf("cycle %0d: record %s after %0d cycles, bound %0d", cycle, describe(record),
                       cycle - entry.cause_cycle, latency_bound(source, entry.cause_cycle)));
      end
      if (entry.replacing) begin
        note_replacement(source, cycle);
      end
    endfunction

    function string check_exchange_record(logic [127:0] record, expect_t entry, int source, longint ticks);
      exchange_record_t seen;
      exchange_record_t wanted;
      int count;
      bit ambiguous;
      longint tolerance;
      longint estimate;
      longint earliest;
      longint latest;
      longint open_bound;

      seen = exchange_record_t'(record);
      wanted = exchange_record_t'(entry.record);
      restarts_between(entry.open_cycle, entry.cause_cycle, count, ambiguous);
      wanted.restart = (count % 4) != 0;
      if (ambiguous) begin
        wanted.restart = seen.restart;
      end
      wanted.elapsed = seen.elapsed;
      if (seen !== wanted) begin
        return "fields differ";
      end

      tolerance = LAG_TICKS + RESTART_TICKS * count;
      estimate = entry.close_ticks - entry.open_ticks;
      if (entry.open_calm && entry.close_calm) begin
        longint off;
        off = distance40(seen.elapsed, estimate);
        if (off > tolerance || off < -tolerance) begin
          return $sformatf("elapsed %0d ticks, bench estimate %0d +- %0d", seen.elapsed, estimate, tolerance);
        end
      end else begin
        open_bound = retired_ticks(source, entry.open_sequence, ticks);
        earliest = entry.close_ticks - open_bound - tolerance;
        latest = ticks - entry.open_ticks + tolerance;
        if (distance40(seen.elapsed, earliest) < 0 || distance40(seen.elapsed, latest) > 0) begin
          return $sformatf("elapsed %0d ticks outside %0d to %0d", seen.elapsed, earliest, latest);
        end
      end
      return "";
    endfunction

    // lost records are judged when they come, because their timing is free
    function void receive_lost(logic [127:0] record, longint cycle, longint ticks);
      exchange_record_t seen;
      int pipe;
      logic [31:0] limit;
      int count;
      bit ambiguous;
      longint latest;

      seen = exchange_record_t'(record);
      pipe = int'(seen.source);
      lost_records++;
      if (pipe >= num_pipes) begin
        fail($sformatf("cycle %0d: lost record from a pipeline that does not exist: %s", cycle, describe(record)));
        return;
      end
      if (record[15:11] != '0) begin
        fail($sformatf("cycle %0d: lost record with reserved bits set: %h", cycle, record));
      end
      limit = threshold[seen.link];
      if (limit == 0) begin
        fail($sformatf("cycle %0d: lost record on link %0d whose threshold is 0: %s", cycle, seen.link,
                       describe(record)));
        return;
      end
      if (seen.elapsed <= {8'h00, limit}) begin
        fail($sformatf("cycle %0d: lost record younger than the threshold %0d: %s", cycle, limit, describe(record)));
      end

      for (int s = 0; s < SETS; s++) begin
        for (int i = 0; i < exchanges[pipe][s].size(); i++) begin
          exchange_t entry;
          entry = exchanges[pipe][s][i];
          if (entry.key[63:40] == seen.initiator && entry.key[15:0] == seen.ox_id && entry.link == seen.link) begin
            int paired;
            restarts_between(entry.open_cycle, cycle, count, ambiguous);
            latest = ticks - entry.open_ticks + LAG_TICKS + RESTART_TICKS * count;
            if (distance40(seen.elapsed, latest) > 0) begin
              fail($sformatf("cycle %0d: lost record older than the exchange (at most %0d): %s", cycle, latest,
                             describe(record)));
            end
            if (seen.transferred != entry.transferred) begin
              fail($sformatf("cycle %0d: lost record transferred %0d, model %0d", cycle, seen.transferred,
                             entry.transferred));
            end
            if (!ambiguous && seen.restart != ((count % 4) != 0)) begin
              fail($sformatf("cycle %0d: lost record restart bit %0d, model %0d", cycle, seen.restart,
                             (count % 4) != 0));
            end
            paired = find_command_serial(pipe, entry.command_index, entry.serial);
            if (paired >= 0) begin
              commands[pipe][entry.command_index].delete(paired);
            end
            exchanges[pipe][s].delete(i);
            lost_pipes.push_back(pipe);
            lost_sets.push_back(s);
            lost_cycles.push_back(cycle);
            return;
          end
        end
      end

      // the closing IU reached the pipeline after the aging check, so it counted as a miss
      for (int i = 0; i < pending[pipe].size(); i++) begin
        if (pending[pipe][i].timed && pending[pipe][i].record[9:7] == seen.link
            && pending[pipe][i].record[55:16] == record[55:16]) begin
          exchange_record_t closing;
          closing = exchange_record_t'(pending[pipe][i].record);
          if (seen.transferred != closing.transferred) begin
            fail($sformatf("cycle %0d: lost record transferred %0d, model %0d", cycle, seen.transferred,
                           closing.transferred));
          end
          miss_count[pending[pipe][i].frame_link]++;
          raced_closings++;
          pending[pipe].delete(i);
          return;
        end
      end
      fail($sformatf("cycle %0d: lost record for no open exchange: %s", cycle, describe(record)));
    endfunction

    // every exchange past its threshold must be reported within one sweep
    function void check_overdue(longint cycle, longint ticks, int margin);
      for (int p = 0; p < num_pipes; p++) begin
        for (int s = 0; s < SETS; s++) begin
          for (int i = 0; i < exchanges[p][s].size(); i++) begin
            exchange_t entry;
            int count;
            bit ambiguous;
            entry = exchanges[p][s][i];
            if (threshold[entry.link] != 0) begin
              restarts_between(entry.open_cycle, cycle, count, ambiguous);
              if (ticks - entry.open_ticks - LAG_TICKS - RESTART_TICKS * count > longint'(threshold[entry.link])) begin
                if (entry.overdue_cycle == 0) begin
                  exchanges[p][s][i].overdue_cycle = cycle;
                end else if (cycle - entry.overdue_cycle > SWEEP_CYCLES + margin) begin
                  fail($sformatf("cycle %0d: exchange ox_id %h initiator %h of pipeline %0d not reported lost %0d cycles after its threshold",
                                 cycle, entry.key[15:0], entry.key[63:40], p, cycle - entry.overdue_cycle));
                  exchanges[p][s][i].overdue_cycle = cycle;
                end
              end
            end
          end
        end
      end
    endfunction

    function int pending_total();
      int total;
      total = 0;
      for (int q = 0; q < 8; q++) begin
        total += pending[q].size();
      end
      return total;
    endfunction

    function string first_pending();
      for (int q = 0; q < 8; q++) begin
        if (pending[q].size() > 0) begin
          return $sformatf("%s (accepted in cycle %0d)", describe(pending[q][0].record), pending[q][0].cause_cycle);
        end
      end
      return "none";
    endfunction

    function int open_exchanges(int pipe);
      int total;
      total = 0;
      for (int s = 0; s < SETS; s++) begin
        total += exchanges[pipe][s].size();
      end
      return total;
    endfunction

    // the pipeline count comes from BLOCK_INFO, whose own answer is then expected with it
    function void learn_num_pipes(logic [31:0] info);
      config_record_t answer;
      set_num_pipes(int'(info[3:0]));
      if (pending[CONFIG_QUEUE].size() > 0) begin
        answer = config_record_t'(pending[CONFIG_QUEUE][0].record);
        answer.data = block_info();
        pending[CONFIG_QUEUE][0].record = answer;
      end
    endfunction

    function int exchange_set_size(int pipe, logic [7:0] index);
      return exchanges[pipe][index].size();
    endfunction

    function int command_set_size(int pipe, logic [7:0] index);
      return commands[pipe][index].size();
    endfunction
  endclass

endpackage
