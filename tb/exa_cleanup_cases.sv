  // command entry cleanup, included by kasai_exa_tb

  string case_name;
  string case_first_error;
  int case_start_errors;
  int unsigned case_start_removed;
  int case_removed;
  string case_wanted[MAX_PIPES][$];
  bit case_sorted;
  bit case_link_used[LINKS];
  int case_misses[LINKS];
  int case_stale[LINKS];
  string failed_cases[$];
  int cases_run;

  // accepts of a reuse burst, counted per slot
  bit burst_armed = 0;
  int burst_target = 0;
  longint burst_clock = 0;
  int burst_count[SLOTS];
  longint burst_first[SLOTS];
  longint burst_last[SLOTS];

  always @(posedge core_clk) begin
    burst_clock++;
    for (int s = 0; s < SLOTS; s++) begin
      if (burst_armed && desc_valid[s] === 1'b1 && desc_ready[s] === 1'b1 && burst_count[s] < burst_target) begin
        if (burst_count[s] == 0) begin
          burst_first[s] = burst_clock;
        end
        burst_count[s]++;
        burst_last[s] = burst_clock;
      end
    end
  end

  // keys of one base placed in chosen sets
  function automatic logic [15:0] ox_in_set(exchange_id_t base, logic [7:0] high, logic [7:0] set);
    logic [7:0] fold;
    fold = fold64({base.initiator, base.target, 16'h0000});
    return {high, set ^ high ^ fold};
  endfunction

  function automatic logic [15:0] id_in_set(exchange_id_t base, logic [7:0] high, logic [7:0] set);
    logic [7:0] fold;
    fold = fold48({base.initiator, base.sq_id, 8'h00});
    return {high, set ^ high ^ fold};
  endfunction

  function automatic string tables_of(bit table_exchange, bit table_command);
    if (table_exchange && table_command) begin
      return "xc";
    end
    if (table_exchange) begin
      return "x";
    end
    return table_command ? "c" : "-";
  endfunction

  function automatic string brief(logic [127:0] record);
    command_record_t command;
    exchange_record_t exchange;
    command = command_record_t'(record);
    exchange = exchange_record_t'(record);
    case (record[3:0])
      EVENT_CONFLICT: return $sformatf("conflict %s %h %h", tables_of(command.table_exchange, command.table_command),
                                       command.ox_id, command.command_id);
      EVENT_OVERFLOW: return $sformatf("overflow %s %h %h", tables_of(command.table_exchange, command.table_command),
                                       command.ox_id, command.command_id);
      EVENT_COMPLETION: return $sformatf("completion %h %0d", exchange.ox_id, exchange.transferred);
      EVENT_ABORTED: return $sformatf("aborted %h %0d", exchange.ox_id, exchange.transferred);
      default: return $sformatf("record %h", record);
    endcase
  endfunction

  function automatic string conflict(string tables, exchange_id_t id);
    return $sformatf("conflict %s %h %h", tables, id.ox_id, id.command_id);
  endfunction

  function automatic string overflow(string tables, exchange_id_t id);
    return $sformatf("overflow %s %h %h", tables, id.ox_id, id.command_id);
  endfunction

  function automatic string completion(exchange_id_t id, int bytes);
    return $sformatf("completion %h %0d", id.ox_id, bytes);
  endfunction

  function automatic void want(int pipe, string record);
    case_wanted[pipe].push_back(record);
  endfunction

  function automatic void use_link(logic [2:0] link, int misses, int stale);
    case_link_used[link] = 1;
    case_misses[link] += misses;
    case_stale[link] += stale;
  endfunction

  function automatic string joined(string items[$]);
    string text;
    text = "";
    foreach (items[i]) begin
      if (i > 0) begin
        text = {text, ", "};
      end
      text = {text, items[i]};
    end
    return text;
  endfunction

  // counters of the case's links are cleared first, so a failed case does not carry over
  task automatic case_begin(string name, logic [2:0] links[$]);
    case_name = name;
    flush_model_errors();
    model.first_error = "";
    case_first_error = "";
    case_start_errors = bench_errors;
    case_start_removed = model.removed_commands;
    case_removed = 0;
    case_sorted = 0;
    for (int p = 0; p < MAX_PIPES; p++) begin
      model.record_log[p].delete();
      case_wanted[p].delete();
    end
    for (int l = 0; l < LINKS; l++) begin
      case_link_used[l] = 0;
      case_misses[l] = 0;
      case_stale[l] = 0;
    end
    foreach (links[i]) begin
      case_link_used[links[i]] = 1;
      config_write(8'(REG_MISS_COUNT + links[i]), 32'h0);
      config_write(8'(REG_STALE_COUNT + links[i]), 32'h0);
    end
    model.logging = 1;
  endtask

  function automatic void case_fail(string message);
    if (case_first_error == "") begin
      case_first_error = message;
    end
    fail(message);
  endfunction

  // records that have not come after a long quiet spell are reported and dropped
  task automatic settle(int quiet);
    longint last_change;
    int waiting;
    wait_slots(20000);
    last_change = cycle;
    waiting = model.pending_total();
    while (waiting > 0 && cycle - last_change <= quiet) begin
      @(negedge core_clk);
      if (model.pending_total() != waiting) begin
        waiting = model.pending_total();
        last_change = cycle;
      end
    end
    if (waiting > 0) begin
      case_fail($sformatf("cycle %0d: case %s: %0d records missing, first %s", cycle, case_name, waiting,
                          model.first_pending()));
      for (int q = 0; q < 8; q++) begin
        model.pending[q].delete();
      end
    end
    wait_cycles(16);
  endtask

  // the model's own records and counts against the case's intent, then the block's counters
  task automatic case_end();
    int errors;
    settle(600);
    model.logging = 0;
    for (int p = 0; p < model.num_pipes; p++) begin
      string seen[$];
      string wanted[$];
      bit differ;
      for (int i = 0; i < model.record_log[p].size(); i++) begin
        seen.push_back(brief(model.record_log[p][i]));
      end
      wanted = case_wanted[p];
      if (case_sorted) begin
        seen.sort();
        wanted.sort();
      end
      differ = seen.size() != wanted.size();
      foreach (seen[i]) begin
        if (!differ && seen[i] != wanted[i]) begin
          differ = 1;
        end
      end
      if (differ) begin
        case_fail($sformatf("case %s: pipeline %0d: model records (%s), case intends (%s)", case_name, p, joined(seen),
                       joined(wanted)));
      end
    end
    if (model.removed_commands - case_start_removed != case_removed) begin
      case_fail($sformatf("case %s: model removed %0d replaced command entries, case intends %0d", case_name,
                     model.removed_commands - case_start_removed, case_removed));
    end
    for (int l = 0; l < LINKS; l++) begin
      if (case_link_used[l]) begin
        config_read(8'(REG_MISS_COUNT + l));
        config_read(8'(REG_STALE_COUNT + l));
        if (model.miss_count[l] != 32'(case_misses[l]) || model.stale_count[l] != 32'(case_stale[l])) begin
          case_fail($sformatf("case %s: link %0d: model counts %0d misses and %0d stale IUs, case intends %0d and %0d",
                         case_name, l, model.miss_count[l], model.stale_count[l], case_misses[l], case_stale[l]));
        end
      end
    end
    settle(600);
    flush_model_errors();
    errors = bench_errors - case_start_errors;
    cases_run++;
    if (errors == 0) begin
      $display("cleanup case %s: pass", case_name);
      return;
    end

    // the block and the model no longer agree on the tables, so both start again from reset
    failed_cases.push_back(case_name);
    $display("cleanup case %s: %0d mismatches, first: %s", case_name, errors,
             (model.first_error != "") ? model.first_error : case_first_error);
    core_reset_pulse(16, core_period * 0.3);
    wait_cycles(8);
  endtask

  function automatic void group_links(int group, output logic [2:0] links[$]);
    links.delete();
    for (int p = 0; p < lane_count(group); p++) begin
      links.push_back(lane_link(group, p));
    end
  endfunction

  // B replaces A, then D uses A's identifier after g idle cycles
  task automatic old_identifier_group(int group, int variant, int gap);
    logic [2:0] links[$];
    logic [15:0] ox_ids[$];
    logic [15:0] command_ids[$];
    group_links(group, links);
    ox_ids = '{16'h0101, 16'h0001, 16'h0002, 16'h0010, 16'h0020};
    command_ids = '{16'h0100, 16'h0200, 16'h0302, 16'h0203, 16'h0301, 16'h0002};
    case_begin($sformatf("old identifier, variant %0d, group %0d, gap %0d", variant, group, gap), links);
    foreach (links[p]) begin
      int slot;
      exchange_id_t base;
      exchange_id_t a;
      exchange_id_t b;
      exchange_id_t d;
      exchange_id_t e;
      exchange_id_t first;
      exchange_id_t second;
      slot = slot_of(links[p]);
      base = free_base(links[p], ox_ids, command_ids);
      a = keyed(base, 16'h0101, 16'h0100);
      b = keyed(base, 16'h0101, (variant == 3) ? 16'h0002 : 16'h0200);
      d = keyed(base, 16'h0001, (variant == 2) ? 16'h0203 : 16'h0100);
      e = keyed(base, 16'h0002, 16'h0302);
      first = keyed(base, 16'h0010, 16'h0200);
      second = keyed(base, 16'h0020, 16'h0301);

      // variants 1 and 2 fill the set of A's identifier, variant 3 the set of B's
      if (variant == 1 || variant == 2) begin
        step(slot, traffic.command_of(e, 32'd4096));
      end
      if (variant == 3) begin
        step(slot, traffic.command_of(first, 32'd4096));
        step(slot, traffic.command_of(second, 32'd4096));
      end
      step(slot, traffic.command_of(a, 32'd4096));
      send(slot, traffic.command_of(b, 32'd4096));
      pause(slot, gap);
      send(slot, traffic.command_of(d, 32'd4096));
      send(slot, traffic.data_of(d, 32'd64, 1'b0));
      pause(slot, 8);
      send(slot, traffic.response_of(d));
      send(slot, traffic.response_of(b));
      want(p, (variant == 3) ? overflow("c", b) : conflict("x", b));
      want(p, completion(d, 64));
      if (variant == 3) begin
        use_link(links[p], 1, 0);
      end else begin
        want(p, completion(b, 0));
      end
      if (variant == 1 || variant == 2) begin
        send(slot, traffic.response_of(e));
        want(p, completion(e, 0));
      end
      if (variant == 3) begin
        send(slot, traffic.response_of(first));
        send(slot, traffic.response_of(second));
        want(p, completion(first, 0));
        want(p, completion(second, 0));
      end
      case_removed++;
    end
    case_end();
  endtask

  // A opens in S1 or S2 and B replaces it with an identifier in S3, 32 times
  task automatic many_reuses_group(int group, int idle);
    logic [2:0] links[$];
    logic [15:0] ox_ids[$];
    logic [15:0] command_ids[$];
    group_links(group, links);
    for (int r = 0; r < 32; r++) begin
      ox_ids.push_back({8'(8'h20 + r), 8'h00});
      command_ids.push_back({8'(8'h10 + r), 8'(8'h10 + r) ^ ((r % 2 == 0) ? 8'h01 : 8'h02)});
      command_ids.push_back({8'(8'h40 + r), 8'(8'h40 + r) ^ 8'h03});
    end
    for (int i = 0; i < 4; i++) begin
      ox_ids.push_back({8'(8'h60 + i), 8'h00});
      command_ids.push_back({8'(8'h70 + i), 8'(8'h70 + i) ^ ((i < 2) ? 8'h01 : 8'h02)});
    end
    case_begin($sformatf("many reuses, group %0d, %0d idle cycles after each B", group, idle), links);
    foreach (links[p]) begin
      int slot;
      exchange_id_t base;
      slot = slot_of(links[p]);
      base = free_base(links[p], ox_ids, command_ids);
      for (int r = 0; r < 32; r++) begin
        exchange_id_t a;
        exchange_id_t b;
        a = keyed(base, ox_ids[r], command_ids[2 * r]);
        b = keyed(base, ox_ids[r], command_ids[2 * r + 1]);
        send(slot, traffic.command_of(a, 32'd4096));
        send(slot, traffic.data_of(a, 32'd100, 1'b0));
        send(slot, traffic.command_of(b, 32'd4096));
        pause(slot, idle);
        send(slot, traffic.response_of(b));
        want(p, conflict("x", b));
        want(p, completion(b, 0));
        case_removed++;
      end
      for (int i = 0; i < 4; i++) begin
        exchange_id_t n;
        n = keyed(base, ox_ids[32 + i], command_ids[64 + i]);
        send(slot, traffic.command_of(n, 32'd4096));
        send(slot, traffic.data_of(n, 32'(200 + i), 1'b0));
        send(slot, traffic.response_of(n));
        want(p, completion(n, 200 + i));
      end
    end
    case_end();
  endtask

  // every slot at once, each with its own initiator, in sets of its own
  task automatic reuse_burst(bit backpressure, output real rate);
    logic [2:0] links[$];
    exchange_id_t original[SLOTS][32];
    exchange_id_t reuse[SLOTS][32];
    exchange_id_t fresh[SLOTS][32];
    for (int s = 0; s < SLOTS; s++) begin
      links.push_back(3'(2 * s));
    end
    if (backpressure) begin
      case_begin("reuse burst, ev_ready low for 2000 cycles", links);
    end else begin
      case_begin("reuse burst, ev_ready high", links);
    end
    case_sorted = 1;
    for (int s = 0; s < SLOTS; s++) begin
      exchange_id_t base;
      int region;
      int pipe;
      bit free;
      logic [15:0] none[$];
      pipe = model.pipe_of_link(links[s]);
      region = s / model.num_pipes;
      base = free_base(links[s], none, none);
      for (int i = 0; i < 32; i++) begin
        original[s][i] = keyed(base, ox_in_set(base, 8'(i), 8'(128 * region + i)),
                               id_in_set(base, 8'(i), 8'(64 * region + i / 2)));
        reuse[s][i] = keyed(base, original[s][i].ox_id, id_in_set(base, 8'(8'h40 + i), 8'(64 * region + 16 + i / 2)));
        fresh[s][i] = keyed(base, ox_in_set(base, 8'(8'h80 + i), 8'(128 * region + 32 + i)), original[s][i].command_id);
      end
      free = 1;
      for (int i = 0; i < 32; i++) begin
        free = free && model.exchange_set_size(pipe, 8'(traffic.exchange_set_of(original[s][i]))) == 0
               && model.exchange_set_size(pipe, 8'(traffic.exchange_set_of(fresh[s][i]))) == 0
               && model.command_set_size(pipe, 8'(traffic.command_set_of(original[s][i]))) == 0
               && model.command_set_size(pipe, 8'(traffic.command_set_of(reuse[s][i]))) == 0;
      end
      if (!free) begin
        case_fail($sformatf("case %s: sets of slot %0d not empty in the model", case_name, s));
      end
      for (int i = 0; i < 32; i++) begin
        send(s, traffic.command_of(original[s][i], 32'd4096));
      end
    end
    wait_slots(2000);
    wait_cycles(40);

    // the 32 reusing commands of each slot are counted from their first accept
    for (int s = 0; s < SLOTS; s++) begin
      burst_count[s] = 0;
    end
    burst_target = 32;
    burst_armed = 1;
    for (int s = 0; s < SLOTS; s++) begin
      int pipe;
      pipe = model.pipe_of_link(links[s]);
      for (int i = 0; i < 32; i++) begin
        send(s, traffic.command_of(reuse[s][i], 32'd4096));
        want(pipe, conflict("x", reuse[s][i]));
        case_removed++;
      end
      for (int i = 0; i < 32; i++) begin
        send(s, traffic.command_of(fresh[s][i], 32'd4096));
      end
      for (int i = 0; i < 32; i++) begin
        send(s, traffic.data_of(reuse[s][i], 32'd2048, 1'b1));
        send(s, traffic.data_of(fresh[s][i], 32'd2048, 1'b1));
      end
      for (int i = 0; i < 32; i++) begin
        send(s, traffic.response_of(reuse[s][i]));
        send(s, traffic.response_of(fresh[s][i]));
        want(pipe, completion(reuse[s][i], 2048));
        want(pipe, completion(fresh[s][i], 2048));
      end
    end
    if (backpressure) begin
      ev_policy = 1;
      wait_cycles(2000);
      ev_policy = 0;
    end
    wait_slots(8000);
    burst_armed = 0;

    // accepted reusing commands per cycle, the lowest pipeline
    rate = 1.0e9;
    for (int p = 0; p < model.num_pipes; p++) begin
      longint first;
      longint last;
      int total;
      first = -1;
      last = 0;
      total = 0;
      for (int s = 0; s < SLOTS; s++) begin
        if (model.pipe_of_link(links[s]) == p) begin
          total += burst_count[s];
          if (first < 0 || burst_first[s] < first) begin
            first = burst_first[s];
          end
          if (burst_last[s] > last) begin
            last = burst_last[s];
          end
        end
      end
      if (real'(total) / real'(last - first + 1) < rate) begin
        rate = real'(total) / real'(last - first + 1);
      end
    end
    case_end();
  endtask

  // (initiator, OX_ID, identifier) with X0, X1 in one exchange set and C0, C1, C2 in one command set
  task automatic counterexample_group(int group, int between);
    logic [2:0] links[$];
    logic [15:0] ox_ids[$];
    logic [15:0] command_ids[$];
    group_links(group, links);
    ox_ids = '{16'h0101, 16'h0202, 16'h0010};
    command_ids = '{16'h0100, 16'h0302, 16'h0203, 16'h0011};
    if (between < 4) begin
      case_begin($sformatf("former counterexample 2, group %0d, %0d data IUs between", group, between), links);
    end else begin
      case_begin($sformatf("former counterexample 2, group %0d, 160 idle cycles between", group), links);
    end
    foreach (links[p]) begin
      int slot;
      exchange_id_t base;
      exchange_id_t x1_c1;
      exchange_id_t x1_c0;
      exchange_id_t x1_c2;
      exchange_id_t x0_c1;
      exchange_id_t x0_c0;
      exchange_id_t other;
      slot = slot_of(links[p]);
      base = free_base(links[p], ox_ids, command_ids);
      x1_c1 = keyed(base, 16'h0101, 16'h0100);
      x1_c0 = keyed(base, 16'h0101, 16'h0302);
      x1_c2 = keyed(base, 16'h0101, 16'h0203);
      x0_c1 = keyed(base, 16'h0202, 16'h0100);
      x0_c0 = keyed(base, 16'h0202, 16'h0302);
      other = keyed(base, 16'h0010, 16'h0011);
      step(slot, traffic.command_of(other, 32'd4096));

      // C1 is free again once (1, X1, C0) has replaced its exchange
      send(slot, traffic.command_of(x1_c1, 32'd8192));
      send(slot, traffic.data_of(x1_c1, 32'd1000, 1'b0));
      pause(slot, 8);
      send(slot, traffic.command_of(x1_c0, 32'd8192));
      if (between < 4) begin
        for (int i = 0; i < between; i++) begin
          send(slot, traffic.data_of(other, 32'd7, 1'b1));
        end
      end else begin
        pause(slot, 160);
      end
      send(slot, traffic.command_of(x0_c1, 32'd8192));
      send(slot, traffic.data_of(x0_c1, 32'd300, 1'b0));
      pause(slot, 8);
      send(slot, traffic.response_of(x0_c1));
      send(slot, traffic.response_of(x1_c0));
      want(p, conflict("x", x1_c0));
      want(p, completion(x0_c1, 300));
      want(p, completion(x1_c0, 0));
      case_removed++;
      pause(slot, 8);

      // three commands on X1 back to back, each freeing the last one's identifier
      send(slot, traffic.command_of(x1_c1, 32'd8192));
      send(slot, traffic.command_of(x1_c0, 32'd8192));
      send(slot, traffic.command_of(x1_c2, 32'd8192));
      send(slot, traffic.command_of(x0_c1, 32'd8192));
      send(slot, traffic.response_of(x0_c1));
      send(slot, traffic.command_of(x0_c0, 32'd8192));
      want(p, conflict("x", x1_c0));
      want(p, conflict("x", x1_c2));
      want(p, completion(x0_c1, 0));
      case_removed += 2;
      pause(slot, 8);
      send(slot, traffic.response_of(x1_c2));
      send(slot, traffic.response_of(x0_c0));
      send(slot, traffic.response_of(other));
      want(p, completion(x1_c2, 0));
      want(p, completion(x0_c0, 0));
      want(p, completion(other, (between < 4) ? 7 * between : 0));
    end
    case_end();
  endtask

  // the cleanup slot of an in-place takeover must not be a context source for the IUs right behind it
  task automatic cleanup_slot_group(int group, int gap);
    logic [2:0] links[$];
    logic [15:0] ox_ids[$];
    logic [15:0] command_ids[$];
    group_links(group, links);
    ox_ids = '{16'h0303};
    command_ids = '{16'h0100, 16'h0200};
    case_begin($sformatf("cleanup slot ahead of IUs, group %0d, gap %0d", group, gap), links);
    foreach (links[p]) begin
      int slot;
      exchange_id_t base;
      exchange_id_t x;
      exchange_id_t r;
      slot = slot_of(links[p]);
      base = free_base(links[p], ox_ids, command_ids);
      x = keyed(base, 16'h0303, 16'h0100);
      r = keyed(base, 16'h0303, 16'h0200);
      send(slot, traffic.command_of(x, 32'd8192));
      send(slot, traffic.data_of(x, 32'd1000, 1'b0));
      pause(slot, 12);
      send(slot, traffic.command_of(r, 32'd8192));
      pause(slot, gap);
      for (int i = 0; i < 4; i++) begin
        send(slot, traffic.data_of(r, 32'(64 + i), 1'b1));
      end
      pause(slot, 8);
      send(slot, traffic.data_of(r, 32'd500, 1'b1));
      send(slot, traffic.response_of(r));
      want(p, conflict("x", r));
      want(p, completion(r, 64 + 65 + 66 + 67 + 500));
      case_removed++;
    end
    case_end();
  endtask

  // the sweep is learned from two lost probes, then takeovers are aimed at its visits of their set
  task automatic cleanup_slot_aging();
    logic [2:0] links[$];
    exchange_id_t base[SLOTS];
    longint probe_cycle[SLOTS][2];
    int probe_set[SLOTS][2];
    int found[SLOTS];
    longint limit;
    bit ready;
    logic [15:0] none[$];
    group_links(0, links);
    case_begin("cleanup slot against the aging slot", links);
    foreach (links[p]) begin
      int slot;
      slot = slot_of(links[p]);
      base[p] = free_base(links[p], none, none);
      found[p] = 0;
      config_write(8'(REG_AGE_THRESHOLD + links[p]), 32'd300);
      for (int k = 0; k < 2; k++) begin
        exchange_id_t probe;
        probe = keyed(base[p], ox_in_set(base[p], 8'(8'hf0 + k), 8'(16 + 8 * k)),
                      id_in_set(base[p], 8'(8'hf0 + k), 8'(16 + 8 * k)));
        send(slot, traffic.command_of(probe, 32'd4096));
      end
    end
    model.lost_pipes.delete();
    model.lost_sets.delete();
    model.lost_cycles.delete();
    limit = cycle + 2 * SWEEP_CYCLES + 2000;
    do begin
      wait_cycles(1);
      while (model.lost_pipes.size() > 0) begin
        int p;
        p = model.lost_pipes.pop_front();
        if (found[p] < 2) begin
          probe_set[p][found[p]] = model.lost_sets.pop_front();
          probe_cycle[p][found[p]] = model.lost_cycles.pop_front();
          found[p]++;
        end else begin
          void'(model.lost_sets.pop_front());
          void'(model.lost_cycles.pop_front());
        end
      end
      ready = 1;
      foreach (links[p]) begin
        ready = ready && found[p] == 2;
      end
    end while (!ready && cycle < limit);

    // the sweep order is not stated, so the two probes must fit one entry every 16 cycles, way by way
    foreach (links[p]) begin
      longint span;
      if (ready) begin
        span = (probe_cycle[p][1] - probe_cycle[p][0]) * ((probe_set[p][1] > probe_set[p][0]) ? 1 : -1);
        span = ((span % (SWEEP_CYCLES / 2)) + SWEEP_CYCLES / 2) % (SWEEP_CYCLES / 2);
        if (span != 16 * (probe_set[p][1] - probe_set[p][0]) * ((probe_set[p][1] > probe_set[p][0]) ? 1 : -1)) begin
          case_fail($sformatf("case %s: pipeline %0d: probes of sets %0d and %0d lost in cycles %0d and %0d", case_name,
                              p, probe_set[p][0], probe_set[p][1], probe_cycle[p][0], probe_cycle[p][1]));
          ready = 0;
        end
      end
    end
    if (!ready) begin
      case_fail($sformatf("case %s: no sweep to aim at by cycle %0d", case_name, cycle));
    end else begin
      // both ways of a set are filled and taken over at each of its two visits, a cycle later each time
      longint due[SLOTS][12];
      int place[SLOTS][12];
      int next[SLOTS];
      bit busy;
      foreach (links[p]) begin
        for (int k = 0; k < 12; k++) begin
          longint visit;
          place[p][k] = 40 + 20 * (k / 2);
          visit = probe_cycle[p][0] + 16 * (place[p][k] - probe_set[p][0]) + (SWEEP_CYCLES / 2) * (k % 2);
          while (visit < cycle + 200) begin
            visit += SWEEP_CYCLES;
          end
          due[p][k] = visit - 18 - k / 2;
        end
        for (int i = 1; i < 12; i++) begin
          for (int k = 11; k >= i; k--) begin
            if (due[p][k] < due[p][k - 1]) begin
              longint time_swap;
              int place_swap;
              time_swap = due[p][k];
              due[p][k] = due[p][k - 1];
              due[p][k - 1] = time_swap;
              place_swap = place[p][k];
              place[p][k] = place[p][k - 1];
              place[p][k - 1] = place_swap;
            end
          end
        end
        next[p] = 0;
      end
      do begin
        busy = 0;
        foreach (links[p]) begin
          int slot;
          slot = slot_of(links[p]);
          if (next[p] < 12 && cycle >= due[p][next[p]] - 60) begin
            exchange_id_t x[2];
            exchange_id_t r[2];
            int set;
            set = place[p][next[p]];
            for (int w = 0; w < 2; w++) begin
              x[w] = keyed(base[p], ox_in_set(base[p], 8'(2 * next[p] + w), 8'(set)),
                           id_in_set(base[p], 8'(2 * next[p] + w), 8'(set + w)));
              r[w] = keyed(base[p], x[w].ox_id, id_in_set(base[p], 8'(8'h40 + 2 * next[p] + w), 8'(set + 2 + w)));
              send(slot, traffic.command_of(x[w], 32'd4096));
              send(slot, traffic.data_of(x[w], 32'd900, 1'b0));
            end
            while (cycle < due[p][next[p]]) begin
              wait_cycles(1);
            end
            send(slot, traffic.command_of(r[0], 32'd4096));
            send(slot, traffic.command_of(r[1], 32'd4096));
            pause(slot, 4);
            for (int i = 0; i < 4; i++) begin
              send(slot, traffic.data_of(r[i % 2], 32'(10 + i), 1'b1));
            end
            pause(slot, 24);
            send(slot, traffic.response_of(r[0]));
            send(slot, traffic.response_of(r[1]));
            want(p, conflict("x", r[0]));
            want(p, conflict("x", r[1]));
            want(p, completion(r[0], 22));
            want(p, completion(r[1], 24));
            case_removed += 2;
            next[p]++;
          end
          busy = busy || next[p] < 12;
        end
        wait_cycles(1);
      end while (busy);
    end
    settle(600);
    foreach (links[p]) begin
      config_write(8'(REG_AGE_THRESHOLD + links[p]), 32'h0);
    end
    case_end();
  endtask

  // X reused in both keys after 127 to 129 commands, so that the generation of its entry wraps
  task automatic generation_wrap_group(int group, int between, bit response_first);
    logic [2:0] links[$];
    string order;
    logic [15:0] ox_ids[$];
    logic [15:0] command_ids[$];
    group_links(group, links);
    ox_ids = '{16'h0101, 16'h0202, 16'h0010, 16'h0020, 16'h0055};
    command_ids = '{16'h0100, 16'h0302, 16'h0700, 16'h0066};
    order = "D before the response";
    if (response_first) begin
      order = "response before D";
    end
    case_begin($sformatf("generation wrap, group %0d, %0d commands between, %s", group, between, order), links);
    foreach (links[p]) begin
      int slot;
      exchange_id_t base;
      exchange_id_t x;
      exchange_id_t y_exchange;
      exchange_id_t y_command;
      exchange_id_t d;
      slot = slot_of(links[p]);
      base = free_base(links[p], ox_ids, command_ids);
      x = keyed(base, 16'h0101, 16'h0100);
      y_exchange = keyed(base, 16'h0202, 16'h0700);
      y_command = keyed(base, 16'h0010, 16'h0302);
      d = keyed(base, 16'h0020, 16'h0100);
      send(slot, traffic.command_of(y_exchange, 32'd4096));
      send(slot, traffic.command_of(y_command, 32'd4096));
      send(slot, traffic.command_of(x, 32'd4096));
      send(slot, traffic.data_of(x, 32'd1000, 1'b0));
      for (int i = 0; i < between; i++) begin
        exchange_id_t filler;
        filler = keyed(base, {8'(i), 8'(i) ^ 8'h55}, {8'(i), 8'(i) ^ 8'h66});
        send(slot, traffic.command_of(filler, 32'd4096));
        send(slot, traffic.response_of(filler));
        want(p, completion(filler, 0));
      end

      // R takes over both entries of X in place, and its own entry must stay live
      send(slot, traffic.command_of(x, 32'd4096));
      send(slot, traffic.data_of(x, 32'd20, 1'b0));
      send(slot, traffic.data_of(x, 32'd30, 1'b0));
      pause(slot, 160);
      send(slot, traffic.data_of(x, 32'd40, 1'b0));
      want(p, conflict("xc", x));
      case_removed++;
      if (response_first) begin
        send(slot, traffic.response_of(x));
        send(slot, traffic.command_of(d, 32'd4096));
        want(p, completion(x, 90));
      end else begin
        send(slot, traffic.command_of(d, 32'd4096));
        send(slot, traffic.response_of(x));
        want(p, conflict("c", d));
        use_link(links[p], 0, 1);
      end
      send(slot, traffic.data_of(d, 32'd50, 1'b1));
      send(slot, traffic.response_of(d));
      send(slot, traffic.response_of(y_exchange));
      send(slot, traffic.response_of(y_command));
      want(p, completion(d, 50));
      want(p, completion(y_exchange, 0));
      want(p, completion(y_command, 0));
    end
    case_end();
  endtask

  // B reuses A's OX_ID but A's own entry fills B's command set, so B overflows and A's entry goes
  task automatic own_entry_group(int group);
    logic [2:0] links[$];
    logic [15:0] ox_ids[$];
    logic [15:0] command_ids[$];
    group_links(group, links);
    ox_ids = '{16'h0101, 16'h0001, 16'h0303, 16'h0010};
    command_ids = '{16'h0100, 16'h0302, 16'h0203};
    case_begin($sformatf("replacing command overflows on its old entry, group %0d", group), links);
    foreach (links[p]) begin
      int slot;
      exchange_id_t base;
      exchange_id_t a;
      exchange_id_t e;
      exchange_id_t b;
      exchange_id_t f;
      exchange_id_t g;
      slot = slot_of(links[p]);
      base = free_base(links[p], ox_ids, command_ids);
      a = keyed(base, 16'h0101, 16'h0100);
      e = keyed(base, 16'h0001, 16'h0302);
      b = keyed(base, 16'h0101, 16'h0203);
      f = keyed(base, 16'h0303, 16'h0203);
      g = keyed(base, 16'h0010, 16'h0100);
      step(slot, traffic.command_of(a, 32'd4096));
      step(slot, traffic.command_of(e, 32'd4096));
      send(slot, traffic.command_of(b, 32'd4096));
      send(slot, traffic.data_of(b, 32'd64, 1'b0));
      send(slot, traffic.response_of(b));
      want(p, overflow("c", b));
      use_link(links[p], 2, 0);
      case_removed++;

      // the way and the identifier that A held are free for the next commands
      send(slot, traffic.command_of(f, 32'd4096));
      send(slot, traffic.data_of(f, 32'd128, 1'b0));
      send(slot, traffic.response_of(f));
      send(slot, traffic.command_of(g, 32'd4096));
      send(slot, traffic.data_of(g, 32'd256, 1'b0));
      send(slot, traffic.response_of(g));
      send(slot, traffic.response_of(e));
      want(p, completion(f, 128));
      want(p, completion(g, 256));
      want(p, completion(e, 0));
    end
    case_end();
  endtask

  // eight replacements back to back, IUs without records, then one command: the cleanup queue may hold it
  task automatic held_command(int pipe, int spacing, inout int longest);
    logic [2:0] links[$];
    logic [15:0] none[$];
    exchange_id_t base;
    exchange_id_t data;
    exchange_id_t old[8];
    exchange_id_t reuse[8];
    exchange_id_t target;
    exchange_id_t d;
    int slot;
    bit timed;
    longint start;
    int first_set;
    links.push_back(link_of_pipe(pipe, 0));
    slot = slot_of(links[0]);
    case_begin($sformatf("held command, pipeline %0d, %0d IUs after the replacements", pipe, spacing), links);
    base = free_base(links[0], none, none);
    first_set = 28 * (spacing - 8);
    data = keyed(base, ox_in_set(base, 8'h30, 8'(first_set)), id_in_set(base, 8'h30, 8'(first_set)));
    target = keyed(base, ox_in_set(base, 8'h31, 8'(first_set + 1)), id_in_set(base, 8'h31, 8'(first_set + 1)));
    d = keyed(base, target.ox_id, id_in_set(base, 8'h32, 8'(first_set + 2)));
    send(slot, traffic.command_of(data, 32'd65536));
    send(slot, traffic.command_of(target, 32'd4096));
    for (int i = 0; i < 8; i++) begin
      old[i] = keyed(base, ox_in_set(base, 8'(i), 8'(first_set + 10 + i)), id_in_set(base, 8'(i), 8'(first_set + 10 + i)));
      reuse[i] = keyed(base, old[i].ox_id, id_in_set(base, 8'(8'h40 + i), 8'(first_set + 20 + i)));
      send(slot, traffic.command_of(old[i], 32'd4096));
    end
    wait_slots(500);
    wait_cycles(40);
    for (int i = 0; i < 8; i++) begin
      send(slot, traffic.command_of(reuse[i], 32'd4096));
      want(pipe, conflict("x", reuse[i]));
    end
    for (int i = 0; i < spacing; i++) begin
      send(slot, traffic.data_of(data, 32'd16, 1'b1));
    end
    send(slot, traffic.command_of(d, 32'd4096));
    want(pipe, conflict("x", d));
    for (int i = 0; i < 20; i++) begin
      send(slot, traffic.data_of(data, 32'd16, 1'b1));
    end
    case_removed += 9;

    // only D's record is timed, once every record before it has been taken
    model.max_latency = 0;
    timed = 0;
    start = cycle;
    while (!timed && cycle - start < 2000) begin
      if (model.pending[pipe].size() == 1 && model.pending[pipe][0].record[31:16] == d.ox_id) begin
        measure_latency = 1;
        timed = 1;
      end else if (model.pending[pipe].size() == 0 && slot_queue[slot].size() <= 20) begin
        break;
      end
      wait_cycles(1);
    end
    start = cycle;
    while (model.pending[pipe].size() > 0 && cycle - start < 2000) begin
      wait_cycles(1);
    end
    measure_latency = 0;
    if (timed) begin
      $display("cleanup case %s: D's record after %0d cycles", case_name, model.max_latency);
    end else begin
      case_fail($sformatf("case %s: D's record was not timed alone", case_name));
    end
    if (model.max_latency > longest) begin
      longest = model.max_latency;
    end
    for (int i = 0; i < 8; i++) begin
      send(slot, traffic.response_of(reuse[i]));
      want(pipe, completion(reuse[i], 0));
    end
    send(slot, traffic.response_of(d));
    send(slot, traffic.response_of(data));
    want(pipe, completion(d, 0));
    want(pipe, completion(data, 16 * (spacing + 20)));
    case_end();
  endtask

  // a core reset between families, so that entries a block leaves behind stay within one family
  task automatic fresh_tables();
    wait_quiet(2000);
    core_reset_pulse(16, core_period * 0.3);
    wait_cycles(8);
  endtask

  task automatic test_cleanup();
    real rate;
    int longest;
    int gaps[$];
    watchdog_cycles = 150000;
    gaps = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 12, 16, 160};
    for (int group = 0; group * model.num_pipes < SLOTS; group++) begin
      for (int variant = 0; variant < 4; variant++) begin
        fresh_tables();
        foreach (gaps[i]) begin
          old_identifier_group(group, variant, gaps[i]);
        end
      end
      fresh_tables();
      many_reuses_group(group, 0);
      many_reuses_group(group, 160);
      fresh_tables();
      for (int between = 0; between <= 4; between++) begin
        counterexample_group(group, between);
      end
      fresh_tables();
      own_entry_group(group);
      fresh_tables();
      for (int gap = 0; gap <= 10; gap++) begin
        cleanup_slot_group(group, gap);
      end
      fresh_tables();
      for (int between = 127; between <= 129; between++) begin
        generation_wrap_group(group, between, 0);
        generation_wrap_group(group, between, 1);
      end
    end

    fresh_tables();
    reuse_burst(0, rate);
    $display("FIGURE reuse_burst_desc_per_cycle %0.6f", rate);
    fresh_tables();
    reuse_burst(1, rate);

    fresh_tables();
    longest = 0;
    for (int pipe = 0; pipe < model.num_pipes; pipe++) begin
      for (int spacing = 8; spacing <= 14; spacing++) begin
        held_command(pipe, spacing, longest);
      end
    end
    $display("cleanup: longest latency of a command behind eight replacements %0d cycles, bound %0d", longest,
             HELD_LATENCY_CYCLES);

    fresh_tables();
    cleanup_slot_aging();
    if (failed_cases.size() > 0) begin
      $display("cleanup: %0d cases, %0d with mismatches: %s", cases_run, failed_cases.size(), joined(failed_cases));
    end else begin
      $display("cleanup: %0d cases, none with mismatches", cases_run);
    end
  endtask
