`timescale 1ns / 1ps

module exa_pipe_cases_tb;
  import exa_pkg::*;
  import exa_ref_model::*;
  import exa_traffic::*;

  `include "exa_top_harness.svh"

  localparam int WATCHDOG_CYCLES = 40000;
  localparam int QUIET_LIMIT = 600;
  localparam int WINDOW_CYCLES = 16;
  localparam int LATENCY_BOUND = 13;
  localparam int MAX_TAKEOVERS = 24;
  localparam int QUEUE_BOUND_LIMIT = 19;
  localparam int HELD_WAIT = 6;
  localparam int MAX_BEHIND = 8;

  // every case runs on pipeline 0, fed by slot 0 under the reset link map
  localparam int TARGET = 0;
  localparam int SLOT = 0;
  localparam logic [2:0] LINK = 3'd0;
  localparam logic [7:0] OLD_SET = 8'hff;

  bit measure_latency;
  int variants_run;
  int expected_pipes;

  // commands of a timed burst on slot 0, with their accept cycles and the latency of their command records
  exchange_id_t timed_ids[$];
  bit timed_command[$];
  longint timed_accepts[$];
  int timed_latency[$];
  bit timing;

  // records of the case as the port shows them
  logic [RECORD_BITS-1:0] seen_records[$];

  // handshake history of slot 0, one bit a cycle from record_start
  bit recording;
  longint record_start;
  bit presented[$];
  bit taken[$];

  // one clock edge: records, then accepts lowest slot first, then the next descriptors
  always @(posedge core_clk) begin
    bit accepted[SLOTS];
    cycle = cycle + 1;

    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: case %s still running after %0d cycles", case_name, WATCHDOG_CYCLES));
      finish_run();
    end

    if (live) begin
      check_handshake();
      if (ev_valid[1] === 1'b1 && ev_valid[0] !== 1'b1) begin
        fail($sformatf("cycle %0d: record 1 valid without record 0", cycle));
      end
      if (ev_valid[0] === 1'b1 && ev_ready === 1'b1) begin
        for (int r = 0; r < 2; r++) begin
          if (ev_valid[r] === 1'b1) begin
            logic [RECORD_BITS-1:0] record;
            record = ev_data[RECORD_BITS*r +: RECORD_BITS];
            learn_pipes(record);
            seen_records.push_back(record);
            model.receive(record, cycle, ticks, int'(measure_latency));
            if (timing) begin
              note_timed_record(record);
            end
          end
        end
      end
    end

    for (int s = 0; s < SLOTS; s++) begin
      accepted[s] = live && desc_valid[s] === 1'b1 && desc_ready[s] === 1'b1;
      if (accepted[s]) begin
        model.accept(s, desc_data[DESC_BITS*s +: DESC_BITS], cycle, ticks, 1'b1);
        if (timing && s == SLOT) begin
          timed_accepts.push_back(cycle);
        end
      end
    end
    if (recording) begin
      presented.push_back(desc_valid[SLOT] === 1'b1);
      taken.push_back(accepted[SLOT]);
    end
    while (model.errors.size() > 0) begin
      fail($sformatf("case %s: %s", case_name, model.errors.pop_front()));
    end

    drive_slots(accepted);
  end

  task automatic send(logic [DESC_BITS-1:0] descriptor);
    entry_t entry;
    entry.descriptor = descriptor;
    entry.pause = 0;
    slot_queue[SLOT].push_back(entry);
  endtask

  task automatic pause(int cycles);
    entry_t entry;
    entry.descriptor = '0;
    entry.pause = 1;
    repeat (cycles) slot_queue[SLOT].push_back(entry);
  endtask

  task automatic finish_run();
    close_run($sformatf("%0d errors in case %s, seed %0d", bench_errors, case_name, seed));
  endtask

  // records that never come are failed once and dropped, so the next variant starts clean
  task automatic wait_quiet(int limit);
    longint start;
    start = cycle;
    while (slot_queue[0].size() + slot_queue[1].size() + slot_queue[2].size() + slot_queue[3].size() > 0
           || model.pending_total() > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("case %s, cycle %0d: %0d records missing after %0d cycles, first %s", case_name, cycle,
                       model.pending_total(), limit, model.first_pending()));
        for (int q = 0; q < 8; q++) begin
          model.pending[q].delete();
        end
        for (int s = 0; s < SLOTS; s++) begin
          slot_queue[s].delete();
        end
        break;
      end
      @(negedge core_clk);
    end
    wait_cycles(8);
  endtask

  task automatic config_read(logic [7:0] address);
    send(traffic.config_descriptor(CONFIG_READ, address, 32'(traffic.random64()), 16'h1000 + 16'(variants_run)));
  endtask

  task automatic config_write(logic [7:0] address, logic [31:0] data);
    send(traffic.config_descriptor(CONFIG_WRITE, address, data, 16'h2000 + 16'(variants_run)));
  endtask

  // the model answers these reads from its own counters, so a count that differs fails the answer
  task automatic read_counters(logic [2:0] link);
    config_read(8'(REG_MISS_COUNT + link));
    config_read(8'(REG_STALE_COUNT + link));
    wait_quiet(QUIET_LIMIT);
  endtask

  // tables, registers, cache and aging windows start afresh for every variant
  task automatic core_reset();
    hold_core_reset();
    release_core_reset(16);
    seen_records.delete();
  endtask

  function automatic exchange_id_t fresh(int exchange_set, int command_set);
    return traffic.new_exchange(LINK, exchange_set, command_set);
  endfunction

  function automatic bit is_command_record_of(logic [RECORD_BITS-1:0] record, exchange_id_t id);
    command_record_t seen;
    seen = command_record_t'(record);
    return (seen.kind == EVENT_CONFLICT || seen.kind == EVENT_OVERFLOW) && seen.ox_id == id.ox_id
           && seen.initiator == id.initiator && seen.command_id == id.command_id && seen.sq_id == id.sq_id;
  endfunction

  function automatic logic [RECORD_BITS-1:0] conflict_of(exchange_id_t id, bit table_exchange, bit table_command);
    command_record_t wanted;
    wanted = '0;
    wanted.kind = EVENT_CONFLICT;
    wanted.source = 3'(TARGET);
    wanted.link = id.link;
    wanted.table_exchange = table_exchange;
    wanted.table_command = table_command;
    wanted.ox_id = id.ox_id;
    wanted.initiator = id.initiator;
    wanted.command_id = id.command_id;
    wanted.sq_id = id.sq_id;
    wanted.target = id.target;
    return wanted;
  endfunction

  // the command records of one exchange, which must be exactly the one given
  function automatic void expect_command_record(exchange_id_t id, logic [RECORD_BITS-1:0] wanted, string what);
    int count;
    logic [RECORD_BITS-1:0] first;
    count = 0;
    foreach (seen_records[i]) begin
      if (is_command_record_of(seen_records[i], id)) begin
        if (count == 0) begin
          first = seen_records[i];
        end
        count++;
      end
    end
    if (count != 1 || first !== wanted) begin
      fail($sformatf("case %s: %s sent %0d records%s, the specification requires %s", case_name, what, count,
                     (count > 0) ? {", first ", model.describe(first)} : "", model.describe(wanted)));
    end
  endfunction

  function automatic int completion_bytes(exchange_id_t id);
    foreach (seen_records[i]) begin
      exchange_record_t seen;
      seen = exchange_record_t'(seen_records[i]);
      if (seen.kind == EVENT_COMPLETION && seen.ox_id == id.ox_id && seen.initiator == id.initiator) begin
        return int'(seen.transferred);
      end
    end
    return -1;
  endfunction

  function automatic void expect_completion(exchange_id_t id, int bytes, string what);
    int found;
    found = completion_bytes(id);
    if (found != bytes) begin
      fail($sformatf("case %s: %s %s, the specification requires a completion of %0d bytes", case_name, what,
                     (found < 0) ? "sent no completion" : $sformatf("completed with %0d bytes", found), bytes));
    end
  endfunction

  // every 16 cycles in which slot 0 presented in each cycle may lose one cycle to the aging slot
  function automatic int short_windows(longint first, longint last, output int worst, output longint worst_first);
    int count;
    int run;
    count = 0;
    run = 0;
    worst = WINDOW_CYCLES;
    worst_first = 0;
    for (int t = 0; t < presented.size(); t++) begin
      run = presented[t] ? run + 1 : 0;
      if (run >= WINDOW_CYCLES && record_start + t - WINDOW_CYCLES + 1 >= first && record_start + t <= last) begin
        int accepts;
        accepts = 0;
        for (int k = t - WINDOW_CYCLES + 1; k <= t; k++) begin
          accepts += taken[k];
        end
        if (accepts < WINDOW_CYCLES - 1) begin
          count++;
        end
        if (accepts < worst) begin
          worst = accepts;
          worst_first = record_start + t - WINDOW_CYCLES + 1;
        end
      end
    end
    return count;
  endfunction

  // the queue exception: with m commands into full command sets back to back up to and including this one,
  // 11 + m cycles from three on, and never more than 19
  function automatic int queue_bound(int takeovers, int position);
    int late_commands;
    late_commands = (position < takeovers) ? position + 1 : takeovers;
    if (late_commands <= 2) begin
      return LATENCY_BOUND;
    end
    return (11 + late_commands < QUEUE_BOUND_LIMIT) ? 11 + late_commands : QUEUE_BOUND_LIMIT;
  endfunction

  // the burst's commands are accepted from slot 0 in the order sent
  task automatic send_timed(exchange_id_t id);
    timed_ids.push_back(id);
    timed_command.push_back(1);
    timed_latency.push_back(-1);
    send(traffic.command_of(id, 32'd65536));
  endtask

  task automatic send_untimed(exchange_id_t id, logic [DESC_BITS-1:0] descriptor);
    timed_ids.push_back(id);
    timed_command.push_back(0);
    timed_latency.push_back(-1);
    send(descriptor);
  endtask

  task automatic start_timing();
    timed_ids.delete();
    timed_command.delete();
    timed_accepts.delete();
    timed_latency.delete();
    timing = 1;
  endtask

  function automatic void note_timed_record(logic [RECORD_BITS-1:0] record);
    foreach (timed_ids[i]) begin
      if (timed_command[i] && is_command_record_of(record, timed_ids[i]) && i < timed_accepts.size()
          && timed_latency[i] < 0) begin
        timed_latency[i] = int'(cycle - timed_accepts[i]);
        return;
      end
    end
  endfunction

  task automatic start_recording();
    presented.delete();
    taken.delete();
    record_start = cycle + 1;
    recording = 1;
  endtask

  // one bit of one link's threshold alone arms the aging check, here 0x80 on link 5 moved to pipeline 0
  task automatic case_threshold_bit();
    exchange_id_t quiet;
    longint opened;
    int lost_before;
    logic [15:0] link_map;

    core_reset();
    link_map = model.link_map;
    link_map[2*5 +: 2] = 2'(TARGET);
    config_write(REG_LINK_MAP, {16'h0000, link_map});
    config_write(8'(REG_AGE_THRESHOLD + 5), 32'h0000_0080);
    wait_quiet(QUIET_LIMIT);

    quiet = traffic.new_exchange(3'd5, 8'h45, 8'h45);
    lost_before = model.lost_records;
    send(traffic.command_of(quiet, 32'd4096));
    send(traffic.data_of(quiet, 32'd512, 1'b1));
    wait_quiet(QUIET_LIMIT);
    opened = cycle;
    variants_run++;

    // 128 ticks are about 565 cycles, then one sweep of 8,192 cycles
    while (model.lost_records == lost_before && cycle - opened < 565 + SWEEP_CYCLES + 512) begin
      wait_cycles(64);
      model.check_overdue(cycle, ticks, 512);
    end
    if (model.lost_records != lost_before + 1) begin
      fail($sformatf("case %s: the exchange on link 5 was not reported lost %0d cycles after it opened, with AGE_THRESHOLD 5 at 0x80 and every other threshold 0",
                     case_name, cycle - opened));
    end

    // the exchange is gone, so its response is a miss
    send(traffic.response_of(quiet));
    wait_quiet(QUIET_LIMIT);
    read_counters(3'd5);
  endtask

  // an old command entry waits behind 0 to 7 others while both ways of a set one index bit away are
  // written. It must still be freed, and its identifier then returns without a conflict.
  task automatic case_cleanup_kill();
    for (int queued = 0; queued < 8; queued++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        exchange_id_t first;
        exchange_id_t replacing;
        exchange_id_t near[2];
        exchange_id_t again;
        exchange_id_t ahead[$];
        exchange_id_t ahead_replacing[$];
        logic [7:0] near_set;
        int removed_before;

        core_reset();
        near_set = OLD_SET ^ (8'h01 << bit_index);
        first = fresh(8'h40, OLD_SET);
        replacing = traffic.reuse_exchange(first, 8'h11);
        near[0] = fresh(8'h41, near_set);
        near[1] = fresh(8'h42, near_set);
        again = traffic.reuse_command(first, 8'h43);
        ahead.delete();
        ahead_replacing.delete();
        for (int i = 0; i < queued; i++) begin
          ahead.push_back(fresh(8'h20 + i, 8'h20 + i));
          ahead_replacing.push_back(traffic.reuse_exchange(ahead[i], 8'h30 + i));
        end

        foreach (ahead[i]) begin
          send(traffic.command_of(ahead[i], 32'd65536));
        end
        send(traffic.command_of(first, 32'd65536));
        send(traffic.data_of(first, 32'd100, 1'b0));
        pause(8);
        removed_before = model.removed_commands;

        // replacements back to back, then both ways of the near set while the old entries wait
        foreach (ahead_replacing[i]) begin
          send(traffic.command_of(ahead_replacing[i], 32'd65536));
        end
        send(traffic.command_of(replacing, 32'd65536));
        send(traffic.command_of(near[0], 32'd65536));
        send(traffic.command_of(near[1], 32'd65536));
        pause(60);
        send(traffic.command_of(again, 32'd65536));
        send(traffic.data_of(again, 32'd64, 1'b0));
        send(traffic.data_of(replacing, 32'd32, 1'b0));
        pause(8);
        send(traffic.response_of(again));
        send(traffic.response_of(replacing));
        send(traffic.response_of(near[0]));
        send(traffic.response_of(near[1]));
        foreach (ahead_replacing[i]) begin
          send(traffic.response_of(ahead_replacing[i]));
        end
        wait_quiet(QUIET_LIMIT);

        variants_run++;
        if (model.removed_commands != removed_before + queued + 1) begin
          fail($sformatf("case %s, %0d queued, bit %0d: the replacements removed %0d command entries in the model",
                         case_name, queued, bit_index, model.removed_commands - removed_before));
        end
        expect_command_record(replacing, conflict_of(replacing, 1'b1, 1'b0), "the replacing command");
        expect_completion(again, 64, "the command on the freed identifier");
        read_counters(LINK);
      end
    end
  endtask

  // command A takes over an entry of its full command set with a new exchange key, and B repeats A.
  // B meets A's exchange and A's command entry and must conflict on both tables.
  task automatic case_takeover_repeat();
    for (int order = 0; order < 2; order++) begin
      for (int distance = 1; distance <= 3; distance++) begin
        for (int phase = 0; phase < 8; phase++) begin
          exchange_id_t filler;
          exchange_id_t old_entry;
          exchange_id_t other_entry;
          exchange_id_t takeover;

          core_reset();
          filler = fresh(8'h21, 8'h61);
          old_entry = fresh(8'h30, 8'h80);
          other_entry = fresh(8'h31, 8'h80);
          takeover = traffic.reuse_command(old_entry, 8'h32);

          send(traffic.command_of(filler, 32'd1048576));
          if (order == 0) begin
            send(traffic.command_of(old_entry, 32'd65536));
            send(traffic.command_of(other_entry, 32'd65536));
          end else begin
            send(traffic.command_of(other_entry, 32'd65536));
            send(traffic.command_of(old_entry, 32'd65536));
          end
          repeat (24 + phase) send(traffic.data_of(filler, 32'd2048, 1'b1));

          send(traffic.command_of(takeover, 32'd65536));
          repeat (distance - 1) send(traffic.data_of(filler, 32'd2048, 1'b1));
          send(traffic.command_of(takeover, 32'd65536));
          repeat (4) send(traffic.data_of(takeover, 32'd512, 1'b0));
          send(traffic.response_of(takeover));
          send(traffic.response_of(old_entry));
          send(traffic.response_of(other_entry));
          send(traffic.response_of(filler));
          wait_quiet(QUIET_LIMIT);

          variants_run++;
          begin
            int count;
            int both;
            count = 0;
            both = 0;
            foreach (seen_records[i]) begin
              if (is_command_record_of(seen_records[i], takeover)) begin
                count++;
                both += (seen_records[i] === conflict_of(takeover, 1'b1, 1'b1));
              end
            end
            if (count != 2 || both != 1) begin
              fail($sformatf("case %s, order %0d, distance %0d, phase %0d: the two commands sent %0d records, %0d of them a conflict on both tables, where the specification requires one on the command table and one on both",
                             case_name, order, distance, phase, count, both));
            end
          end
          expect_completion(takeover, 2048, "the repeated command's exchange");
          read_counters(LINK);
        end
      end
    end
  endtask

  // a context is written while the other way of its set closes right behind it, with data of a third
  // exchange behind that. The exchanges opened first move the pair over the context cache.
  task automatic case_closing_neighbour();
    for (int ahead = 0; ahead <= 13; ahead++) begin
      for (int order = 0; order < 2; order++) begin
        for (int phase = 0; phase < 4; phase++) begin
          exchange_id_t fillers[$];
          exchange_id_t kept;
          exchange_id_t closed;
          exchange_id_t late_closed;
          exchange_id_t written;

          core_reset();
          fillers.delete();
          for (int i = 0; i < ahead; i++) begin
            fillers.push_back(fresh(8'h10 + i, 8'h10 + i));
          end
          kept = fresh(8'h40, 8'h41);
          closed = fresh(8'h40, 8'h42);
          late_closed = fresh(8'h50, 8'h51);
          written = fresh(8'h50, 8'h52);

          foreach (fillers[i]) begin
            send(traffic.command_of(fillers[i], 32'd65536));
          end
          if (order == 0) begin
            send(traffic.command_of(kept, 32'd65536));
            send(traffic.command_of(closed, 32'd65536));
          end else begin
            send(traffic.command_of(closed, 32'd65536));
            send(traffic.command_of(kept, 32'd65536));
          end
          send(traffic.command_of(late_closed, 32'd65536));
          pause(20);
          send(traffic.response_of(closed));
          pause(20 + phase);

          // new context, close of its neighbour, data of the other set
          send(traffic.command_of(written, 32'd65536));
          send(traffic.response_of(late_closed));
          repeat (6) send(traffic.data_of(kept, 32'd10, 1'b0));
          pause(12);
          send(traffic.data_of(written, 32'd100, 1'b0));
          send(traffic.response_of(written));
          send(traffic.response_of(kept));
          foreach (fillers[i]) begin
            send(traffic.response_of(fillers[i]));
          end
          wait_quiet(QUIET_LIMIT);

          variants_run++;
          expect_completion(written, 100, "the exchange written beside the close");
          expect_completion(kept, 60, "the exchange whose neighbour closed first");
          read_counters(LINK);
        end
      end
    end
  endtask

  // a response right ahead frees the full set of a command, twice and 64 idle cycles apart. The first
  // command's key is written in those cycles, and the second command must not be held.
  task automatic case_freed_set_again();
    for (int first_closed = 0; first_closed < 2; first_closed++) begin
      for (int phase = 0; phase < 4; phase++) begin
        exchange_id_t stream;
        exchange_id_t entries[2];
        exchange_id_t early;
        exchange_id_t late;
        int count;
        int worst;
        longint worst_first;
        longint first;

        core_reset();
        stream = fresh(8'h10, 8'h10);
        entries[0] = fresh(8'h40, 8'h41);
        entries[1] = fresh(8'h40, 8'h42);
        early = fresh(8'h40, 8'h43);
        late = fresh(8'h40, 8'h44);

        send(traffic.command_of(stream, 32'd1048576));
        send(traffic.command_of(entries[0], 32'd65536));
        send(traffic.command_of(entries[1], 32'd65536));
        pause(12);

        repeat (20) send(traffic.data_of(stream, 32'd2048, 1'b1));
        send(traffic.response_of(entries[first_closed]));
        send(traffic.command_of(early, 32'd65536));
        repeat (20) send(traffic.data_of(stream, 32'd2048, 1'b1));
        pause(64 + phase);

        // from here the slot presents in every cycle
        wait_quiet(QUIET_LIMIT);
        start_recording();
        first = cycle;
        repeat (24) send(traffic.data_of(stream, 32'd2048, 1'b1));
        send(traffic.response_of(entries[1 - first_closed]));
        send(traffic.command_of(late, 32'd65536));
        repeat (40) send(traffic.data_of(stream, 32'd2048, 1'b1));
        wait_quiet(QUIET_LIMIT);
        recording = 0;

        send(traffic.data_of(early, 32'd300, 1'b0));
        send(traffic.data_of(late, 32'd200, 1'b0));
        send(traffic.response_of(early));
        send(traffic.response_of(late));
        send(traffic.response_of(stream));
        wait_quiet(QUIET_LIMIT);

        variants_run++;
        expect_completion(early, 300, "the first command into the freed set");
        expect_completion(late, 200, "the second command into the freed set");
        count = short_windows(first, cycle, worst, worst_first);
        if (count > 0) begin
          fail($sformatf("case %s, first closed %0d, phase %0d: %0d windows of 16 cycles accepted fewer than 15, worst %0d from cycle %0d, where no listed stall applies",
                         case_name, first_closed, phase, count, worst, worst_first));
        end
        read_counters(LINK);
      end
    end
  endtask

  // two commands into full sets that responses ahead of them free, with the slot busy. Both responses
  // come first, or each right ahead of its command with 0 to 4 descriptors between the pairs.
  task automatic case_freed_sets_pair();
    for (int spacing = -1; spacing <= 4; spacing++) begin
      for (int phase = 0; phase < 4; phase++) begin
        exchange_id_t stream;
        exchange_id_t first_set[2];
        exchange_id_t second_set[2];
        exchange_id_t first_late;
        exchange_id_t second_late;

        core_reset();
        stream = fresh(8'h10, 8'h10);
        first_set[0] = fresh(8'h40, 8'h41);
        first_set[1] = fresh(8'h40, 8'h42);
        second_set[0] = fresh(8'h50, 8'h51);
        second_set[1] = fresh(8'h50, 8'h52);
        first_late = fresh(8'h40, 8'h43);
        second_late = fresh(8'h50, 8'h53);

        send(traffic.command_of(stream, 32'd1048576));
        foreach (first_set[i]) begin
          send(traffic.command_of(first_set[i], 32'd65536));
          send(traffic.command_of(second_set[i], 32'd65536));
        end
        pause(12 + phase);

        repeat (8) send(traffic.data_of(stream, 32'd2048, 1'b1));
        if (spacing < 0) begin
          send(traffic.response_of(first_set[0]));
          send(traffic.response_of(second_set[0]));
          send(traffic.command_of(first_late, 32'd65536));
          send(traffic.command_of(second_late, 32'd65536));
        end else begin
          send(traffic.response_of(first_set[0]));
          send(traffic.command_of(first_late, 32'd65536));
          repeat (spacing) send(traffic.data_of(stream, 32'd2048, 1'b1));
          send(traffic.response_of(second_set[0]));
          send(traffic.command_of(second_late, 32'd65536));
        end
        repeat (24) send(traffic.data_of(stream, 32'd2048, 1'b1));
        pause(8);
        send(traffic.data_of(first_late, 32'd111, 1'b0));
        send(traffic.data_of(second_late, 32'd222, 1'b0));
        send(traffic.response_of(first_late));
        send(traffic.response_of(second_late));
        send(traffic.response_of(first_set[1]));
        send(traffic.response_of(second_set[1]));
        send(traffic.response_of(stream));
        wait_quiet(QUIET_LIMIT);

        variants_run++;
        expect_completion(first_late, 111, "the first command into a freed set");
        expect_completion(second_late, 222, "the second command into a freed set");
        read_counters(LINK);
      end
    end
  endtask

  // takeovers into full command sets, 1 to 5 new commands and last an identifier reused in a set with a
  // free way, back to back with no other record waiting. Each takeover decides late and holds a word of
  // the command write queue until an idle command way drains it, so from three takeovers on the queue
  // rule stalls the head and the later records take the exception's bound.
  task automatic case_queue_latency();
    int counts[$];
    int takeovers;
    int phases;
    counts = '{2, 3, 4};
    if ($value$plusargs("takeovers=%d", takeovers)) begin
      counts = '{takeovers};
    end
    phases = 4;
    if ($value$plusargs("phases=%d", phases)) begin
    end
    foreach (counts[c]) begin
      if (counts[c] < 1 || counts[c] > MAX_TAKEOVERS) begin
        fail($sformatf("case %s: %0d takeovers, the case takes 1 to %0d", case_name, counts[c], MAX_TAKEOVERS));
        return;
      end
      queue_latency_run(counts[c], phases);
    end
  endtask

  task automatic queue_latency_run(int takeovers, int phases);
    int worst[$];
    for (int i = 0; i < takeovers + 1; i++) begin
      worst.push_back(0);
    end

    for (int plain = 1; plain <= 5; plain++) begin
      for (int phase = 0; phase < phases; phase++) begin
        exchange_id_t full_set[MAX_TAKEOVERS][2];
        exchange_id_t taking[MAX_TAKEOVERS];
        exchange_id_t new_ids[5];
        exchange_id_t single;
        exchange_id_t reusing;

        core_reset();
        for (int j = 0; j < takeovers; j++) begin
          full_set[j][0] = fresh(8'h20 + j, 8'h40 + j);
          full_set[j][1] = fresh(8'h90 + j, 8'h40 + j);
          taking[j] = traffic.reuse_command(full_set[j][0], 8'hb0 + j);
        end
        for (int k = 0; k < 5; k++) begin
          new_ids[k] = fresh(8'h70 + k, 8'h70 + k);
        end
        single = fresh(8'h50, 8'h60);
        reusing = traffic.reuse_command(single, 8'h58);
        for (int j = 0; j < takeovers; j++) begin
          send(traffic.command_of(full_set[j][0], 32'd65536));
          send(traffic.command_of(full_set[j][1], 32'd65536));
        end
        send(traffic.command_of(single, 32'd65536));
        pause(30 + phase);
        wait_quiet(QUIET_LIMIT);

        // the model checks the plain bound of 13 itself only where no record takes the exception
        start_timing();
        measure_latency = queue_bound(takeovers, takeovers) <= LATENCY_BOUND;
        for (int j = 0; j < takeovers; j++) begin
          send_timed(taking[j]);
        end
        for (int k = 0; k < plain; k++) begin
          send_timed(new_ids[k]);
        end
        send_timed(reusing);
        wait_quiet(QUIET_LIMIT);
        measure_latency = 0;
        timing = 0;

        // records come from the takeovers and the last command; new commands send none
        for (int i = 0; i < timed_ids.size(); i++) begin
          int position;
          int bound;
          if (i >= takeovers && i < timed_ids.size() - 1) begin
            if (timed_latency[i] >= 0) begin
              fail($sformatf("case %s: new command %0d sent a record", case_name, i - takeovers));
            end
            continue;
          end
          position = (i < takeovers) ? i : takeovers;
          bound = queue_bound(takeovers, position);
          if (timed_latency[i] < 0) begin
            fail($sformatf("case %s, %0d takeovers, %0d new, phase %0d: no record for command %0d", case_name,
                           takeovers, plain, phase, i));
          end else if (timed_latency[i] > bound) begin
            fail($sformatf("case %s, %0d takeovers, %0d new, phase %0d: command %0d recorded after %0d cycles, bound %0d",
                           case_name, takeovers, plain, phase, i, timed_latency[i], bound));
          end
          if (timed_latency[i] > worst[position]) begin
            worst[position] = timed_latency[i];
          end
          if ($test$plusargs("show")) begin
            $display("latency k=%0d plain=%0d phase=%0d command %0d: %0d", takeovers, plain, phase, i, timed_latency[i]);
          end
        end

        for (int j = 0; j < takeovers; j++) begin
          send(traffic.response_of(full_set[j][0]));
          send(traffic.response_of(full_set[j][1]));
          send(traffic.response_of(taking[j]));
        end
        for (int k = 0; k < plain; k++) begin
          send(traffic.response_of(new_ids[k]));
        end
        send(traffic.response_of(reusing));
        send(traffic.response_of(single));
        wait_quiet(QUIET_LIMIT);
        variants_run++;
        for (int j = 0; j < takeovers; j++) begin
          expect_command_record(taking[j], conflict_of(taking[j], 1'b0, 1'b1), "a takeover");
        end
        expect_command_record(reusing, conflict_of(reusing, 1'b0, 1'b1), "the last command");
        read_counters(LINK);
      end
    end
    for (int position = 0; position <= takeovers; position++) begin
      $display("case %s: %0d takeovers, %s: largest latency %0d cycles, bound %0d", case_name, takeovers,
               (position < takeovers) ? $sformatf("takeover %0d", position + 1) : "last command", worst[position],
               queue_bound(takeovers, position));
    end
  endtask

  // a command into a full exchange set is held while an older command of that set may still free a way.
  // Either the older command replaces an exchange of the set, or a close frees a way, the command right
  // behind it takes that way at once and a second command of the set follows. The held command overflows,
  // so its record times the hold. Commands of the set behind it (+behind=N, 1 by default) wait in the
  // input buffers meanwhile, and from three behind they pass 19 cycles.
  task automatic case_held_latency();
    int bound;
    int worst[2];
    int phases;
    int most_behind;
    bound = LATENCY_BOUND + HELD_WAIT;
    if ($value$plusargs("held_bound=%d", bound)) begin
    end
    phases = 4;
    if ($value$plusargs("phases=%d", phases)) begin
    end
    most_behind = 1;
    if ($value$plusargs("behind=%d", most_behind)) begin
    end
    if (most_behind < 0 || most_behind > MAX_BEHIND) begin
      fail($sformatf("case %s: %0d commands behind, the case takes 0 to %0d", case_name, most_behind, MAX_BEHIND));
      return;
    end
    worst = '{0, 0};
    for (int closing = 0; closing < 2; closing++) begin
      for (int trailing = 0; trailing <= most_behind; trailing++) begin
        for (int gap = 0; gap < 3; gap++) begin
          for (int phase = 0; phase < phases; phase++) begin
            exchange_id_t stream;
            exchange_id_t entries[2];
            exchange_id_t replacing;
            exchange_id_t taking;
            exchange_id_t held;
            exchange_id_t behind[MAX_BEHIND];

            core_reset();
            stream = fresh(8'h10, 8'h10);
            entries[0] = fresh(8'h40, 8'h41);
            entries[1] = fresh(8'h40, 8'h42);
            replacing = traffic.reuse_exchange(entries[0], 8'h46);
            taking = fresh(8'h40, 8'h43);
            held = fresh(8'h40, 8'h44);
            for (int b = 0; b < MAX_BEHIND; b++) begin
              behind[b] = fresh(8'h40, 8'h48 + b);
            end
            send(traffic.command_of(stream, 32'd1048576));
            send(traffic.command_of(entries[0], 32'd65536));
            send(traffic.command_of(entries[1], 32'd65536));
            pause(20 + phase);
            wait_quiet(QUIET_LIMIT);

            start_timing();
            if (closing) begin
              send_untimed(entries[0], traffic.response_of(entries[0]));
              send_timed(taking);
            end else begin
              send_timed(replacing);
            end
            repeat (gap) send_untimed(stream, traffic.data_of(stream, 32'd2048, 1'b1));
            send_timed(held);
            for (int b = 0; b < trailing; b++) begin
              send_timed(behind[b]);
            end
            wait_quiet(QUIET_LIMIT);
            timing = 0;

            for (int i = 0; i < timed_ids.size(); i++) begin
              if (!timed_command[i] || timed_latency[i] < 0) begin
                continue;
              end
              if (timed_latency[i] > bound) begin
                fail($sformatf("case %s, %s, %0d behind, gap %0d, phase %0d: command %0d recorded after %0d cycles, bound %0d",
                               case_name, closing ? "close ahead" : "replacement ahead", trailing, gap, phase, i,
                               timed_latency[i], bound));
              end
              if (timed_latency[i] > worst[closing]) begin
                worst[closing] = timed_latency[i];
              end
              if ($test$plusargs("show")) begin
                $display("held closing=%0d trailing=%0d gap=%0d phase=%0d command %0d: %0d", closing, trailing, gap,
                         phase, i, timed_latency[i]);
              end
            end

            send(traffic.response_of(stream));
            send(traffic.response_of(entries[1]));
            send(traffic.response_of(closing ? taking : replacing));
            send(traffic.response_of(held));
            for (int b = 0; b < trailing; b++) begin
              send(traffic.response_of(behind[b]));
            end
            wait_quiet(QUIET_LIMIT);
            variants_run++;
            read_counters(LINK);
          end
        end
      end
    end

    // a run in which no record passes 13 cycles no longer reaches the hold
    if (worst[1] <= LATENCY_BOUND) begin
      fail($sformatf("case %s: no record behind a close took more than %0d cycles, so no command was held",
                     case_name, LATENCY_BOUND));
    end
    $display("case %s: largest latency %0d cycles behind a replacement and %0d behind a close, bound %0d",
             case_name, worst[0], worst[1], bound);
  endtask

  // every abort takes a record credit, and with ev_ready low no more records leave the pipeline than
  // its FIFO holds
  task automatic case_abort_credits();
    for (int misses_first = 0; misses_first < 2; misses_first++) begin
      exchange_id_t open_ids[$];

      core_reset();
      open_ids.delete();
      for (int i = 0; i < 12; i++) begin
        open_ids.push_back(fresh(8'h60 + i, 8'h60 + i));
        send(traffic.command_of(open_ids[i], 32'd65536));
      end
      wait_quiet(QUIET_LIMIT);

      // aborts of exchanges that do not exist take a credit too, and send no record
      if (misses_first) begin
        repeat (6) send(traffic.abts_of(fresh(8'h80, 8'h80)));
        wait_quiet(QUIET_LIMIT);
      end

      @(negedge core_clk);
      ev_ready = 1'b0;
      foreach (open_ids[i]) begin
        send(traffic.abts_of(open_ids[i]));
      end
      wait_cycles(200);
      @(negedge core_clk);
      ev_ready = 1'b1;
      wait_quiet(QUIET_LIMIT);

      variants_run++;
      begin
        int aborted;
        aborted = 0;
        foreach (seen_records[i]) begin
          aborted += (seen_records[i][3:0] == EVENT_ABORTED);
        end
        if (aborted != open_ids.size()) begin
          fail($sformatf("case %s: %0d aborted records for %0d aborted exchanges", case_name, aborted,
                         open_ids.size()));
        end
      end
      read_counters(LINK);
    end
  endtask

  // a takeover exactly 128 commands after the exchange whose command entry it takes, its new exchange
  // in the other way of that exchange's set. A data IU of the old exchange right behind it is stale,
  // because the entry now names another exchange entry.
  task automatic case_generation_alias();
    for (int order = 0; order < 2; order++) begin
      for (int between = 124; between <= 128; between++) begin
        exchange_id_t old_entry;
        exchange_id_t other_entry;
        exchange_id_t takeover;
        int stale_before;

        core_reset();
        old_entry = fresh(8'h30, 8'h80);
        other_entry = fresh(8'h31, 8'h80);
        takeover = traffic.reuse_command(old_entry, 8'h30);

        if (order == 0) begin
          send(traffic.command_of(old_entry, 32'd65536));
          send(traffic.command_of(other_entry, 32'd65536));
        end else begin
          send(traffic.command_of(other_entry, 32'd65536));
          send(traffic.command_of(old_entry, 32'd65536));
        end
        for (int i = 0; i < between; i++) begin
          exchange_id_t filler;
          filler = fresh(8'h90 + (i % 32), 8'h90 + (i % 32));
          send(traffic.command_of(filler, 32'd4096));
          send(traffic.response_of(filler));
        end
        send(traffic.command_of(takeover, 32'd65536));
        send(traffic.data_of(old_entry, 32'd77, 1'b0));
        pause(12);
        send(traffic.data_of(takeover, 32'd99, 1'b0));
        send(traffic.response_of(takeover));
        send(traffic.response_of(old_entry));
        send(traffic.response_of(other_entry));
        stale_before = model.stale_count[LINK];
        wait_quiet(QUIET_LIMIT);

        variants_run++;
        if (model.stale_count[LINK] != stale_before + 2) begin
          fail($sformatf("case %s, order %0d, %0d commands between: %0d stale IUs in the model where 2 are intended",
                         case_name, order, between, model.stale_count[LINK] - stale_before));
        end
        expect_command_record(takeover, conflict_of(takeover, 1'b0, 1'b1), "the takeover");
        expect_completion(takeover, 99, "the takeover's exchange");
        read_counters(LINK);
      end
    end
  endtask

  initial begin
    string name;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    expected_pipes = 4;
    if ($value$plusargs("pipes=%d", expected_pipes)) begin
    end
    name = "";
    if ($value$plusargs("case=%s", name)) begin
    end
    case_name = name;
    cycle = 0;
    ticks = 0;
    bench_errors = 0;
    pipes_known = 0;
    live = 0;
    measure_latency = 0;
    timing = 0;
    recording = 0;
    variants_run = 0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_queue[s].delete();
      from_queue[s] = 0;
    end
    model = new();
    traffic = new(model, seed);

    power_up();
    send(traffic.config_descriptor(CONFIG_READ, REG_BLOCK_INFO, 32'h0, PROBE_TAG));
    wait_quiet(200);
    if (!pipes_known || model.num_pipes != expected_pipes) begin
      fail($sformatf("the cases need %0d pipelines, BLOCK_INFO gives %0d", expected_pipes, model.num_pipes));
      finish_run();
    end

    case (name)
      "threshold_bit": case_threshold_bit();
      "cleanup_kill": case_cleanup_kill();
      "takeover_repeat": case_takeover_repeat();
      "closing_neighbour": case_closing_neighbour();
      "freed_set_again": case_freed_set_again();
      "freed_sets_pair": case_freed_sets_pair();
      "abort_credits": case_abort_credits();
      "queue_latency": case_queue_latency();
      "held_latency": case_held_latency();
      "generation_alias": case_generation_alias();
      default: begin
        fail($sformatf("unknown case '%s'", name));
        finish_run();
      end
    endcase
    $display("case %s: %0d variants, %0d records checked, %0d cycles", case_name, variants_run,
             model.records_checked, cycle);
    finish_run();
  end

endmodule
