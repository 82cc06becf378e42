package exa_pipe_stimulus;
  import exa_pkg::*;
  import exa_pipe_model::*;

  typedef struct {
    logic [23:0] initiator;
    logic [23:0] target;
    logic [15:0] ox_id;
    logic [15:0] sq_id;
    logic [15:0] command_id;
    logic [2:0]  link;
  } exchange_id_t;

  typedef struct {
    int       pause;
    request_t request;
  } entry_t;

  typedef struct {
    logic [2:0]  link;
    logic [31:0] value;
  } threshold_write_t;

  typedef struct {
    bit           active;
    exchange_id_t id;
    int           frames;
    int           sent;
    int           last_bytes;
    bit           write;
    int           phase;
    int           owner;
  } flow_t;

  localparam int FLOWS = 32;
  localparam int PHASE_XFER_RDY = 0;
  localparam int PHASE_DATA = 1;
  localparam int PHASE_RESPONSE = 2;

  localparam int ERROR_LIMIT = 12;

  // descriptors for the crossbar driver, controls for the other drivers, and the cases
  class pipe_bench;
    pipe_model model;
    event      edge_event;
    longint    cycle;
    int        errors;
    string     case_name;
    logic [2:0] pipe_id;

    // crossbar
    entry_t   queue[$];
    bit       presenting;
    int       pause_left;
    request_t presented;
    bit       workload_on;
    longint   accepts;
    bit       junk_fields;

    // reset, time base, thresholds and event port
    bit                    reset_level;
    logic [STAMP_BITS-1:0] time_now;
    bit                    time_stopped;
    bit                    time_restart;
    logic [1:0]            time_epoch;
    threshold_write_t      threshold_queue[$];
    int                    ready_mode;
    bit                    sweep_check;

    // handshake history for the window checks
    bit recording;
    longint recording_start;
    bit presented_history[$];
    bit accepted_history[$];

    function new(pipe_model model);
      this.model = model;
      junk_fields = 1;
      presented = '0;
      time_now = '0;
      time_epoch = '0;
      pipe_id = '0;
      clear_workload();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= ERROR_LIMIT) begin
        $display("BENCH FAIL: %s", message);
      end
    endfunction

    // helpers for the cases

    task wait_cycles(int count);
      repeat (count) @(edge_event);
    endtask

    task send(request_t value);
      entry_t entry;
      entry.pause = 0;
      entry.request = value;
      queue.push_back(entry);
    endtask

    task pause(int cycles);
      entry_t entry;
      if (cycles <= 0) begin
        return;
      end
      entry.pause = cycles;
      entry.request = '0;
      queue.push_back(entry);
    endtask

    task wait_sent();
      while (queue.size() > 0 || presenting || pause_left > 0) begin
        @(edge_event);
      end
    endtask

    // every expected output arrived and the pipeline is empty
    task wait_quiet(int limit = 20000);
      longint start;
      wait_sent();
      start = cycle;
      while (model.pending_outputs() > 0 && cycle - start < limit) begin
        @(edge_event);
      end
      if (model.pending_outputs() > 0) begin
        fail($sformatf("%s: %0d outputs missing %0d cycles after the last descriptor", case_name,
                       model.pending_outputs(), limit));
      end
      wait_cycles(16);
    endtask

    task core_reset(int length);
      reset_level = 1;
      wait_cycles(length);
      reset_level = 0;
      wait_cycles(1);
    endtask

    // threshold writes go out one a cycle, in the order queued
    function void write_threshold(int link, logic [31:0] value);
      threshold_queue.push_back('{link: 3'(link), value: value});
    endfunction

    task wait_written();
      while (threshold_queue.size() > 0) begin
        @(edge_event);
      end
    endtask

    // every link written back to back, in a random order
    task set_thresholds(logic [LINKS*32-1:0] value);
      int links[$];
      for (int l = 0; l < LINKS; l++) begin
        links.push_back(l);
      end
      for (int i = LINKS - 1; i > 0; i--) begin
        int j;
        int held;
        j = $urandom_range(i);
        held = links[i];
        links[i] = links[j];
        links[j] = held;
      end
      foreach (links[i]) begin
        write_threshold(links[i], value[32*links[i] +: 32]);
      end
      wait_written();
    endtask

    // a time base reset: time holds, then runs again with the next epoch
    task stop_time(int cycles);
      time_stopped = 1;
      wait_cycles(cycles);
      time_stopped = 0;
      time_restart = 1;
    endtask

    function logic [7:0] fold_rest(logic [63:0] key);
      return fold64({key[63:8], 8'h00});
    endfunction

    // an exchange whose keys fall into the given sets (-1: anywhere)
    function exchange_id_t new_id(int exchange_set, int command_set, logic [2:0] link);
      exchange_id_t id;
      id.initiator = 24'($urandom);
      id.target = 24'($urandom);
      id.ox_id = 16'($urandom);
      id.sq_id = 16'($urandom);
      id.command_id = 16'($urandom);
      id.link = link;
      if (exchange_set >= 0) begin
        id.ox_id[7:0] = 8'(exchange_set) ^ fold_rest({id.initiator, id.target, id.ox_id});
      end
      if (command_set >= 0) begin
        id.command_id[7:0] = 8'(command_set) ^ fold48(command_tag(id.initiator, id.sq_id, id.command_id));
      end
      return id;
    endfunction

    // the same exchange key with a command key in another set
    function exchange_id_t with_command(exchange_id_t id, int command_set);
      id.sq_id = 16'($urandom);
      id.command_id = 16'($urandom);
      if (command_set >= 0) begin
        id.command_id[7:0] = 8'(command_set) ^ fold48(command_tag(id.initiator, id.sq_id, id.command_id));
      end
      return id;
    endfunction

    // the command key of one exchange with the exchange key of another
    function exchange_id_t with_command_of(exchange_id_t id, exchange_id_t command);
      exchange_id_t result;
      result = id;
      result.initiator = command.initiator;
      result.sq_id = command.sq_id;
      result.command_id = command.command_id;
      return result;
    endfunction

    // the same identifiers with the OX_ID moved so that the exchange key falls into a set
    function exchange_id_t in_exchange_set(exchange_id_t id, int exchange_set);
      id.ox_id[7:0] = 8'(exchange_set) ^ fold_rest({id.initiator, id.target, id.ox_id});
      return id;
    endfunction

    function int exchange_set_of(exchange_id_t id);
      return fold64({id.initiator, id.target, id.ox_id});
    endfunction

    function int command_set_of(exchange_id_t id);
      return command_index(command_tag(id.initiator, id.sq_id, id.command_id), id.command_id[7:0]);
    endfunction

    function request_t build(iu_t iu, exchange_id_t id, logic [31:0] length = 0);
      request_t value;
      logic [47:0] tag;
      value = '0;
      value.iu = iu;
      value.link = id.link;
      value.exchange_key = {id.initiator, id.target, id.ox_id};
      value.exchange_index = fold64(value.exchange_key);
      tag = command_tag(id.initiator, id.sq_id, id.command_id);
      value.command_tag = tag;
      value.command_index = command_index(tag, id.command_id[7:0]);
      if (iu != IU_CMND && junk_fields && $urandom_range(1) == 1) begin
        value.command_tag = {$urandom, $urandom};
        value.command_index = 8'($urandom);
      end
      value.length = length;
      return value;
    endfunction

    task command(exchange_id_t id, logic [31:0] length = 32'd4096);
      send(build(IU_CMND, id, length));
    endtask

    task data(exchange_id_t id, logic [31:0] length);
      send(build(IU_DATA, id, length));
    endtask

    task xfer(exchange_id_t id);
      send(build(IU_XFER_RDY, id, 0));
    endtask

    task response(exchange_id_t id);
      send(build(IU_RSP, id, 0));
    endtask

    task abort(exchange_id_t id);
      send(build(IU_ABTS, id, 0));
    endtask

    function logic [2:0] own_link(int which);
      return 3'(2 * (int'(pipe_id) % 4) + which);
    endfunction

    // window checks: with a descriptor presented in every cycle of a span of 16, at least so many
    // are taken

    task start_recording();
      recording_start = cycle + 1;
      presented_history.delete();
      accepted_history.delete();
      recording = 1;
    endtask

    function int worst_window(output int spans, output longint worst_start);
      int worst;
      worst = 16;
      spans = 0;
      worst_start = -1;
      for (int i = 0; i + 16 <= presented_history.size(); i++) begin
        int taken;
        bit full;
        taken = 0;
        full = 1;
        for (int j = i; j < i + 16; j++) begin
          full = full && presented_history[j];
          taken += int'(accepted_history[j]);
        end
        if (full) begin
          spans++;
          if (taken < worst) begin
            worst = taken;
            worst_start = recording_start + i;
          end
        end
      end
      return worst;
    endfunction

    task check_windows(int minimum, string what);
      int spans;
      int worst;
      longint worst_start;
      recording = 0;
      worst = worst_window(spans, worst_start);
      if (spans == 0) begin
        fail($sformatf("%s: %s has no span of 16 cycles with a descriptor in each", case_name, what));
      end else if (worst < minimum) begin
        fail($sformatf("%s: %s takes %0d descriptors in its worst span of 16 cycles (from cycle %0d), at least %0d required",
                       case_name, what, worst, worst_start, minimum));
      end
    endtask

    // workload: 32 open commands on each of two links, each link direction sending whole sequences,
    // the four streams interleaved at random; no two open exchanges share a set
    flow_t  flows[2][FLOWS];
    int     flow_count[2];
    int     stream_flow[2][2];
    int     exchange_use[256];
    int     command_use[256];
    logic [15:0] next_ox[2];
    logic [15:0] next_command[2];
    longint release_cycle[$];
    int     release_exchange[$];
    int     release_command[$];

    function int flow_direction(flow_t flow);
      if (flow.phase == PHASE_DATA) begin
        return flow.write ? 0 : 1;
      end
      return 1;
    endfunction

    function bit stream_ready(int link, int direction);
      if (stream_flow[link][direction] >= 0 || (direction == 0 && flow_count[link] < FLOWS)) begin
        return 1;
      end
      for (int k = 0; k < FLOWS; k++) begin
        if (flows[link][k].active && flows[link][k].owner < 0 && flow_direction(flows[link][k]) == direction) begin
          return 1;
        end
      end
      return 0;
    endfunction

    task open_flow(int link, int index);
      flow_t flow;
      int size;
      int exchange_set;
      int command_set;
      flow = '{default: 0};
      flow.id.link = own_link(link);
      flow.id.initiator = {8'h3c, 4'(link), 12'h5a1};
      flow.id.target = {8'h71, 4'(link), 2'($urandom), 10'h0c6};
      flow.id.sq_id = 16'($urandom_range(4, 1));
      do begin
        next_ox[link] = next_ox[link] + 16'd1;
        flow.id.ox_id = next_ox[link];
        exchange_set = exchange_set_of(flow.id);
      end while (exchange_use[exchange_set] > 0);
      do begin
        next_command[link] = next_command[link] + 16'd1;
        flow.id.command_id = next_command[link];
        command_set = command_set_of(flow.id);
      end while (command_use[command_set] > 0);
      exchange_use[exchange_set]++;
      command_use[command_set]++;
      size = 4096 + $urandom_range(126976);
      flow.frames = (size + 2047) / 2048;
      flow.last_bytes = size - 2048 * (flow.frames - 1);
      flow.write = $urandom_range(1) == 1;
      flow.phase = flow.write ? PHASE_XFER_RDY : PHASE_DATA;
      flow.owner = -1;
      flow.active = 1;
      flows[link][index] = flow;
      flow_count[link]++;
      command(flow.id, 32'(size));
    endtask

    task stream_step(int link, int direction);
      int index;
      index = stream_flow[link][direction];
      if (index < 0) begin
        int choices[$];
        for (int k = 0; k < FLOWS; k++) begin
          if (flows[link][k].active && flows[link][k].owner < 0 && flow_direction(flows[link][k]) == direction) begin
            choices.push_back(k);
          end
        end
        if (direction == 0 && flow_count[link] < FLOWS) begin
          choices.push_back(-1);
        end
        index = choices[$urandom_range(choices.size() - 1)];
        if (index < 0) begin
          for (int k = 0; k < FLOWS; k++) begin
            if (!flows[link][k].active) begin
              open_flow(link, k);
              return;
            end
          end
        end
        flows[link][index].owner = direction;
        stream_flow[link][direction] = index;
      end

      case (flows[link][index].phase)
        PHASE_XFER_RDY: begin
          xfer(flows[link][index].id);
          flows[link][index].phase = PHASE_DATA;
          flows[link][index].owner = -1;
          stream_flow[link][direction] = -1;
        end
        PHASE_DATA: begin
          flows[link][index].sent++;
          data(flows[link][index].id, flows[link][index].sent == flows[link][index].frames
                                      ? 32'(flows[link][index].last_bytes) : 32'd2048);
          if (flows[link][index].sent == flows[link][index].frames) begin
            flows[link][index].phase = PHASE_RESPONSE;
            flows[link][index].owner = -1;
            stream_flow[link][direction] = -1;
          end
        end
        default: begin
          response(flows[link][index].id);
          // a set stays taken until the response has left the pipeline
          release_cycle.push_back(cycle + 16);
          release_exchange.push_back(exchange_set_of(flows[link][index].id));
          release_command.push_back(command_set_of(flows[link][index].id));
          flows[link][index].active = 0;
          flows[link][index].owner = -1;
          flow_count[link]--;
          stream_flow[link][direction] = -1;
        end
      endcase
    endtask

    task workload_next();
      int links[$];
      int directions[$];
      int pick;
      while (release_cycle.size() > 0 && release_cycle[0] <= cycle) begin
        exchange_use[release_exchange.pop_front()]--;
        command_use[release_command.pop_front()]--;
        void'(release_cycle.pop_front());
      end
      for (int l = 0; l < 2; l++) begin
        for (int d = 0; d < 2; d++) begin
          if (stream_ready(l, d)) begin
            links.push_back(l);
            directions.push_back(d);
          end
        end
      end
      pick = $urandom_range(links.size() - 1);
      stream_step(links[pick], directions[pick]);
    endtask

    function void clear_workload();
      for (int l = 0; l < 2; l++) begin
        for (int k = 0; k < FLOWS; k++) begin
          flows[l][k] = '{default: 0};
          flows[l][k].owner = -1;
        end
        flow_count[l] = 0;
        stream_flow[l][0] = -1;
        stream_flow[l][1] = -1;
        next_ox[l] = 16'($urandom);
        next_command[l] = 16'($urandom);
      end
      foreach (exchange_use[i]) begin
        exchange_use[i] = 0;
        command_use[i] = 0;
      end
      release_cycle.delete();
      release_exchange.delete();
      release_command.delete();
    endfunction

    task stop_workload();
      workload_on = 0;
      wait_sent();
      clear_workload();
    endtask

    task run_workload();
      longint first_accepts;
      longint first_cycle;
      longint measured;
      real rate;
      real start_ns;
      workload_on = 1;
      wait_cycles(512);
      first_accepts = accepts;
      first_cycle = cycle;
      start_ns = $realtime;
      start_recording();
      wait_cycles(256 * 16);
      measured = accepts - first_accepts;
      rate = real'(measured) / real'(cycle - first_cycle);
      $display("FIGURE window_start_ns %0d", longint'(start_ns));
      $display("FIGURE window_end_ns %0d", longint'($realtime));
      $display("workload: %0d descriptors in %0d cycles, %0.6f per cycle, %0d records, %0d statistics", measured,
               cycle - first_cycle, rate, model.records, model.statistics);
      check_windows(15, "the workload");
      if (measured < (cycle - first_cycle) * 15 / 16) begin
        fail($sformatf("workload: %0d descriptors in %0d cycles, below 15 in 16", measured, cycle - first_cycle));
      end
      stop_workload();
      wait_quiet();
    endtask

    // random traffic on few keys: conflicts, overflows, takeovers, misses and stale pairings

    exchange_id_t pool[$];

    task fill_pool(int keys, int exchange_sets, int command_sets);
      int exchange_set[$];
      int command_set[$];
      pool.delete();
      repeat (exchange_sets) exchange_set.push_back($urandom_range(255));
      repeat (command_sets) command_set.push_back($urandom_range(255));
      repeat (keys) begin
        pool.push_back(new_id(exchange_set[$urandom_range(exchange_sets - 1)],
                              command_set[$urandom_range(command_sets - 1)], 3'($urandom_range(7))));
      end
    endtask

    task random_traffic(int count, int gap_percent, int command_percent);
      repeat (count) begin
        exchange_id_t id;
        int kind;
        id = pool[$urandom_range(pool.size() - 1)];
        kind = $urandom_range(99);
        if (kind < command_percent) begin
          exchange_id_t other;
          other = pool[$urandom_range(pool.size() - 1)];
          if ($urandom_range(3) == 0) begin
            id = with_command_of(id, other);
          end
          command(id, 32'($urandom));
        end else begin
          kind = $urandom_range(9);
          if (kind < 5) begin
            data(id, $urandom_range(3) == 0 ? 32'($urandom) : 32'($urandom_range(4096, 1)));
          end else if (kind < 6) begin
            xfer(id);
          end else if (kind < 9) begin
            response(id);
          end else begin
            abort(id);
          end
        end
        if ($urandom_range(99) < gap_percent) begin
          pause($urandom_range(6, 1));
        end
      end
    endtask

    // cases

    task case_random(int rounds, int keys, int exchange_sets, int command_sets);
      for (int round = 0; round < rounds; round++) begin
        fill_pool(keys, exchange_sets, command_sets);
        random_traffic(600, round % 3 == 0 ? 0 : 20, 40);
        wait_sent();
      end
      wait_quiet();
    endtask

    // resets of 4 to 16 cycles in mid-traffic, with commands from the first cycle after each
    task case_resets();
      for (int position = 0; position < 8; position++) begin
        exchange_id_t first;
        workload_on = 1;
        wait_cycles($urandom_range(300, 100) + position);
        fill_pool(8, 2, 2);
        random_traffic(40, 0, 40);
        wait_cycles($urandom_range(20, 2));
        core_reset(position < 4 ? 16 : $urandom_range(16, 4));
        stop_workload();
        first = new_id(-1, -1, own_link(0));
        command(first);
        data(first, 32'd512);
        response(first);
        wait_quiet();
      end
      workload_on = 1;
      wait_cycles(600);
      stop_workload();
      wait_quiet();
    endtask

    // records held back at the event port, so that credits stay out
    task case_backpressure();
      ready_mode = 1;
      fill_pool(24, 8, 4);
      random_traffic(2000, 10, 40);
      wait_sent();
      ready_mode = 2;
      fill_pool(16, 4, 4);
      random_traffic(400, 0, 50);
      wait_cycles(2000);
      ready_mode = 0;
      wait_quiet();
      ready_mode = 1;
      workload_on = 1;
      wait_cycles(3000);
      stop_workload();
      ready_mode = 0;
      wait_quiet();
    endtask

    // twelve aborts while the event port holds back for 200 cycles, with and without misses ahead
    task case_abort_credits();
      for (int variant = 0; variant < 4; variant++) begin
        exchange_id_t ids[12];
        foreach (ids[i]) begin
          ids[i] = new_id(-1, -1, own_link(i % 2));
          command(ids[i]);
          data(ids[i], 32'd100);
        end
        wait_quiet();
        ready_mode = 2;
        if (variant % 2 == 1) begin
          repeat (6) abort(new_id(-1, -1, own_link(0)));
        end
        if (variant >= 2) begin
          pause(3);
        end
        foreach (ids[i]) begin
          abort(ids[i]);
        end
        wait_cycles(200);
        ready_mode = 0;
        wait_quiet();
      end
    endtask

    // aging: thresholds on one link, quiet exchanges reported within a sweep, closing IUs meeting the sweep
    task case_aging();
      logic [LINKS*32-1:0] value;
      exchange_id_t quiet[$];
      exchange_id_t busy[$];
      value = '0;
      value[32*int'(own_link(0)) +: 32] = 32'($urandom_range(325, 250));
      set_thresholds(value);
      sweep_check = 1;
      repeat (40) begin
        exchange_id_t id;
        id = new_id(-1, -1, own_link(0));
        quiet.push_back(id);
        command(id, 32'd8192);
        data(id, 32'($urandom_range(8192, 1)));
      end
      repeat (8) begin
        exchange_id_t id;
        id = new_id(-1, -1, own_link(1));
        busy.push_back(id);
        command(id);
      end
      wait_sent();
      // closing IUs over the sweep, some of which meet their check
      for (int round = 0; round < 40; round++) begin
        wait_cycles($urandom_range(400, 100));
        if (quiet.size() > 0 && $urandom_range(1) == 0) begin
          int pick;
          pick = $urandom_range(quiet.size() - 1);
          data(quiet[pick], 32'd16);
          if ($urandom_range(1) == 0) begin
            response(quiet[pick]);
          end else begin
            abort(quiet[pick]);
          end
          quiet.delete(pick);
        end
      end
      wait_cycles(9000);
      sweep_check = 0;
      foreach (busy[i]) begin
        response(busy[i]);
      end
      wait_quiet();
      set_thresholds('0);
    endtask

    // dense aging: every exchange ages fast and data keeps meeting the checks
    task case_aging_dense();
      logic [LINKS*32-1:0] value;
      value = '0;
      for (int l = 0; l < LINKS; l++) begin
        value[32*l +: 32] = 32'($urandom_range(40, 2));
      end
      set_thresholds(value);
      for (int round = 0; round < 3; round++) begin
        fill_pool(64, 64, 64);
        random_traffic(3000, 50, 40);
        wait_sent();
        if (round == 1) begin
          stop_time(300);
        end
      end
      wait_quiet();
      set_thresholds('0);
    endtask

    // one threshold bit alone, on each of a few links
    task case_threshold_bit();
      int bits[2];
      bits[0] = 7;
      bits[1] = $urandom_range(10, 3);
      for (int variant = 0; variant < 2; variant++) begin
        logic [LINKS*32-1:0] value;
        exchange_id_t id;
        int link;
        int lost_before;
        longint opened;
        longint reported;
        longint limit;
        link = variant == 0 ? 5 : $urandom_range(7);
        value = '0;
        value[32 * link + bits[variant]] = 1'b1;
        set_thresholds(value);
        id = new_id(-1, -1, 3'(link));
        lost_before = model.lost;
        command(id);
        wait_sent();
        opened = cycle;
        reported = -1;
        // ticks of 4 ns to pass the threshold, then one sweep and a margin
        limit = 5 * (longint'(1) << bits[variant]) + 8192 + 1024;
        while (cycle - opened < limit && reported < 0) begin
          @(edge_event);
          if (model.lost > lost_before) begin
            reported = cycle;
          end
        end
        if (reported < 0) begin
          fail($sformatf("threshold_bit: exchange on link %0d with threshold bit %0d set alone never reported", link,
                         bits[variant]));
        end
        set_thresholds('0);
        wait_quiet();
      end
    endtask

    // threshold writes while traffic ages exchanges, then across the edges of a core reset
    function logic [31:0] any_threshold_value();
      case ($urandom_range(3))
        0: return '0;
        1: return 32'($urandom_range(40, 2));
        2: return 32'($urandom_range(400, 200));
        default: return 32'($urandom_range(12, 1));
      endcase
    endfunction

    task case_threshold_writes();
      logic [LINKS*32-1:0] value;

      // churn: single writes, bursts back to back and a link written twice in a row
      for (int round = 0; round < 2; round++) begin
        for (int l = 0; l < LINKS; l++) begin
          value[32*l +: 32] = 32'($urandom_range(40, 2));
        end
        set_thresholds(value);
        fill_pool(48, 48, 48);
        random_traffic(1500, 40, 40);
        while (queue.size() > 0) begin
          int link;
          wait_cycles($urandom_range(300, 20));
          link = $urandom_range(LINKS - 1);
          case ($urandom_range(2))
            0: write_threshold(link, any_threshold_value());
            1: begin
              write_threshold(link, any_threshold_value());
              write_threshold(link, any_threshold_value());
            end
            default: begin
              repeat ($urandom_range(LINKS, 2)) begin
                write_threshold($urandom_range(LINKS - 1), any_threshold_value());
              end
            end
          endcase
          wait_written();
        end
        wait_sent();

        // settled values across a whole sweep: every open exchange past its own link's value is reported
        for (int l = 0; l < LINKS; l++) begin
          value[32*l +: 32] = $urandom_range(3) == 0 ? '0 : 32'($urandom_range(400, 2));
        end
        set_thresholds(value);
        sweep_check = 1;
        wait_cycles(8192 + 1400);
        sweep_check = 0;
        set_thresholds('0);
        wait_quiet();
      end

      // around a reset: writes before and in it are cleared, and the first one kept is two cycles after it
      for (int round = 0; round < 3; round++) begin
        int rise;
        int fall;
        int links[LINKS];
        int armed;
        int lost_before;
        exchange_id_t ids[$];
        for (int l = 0; l < LINKS; l++) begin
          value[32*l +: 32] = 32'($urandom_range(10, 3));
          links[l] = l;
        end
        set_thresholds(value);
        for (int i = LINKS - 1; i > 0; i--) begin
          int j;
          int held;
          j = $urandom_range(i);
          held = links[i];
          links[i] = links[j];
          links[j] = held;
        end

        rise = $urandom_range(LINKS - 1);
        for (int k = 0; k < LINKS; k++) begin
          if (k == rise) begin
            reset_level = 1;
          end
          write_threshold(links[k], 32'($urandom_range(10, 3)));
          wait_cycles(1);
        end
        wait_cycles($urandom_range(12, 4));
        fall = round == 0 ? LINKS - 3 : $urandom_range(LINKS - 1);
        for (int k = 0; k < LINKS; k++) begin
          if (k == fall) begin
            reset_level = 0;
          end
          write_threshold(links[k], 32'($urandom_range(10, 3)));
          wait_cycles(1);
        end

        armed = 0;
        for (int l = 0; l < LINKS; l++) begin
          armed += int'(model.threshold[l] != 0);
        end
        lost_before = model.lost;
        for (int l = 0; l < LINKS; l++) begin
          exchange_id_t id;
          id = new_id(-1, -1, 3'(l));
          ids.push_back(id);
          command(id);
        end
        wait_sent();
        sweep_check = 1;
        wait_cycles(8192 + 1400);
        sweep_check = 0;
        if (model.lost - lost_before != armed) begin
          fail($sformatf("threshold_writes: %0d lost records after a reset with %0d links armed", model.lost - lost_before,
                         armed));
        end
        foreach (ids[i]) begin
          abort(ids[i]);
        end
        wait_quiet();
      end
      set_thresholds('0);
    endtask

    // two exchanges alternating at gaps, takeovers with data behind at distances, data after conflicts
    task case_forwarding();
      for (int gap = 1; gap <= 6; gap++) begin
        exchange_id_t a;
        exchange_id_t b;
        int set;
        set = gap % 2 == 1 ? $urandom_range(255) : -1;
        a = new_id(set, -1, own_link(0));
        b = new_id(set, -1, own_link(1));
        command(a);
        command(b);
        for (int i = 0; i < 64; i++) begin
          data(i % 2 == 0 ? a : b, 32'($urandom_range(2048, 1)));
          if ((i % gap) == gap - 1) begin
            pause($urandom_range(2, 1));
          end
        end
        response(a);
        response(b);
        wait_quiet();
      end
      for (int distance = 0; distance <= 5; distance++) begin
        exchange_id_t old;
        exchange_id_t taken;
        exchange_id_t filler;
        old = new_id(-1, -1, own_link(0));
        filler = new_id(-1, -1, own_link(1));
        command(old);
        command(filler);
        data(old, 32'd300);
        taken = with_command(old, -1);
        command(taken);
        repeat (distance) data(filler, 32'd7);
        repeat (3) data(taken, 32'd1000);
        response(old);
        response(filler);
        wait_quiet();
      end
      for (int distance = 1; distance <= 3; distance++) begin
        exchange_id_t open;
        exchange_id_t conflict;
        open = new_id(-1, -1, own_link(0));
        command(open);
        data(open, 32'd50);
        conflict = new_id(exchange_set_of(open), command_set_of(open), own_link(0));
        conflict = with_command_of(conflict, open);
        command(conflict);
        repeat (distance) data(open, 32'd11);
        data(conflict, 32'd20);
        response(conflict);
        response(open);
        wait_quiet();
      end
      repeat (32) begin
        exchange_id_t closed;
        exchange_id_t next;
        closed = new_id(-1, -1, own_link(0));
        command(closed);
        data(closed, 32'd64);
        response(closed);
        next = new_id(exchange_set_of(closed), -1, own_link(1));
        command(next);
        data(next, 32'hFFFF_FFFF);
        data(next, 32'd2);
        response(next);
      end
      wait_quiet();
    endtask

    // a close that drops its cache word while a neighbour's word is dirty
    task case_closing_neighbour();
      for (int others = 0; others < 14; others++) begin
        for (int shift = 0; shift < 2; shift++) begin
          exchange_id_t opened[$];
          exchange_id_t k;
          exchange_id_t c;
          exchange_id_t l;
          exchange_id_t w;
          int set;
          core_reset(16);
          // exchanges in fresh sets move the allocation toggle, a second one in a set does not
          repeat (others) begin
            opened.push_back(new_id(-1, -1, own_link(1)));
            command(opened[$]);
          end
          if (shift == 1) begin
            opened.push_back(new_id(exchange_set_of(opened.size() > 0 ? opened[0] : new_id(7, -1, 0)), -1,
                                    own_link(1)));
            command(opened[$]);
          end
          l = new_id(-1, -1, own_link(0));
          command(l);
          data(l, 32'd10);
          set = $urandom_range(255);
          k = new_id(set, -1, own_link(0));
          c = new_id(set, -1, own_link(0));
          command(k);
          command(c);
          response(c);
          w = new_id(exchange_set_of(l), -1, own_link(1));
          command(w);
          response(l);
          repeat (6) data(k, 32'd33);
          data(w, 32'd77);
          response(w);
          response(k);
          foreach (opened[i]) begin
            response(opened[i]);
          end
          wait_quiet();
        end
      end
    endtask

    // two commands into one set at distances, the set empty, half full or full
    task case_allocation();
      for (int fill = 0; fill < 3; fill++) begin
        for (int distance = 1; distance <= 8; distance++) begin
          for (int shape = 0; shape < 3; shape++) begin
            exchange_id_t held[$];
            exchange_id_t first;
            exchange_id_t second;
            exchange_id_t filler;
            int exchange_set;
            int command_set;
            exchange_set = $urandom_range(255);
            command_set = $urandom_range(255);
            filler = new_id(-1, -1, own_link(1));
            command(filler);
            repeat (fill) begin
              exchange_id_t id;
              id = new_id(exchange_set, command_set, own_link(0));
              held.push_back(id);
              command(id);
            end
            first = new_id(exchange_set, command_set, own_link(0));
            case (shape)
              0: second = new_id(exchange_set, command_set, own_link(0));
              1: second = with_command(first, command_set);
              default: second = in_exchange_set(with_command_of(new_id(-1, -1, own_link(0)), first), exchange_set);
            endcase
            command(first);
            repeat (distance - 1) data(filler, 32'd5);
            command(second);
            for (int d = 8; d >= 1; d--) begin
              if (d <= 3) begin
                data(first, 32'd100);
                data(second, 32'd200);
              end else begin
                data(filler, 32'd1);
              end
            end
            response(first);
            response(second);
            foreach (held[i]) begin
              response(held[i]);
            end
            response(filler);
            wait_quiet();
          end
        end
      end
    endtask

    // a command right behind the close that frees its full set, at distances 0 to 5
    task case_freed_behind_close();
      for (int distance = 0; distance <= 5; distance++) begin
        for (int kind = 0; kind < 4; kind++) begin
          exchange_id_t a;
          exchange_id_t b;
          exchange_id_t n;
          exchange_id_t filler;
          int exchange_set;
          int command_set;
          exchange_set = $urandom_range(255);
          command_set = $urandom_range(255);
          filler = new_id(-1, -1, own_link(1));
          a = new_id(exchange_set, kind >= 2 ? command_set : -1, own_link(0));
          b = new_id(exchange_set, kind >= 2 ? command_set : -1, own_link(0));
          n = new_id(kind == 3 ? -1 : exchange_set, kind >= 2 ? command_set : -1, own_link(0));
          command(filler);
          command(a);
          command(b);
          data(a, 32'd10);
          pause(8);
          if (kind % 2 == 0) begin
            response(a);
          end else begin
            abort(a);
          end
          repeat (distance) data(filler, 32'd3);
          command(n);
          data(n, 32'd64);
          data(b, 32'd32);
          response(n);
          response(b);
          response(filler);
          wait_quiet();
        end
      end
    endtask

    // a response right ahead frees a full set, and 64 cycles later again, with the slot busy throughout
    task case_freed_set_again();
      for (int variant = 0; variant < 16; variant++) begin
        exchange_id_t e1;
        exchange_id_t e2;
        exchange_id_t n1;
        exchange_id_t n2;
        exchange_id_t filler;
        int set;
        int overflows;
        set = $urandom_range(255);
        overflows = model.overflows;
        filler = new_id((set + 128) % 256, (set + 128) % 256, own_link(1));
        e1 = new_id(set, -1, own_link(0));
        e2 = new_id(set, -1, own_link(0));
        n1 = new_id(set, -1, own_link(0));
        n2 = new_id(set, -1, own_link(0));
        command(filler);
        command(e1);
        command(e2);
        wait_quiet();
        repeat (32 + variant) data(filler, 32'd1);
        wait_sent();
        start_recording();
        repeat (24) data(filler, 32'd1);
        response(e1);
        command(n1);
        repeat (64) data(filler, 32'd1);
        response(e2);
        command(n2);
        repeat (40) data(filler, 32'd1);
        wait_sent();
        check_windows(15, "a command behind the close of its full set");
        data(n1, 32'd9);
        data(n2, 32'd9);
        response(n1);
        response(n2);
        response(filler);
        wait_quiet();
        if (model.overflows != overflows) begin
          fail($sformatf("freed_set_again: %0d overflow records, none expected", model.overflows - overflows));
        end
      end
    endtask

    // two commands into two full sets that responses ahead of them free
    task case_freed_sets_pair();
      for (int variant = 0; variant < 6; variant++) begin
        exchange_id_t a[2];
        exchange_id_t b[2];
        exchange_id_t n[2];
        exchange_id_t filler;
        filler = new_id(-1, -1, own_link(1));
        command(filler);
        for (int i = 0; i < 2; i++) begin
          int set;
          set = $urandom_range(255);
          a[i] = new_id(set, -1, own_link(0));
          b[i] = new_id(set, -1, own_link(0));
          n[i] = new_id(set, -1, own_link(0));
          command(a[i]);
          command(b[i]);
        end
        wait_quiet();
        if (variant == 0) begin
          response(a[0]);
          response(a[1]);
          command(n[0]);
          command(n[1]);
        end else begin
          response(a[0]);
          command(n[0]);
          repeat (variant - 1) data(filler, 32'd2);
          response(a[1]);
          command(n[1]);
        end
        for (int i = 0; i < 2; i++) begin
          data(n[i], 32'd128);
          data(b[i], 32'd64);
        end
        for (int i = 0; i < 2; i++) begin
          response(n[i]);
          response(b[i]);
        end
        response(filler);
        wait_quiet();
      end
    endtask

    // a takeover of an entry of a full command set, repeated 1 to 3 cycles behind
    task case_takeover_repeat();
      for (int order = 0; order < 2; order++) begin
        for (int distance = 1; distance <= 3; distance++) begin
          for (int lead = 0; lead < 8; lead++) begin
            exchange_id_t p;
            exchange_id_t q;
            exchange_id_t a;
            int command_set;
            command_set = $urandom_range(255);
            p = new_id(-1, command_set, own_link(0));
            q = new_id(-1, command_set, own_link(0));
            if (order == 0) begin
              command(p);
              command(q);
            end else begin
              command(q);
              command(p);
            end
            wait_quiet();
            pause(lead * 3);
            a = with_command_of(new_id(-1, -1, own_link(0)), p);
            command(a);
            pause(distance - 1);
            command(a);
            repeat (4) data(a, 32'd512);
            response(a);
            response(p);
            response(q);
            wait_quiet();
          end
        end
      end
    endtask

    // back-to-back takeovers into full command sets while IUs keep the command ways busy
    task case_takeovers();
      for (int count = 2; count <= 4; count++) begin
        exchange_id_t first[4];
        exchange_id_t second[4];
        exchange_id_t taking[4];
        for (int i = 0; i < count; i++) begin
          int command_set;
          command_set = $urandom_range(255);
          first[i] = new_id(-1, command_set, own_link(0));
          second[i] = new_id(-1, command_set, own_link(1));
          command(first[i]);
          command(second[i]);
        end
        wait_quiet();
        for (int i = 0; i < count; i++) begin
          taking[i] = with_command_of(new_id(-1, -1, own_link(0)), first[i]);
          command(taking[i]);
        end
        for (int i = 0; i < 12; i++) begin
          data(first[i % count], 32'd16);
        end
        pause(40);
        for (int i = 0; i < count; i++) begin
          response(first[i]);
          response(second[i]);
          data(taking[i], 32'd8);
          response(taking[i]);
        end
        wait_quiet();
      end
    endtask

    // old command entries: a replacing command behind a queue of old entries, commands filling a set one
    // index bit away, and the old identifier used again later
    task case_cleanup_kill();
      for (int queued = 0; queued < 8; queued++) begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          for (int lead = 0; lead < 4; lead++) begin
            exchange_id_t olds[$];
            exchange_id_t target;
            exchange_id_t fill_a;
            exchange_id_t fill_b;
            exchange_id_t again;
            int near;
            int removed;
            near = 8'hFF ^ (1 << bit_index);
            core_reset(16);
            pause(lead * 3);
            for (int i = 0; i < queued; i++) begin
              exchange_id_t old;
              old = new_id(-1, 8'h20 + i, own_link(1));
              olds.push_back(old);
              command(old);
            end
            target = new_id(-1, 8'hFF, own_link(0));
            command(target);
            data(target, 32'd100);
            pause(8);
            wait_sent();
            removed = model.removed_commands;

            // replacements back to back, then both ways of the near set while the old entries wait
            foreach (olds[i]) begin
              olds[i] = with_command(olds[i], -1);
              command(olds[i]);
            end
            command(with_command(target, -1));
            fill_a = new_id(-1, near, own_link(0));
            fill_b = new_id(-1, near, own_link(0));
            command(fill_a);
            command(fill_b);
            pause(60);
            again = with_command_of(new_id(-1, -1, own_link(0)), target);
            command(again);
            data(again, 32'd64);
            pause(8);
            response(again);
            response(target);
            response(fill_a);
            response(fill_b);
            foreach (olds[i]) begin
              response(olds[i]);
            end
            wait_quiet();
            if (model.removed_commands - removed < queued + 1) begin
              fail($sformatf("cleanup_kill: %0d queued, bit %0d: the replacements removed %0d command entries",
                             queued, bit_index, model.removed_commands - removed));
            end
          end
        end
      end
    endtask

    // a takeover 124 to 128 commands after the exchange whose command entry it takes
    task case_generation_alias();
      for (int variant = 0; variant < 30; variant++) begin
        int after;
        exchange_id_t old;
        exchange_id_t neighbour;
        exchange_id_t taking;
        int stale_before;
        after = 126 + variant % 5;
        core_reset(16);
        pause(variant / 5);
        old = new_id(-1, -1, own_link(0));
        neighbour = new_id(-1, command_set_of(old), own_link(1));
        command(old);
        data(old, 32'd100);
        command(neighbour);
        for (int i = 0; i < after - 2; i++) begin
          exchange_id_t filler;
          filler = new_id(-1, -1, own_link(1));
          command(filler);
          response(filler);
        end
        wait_quiet();
        stale_before = model.stales[own_link(0)];

        // the takeover in place of the full command set, its exchange in the other way of the old one's set.
        // Taking the old command's initiator changes the exchange key, so its set is set again after it.
        taking = in_exchange_set(with_command_of(new_id(-1, -1, own_link(0)), old), exchange_set_of(old));
        command(taking);
        data(old, 32'd5);
        response(old);
        data(taking, 32'd6);
        response(taking);
        response(neighbour);
        wait_quiet();
        if (model.stales[own_link(0)] - stale_before != 2) begin
          fail($sformatf("generation_alias: %0d stale IUs after %0d commands, 2 required",
                         model.stales[own_link(0)] - stale_before, after));
        end
      end
    endtask

    // many commands, each replacing an exchange, so that old entries wait and take the ninth cycle
    task case_reuse_burst();
      exchange_id_t open[$];
      exchange_id_t freed[$];
      repeat (64) begin
        open.push_back(new_id(-1, $urandom_range(31), own_link(0)));
        command(open[$]);
      end
      wait_quiet();
      for (int round = 0; round < 3; round++) begin
        foreach (open[i]) begin
          freed.push_back(open[i]);
          open[i] = with_command(open[i], $urandom_range(31) + 32 * (round + 1));
          command(open[i]);
          if (round == 2 && i % 4 == 0) begin
            data(open[i], 32'd4);
          end
        end
      end
      foreach (open[i]) begin
        response(open[i]);
      end
      wait_quiet();

      // every replaced command entry was freed, so its identifier opens an exchange without a conflict
      foreach (freed[i]) begin
        exchange_id_t again;
        again = with_command_of(new_id(-1, -1, own_link(1)), freed[i]);
        command(again);
        response(again);
      end
      wait_quiet();
    endtask

    // a command replacing an exchange right behind a descriptor that wrote the other way of its set
    task case_reuse_behind_write();
      for (int distance = 1; distance <= 5; distance++) begin
        for (int kind = 0; kind < 3; kind++) begin
          exchange_id_t old;
          exchange_id_t other;
          exchange_id_t filler;
          exchange_id_t again;
          int set;
          core_reset(16);
          set = $urandom_range(255);
          old = new_id(set, -1, own_link(0));
          other = new_id(set, -1, own_link(1));
          filler = new_id((set + 1) % 256, -1, own_link(1));
          command(old);
          command(filler);
          if (kind != 0) begin
            command(other);
          end
          wait_quiet();
          case (kind)
            0: command(other);
            1: data(other, 32'd40);
            default: xfer(other);
          endcase
          repeat (distance - 1) data(filler, 32'd1);
          command(with_command(old, -1));
          pause(40);
          again = in_exchange_set(with_command_of(new_id(-1, -1, own_link(0)), old), (set + 2) % 256);
          command(again);
          data(again, 32'd3);
          response(again);
          response(old);
          response(other);
          response(filler);
          wait_quiet();
        end
      end
    endtask

    // a stream of new commands behind one takeover, whose word waits in the command write queue
    task case_command_stream();
      for (int variant = 0; variant < 8; variant++) begin
        exchange_id_t p;
        exchange_id_t q;
        exchange_id_t stream[$];
        int command_set;
        core_reset(16);
        command_set = $urandom_range(127, 64);
        p = new_id($urandom_range(255, 128), command_set, own_link(0));
        q = new_id($urandom_range(255, 128), command_set, own_link(0));
        command(p);
        command(q);
        wait_quiet();
        start_recording();
        if (variant % 2 == 0) begin
          command(with_command_of(new_id($urandom_range(255, 128), -1, own_link(0)), p));
        end
        for (int i = 0; i < 40 + variant; i++) begin
          stream.push_back(new_id(i, 255 - i, own_link(1)));
          command(stream[$]);
        end
        wait_sent();
        check_windows(15, "a stream of new commands behind a takeover");
        foreach (stream[i]) begin
          response(stream[i]);
        end
        wait_quiet();
      end
    endtask

    // commands into full sets, every one overflowing, then bursts of exchanges with rounds of data
    task case_storm();
      int exchange_sets[4];
      exchange_id_t full[$];
      foreach (exchange_sets[i]) begin
        exchange_sets[i] = $urandom_range(255);
        repeat (2) begin
          exchange_id_t id;
          id = new_id(exchange_sets[i], -1, own_link(0));
          full.push_back(id);
          command(id);
        end
      end
      wait_quiet();
      repeat (400) begin
        command(new_id(exchange_sets[$urandom_range(3)], -1, own_link(1)));
      end
      wait_quiet();
      foreach (full[i]) begin
        response(full[i]);
      end
      for (int burst = 0; burst < 3; burst++) begin
        exchange_id_t ids[$];
        int size;
        size = burst == 0 ? 48 : (burst == 1 ? 17 : 33);
        for (int i = 0; i < size; i++) begin
          exchange_id_t id;
          id = new_id(burst == 2 ? i / 2 : -1, -1, own_link(i % 2));
          ids.push_back(id);
          command(id);
        end
        repeat (3) begin
          foreach (ids[i]) begin
            data(ids[i], 32'($urandom_range(999, 1)));
          end
        end
        foreach (ids[i]) begin
          response(ids[i]);
        end
        wait_quiet();
      end
    endtask

    // time base restarts around open exchanges, and times near the wrap of the stamp
    task case_time();
      exchange_id_t ids[$];
      for (int round = 0; round < 6; round++) begin
        if (round == 3) begin
          time_now = {STAMP_BITS{1'b1}} - STAMP_BITS'($urandom_range(2000));
        end
        if (round == 5) begin
          time_now = STAMP_BITS'({$urandom, $urandom});
        end
        repeat (8) begin
          exchange_id_t id;
          id = new_id(-1, -1, own_link($urandom_range(1)));
          ids.push_back(id);
          command(id);
        end
        wait_quiet();
        stop_time($urandom_range(200, 4));
        wait_cycles(8);
        repeat (4) begin
          data(ids[0], 32'd10);
          response(ids.pop_front());
        end
        wait_quiet();
      end
      foreach (ids[i]) begin
        abort(ids[i]);
      end
      wait_quiet();
    endtask

    // pipeline number in the source field, changed with a reset as it only changes at the top's build
    task change_pipe(int value);
      reset_level = 1;
      wait_cycles(2);
      pipe_id = 3'(value);
      wait_cycles(16);
      reset_level = 0;
      wait_cycles(1);
    endtask

    task run_case(string name);
      case_name = name;
      // every case starts from empty tables, as a directed case at the top does after its core reset
      if (name != "workload" && name != "pipe") begin
        core_reset(16);
      end
      case (name)
        "workload": run_workload();
        "resets": case_resets();
        "backpressure": case_backpressure();
        "abort_credits": case_abort_credits();
        "aging": case_aging();
        "aging_dense": case_aging_dense();
        "threshold_bit": case_threshold_bit();
        "threshold_writes": case_threshold_writes();
        "forwarding": case_forwarding();
        "closing_neighbour": case_closing_neighbour();
        "allocation": case_allocation();
        "freed_behind_close": case_freed_behind_close();
        "freed_set_again": case_freed_set_again();
        "freed_sets_pair": case_freed_sets_pair();
        "takeover_repeat": case_takeover_repeat();
        "takeovers": case_takeovers();
        "cleanup_kill": case_cleanup_kill();
        "generation_alias": case_generation_alias();
        "reuse_burst": case_reuse_burst();
        "command_stream": case_command_stream();
        "reuse_behind_write": case_reuse_behind_write();
        "storm": case_storm();
        "time": case_time();
        "random": case_random(6, 12, 3, 3);
        "dense": case_random(6, 6, 1, 2);
        "spread": case_random(4, 48, 24, 24);
        "pipe": change_pipe($urandom_range(7));
        default: fail($sformatf("unknown case %s", name));
      endcase
      $display("case %s done at cycle %0d: %0d records, %0d statistics, %0d errors", name, cycle, model.records,
               model.statistics, errors);
    endtask

  endclass

endpackage
