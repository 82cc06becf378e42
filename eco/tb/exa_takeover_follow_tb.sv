`timescale 1ns / 1ps

module exa_takeover_follow_tb;
  import exa_pkg::*;
  import exa_ref_model::*;
  import exa_traffic::*;

  `include "exa_top_harness.svh"

  localparam int QUIET_LIMIT = 400;

  // variants
  localparam int WAYS = 2;
  localparam int DISTANCES = 4;
  localparam int GAPS = 2;
  localparam int LOADS = 2;
  localparam int PHASES = 16;

  localparam int GAP_IDLE = 0;
  localparam int GAP_FILLED = 1;
  localparam int LOAD_QUIET = 0;
  localparam int LOAD_BUSY = 1;

  localparam int LEAD_CYCLES = 24;
  localparam int TAIL_DATA = 4;
  localparam logic [31:0] TAIL_LENGTH = 32'd512;
  localparam int BACKGROUND_DATA = 160;

  localparam int SET_FILLER_EXCHANGE = 8'h21;
  localparam int SET_FILLER_COMMAND = 8'h61;
  localparam int SET_OLD_EXCHANGE = 8'h30;
  localparam int SET_OTHER_EXCHANGE = 8'h31;
  localparam int SET_NEW_EXCHANGE = 8'h32;
  localparam int SET_COMMAND = 8'h80;

  // the case under way
  int target;
  exchange_id_t takeover;
  exchange_id_t follower;
  logic [DESC_BITS-1:0] takeover_descriptor;
  logic [DESC_BITS-1:0] follower_descriptor;
  longint takeover_cycle;
  longint follower_cycle;
  longint takeover_position;
  longint follower_position;
  bit follower_met_exchange;
  int follower_met_commands;
  bit follower_met_own_key;
  logic [RECORD_BITS-1:0] takeover_records[$];
  logic [RECORD_BITS-1:0] follower_records[$];
  logic [RECORD_BITS-1:0] closings[$];
  logic [15:0] miss_tag;
  logic [15:0] stale_tag;
  logic [31:0] miss_read;
  logic [31:0] stale_read;
  bit miss_seen;
  bit stale_seen;

  // results
  string case_problem;
  int cases_run;
  int cases_formed;
  int cases_off_distance;
  int cases_failed;
  int cases_listed;
  int case_lines;
  int follower_as_specified;
  int formed_by_variant[int];
  int run_by_pipe[MAX_PIPES];
  int failed_by_pipe[MAX_PIPES];
  int run_by_way[WAYS];
  int failed_by_way[WAYS];
  int run_by_distance[DISTANCES + 1];
  int failed_by_distance[DISTANCES + 1];
  int run_by_gap[GAPS];
  int failed_by_gap[GAPS];
  int run_by_load[LOADS];
  int failed_by_load[LOADS];
  int follower_outcomes[string];
  int run_by_spacing[string];
  int failed_by_spacing[string];

  string way_names[WAYS] = '{"old entry placed first", "old entry placed second"};
  string gap_names[GAPS] = '{"idle gap", "filled gap"};
  string load_names[LOADS] = '{"slots quiet", "slots busy"};

  function automatic string outcome(logic [RECORD_BITS-1:0] record);
    command_record_t seen;
    seen = command_record_t'(record);
    return $sformatf("%s (exchange %0d, command %0d)",
                     (seen.kind == EVENT_CONFLICT) ? "conflict" : (seen.kind == EVENT_OVERFLOW) ? "overflow"
                     : $sformatf("type %0d", seen.kind),
                     seen.table_exchange, seen.table_command);
  endfunction

  function automatic bit is_command_of(logic [RECORD_BITS-1:0] record, exchange_id_t id);
    command_record_t seen;
    seen = command_record_t'(record);
    return (seen.kind == EVENT_CONFLICT || seen.kind == EVENT_OVERFLOW) && seen.source == 3'(target)
           && seen.ox_id == id.ox_id && seen.initiator == id.initiator && seen.command_id == id.command_id
           && seen.sq_id == id.sq_id;
  endfunction

  // records of the case as the port shows them, before the model judges them
  function automatic void capture(logic [RECORD_BITS-1:0] record);
    exchange_record_t exchange;
    config_record_t answer;
    exchange = exchange_record_t'(record);
    answer = config_record_t'(record);
    if (is_command_of(record, takeover)) begin
      takeover_records.push_back(record);
    end else if (is_command_of(record, follower)) begin
      follower_records.push_back(record);
    end else if (exchange.kind inside {EVENT_COMPLETION, EVENT_ABORTED, EVENT_LOST} && exchange.source == 3'(target)
                 && exchange.ox_id == follower.ox_id && exchange.initiator == follower.initiator) begin
      closings.push_back(record);
    end else if (answer.kind == EVENT_CONFIG && answer.tag == miss_tag) begin
      miss_read = answer.data;
      miss_seen = 1;
    end else if (answer.kind == EVENT_CONFIG && answer.tag == stale_tag) begin
      stale_read = answer.data;
      stale_seen = 1;
    end
  endfunction

  // what the command behind the takeover meets, from the model's tables before it
  function automatic void note_follower();
    frame_t frame;
    logic [63:0] key;
    logic [47:0] tag;
    logic [7:0] command_set;
    frame = frame_t'(follower_descriptor[FRAME_BITS-1:0]);
    key = model.key_of(frame);
    tag = command_tag(key[63:40], frame.sq_id, frame.command_id);
    command_set = command_index(tag, frame.command_id[7:0]);
    follower_met_exchange = model.find_exchange(target, fold64(key), key) >= 0;
    follower_met_commands = model.command_set_size(target, command_set);
    follower_met_own_key = model.find_command(target, command_set, {tag, frame.command_id[7:0]}) >= 0;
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
            capture(record);
            model.receive(record, cycle, ticks, 0);
          end
        end
      end
    end

    for (int s = 0; s < SLOTS; s++) begin
      logic [DESC_BITS-1:0] descriptor;
      descriptor = desc_data[DESC_BITS*s +: DESC_BITS];
      accepted[s] = live && desc_valid[s] === 1'b1 && desc_ready[s] === 1'b1;
      if (accepted[s]) begin
        if (descriptor === takeover_descriptor) begin
          takeover_cycle = cycle;
          takeover_position = model.next_position[target];
        end
        if (descriptor === follower_descriptor) begin
          follower_cycle = cycle;
          follower_position = model.next_position[target];
          note_follower();
        end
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

  task automatic pause(int slot, int cycles);
    entry_t entry;
    entry.descriptor = '0;
    entry.pause = 1;
    repeat (cycles) slot_queue[slot].push_back(entry);
  endtask

  task automatic finish_run();
    close_run($sformatf("%0d errors, seed %0d", bench_errors, seed));
  endtask

  // records that never come are failed once and dropped, so the next case starts clean
  task automatic wait_quiet(int limit);
    longint start;
    start = cycle;
    while (slot_queue[0].size() + slot_queue[1].size() + slot_queue[2].size() + slot_queue[3].size() > 0
           || model.pending_total() > 0) begin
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

  task automatic config_read(int slot, logic [7:0] address, logic [15:0] tag);
    send(slot, traffic.config_descriptor(CONFIG_READ, address, 32'(traffic.random64()), tag));
  endtask

  // tables, registers and aging windows start afresh, so each phase offset meets the same state
  task automatic core_reset();
    hold_core_reset();
    release_core_reset(16);
  endtask

  // command A takes over the old entry of a full command set with a new exchange key X, and
  // command B on X with a new key of that set follows at the given distance
  task automatic run_case(int way, int distance, int gap, int load, int phase);
    exchange_id_t background[SLOTS];
    exchange_id_t filler;
    exchange_id_t old_entry;
    exchange_id_t other_entry;
    logic [2:0] link;
    int errors_before;
    int old_way_before;
    int length;
    bit built;
    bit formed;
    string spacing;
    logic [31:0] transferred;
    command_record_t wanted;
    exchange_record_t closing;

    case_name = $sformatf("pipeline %0d, %s, distance %0d, %s, %s, phase %0d", target, way_names[way], distance,
                          (distance == 1) ? "back to back" : gap_names[gap], load_names[load], phase);
    case_problem = "";
    errors_before = bench_errors + model.error_count;
    old_way_before = model.old_way_taken;
    core_reset();

    link = 3'(2 * target);
    for (int s = 0; s < SLOTS; s++) begin
      background[s] = traffic.new_exchange(3'(2 * s), 8'h10 + s, 8'h10 + s);
    end
    filler = traffic.new_exchange(link, SET_FILLER_EXCHANGE, SET_FILLER_COMMAND);
    old_entry = traffic.new_exchange(link, SET_OLD_EXCHANGE, SET_COMMAND);
    other_entry = traffic.new_exchange(link, SET_OTHER_EXCHANGE, SET_COMMAND);
    takeover = traffic.reuse_command(old_entry, SET_NEW_EXCHANGE);
    follower = traffic.reuse_exchange(takeover, SET_COMMAND);
    takeover_descriptor = traffic.command_of(takeover, 32'd65536);
    follower_descriptor = traffic.command_of(follower, 32'd65536);
    takeover_cycle = 0;
    follower_cycle = 0;
    takeover_records.delete();
    follower_records.delete();
    closings.delete();
    miss_tag = 16'h2000 + 16'(2 * (cases_run % 4096));
    stale_tag = miss_tag + 16'h1;
    miss_seen = 0;
    stale_seen = 0;

    // the other pipelines carry data in every cycle of the case
    if (load == LOAD_BUSY) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (model.pipe_of_link(3'(2 * s)) != target) begin
          send(s, traffic.command_of(background[s], 32'd1048576));
          repeat (BACKGROUND_DATA) send(s, traffic.data_of(background[s], 32'd2048, 1'b1));
          send(s, traffic.response_of(background[s]));
        end
      end
    end

    // fill the command set, then let the pipeline drain or keep it pressed
    send(target, traffic.command_of(filler, 32'd1048576));
    if (way == 0) begin
      send(target, traffic.command_of(old_entry, 32'd65536));
      send(target, traffic.command_of(other_entry, 32'd65536));
    end else begin
      send(target, traffic.command_of(other_entry, 32'd65536));
      send(target, traffic.command_of(old_entry, 32'd65536));
    end
    length = LEAD_CYCLES + phase;
    if (load == LOAD_BUSY) begin
      repeat (length) send(target, traffic.data_of(filler, 32'd2048, 1'b1));
    end else begin
      pause(target, length);
    end

    send(target, takeover_descriptor);
    if (gap == GAP_FILLED) begin
      repeat (distance - 1) send(target, traffic.data_of(filler, 32'd2048, 1'b1));
    end else begin
      pause(target, distance - 1);
    end
    send(target, follower_descriptor);

    // X now belongs to B, the first exchange lost its pairing to A, the other entry is untouched
    repeat (TAIL_DATA) send(target, traffic.data_of(follower, TAIL_LENGTH, 1'b0));
    send(target, traffic.response_of(follower));
    send(target, traffic.response_of(old_entry));
    send(target, traffic.response_of(other_entry));
    send(target, traffic.response_of(filler));
    wait_quiet(QUIET_LIMIT);

    config_read(target, 8'(REG_MISS_COUNT + link), miss_tag);
    config_read(target, 8'(REG_STALE_COUNT + link), stale_tag);
    wait_quiet(QUIET_LIMIT);

    // B must meet X and a full set without its key, and a stall may move it off the distance asked for
    built = takeover_cycle > 0 && follower_cycle > 0 && follower_met_exchange && follower_met_commands == 2
            && !follower_met_own_key && model.old_way_taken == old_way_before + 1;
    formed = built && follower_cycle - takeover_cycle == distance
             && follower_position - takeover_position == ((gap == GAP_FILLED) ? distance : 1);
    if (!built) begin
      case_problem = {case_problem, $sformatf(", not built: B met %0d exchange and %0d command entries, own key %0d",
                                              follower_met_exchange, follower_met_commands, follower_met_own_key)};
    end

    // records against the specification itself
    wanted = '0;
    wanted.kind = EVENT_CONFLICT;
    wanted.source = 3'(target);
    wanted.link = link;
    wanted.table_command = 1'b1;
    wanted.ox_id = takeover.ox_id;
    wanted.initiator = takeover.initiator;
    wanted.command_id = takeover.command_id;
    wanted.sq_id = takeover.sq_id;
    wanted.target = takeover.target;
    if (takeover_records.size() != 1 || takeover_records[0] !== wanted) begin
      case_problem = {case_problem, $sformatf(", command A sent %0d records%s, the specification requires one %s",
                                              takeover_records.size(),
                                              (takeover_records.size() > 0) ? {", first ", outcome(takeover_records[0])} : "",
                                              outcome(wanted))};
    end

    wanted.table_exchange = 1'b1;
    wanted.table_command = 1'b0;
    wanted.command_id = follower.command_id;
    wanted.sq_id = follower.sq_id;
    if (follower_records.size() == 1) begin
      follower_outcomes[outcome(follower_records[0])]++;
    end else begin
      follower_outcomes[$sformatf("%0d records", follower_records.size())]++;
    end
    if (follower_records.size() == 1 && follower_records[0] === wanted) begin
      follower_as_specified++;
    end else begin
      case_problem = {case_problem, $sformatf(", command B sent %s, the specification requires %s",
                                              (follower_records.size() == 1) ? outcome(follower_records[0])
                                              : $sformatf("%0d records", follower_records.size()),
                                              outcome(wanted))};
    end

    transferred = TAIL_LENGTH * TAIL_DATA;
    closing = '0;
    if (closings.size() > 0) begin
      closing = exchange_record_t'(closings[0]);
    end
    if (closings.size() != 1 || closing.kind != EVENT_COMPLETION || closing.link != link
        || closing.transferred != transferred) begin
      case_problem = {case_problem, $sformatf(", X closed by %0d records%s, the specification requires one completion of %0d bytes",
                                              closings.size(),
                                              (closings.size() > 0) ? $sformatf(", first type %0d with %0d bytes",
                                                                                closing.kind, closing.transferred) : "",
                                              transferred)};
    end
    if (!miss_seen || !stale_seen || miss_read != 0 || stale_read != 1) begin
      case_problem = {case_problem, $sformatf(", MISS_COUNT %0d and STALE_COUNT %0d where 0 and 1 are required",
                                              miss_read, stale_read)};
    end
    if (built && !formed) begin
      cases_off_distance++;
    end

    cases_run++;
    cases_formed += formed;
    if (formed) begin
      formed_by_variant[((target * WAYS + way) * (DISTANCES + 1) + distance) * GAPS * LOADS + gap * LOADS + load]++;
    end
    run_by_pipe[target]++;
    run_by_way[way]++;
    run_by_distance[distance]++;
    run_by_gap[gap]++;
    run_by_load[load]++;
    spacing = $sformatf("%0d cycles, %0d descriptors", follower_cycle - takeover_cycle,
                        follower_position - takeover_position);
    run_by_spacing[spacing]++;
    if (case_problem != "" || bench_errors + model.error_count > errors_before) begin
      cases_failed++;
      failed_by_spacing[spacing]++;
      failed_by_pipe[target]++;
      failed_by_way[way]++;
      failed_by_distance[distance]++;
      failed_by_gap[gap]++;
      failed_by_load[load]++;
      if (cases_listed < case_lines) begin
        cases_listed++;
        $display("case %s: FAIL, B accepted %0d cycles and %0d descriptors behind A%s", case_name,
                 follower_cycle - takeover_cycle, follower_position - takeover_position, case_problem);
      end
    end
  endtask

  task automatic report();
    int unformed;
    $display("takeover-follow cases %0d on %0d pipelines, failed %0d, command B as specified in %0d; %0d at the distance asked for, %0d moved by a stall",
             cases_run, model.num_pipes, cases_failed, follower_as_specified, cases_formed, cases_off_distance);
    foreach (follower_outcomes[name]) begin
      $display("command B sent %s: %0d cases", name, follower_outcomes[name]);
    end
    for (int p = 0; p < model.num_pipes; p++) begin
      $display("failed cases, pipeline %0d: %0d of %0d", p, failed_by_pipe[p], run_by_pipe[p]);
    end
    for (int k = 0; k < WAYS; k++) begin
      $display("failed cases, %s: %0d of %0d", way_names[k], failed_by_way[k], run_by_way[k]);
    end
    for (int d = 1; d <= DISTANCES; d++) begin
      $display("failed cases, distance %0d: %0d of %0d", d, failed_by_distance[d], run_by_distance[d]);
    end
    foreach (run_by_spacing[name]) begin
      $display("failed cases, B accepted %s behind A: %0d of %0d", name,
               failed_by_spacing.exists(name) ? failed_by_spacing[name] : 0, run_by_spacing[name]);
    end
    for (int k = 0; k < GAPS; k++) begin
      $display("failed cases, %s: %0d of %0d", gap_names[k], failed_by_gap[k], run_by_gap[k]);
    end
    for (int k = 0; k < LOADS; k++) begin
      $display("failed cases, %s: %0d of %0d", load_names[k], failed_by_load[k], run_by_load[k]);
    end

    // every variant must have formed in at least one phase
    unformed = 0;
    for (int p = 0; p < model.num_pipes; p++) begin
      for (int way = 0; way < WAYS; way++) begin
        for (int distance = 1; distance <= DISTANCES; distance++) begin
          for (int gap = 0; gap < ((distance == 1) ? 1 : GAPS); gap++) begin
            for (int load = 0; load < LOADS; load++) begin
              if (!formed_by_variant.exists(((p * WAYS + way) * (DISTANCES + 1) + distance) * GAPS * LOADS + gap * LOADS + load)) begin
                unformed++;
              end
            end
          end
        end
      end
    end
    if (unformed > 0) begin
      fail($sformatf("%0d variants formed in no phase", unformed));
    end
    if (cases_failed > 0) begin
      fail($sformatf("%0d of %0d cases failed", cases_failed, cases_run));
    end
  endtask

  initial begin
    int only_pipe;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    case_lines = 12;
    if ($value$plusargs("case_lines=%d", case_lines)) begin
    end
    only_pipe = -1;
    if ($value$plusargs("pipe=%d", only_pipe)) begin
    end
    cycle = 0;
    ticks = 0;
    bench_errors = 0;
    pipes_known = 0;
    live = 0;
    cases_run = 0;
    cases_formed = 0;
    cases_off_distance = 0;
    cases_failed = 0;
    cases_listed = 0;
    follower_as_specified = 0;
    target = 0;
    takeover_descriptor = 'x;
    follower_descriptor = 'x;
    for (int p = 0; p < MAX_PIPES; p++) begin
      run_by_pipe[p] = 0;
      failed_by_pipe[p] = 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_queue[s].delete();
      from_queue[s] = 0;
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

    for (int p = 0; p < model.num_pipes; p++) begin
      if (only_pipe < 0 || only_pipe == p) begin
        target = p;
        for (int way = 0; way < WAYS; way++) begin
          for (int distance = 1; distance <= DISTANCES; distance++) begin
            for (int gap = 0; gap < ((distance == 1) ? 1 : GAPS); gap++) begin
              for (int load = 0; load < LOADS; load++) begin
                for (int phase = 0; phase < PHASES; phase++) begin
                  run_case(way, distance, gap, load, phase);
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
