`timescale 1ns / 1ps

// what the probes bound into every lookup pipeline have seen
package exa_ways_probe;
  localparam int PIPES_MAX = 4;

  bit opening;
  bit measuring;
  int probes;
  int way_of[PIPES_MAX][256];
  int opening_writes[PIPES_MAX];
  int rewrites[PIPES_MAX];
  longint stall_cycles[PIPES_MAX];
  longint context_reads[PIPES_MAX][2];

  function automatic void clear();
    for (int p = 0; p < PIPES_MAX; p++) begin
      for (int k = 0; k < 256; k++) begin
        way_of[p][k] = -1;
      end
      opening_writes[p] = 0;
      rewrites[p] = 0;
      stall_cycles[p] = 0;
      context_reads[p][0] = 0;
      context_reads[p][1] = 0;
    end
  endfunction
endpackage

// the pipeline's number comes from its instance name, so the probe fits builds of any size
module exa_ways_probe_point (
  input logic       clk,
  input logic       write_enable,
  input logic [7:0] write_index,
  input logic       write_way,
  input logic       stall,
  input logic       read,
  input logic       read_way
);
  import exa_ways_probe::*;

  int pipe;

  initial begin
    string name;
    name = $sformatf("%m");
    pipe = -1;
    for (int k = 0; k + 7 < name.len(); k++) begin
      if (name.substr(k, k + 6) == "g_pipe[") begin
        pipe = name[k + 7] - "0";
      end
    end
    if (pipe >= 0 && pipe < PIPES_MAX) begin
      probes++;
    end
  end

  always @(posedge clk) begin
    if (pipe >= 0 && pipe < PIPES_MAX) begin
      if (opening && write_enable === 1'b1) begin
        rewrites[pipe] += way_of[pipe][write_index] >= 0;
        way_of[pipe][write_index] = int'(write_way);
        opening_writes[pipe]++;
      end
      if (measuring) begin
        stall_cycles[pipe] += stall === 1'b1;
        if (read === 1'b1) begin
          context_reads[pipe][read_way]++;
        end
      end
    end
  end
endmodule

module exa_interleaved_ways_tb;
  import exa_pkg::*;
  import exa_ref_model::*;
  import exa_traffic::*;
  import exa_ways_probe::*;

  `include "exa_top_harness.svh"

  // context way of every cache write, cache rule stalls and context reads of each pipeline
  bind exa_pipe exa_ways_probe_point u_ways_probe (
    .clk(clk),
    .write_enable(u_cache.write_enable),
    .write_index(u_cache.write_index),
    .write_way(u_cache.write_way),
    .stall(head_valid && !cache_ok),
    .read(s3_context_read),
    .read_way(s3_table_way)
  );

  localparam int QUIET_LIMIT = 4000;
  localparam longint WATCHDOG_CYCLES = 2000000;
  localparam int WARM_CYCLES = 256;
  localparam int MARGIN = 64;
  localparam real BAR = 15.0 / 16.0;
  localparam int LATENCY_BOUND = 13;

  localparam int A_EXCHANGES = 64;
  localparam int A_CYCLES = 16000;
  localparam int B_PER_LINK = 48;
  localparam int B_CYCLES = 30000;
  localparam int RUN_CYCLES = 4096;

  localparam int ORDER_OPENING = 0;
  localparam int ORDER_PARITY = 1;
  localparam int ORDER_RUNS = 2;

  // measurement window
  longint window_cycles;
  bit slot_active[SLOTS];
  longint window_accepts[MAX_PIPES];
  longint dry_cycles;
  longint unknown_ways;

  // runs of one way among the data IUs of a pipeline in accept order; the first and the last run
  // of the window are cut by it and are not counted
  int last_way[MAX_PIPES];
  int run_length[MAX_PIPES];
  bit run_whole[MAX_PIPES];
  int run_count[MAX_PIPES];
  int run_shortest[MAX_PIPES];
  int run_longest[MAX_PIPES];

  // data IUs of way 0 less those of way 1 since the window opened; the span of this count is the largest
  // excess of one way over the other in any stretch of the window
  int balance[MAX_PIPES];
  int balance_low[MAX_PIPES];
  int balance_high[MAX_PIPES];

  // completions of the latency check
  bit timing_responses;
  longint response_cycle[longint];
  int latency_largest;
  int latency_count;
  int latency_overlaps;

  // results
  int cases_run;
  int cases_failed;
  string failed_names;
  int runs_wanted[$];
  int held_up_to;
  int first_below;

  function automatic longint exchange_name(logic [23:0] initiator, logic [15:0] ox_id);
    return longint'({initiator, ox_id});
  endfunction

  function automatic bit in_window();
    return live && measuring;
  endfunction

  function automatic void note_run(int pipe, int way);
    balance[pipe] += (way == 0) ? 1 : -1;
    if (balance[pipe] < balance_low[pipe]) begin
      balance_low[pipe] = balance[pipe];
    end
    if (balance[pipe] > balance_high[pipe]) begin
      balance_high[pipe] = balance[pipe];
    end

    if (way == last_way[pipe]) begin
      run_length[pipe]++;
      return;
    end
    if (last_way[pipe] >= 0 && run_whole[pipe]) begin
      run_count[pipe]++;
      if (run_length[pipe] < run_shortest[pipe]) begin
        run_shortest[pipe] = run_length[pipe];
      end
      if (run_length[pipe] > run_longest[pipe]) begin
        run_longest[pipe] = run_length[pipe];
      end
    end
    run_whole[pipe] = last_way[pipe] >= 0;
    last_way[pipe] = way;
    run_length[pipe] = 1;
  endfunction

  function automatic void note_accept(logic [DESC_BITS-1:0] descriptor);
    frame_t frame;
    logic [63:0] key;
    int pipe;
    int way;
    frame = frame_t'(descriptor[FRAME_BITS-1:0]);
    if (frame.kind != KIND_FRAME) begin
      return;
    end
    pipe = model.pipe_of_link(frame.link);
    key = model.key_of(frame);
    if (in_window()) begin
      window_accepts[pipe]++;
      if (frame.r_ctl == RCTL_DATA) begin
        way = way_of[pipe][fold64(key)];
        if (way < 0) begin
          unknown_ways++;
        end else begin
          note_run(pipe, way);
        end
      end
    end
    if (timing_responses && frame.r_ctl == RCTL_RSP) begin
      latency_overlaps += response_cycle.size() > 0;
      response_cycle[exchange_name(key[63:40], key[15:0])] = cycle;
    end
  endfunction

  function automatic void note_record(logic [RECORD_BITS-1:0] record);
    exchange_record_t seen;
    longint name;
    seen = exchange_record_t'(record);
    if (!timing_responses || seen.kind != EVENT_COMPLETION || seen.source == SOURCE_CONFIG) begin
      return;
    end
    name = exchange_name(seen.initiator, seen.ox_id);
    if (response_cycle.exists(name)) begin
      if (int'(cycle - response_cycle[name]) > latency_largest) begin
        latency_largest = int'(cycle - response_cycle[name]);
      end
      latency_count++;
      response_cycle.delete(name);
    end
  endfunction

  // one clock edge: records, then accepts lowest slot first, then the next descriptors
  always @(posedge core_clk) begin
    bit accepted[SLOTS];
    cycle = cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run still going in cycle %0d", cycle));
      finish_run();
    end

    if (live) begin
      check_handshake();
      if (ev_valid[0] === 1'b1 && ev_ready === 1'b1) begin
        for (int r = 0; r < 2; r++) begin
          if (ev_valid[r] === 1'b1) begin
            logic [RECORD_BITS-1:0] record;
            record = ev_data[RECORD_BITS*r +: RECORD_BITS];
            learn_pipes(record);
            note_record(record);
            model.receive(record, cycle, ticks, 0);
          end
        end
      end
    end

    window_cycles += in_window();
    for (int s = 0; s < SLOTS; s++) begin
      logic [DESC_BITS-1:0] descriptor;
      descriptor = desc_data[DESC_BITS*s +: DESC_BITS];
      accepted[s] = live && desc_valid[s] === 1'b1 && desc_ready[s] === 1'b1;
      if (in_window() && slot_active[s] && desc_valid[s] !== 1'b1) begin
        dry_cycles++;
      end
      if (accepted[s]) begin
        note_accept(descriptor);
        model.accept(s, descriptor, cycle, ticks, 1'b1);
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

  task automatic finish_run();
    close_run($sformatf("%0d errors, seed %0d", bench_errors, seed));
  endtask

  function automatic int queued();
    return slot_queue[0].size() + slot_queue[1].size() + slot_queue[2].size() + slot_queue[3].size();
  endfunction

  task automatic wait_quiet(int limit);
    longint start;
    start = cycle;
    while (queued() > 0 || model.pending_total() > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("cycle %0d: %0d records missing after %0d cycles, first %s", cycle, model.pending_total(),
                       limit, model.first_pending()));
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

  // the descriptor on the pins stays; the data queued behind it is withdrawn
  task automatic cut_queues();
    for (int s = 0; s < SLOTS; s++) begin
      while (slot_queue[s].size() > 1) begin
        void'(slot_queue[s].pop_back());
      end
    end
  endtask

  function automatic bit listed(string list, string name);
    int start;
    start = 0;
    for (int k = 0; k <= list.len(); k++) begin
      if (k == list.len() || list[k] == ",") begin
        if (list.substr(start, k - 1) == name) begin
          return 1;
        end
        start = k + 1;
      end
    end
    return 0;
  endfunction

  function automatic void read_runs(string list);
    int start;
    runs_wanted.delete();
    start = 0;
    for (int k = 0; k <= list.len(); k++) begin
      if (k == list.len() || list[k] == ",") begin
        if (k > start) begin
          string word;
          word = list.substr(start, k - 1);
          runs_wanted.push_back(word.atoi());
        end
        start = k + 1;
      end
    end
  endfunction

  task automatic start_case(string name);
    case_name = name;
    hold_core_reset();
    release_core_reset(16);
    opening = 0;
    measuring = 0;
    timing_responses = 0;
    window_cycles = 0;
    clear();
    for (int p = 0; p < MAX_PIPES; p++) begin
      window_accepts[p] = 0;
      last_way[p] = -1;
      run_length[p] = 0;
      run_whole[p] = 0;
      run_count[p] = 0;
      run_shortest[p] = 1 << 30;
      run_longest[p] = 0;
      balance[p] = 0;
      balance_low[p] = 0;
      balance_high[p] = 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_active[s] = 0;
    end
    dry_cycles = 0;
    unknown_ways = 0;
    response_cycle.delete();
    latency_largest = 0;
    latency_count = 0;
    latency_overlaps = 0;
  endtask

  // the commands retire, and each pipeline must have written the context of every one of them
  task automatic finish_opening(int commands[MAX_PIPES], inout string problem);
    wait_quiet(QUIET_LIMIT);
    wait_cycles(32);
    opening = 0;
    for (int p = 0; p < model.num_pipes; p++) begin
      if (rewrites[p] > 0) begin
        problem = {problem, $sformatf(", pipeline %0d wrote %0d sets twice while opening", p, rewrites[p])};
      end
      if (opening_writes[p] != commands[p]) begin
        problem = {problem, $sformatf(", pipeline %0d wrote %0d contexts for %0d commands", p, opening_writes[p],
                                      commands[p])};
      end
    end
  endtask

  task automatic measure(int cycles);
    wait_cycles(WARM_CYCLES);
    measuring = 1;
    wait_cycles(cycles);
    measuring = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_active[s] && slot_queue[s].size() == 0) begin
        fail($sformatf("stimulus: slot %0d ran out of descriptors in the window", s));
      end
    end
  endtask

  function automatic real rate_of(int pipe);
    if (window_cycles == 0) begin
      return 0.0;
    end
    return real'(window_accepts[pipe]) / real'(window_cycles);
  endfunction

  function automatic string stimulus_problems();
    string problem;
    problem = "";
    if (dry_cycles > 0) begin
      problem = {problem, $sformatf(", a slot was idle in %0d cycles of the window", dry_cycles)};
    end
    if (unknown_ways > 0) begin
      problem = {problem, $sformatf(", %0d data IUs of a set with no context way seen", unknown_ways)};
    end
    return problem;
  endfunction

  function automatic void judge(string name, bit passed, string problem, string line);
    cases_run++;
    if (problem != "") begin
      fail($sformatf("stimulus of case %s%s", name, problem));
      passed = 0;
    end
    if (!passed) begin
      cases_failed++;
      failed_names = (failed_names == "") ? name : {failed_names, ", ", name};
      fail($sformatf("case %s failed", name));
    end
    $display("case %s: %s%s: %s", name, line, problem, passed ? "PASS" : "FAIL");
  endfunction

  // link 0 alone: n exchanges opened back to back, each in an exchange set and a command set of its own,
  // then data IUs of random length in every cycle, served in the given turn order
  task automatic single_link_case(string name, string figure, int exchanges, int order, int run, int cycles,
                                  bit time_responses);
    exchange_id_t opened[$];
    int ways[2][$];
    int turn[$];
    int commands[MAX_PIPES];
    int pointer[2];
    int needed;
    int pipe;
    int expected_run;
    int same_way;
    real rate;
    string problem;
    string formation;
    string line;

    start_case(name);
    problem = "";
    pipe = model.pipe_of_link(3'd0);
    for (int p = 0; p < MAX_PIPES; p++) begin
      commands[p] = 0;
    end

    opening = 1;
    for (int j = 0; j < exchanges; j++) begin
      opened.push_back(traffic.new_exchange(3'd0, (5 * j + 3) % 256, (7 * j + 11) % 256));
      send(0, traffic.command_of(opened[j], 32'd1048576));
      commands[pipe]++;
    end
    finish_opening(commands, problem);

    // input A and the opening order are formed only where consecutive new exchanges alternate between the
    // context ways; the runs are formed from the ways as they are
    same_way = 0;
    for (int j = 0; j < exchanges; j++) begin
      int way;
      way = way_of[pipe][traffic.exchange_set_of(opened[j])];
      if (way < 0) begin
        problem = {problem, $sformatf(", exchange %0d has no context way", j)};
        break;
      end
      if (j > 0 && way == way_of[pipe][traffic.exchange_set_of(opened[j - 1])]) begin
        same_way++;
      end
      ways[way].push_back(j);
    end
    formation = "";
    if (order != ORDER_RUNS && same_way > 0) begin
      formation = $sformatf(", not formed: %0d of %0d consecutive new exchanges took the same context way", same_way,
                            exchanges - 1);
    end
    if (order == ORDER_RUNS && problem == "" && (ways[0].size() == 0 || ways[1].size() == 0)) begin
      problem = {problem, ", one context way holds no exchange"};
    end

    // one round of the turn order
    case (order)
      ORDER_OPENING: begin
        for (int j = 0; j < exchanges; j++) begin
          turn.push_back(j);
        end
        expected_run = 1;
      end
      ORDER_PARITY: begin
        for (int j = 0; j < exchanges; j += 2) begin
          turn.push_back(j);
        end
        for (int j = 1; j < exchanges; j += 2) begin
          turn.push_back(j);
        end
        expected_run = exchanges / 2;
      end
      default: begin
        pointer[0] = 0;
        pointer[1] = 0;
        for (int k = 0; k < 2 * ((exchanges + 2 * run - 1) / (2 * run)); k++) begin
          for (int i = 0; i < run; i++) begin
            turn.push_back(ways[k % 2][pointer[k % 2] % ways[k % 2].size()]);
            pointer[k % 2]++;
          end
        end
        expected_run = run;
      end
    endcase

    if (problem == "") begin
      slot_active[0] = 1;
      needed = WARM_CYCLES + cycles + MARGIN;
      while (slot_queue[0].size() < needed) begin
        foreach (turn[k]) begin
          send(0, traffic.data_of(opened[turn[k]], 32'(1 + traffic.below(2048)), 1'b1));
        end
      end
      measure(cycles);
      cut_queues();
      timing_responses = time_responses;
    end

    // the data IUs go on in the turn order over the exchanges still open, with the response of the next
    // exchange of the turn order after every 15 of them, so that no two completions meet
    if (timing_responses) begin
      int open_turn[$];
      int next;
      open_turn = turn;
      next = 0;
      foreach (turn[k]) begin
        repeat (15) begin
          next = next % open_turn.size();
          send(0, traffic.data_of(opened[open_turn[next]], 32'(1 + traffic.below(2048)), 1'b1));
          next++;
        end
        send(0, traffic.response_of(opened[turn[k]]));
        for (int i = 0; i < open_turn.size(); i++) begin
          if (open_turn[i] == turn[k]) begin
            open_turn.delete(i);
            if (i < next) begin
              next--;
            end
            break;
          end
        end
      end
    end else begin
      foreach (opened[j]) begin
        send(0, traffic.response_of(opened[j]));
      end
    end
    wait_quiet(QUIET_LIMIT);
    timing_responses = 0;

    problem = {problem, stimulus_problems()};
    if (problem == "" && formation == ""
        && (run_count[pipe] == 0 || run_shortest[pipe] != expected_run || run_longest[pipe] != expected_run)) begin
      problem = {problem, $sformatf(", %0d whole runs of one way from %0d to %0d IUs where %0d was asked for", run_count[pipe],
                                    run_shortest[pipe], run_longest[pipe], expected_run)};
    end
    rate = rate_of(pipe);
    line = $sformatf("pipeline %0d %0.6f descriptors a cycle over %0d cycles, %0d exchanges, way runs %0d to %0d (%0d whole), excess of one way %0d, %0d cycles held by the cache rule, context reads %0d and %0d",
                     pipe, rate, cycles, exchanges, run_shortest[pipe], run_longest[pipe], run_count[pipe],
                     balance_high[pipe] - balance_low[pipe],
                     stall_cycles[pipe], context_reads[pipe][0], context_reads[pipe][1]);
    judge(name, rate >= BAR, {problem, formation}, line);
    $display("FIGURE %s %0.6f", figure, rate);
    if (order == ORDER_RUNS && problem == "") begin
      if (rate >= BAR && first_below < 0) begin
        held_up_to = run;
      end
      if (rate < BAR && first_below < 0) begin
        first_below = run;
      end
    end

    if (time_responses) begin
      string timing_problem;
      timing_problem = "";
      if (latency_count != exchanges) begin
        timing_problem = $sformatf(", %0d completions timed of %0d", latency_count, exchanges);
      end
      if (latency_overlaps > 0) begin
        timing_problem = {timing_problem, $sformatf(", %0d responses accepted while a completion was outstanding",
                                                    latency_overlaps)};
      end
      judge({name, " latency"}, latency_largest <= LATENCY_BOUND, timing_problem,
            $sformatf("largest %0d cycles from accept to completion over %0d responses among the data, one at a time, bound %0d",
                      latency_largest, latency_count, LATENCY_BOUND));
      $display("FIGURE %s_latency_cycles %0d", figure, latency_largest);
    end
  endtask

  // every link: exchanges on random keys, each in an exchange set and a command set of its own within its
  // pipeline, opened one link after the other; then data IUs in every
  // cycle on every slot, each link's exchanges in turn in the order of their sets and the two links of a slot
  // taking turns, so that the keys decide how the context ways follow each other
  task automatic keyed_case(int key_seed);
    exchange_id_t opened[LINKS][$];
    int turn[LINKS][$];
    bit exchange_taken[MAX_PIPES][256];
    bit command_taken[MAX_PIPES][256];
    int commands[MAX_PIPES];
    int needed;
    int lowest_pipe;
    real lowest;
    string problem;
    string name;
    string line;

    name = $sformatf("input B, keys of seed %0d", key_seed);
    start_case(name);
    problem = "";
    traffic = new(model, key_seed);
    for (int p = 0; p < MAX_PIPES; p++) begin
      commands[p] = 0;
      for (int k = 0; k < 256; k++) begin
        exchange_taken[p][k] = 0;
        command_taken[p][k] = 0;
      end
    end

    for (int l = 0; l < LINKS; l++) begin
      int pipe;
      pipe = model.pipe_of_link(3'(l));
      for (int j = 0; j < B_PER_LINK; j++) begin
        exchange_id_t id;
        do begin
          id = traffic.new_exchange(3'(l), -1, -1);
        end while (exchange_taken[pipe][traffic.exchange_set_of(id)] || command_taken[pipe][traffic.command_set_of(id)]);
        exchange_taken[pipe][traffic.exchange_set_of(id)] = 1;
        command_taken[pipe][traffic.command_set_of(id)] = 1;
        opened[l].push_back(id);
        commands[pipe]++;
      end
    end

    opening = 1;
    for (int s = 0; s < SLOTS; s++) begin
      for (int l = 2 * s; l < 2 * s + 2; l++) begin
        for (int j = 0; j < B_PER_LINK; j++) begin
          send(s, traffic.command_of(opened[l][j], 32'd1048576));
        end
      end
      while (slot_queue[s].size() > 0) begin
        @(negedge core_clk);
      end
    end
    finish_opening(commands, problem);

    for (int l = 0; l < LINKS; l++) begin
      int order[$];
      for (int j = 0; j < B_PER_LINK; j++) begin
        order.push_back(traffic.exchange_set_of(opened[l][j]) * 256 + j);
      end
      order.sort();
      foreach (order[k]) begin
        turn[l].push_back(order[k] % 256);
      end
    end

    if (problem == "") begin
      needed = WARM_CYCLES + B_CYCLES + MARGIN;
      for (int s = 0; s < SLOTS; s++) begin
        slot_active[s] = 1;
        for (int k = 0; slot_queue[s].size() < needed; k++) begin
          send(s, traffic.data_of(opened[2 * s + k % 2][turn[2 * s + k % 2][(k / 2) % B_PER_LINK]],
                                  32'(1 + traffic.below(2048)), 1'b1));
        end
      end
      measure(B_CYCLES);
      cut_queues();
    end
    for (int j = 0; j < B_PER_LINK; j++) begin
      for (int l = 0; l < LINKS; l++) begin
        send(l / 2, traffic.response_of(opened[l][j]));
      end
    end
    wait_quiet(QUIET_LIMIT);

    problem = {problem, stimulus_problems()};
    lowest = 1.0e9;
    lowest_pipe = 0;
    line = "";
    for (int p = 0; p < model.num_pipes; p++) begin
      if (rate_of(p) < lowest) begin
        lowest = rate_of(p);
        lowest_pipe = p;
      end
      line = {line, $sformatf("%spipeline %0d %0.6f (way runs up to %0d, excess of one way %0d, %0d cycles held by the cache rule)",
                              (p > 0) ? ", " : "", p, rate_of(p), run_longest[p], balance_high[p] - balance_low[p], stall_cycles[p])};
    end
    judge(name, lowest >= BAR, problem,
          $sformatf("lowest pipeline %0d %0.6f descriptors a cycle over %0d cycles; %s", lowest_pipe, lowest, B_CYCLES, line));
    $display("FIGURE interleaved_ways_input_b_seed%0d %0.6f", key_seed, lowest);
  endtask

  initial begin
    string cases;
    string runs;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    cases = "opening,input_a,input_b,grouped";
    if ($value$plusargs("cases=%s", cases)) begin
    end
    runs = "1,2,4,8,12,16,20,24,32,48,64,96,128";
    if ($value$plusargs("runs=%s", runs)) begin
    end
    read_runs(runs);
    cycle = 0;
    ticks = 0;
    bench_errors = 0;
    pipes_known = 0;
    live = 0;
    opening = 0;
    measuring = 0;
    timing_responses = 0;
    window_cycles = 0;
    cases_run = 0;
    cases_failed = 0;
    failed_names = "";
    held_up_to = 0;
    first_below = -1;
    for (int s = 0; s < SLOTS; s++) begin
      slot_queue[s].delete();
      from_queue[s] = 0;
      slot_active[s] = 0;
    end
    model = new();
    traffic = new(model, seed);

    power_up();
    send(0, traffic.config_descriptor(CONFIG_READ, REG_BLOCK_INFO, 32'h0, PROBE_TAG));
    wait_quiet(200);
    if (!pipes_known) begin
      fail("no answer to BLOCK_INFO");
      finish_run();
    end
    if (probes != model.num_pipes) begin
      fail($sformatf("BLOCK_INFO gives %0d pipelines, and %0d probes are bound into them", model.num_pipes, probes));
      finish_run();
    end

    if (listed(cases, "opening")) begin
      single_link_case("opening order", "interleaved_ways_opening_order", A_EXCHANGES, ORDER_OPENING, 1, A_CYCLES, 1);
    end
    if (listed(cases, "input_a")) begin
      single_link_case("input A", "interleaved_ways_input_a", A_EXCHANGES, ORDER_PARITY, 1, A_CYCLES, 1);
    end
    if (listed(cases, "input_b")) begin
      for (int key_seed = 1; key_seed <= 3; key_seed++) begin
        keyed_case(key_seed);
      end
    end
    if (listed(cases, "grouped")) begin
      foreach (runs_wanted[k]) begin
        int exchanges;
        exchanges = (2 * runs_wanted[k] > A_EXCHANGES) ? 2 * runs_wanted[k] : A_EXCHANGES;
        single_link_case($sformatf("runs of %0d", runs_wanted[k]), $sformatf("interleaved_ways_runs_%0d", runs_wanted[k]),
                         exchanges, ORDER_RUNS, runs_wanted[k], RUN_CYCLES, 0);
      end
      if (first_below < 0) begin
        $display("grouped runs: 15/16 held at every run length asked for, up to %0d", held_up_to);
      end else begin
        $display("grouped runs: 15/16 held up to runs of %0d, first below at runs of %0d", held_up_to, first_below);
      end
    end

    if (cases_run == 0) begin
      fail($sformatf("no case in +cases=%s", cases));
    end
    $display("interleaved-ways cases %0d on %0d pipelines, failed %0d%s", cases_run, model.num_pipes, cases_failed,
             (cases_failed > 0) ? {": ", failed_names} : "");
    finish_run();
  end

endmodule
