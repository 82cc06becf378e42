`timescale 1ns / 1ps

module kasai_exa_tb;
  import exa_pkg::*;
  import exa_ref_model::*;
  import exa_traffic::*;

  localparam real TS_PERIOD = 4.0;
  localparam int CALM_CYCLES = 4096;
  localparam int ERROR_LIMIT = 20;
  localparam logic [15:0] PROBE_TAG = 16'hb10c;

  // queue entry that holds its slot's valid low for one cycle, never presented
  localparam logic [DESC_BITS-1:0] PAUSE = {50'h2_6a3c_91e5_d407, 2'd3, 204'h0};


  logic core_clk;
  logic ts_clk;
  logic core_rst_n;
  logic ts_rst_n;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [SLOTS-1:0] desc_valid;
  logic [SLOTS*DESC_BITS-1:0] desc_data;
  logic [SLOTS-1:0] desc_ready;
  logic [1:0] ev_valid;
  logic [2*RECORD_BITS-1:0] ev_data;
  logic ev_ready;

  kasai_exa dut (
    .core_clk(core_clk),
    .ts_clk(ts_clk),
    .core_rst_n(core_rst_n),
    .ts_rst_n(ts_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .ev_ready(ev_ready)
  );

  typedef struct {
    exchange_id_t id;
    longint due;
    bit sent;
  } close_t;

  reference_model model;
  traffic_source traffic;

  string test_name;
  int seed;
  real core_period;
  real ts_half_period;

  // bench time and reset tracking
  longint cycle;
  longint ticks;
  longint calm_after;
  longint watchdog_cycles;
  int core_low_edges;
  int core_high_edges;
  bit reset_episode;
  bit judging;
  bit pipes_known;
  int bench_errors;

  // slot drivers
  logic [DESC_BITS-1:0] slot_queue[SLOTS][$];
  logic [DESC_BITS-1:0] held_descriptor[SLOTS];
  bit held_valid[SLOTS];
  bit generator_on[SLOTS];
  int valid_gap_percent;
  bit presented_from_queue[SLOTS];
  longint accepted_total[SLOTS];

  // event side
  int ev_policy;
  int ev_run;
  bit ev_level;
  bit hold_armed;
  logic [1:0] held_ev_valid;
  logic [2*RECORD_BITS-1:0] held_ev_data;
  int measure_latency;
  longint records_total;

  // measurement window
  longint window_start;
  longint window_end;
  longint window_accepts[SLOTS];
  longint window_records;
  real storm_rate;

  // directed traffic
  logic [15:0] next_tag;

  function automatic real read_period();
    real value;
    value = 0.909;
    if ($value$plusargs("period_ns=%f", value)) begin
    end
    return value;
  endfunction

  function automatic int read_seed();
    int value;
    value = 1;
    if ($value$plusargs("seed=%d", value)) begin
    end
    return value;
  endfunction

  // clocks
  initial begin
    real high;
    core_clk = 1'b0;
    core_period = read_period();
    high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial begin
    real offset;
    ts_clk = 1'b0;
    ts_half_period = TS_PERIOD / 2.0;
    offset = 0.1 + 0.013 * real'(read_seed() % 293);
    #(offset);
    forever begin
      #(ts_half_period) ts_clk = 1'b1;
      #(ts_half_period) ts_clk = 1'b0;
    end
  end

  always @(posedge ts_clk) begin
    if (ts_rst_n === 1'b1) begin
      ticks <= ticks + 1;
    end
  end

  always @(negedge ts_rst_n) begin
    if (model != null) begin
      model.note_restart_fall(cycle);
    end
  end

  always @(posedge ts_rst_n) begin
    if (model != null) begin
      model.note_restart_rise(cycle);
    end
  end

  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors <= ERROR_LIMIT) begin
      $display("BENCH FAIL: %s", message);
    end
  endfunction

  function automatic void flush_model_errors();
    while (model.errors.size() > 0) begin
      fail(model.errors.pop_front());
    end
  endfunction

  function automatic int slot_of(logic [2:0] link);
    return int'(link) / 2;
  endfunction

  // directed runs go once through every group of slots that covers the pipelines
  function automatic int lane_count(int group);
    int count;
    count = SLOTS - group * model.num_pipes;
    return (count < model.num_pipes) ? count : model.num_pipes;
  endfunction

  function automatic logic [2:0] lane_link(int group, int lane);
    return 3'(2 * (group * model.num_pipes + lane));
  endfunction

  // first link that the model maps to a pipeline
  function automatic logic [2:0] link_of_pipe(int pipe, int which);
    int seen;
    seen = 0;
    for (int l = 0; l < LINKS; l++) begin
      if (model.pipe_of_link(3'(l)) == pipe) begin
        if (seen == which) begin
          return 3'(l);
        end
        seen++;
      end
    end
    return 3'(2 * pipe);
  endfunction

  // one clock edge: check, feed the model, drive the next cycle
  always @(posedge core_clk) begin
    bit in_window;
    bit lost_accept;
    bit calm;
    logic [SLOTS-1:0] accepted;
    logic [DESC_BITS-1:0] next_descriptor;
    bit next_valid;
    int accepted_count;

    cycle = cycle + 1;
    if (core_rst_n !== 1'b1) begin
      if (core_high_edges > 0 || !reset_episode) begin
        core_low_edges = 0;
      end
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
      reset_episode = 1;
    end else begin
      core_high_edges = core_high_edges + 1;
    end
    in_window = reset_episode && ((core_rst_n !== 1'b1 && core_low_edges >= 4) || (core_rst_n === 1'b1 && core_high_edges <= 3));
    lost_accept = reset_episode && (core_rst_n !== 1'b1 || core_high_edges <= 3);
    calm = cycle >= calm_after;
    accepted = '0;

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going in cycle %0d", cycle));
      finish_run();
    end

    if (judging || in_window) begin
      if ($isunknown(desc_ready) || $isunknown(ev_valid)) begin
        fail($sformatf("cycle %0d: unknown handshake output, desc_ready %b ev_valid %b", cycle, desc_ready, ev_valid));
      end
    end

    if (in_window) begin
      judging = 1;
      if (desc_ready !== '0 || ev_valid !== '0) begin
        fail($sformatf("cycle %0d: desc_ready %b ev_valid %b while the core is in reset", cycle, desc_ready, ev_valid));
      end
      hold_armed = 0;
    end

    // records
    if (judging && !in_window) begin
      if (ev_valid[1] === 1'b1 && ev_valid[0] !== 1'b1) begin
        fail($sformatf("cycle %0d: record 1 valid without record 0", cycle));
      end
      if (hold_armed && core_rst_n === 1'b1 && (ev_valid !== held_ev_valid || ev_data !== held_ev_data)) begin
        fail($sformatf("cycle %0d: event outputs changed while ev_ready was low", cycle));
      end
      if (ev_valid[0] === 1'b1 && ev_ready === 1'b1) begin
        for (int r = 0; r < 2; r++) begin
          if (ev_valid[r] === 1'b1) begin
            logic [RECORD_BITS-1:0] record;
            record = ev_data[RECORD_BITS*r +: RECORD_BITS];
            if (!pipes_known && record[3:0] == EVENT_CONFIG && record[33:18] == PROBE_TAG) begin
              pipes_known = 1;
              model.learn_num_pipes(record[65:34]);
            end
            model.receive(record, cycle, ticks, measure_latency);
            records_total++;
            if (cycle >= window_start && cycle < window_end) begin
              window_records++;
            end
          end
        end
      end
      hold_armed = ev_valid[0] === 1'b1 && ev_ready !== 1'b1;
      held_ev_valid = ev_valid;
      held_ev_data = ev_data;
    end

    // accepts, lowest slot first
    accepted_count = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (desc_valid[s] === 1'b1 && desc_ready[s] === 1'b1) begin
        accepted[s] = 1'b1;
        accepted_count++;
        if (in_window) begin
          fail($sformatf("cycle %0d: slot %0d accepted while the core is in reset", cycle, s));
        end else if (judging && !lost_accept) begin
          model.accept(s, desc_data[DESC_BITS*s +: DESC_BITS], cycle, ticks, calm);
          accepted_total[s]++;
          if (cycle >= window_start && cycle < window_end) begin
            window_accepts[s]++;
          end
        end
      end
    end

    if (reset_episode && core_rst_n !== 1'b1 && core_low_edges == 4) begin
      model.core_reset();
    end
    if (reset_episode && core_rst_n === 1'b1 && core_high_edges > 3) begin
      reset_episode = 0;
    end
    flush_model_errors();

    // next descriptors
    traffic.release_sets(cycle);
    for (int s = 0; s < SLOTS; s++) begin
      if (accepted[s]) begin
        if (presented_from_queue[s]) begin
          void'(slot_queue[s].pop_front());
        end else begin
          held_valid[s] = 0;
        end
      end
      next_valid = 0;
      next_descriptor = desc_data[DESC_BITS*s +: DESC_BITS];
      presented_from_queue[s] = 0;
      if (slot_queue[s].size() > 0 && slot_queue[s][0] === PAUSE) begin
        void'(slot_queue[s].pop_front());
      end else if (slot_queue[s].size() > 0) begin
        next_descriptor = slot_queue[s][0];
        presented_from_queue[s] = 1;
        next_valid = 1;
      end else begin
        if (!held_valid[s] && generator_on[s]) begin
          held_descriptor[s] = traffic.workload_next(s);
          held_valid[s] = 1;
        end
        if (held_valid[s]) begin
          next_descriptor = held_descriptor[s];
          next_valid = 1;
        end
      end
      if (next_valid && valid_gap_percent > 0 && traffic.below(100) < valid_gap_percent) begin
        next_valid = 0;
      end
      desc_valid[s] <= next_valid;
      desc_data[DESC_BITS*s +: DESC_BITS] <= next_descriptor;
    end

    // capture writer
    case (ev_policy)
      0: ev_level = 1;
      1: ev_level = 0;
      default: begin
        if (ev_run <= 0) begin
          ev_level = !ev_level;
          ev_run = ev_level ? 1 + traffic.below(24) : 1 + traffic.below(12);
        end
        ev_run--;
      end
    endcase
    ev_ready <= ev_level;
    if (!ev_level) begin
      calm_after = cycle + CALM_CYCLES;
    end
  end

  // test routines
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic send(int slot, logic [DESC_BITS-1:0] descriptor);
    slot_queue[slot].push_back(descriptor);
  endtask

  task automatic pause(int slot, int cycles);
    repeat (cycles) slot_queue[slot].push_back(PAUSE);
  endtask

  function automatic bit slots_busy();
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_queue[s].size() > 0 || held_valid[s]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic wait_slots(int limit);
    longint start;
    start = cycle;
    while (slots_busy()) begin
      if (cycle - start > limit) begin
        fail($sformatf("cycle %0d: descriptors still waiting at the slots after %0d cycles", cycle, limit));
        finish_run();
      end
      @(negedge core_clk);
    end
  endtask

  task automatic wait_quiet(int limit);
    longint start;
    wait_slots(limit);
    start = cycle;
    while (model.pending_total() > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("cycle %0d: %0d records missing after %0d cycles, first %s", cycle, model.pending_total(), limit,
                       model.first_pending()));
        finish_run();
      end
      @(negedge core_clk);
    end
    wait_cycles(32);
  endtask

  task automatic stop_generators();
    for (int s = 0; s < SLOTS; s++) begin
      generator_on[s] = 0;
    end
  endtask

  task automatic start_generators();
    for (int s = 0; s < SLOTS; s++) begin
      generator_on[s] = 1;
    end
  endtask

  task automatic config_send(int slot, logic [7:0] opcode, logic [7:0] address, logic [31:0] data);
    next_tag = next_tag + 16'd1;
    if (next_tag == PROBE_TAG) begin
      next_tag = next_tag + 16'd1;
    end
    send(slot, traffic.config_descriptor(opcode, address, data, next_tag));
  endtask

  task automatic config_write(logic [7:0] address, logic [31:0] data);
    config_send(0, CONFIG_WRITE, address, data);
  endtask

  task automatic config_read(logic [7:0] address);
    config_send(0, CONFIG_READ, address, 32'(traffic.random64()));
  endtask

  task automatic open_window(int cycles);
    window_start = cycle + 1;
    window_end = window_start + cycles;
    window_records = 0;
    for (int s = 0; s < SLOTS; s++) begin
      window_accepts[s] = 0;
    end
  endtask

  function automatic real window_rate();
    longint total;
    total = 0;
    for (int s = 0; s < SLOTS; s++) begin
      total += window_accepts[s];
    end
    return real'(total) / real'(window_end - window_start);
  endfunction

  task automatic core_reset_pulse(int cycles, real offset);
    @(negedge core_clk);
    #(offset);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(offset + core_period / 2.0);
    core_rst_n = 1'b1;
  endtask

  task automatic ts_reset_pulse(int cycles, real offset);
    @(posedge ts_clk);
    #(offset);
    ts_rst_n = 1'b0;
    #(TS_PERIOD * real'(cycles));
    ts_rst_n = 1'b1;
  endtask

  task automatic check_counters();
    wait_quiet(20000);
    for (int l = 0; l < LINKS; l++) begin
      config_read(8'(REG_MISS_COUNT + l));
      config_read(8'(REG_STALE_COUNT + l));
    end
    wait_quiet(2000);
  endtask

  task automatic finish_run();
    if (bench_errors == 0 && model.error_count == 0) begin
      $display("records checked %0d, lost %0d, lost against a closing IU %0d, descriptors %0d %0d %0d %0d",
               model.records_checked, model.lost_records, model.raced_closings, accepted_total[0], accepted_total[1],
               accepted_total[2], accepted_total[3]);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s, seed %0d", bench_errors, test_name, seed);
      $error("bench failed");
    end
    $finish;
  endtask

  // tests
  task automatic test_workload();
    real rate;
    real bar;
    start_generators();
    wait_cycles(512);
    open_window(16 * 256);
    wait_cycles(16 * 256 + 2);
    stop_generators();
    rate = window_rate();
    bar = real'(model.num_pipes) * 15.0 / 16.0;
    $display("FIGURE desc_per_cycle %0.6f", rate);
    if (rate < bar) begin
      fail($sformatf("desc_per_cycle %0.6f below %0.4f", rate, bar));
    end
    wait_quiet(20000);
  endtask

  task automatic test_latency();
    exchange_id_t id;
    exchange_id_t again;
    logic [2:0] link;
    int slot;
    measure_latency = 1;
    for (int p = 0; p < model.num_pipes; p++) begin
      link = link_of_pipe(p, 0);
      slot = slot_of(link);
      // 53 cycles a round, so each descriptor type steps through all 16 aging phases
      for (int round = 0; round < 16; round++) begin
        id = traffic.new_exchange(link, -1, -1);
        send(slot, traffic.command_of(id, 32'd4096));
        wait_cycles(17);
        again = traffic.reuse_exchange(id, -1);
        send(slot, traffic.command_of(again, 32'd8192));
        wait_cycles(18);
        send(slot, traffic.closing_of(again, round % 2 == 1));
        wait_cycles(18);
      end
      for (int round = 0; round < 16; round++) begin
        config_send(slot, CONFIG_READ, REG_LINK_MAP, 32'h0);
        wait_cycles(17);
      end
    end
    wait_quiet(2000);
    $display("FIGURE event_latency_cycles %0d", model.max_latency);
    if (model.max_latency > 13) begin
      fail($sformatf("event latency %0d cycles, record taken in cycle %0d", model.max_latency, model.max_latency_cycle));
    end
    measure_latency = 0;
  endtask

  task automatic test_forwarding_group(int group);
    exchange_id_t a[SLOTS];
    exchange_id_t b[SLOTS];
    exchange_id_t x[SLOTS];
    exchange_id_t y[SLOTS];
    exchange_id_t filler[SLOTS];
    logic [2:0] link[SLOTS];
    int pipes;
    pipes = lane_count(group);
    for (int p = 0; p < pipes; p++) begin
      link[p] = lane_link(group, p);
      filler[p] = traffic.new_exchange(link[p], 255, 255);
      send(slot_of(link[p]), traffic.command_of(filler[p], 32'hffff_0000));
    end

    // two exchanges alternating at gaps of 1 to 6, in one long sequence
    for (int gap = 1; gap <= 6; gap++) begin
      for (int p = 0; p < pipes; p++) begin
        int slot;
        slot = slot_of(link[p]);
        a[p] = traffic.new_exchange(link[p], -1, -1);
        b[p] = traffic.new_exchange(link[p], (gap % 2 == 1) ? traffic.exchange_set_of(a[p]) : -1, -1);
        send(slot, traffic.command_of(a[p], 32'd131072));
        send(slot, traffic.command_of(b[p], 32'd131072));
        send(slot, traffic.xfer_of(a[p]));
        for (int i = 0; i < 64; i++) begin
          if (i % gap == 0) begin
            send(slot, traffic.data_of(a[p], 32'(1 + traffic.below(8192)), 1'b0));
          end else begin
            send(slot, traffic.data_of(b[p], 32'(1 + traffic.below(8192)), 1'b1));
          end
        end
        send(slot, traffic.response_of(a[p]));
        send(slot, traffic.response_of(b[p]));
      end
      wait_quiet(4000);
    end

    // takeover of a reused OX_ID, then data at distances 1 to 5
    for (int distance = 1; distance <= 5; distance++) begin
      for (int p = 0; p < pipes; p++) begin
        int slot;
        slot = slot_of(link[p]);
        x[p] = traffic.new_exchange(link[p], -1, -1);
        send(slot, traffic.command_of(x[p], 32'd65536));
        for (int i = 0; i < 3; i++) begin
          send(slot, traffic.data_of(x[p], 32'd2048, 1'b0));
        end
        y[p] = traffic.reuse_exchange(x[p], -1);
        send(slot, traffic.command_of(y[p], 32'd8192));
        for (int i = 1; i < distance; i++) begin
          send(slot, traffic.data_of(filler[p], 32'd7, 1'b1));
        end
        for (int i = 0; i < 4; i++) begin
          send(slot, traffic.data_of(y[p], 32'(100 + i), 1'b0));
        end
        send(slot, traffic.response_of(y[p]));
      end
      wait_quiet(2000);
    end

    // a conflict in the same set, then more bytes of the exchange that stays valid
    for (int distance = 1; distance <= 3; distance++) begin
      for (int p = 0; p < pipes; p++) begin
        int slot;
        exchange_id_t z;
        exchange_id_t w;
        slot = slot_of(link[p]);
        x[p] = traffic.new_exchange(link[p], -1, -1);
        z = traffic.new_exchange(link[p], traffic.exchange_set_of(x[p]), -1);
        send(slot, traffic.command_of(x[p], 32'd65536));
        send(slot, traffic.command_of(z, 32'd65536));
        send(slot, traffic.data_of(x[p], 32'd1000, 1'b1));
        send(slot, traffic.data_of(x[p], 32'd2000, 1'b1));
        send(slot, traffic.data_of(z, 32'd3000, 1'b1));
        y[p] = traffic.reuse_exchange(z, -1);
        send(slot, traffic.command_of(y[p], 32'd4096));
        for (int i = 1; i < distance; i++) begin
          send(slot, traffic.data_of(y[p], 32'd11, 1'b1));
        end
        for (int i = 0; i < 3; i++) begin
          send(slot, traffic.data_of(x[p], 32'(5 + i), 1'b1));
        end
        send(slot, traffic.response_of(x[p]));
        send(slot, traffic.response_of(y[p]));

        // the same in the command table
        x[p] = traffic.new_exchange(link[p], -1, -1);
        w = traffic.new_exchange(link[p], -1, traffic.command_set_of(x[p]));
        send(slot, traffic.command_of(x[p], 32'd65536));
        send(slot, traffic.command_of(w, 32'd65536));
        send(slot, traffic.data_of(x[p], 32'd1500, 1'b0));
        y[p] = traffic.reuse_command(w, -1);
        send(slot, traffic.command_of(y[p], 32'd4096));
        for (int i = 1; i < distance; i++) begin
          send(slot, traffic.data_of(filler[p], 32'd3, 1'b0));
        end
        send(slot, traffic.data_of(x[p], 32'd2500, 1'b0));
        send(slot, traffic.data_of(w, 32'd99, 1'b0));
        send(slot, traffic.data_of(y[p], 32'd77, 1'b0));
        send(slot, traffic.response_of(x[p]));
        send(slot, traffic.response_of(w));
        send(slot, traffic.response_of(y[p]));
      end
      wait_quiet(2000);
    end

    // an exchange closed and a new one opened in its set, so that a dropped cached word must not come back
    for (int k = 0; k < 32; k++) begin
      for (int p = 0; p < pipes; p++) begin
        int slot;
        slot = slot_of(link[p]);
        x[p] = traffic.new_exchange(link[p], 100 + k, -1);
        send(slot, traffic.command_of(x[p], 32'd8192));
        send(slot, traffic.data_of(x[p], 32'(1 + traffic.below(4096)), 1'b0));
        send(slot, traffic.data_of(x[p], 32'(1 + traffic.below(4096)), 1'b0));
        send(slot, traffic.closing_of(x[p], k % 3 == 2));
        y[p] = traffic.new_exchange(link[p], 100 + k, -1);
        for (int i = 0; i < k % 4; i++) begin
          send(slot, traffic.data_of(filler[p], 32'd1, 1'b1));
        end
        send(slot, traffic.command_of(y[p], 32'd8192));
        for (int i = 0; i < 1 + k % 3; i++) begin
          send(slot, traffic.data_of(y[p], 32'(1 + traffic.below(4096)), 1'b1));
        end
        send(slot, traffic.response_of(y[p]));
      end
    end
    wait_quiet(4000);

    // byte counts that wrap at 2^32
    for (int p = 0; p < pipes; p++) begin
      int slot;
      slot = slot_of(link[p]);
      x[p] = traffic.new_exchange(link[p], -1, -1);
      send(slot, traffic.command_of(x[p], 32'hffff_ffff));
      send(slot, traffic.data_of(x[p], 32'hffff_ffff, 1'b1));
      send(slot, traffic.data_of(x[p], 32'hffff_ffff, 1'b1));
      send(slot, traffic.data_of(x[p], 32'd3, 1'b1));
      send(slot, traffic.response_of(x[p]));
      y[p] = traffic.new_exchange(link[p], -1, -1);
      send(slot, traffic.command_of(y[p], 32'hffff_ffff));
      send(slot, traffic.data_of(y[p], 32'hffff_ffff, 1'b0));
      send(slot, traffic.abts_of(y[p]));
      send(slot, traffic.response_of(filler[p]));
    end
    wait_quiet(2000);
  endtask

  // keys of one initiator, target and SQ ID whose sets are all empty in the model
  function automatic exchange_id_t keyed(exchange_id_t base, logic [15:0] ox_id, logic [15:0] command_id);
    exchange_id_t id;
    id = base;
    id.ox_id = ox_id;
    id.command_id = command_id;
    return id;
  endfunction

  function automatic exchange_id_t free_base(logic [2:0] link, logic [15:0] ox_ids[$], logic [15:0] command_ids[$]);
    exchange_id_t base;
    int pipe;
    pipe = model.pipe_of_link(link);
    for (int attempt = 0; attempt < 256; attempt++) begin
      bit free;
      base = traffic.new_exchange(link, -1, -1);
      free = 1;
      foreach (ox_ids[i]) begin
        if (model.exchange_set_size(pipe, fold64({base.initiator, base.target, ox_ids[i]})) != 0) begin
          free = 0;
        end
      end
      foreach (command_ids[i]) begin
        logic [7:0] set;
        set = command_index(command_tag(base.initiator, base.sq_id, command_ids[i]), command_ids[i][7:0]);
        if (model.command_set_size(pipe, set) != 0) begin
          free = 0;
        end
      end
      if (free) begin
        return base;
      end
    end
    fail($sformatf("cycle %0d: no initiator with empty sets on link %0d", cycle, link));
    return base;
  endfunction

  task automatic step(int slot, logic [DESC_BITS-1:0] descriptor);
    send(slot, descriptor);
    pause(slot, 8);
  endtask

  // counters of the lanes read back mid-run, and the model's own change checked against the case's intent
  task automatic check_lane_counters(logic [2:0] link[SLOTS], int pipes, logic [31:0] miss_before[SLOTS],
                                     logic [31:0] stale_before[SLOTS], int stale_wanted, string name);
    for (int p = 0; p < pipes; p++) begin
      config_read(8'(REG_MISS_COUNT + link[p]));
      config_read(8'(REG_STALE_COUNT + link[p]));
      if (model.miss_count[link[p]] != miss_before[p] || model.stale_count[link[p]] - stale_before[p] != 32'(stale_wanted)) begin
        fail($sformatf("cycle %0d: %s on link %0d gives %0d misses and %0d stale IUs in the model, not 0 and %0d", cycle,
                       name, link[p], model.miss_count[link[p]] - miss_before[p],
                       model.stale_count[link[p]] - stale_before[p], stale_wanted));
      end
    end
    wait_quiet(2000);
  endtask

  // F and A share an exchange set, so B takes the way that A freed while W1, W2 and the fillers hold cache words
  task automatic freed_way_group(int group);
    int pipes;
    logic [2:0] link[SLOTS];
    logic [31:0] miss_before[SLOTS];
    logic [31:0] stale_before[SLOTS];
    logic [15:0] ox_ids[$];
    logic [15:0] command_ids[$];
    pipes = lane_count(group);
    ox_ids = '{16'h0101, 16'h0001, 16'h0002, 16'h0003, 16'h0202, 16'h0303};
    for (int j = 0; j < 14; j++) begin
      ox_ids.push_back({8'(8'h80 + j), 8'h00});
    end
    for (int n = 0; n < ox_ids.size(); n++) begin
      command_ids.push_back({8'(8'h40 + n), 8'h00});
    end

    for (int fillers = 0; fillers < 15; fillers++) begin
      for (int p = 0; p < pipes; p++) begin
        int slot;
        exchange_id_t base;
        exchange_id_t id[20];
        link[p] = lane_link(group, p);
        slot = slot_of(link[p]);
        miss_before[p] = model.miss_count[link[p]];
        stale_before[p] = model.stale_count[link[p]];
        base = free_base(link[p], ox_ids, command_ids);
        for (int n = 0; n < 20; n++) begin
          id[n] = keyed(base, ox_ids[n], command_ids[n]);
        end

        for (int j = 0; j < fillers; j++) begin
          step(slot, traffic.command_of(id[6 + j], 32'd4096));
        end
        for (int n = 0; n < 5; n++) begin
          step(slot, traffic.command_of(id[n], 32'd8192));
        end
        step(slot, traffic.data_of(id[4], 32'd160, 1'b0));
        step(slot, traffic.response_of(id[4]));
        step(slot, traffic.response_of(id[3]));
        step(slot, traffic.command_of(id[5], 32'd8192));
        step(slot, traffic.data_of(id[5], 32'd64, 1'b0));
        step(slot, traffic.response_of(id[5]));

        // close what the case left open
        for (int n = 0; n < 3; n++) begin
          send(slot, traffic.response_of(id[n]));
        end
        for (int j = 0; j < fillers; j++) begin
          send(slot, traffic.response_of(id[6 + j]));
        end
      end
      wait_quiet(4000);
      check_lane_counters(link, pipes, miss_before, stale_before, 0, "freed way case");
    end
  endtask

  // full command sets, then takeovers of their first entries back to back or spread out, with stale data right behind
  task automatic takeover_group(int group, int count, int gap, bit second_first, bit spread_data);
    int pipes;
    logic [2:0] link[SLOTS];
    logic [31:0] miss_before[SLOTS];
    logic [31:0] stale_before[SLOTS];
    logic [15:0] ox_ids[$];
    logic [15:0] command_ids[$];
    pipes = lane_count(group);
    for (int i = 1; i <= count; i++) begin
      command_ids.push_back({8'(i), 8'h00});
      command_ids.push_back({8'(8'h40 + i), 8'h00});
      for (int j = 0; j < 3; j++) begin
        ox_ids.push_back({8'(8'h20 + 3 * i + j), 8'h00});
      end
    end

    for (int p = 0; p < pipes; p++) begin
      int slot;
      exchange_id_t base;
      exchange_id_t first[8];
      exchange_id_t second[8];
      exchange_id_t takeover[8];
      link[p] = lane_link(group, p);
      slot = slot_of(link[p]);
      miss_before[p] = model.miss_count[link[p]];
      stale_before[p] = model.stale_count[link[p]];
      base = free_base(link[p], ox_ids, command_ids);

      // identifiers {i, 0} and {i ^ 0x10, 0x10} share command set i
      for (int i = 0; i < count; i++) begin
        first[i] = keyed(base, ox_ids[3 * i], {8'(i + 1), 8'h00});
        second[i] = keyed(base, ox_ids[3 * i + 1], {8'(i + 1) ^ 8'h10, 8'h10});
        takeover[i] = keyed(base, ox_ids[3 * i + 2], {8'(i + 1), 8'h00});
        if (second_first) begin
          step(slot, traffic.command_of(second[i], 32'd4096));
          step(slot, traffic.command_of(first[i], 32'd4096));
        end else begin
          step(slot, traffic.command_of(first[i], 32'd4096));
          step(slot, traffic.command_of(second[i], 32'd4096));
        end
      end
      for (int i = 0; i < count; i++) begin
        send(slot, traffic.command_of(takeover[i], 32'd4096));
        pause(slot, gap);
      end
      for (int i = 0; i < 12; i++) begin
        send(slot, traffic.data_of(first[spread_data ? i % count : 0], 32'(100 + 37 * i), 1'b0));
      end
      pause(slot, 40);
      for (int i = 0; i < count; i++) begin
        send(slot, traffic.response_of(takeover[i]));
        send(slot, traffic.response_of(second[i]));
      end
      for (int i = 0; i < count; i++) begin
        send(slot, traffic.response_of(first[i]));
      end
      pause(slot, 8);

      // the stale exchanges are taken over and closed, so the sets end empty
      for (int i = 0; i < count; i++) begin
        first[i].command_id = {8'(8'h40 + i + 1), 8'h00};
        send(slot, traffic.command_of(first[i], 32'd4096));
        send(slot, traffic.response_of(first[i]));
      end
    end
    wait_quiet(4000);
    check_lane_counters(link, pipes, miss_before, stale_before, 12 + count, "takeover case");
  endtask

  task automatic test_forwarding();
    // the freed way case comes first, from the cache state of reset
    for (int group = 0; group * model.num_pipes < SLOTS; group++) begin
      freed_way_group(group);
    end

    for (int group = 0; group * model.num_pipes < SLOTS; group++) begin
      test_forwarding_group(group);
    end
  endtask

  task automatic test_allocation_group(int group);
    int pipes;
    logic [2:0] link[SLOTS];
    exchange_id_t filler[SLOTS];
    int scenario;
    pipes = lane_count(group);
    for (int p = 0; p < pipes; p++) begin
      link[p] = lane_link(group, p);
      filler[p] = traffic.new_exchange(link[p], 255, 255);
      send(slot_of(link[p]), traffic.command_of(filler[p], 32'hffff_0000));
    end

    // two commands into one set at distances 1 to 8, the set empty, half full or full
    scenario = 0;
    for (int occupancy = 0; occupancy <= 2; occupancy++) begin
      for (int variant = 0; variant < 3; variant++) begin
        for (int distance = 1; distance <= 8; distance++) begin
          for (int p = 0; p < pipes; p++) begin
            int slot;
            exchange_id_t prior[2];
            exchange_id_t first;
            exchange_id_t second;
            slot = slot_of(link[p]);
            for (int i = 0; i < occupancy; i++) begin
              prior[i] = traffic.new_exchange(link[p], scenario, scenario);
              send(slot, traffic.command_of(prior[i], 32'd4096));
            end
            first = traffic.new_exchange(link[p], scenario, scenario);
            send(slot, traffic.command_of(first, 32'd4096));
            for (int i = 1; i < distance; i++) begin
              send(slot, traffic.data_of(filler[p], 32'd1, 1'b0));
            end
            case (variant)
              0: second = traffic.new_exchange(link[p], scenario, scenario);
              1: second = traffic.reuse_exchange(first, scenario);
              default: second = traffic.reuse_command(first, scenario);
            endcase
            send(slot, traffic.command_of(second, 32'd4096));
            for (int i = distance; i < 8; i++) begin
              send(slot, traffic.data_of(filler[p], 32'd1, 1'b1));
            end
            send(slot, traffic.data_of(second, 32'd512, 1'b0));
            send(slot, traffic.data_of(first, 32'd256, 1'b0));
            for (int i = 0; i < occupancy; i++) begin
              send(slot, traffic.data_of(prior[i], 32'd128, 1'b0));
            end
            send(slot, traffic.response_of(second));
            send(slot, traffic.response_of(first));
            for (int i = 0; i < occupancy; i++) begin
              send(slot, traffic.response_of(prior[i]));
            end

            // the reuse or the overflow removed the first command entry with its exchange, so its key is free again
            if (variant == 1) begin
              exchange_id_t again;
              again = traffic.reuse_command(first, -1);
              send(slot, traffic.command_of(again, 32'd4096));
              send(slot, traffic.data_of(again, 32'd64, 1'b0));
              send(slot, traffic.response_of(again));
            end
          end
          scenario++;
        end
      end
    end
    wait_quiet(8000);

    for (int p = 0; p < pipes; p++) begin
      int slot;
      int set;
      exchange_id_t a;
      exchange_id_t b;
      exchange_id_t c;
      exchange_id_t d;
      exchange_id_t full[6];
      slot = slot_of(link[p]);

      // a full command set, a reused command identifier, then IUs at distances 1 to 3
      set = 200;
      a = traffic.new_exchange(link[p], -1, set);
      b = traffic.new_exchange(link[p], -1, set);
      send(slot, traffic.command_of(a, 32'd4096));
      send(slot, traffic.command_of(b, 32'd4096));
      for (int distance = 1; distance <= 3; distance++) begin
        d = traffic.reuse_command(a, -1);
        send(slot, traffic.command_of(d, 32'd4096));
        for (int i = 1; i < distance; i++) begin
          send(slot, traffic.data_of(filler[p], 32'd1, 1'b0));
        end
        send(slot, traffic.data_of(d, 32'd2048, 1'b1));
        send(slot, traffic.data_of(d, 32'd2048, 1'b1));
        send(slot, traffic.data_of(a, 32'd5, 1'b1));
        send(slot, traffic.response_of(d));
        send(slot, traffic.response_of(a));
        a = traffic.new_exchange(link[p], -1, set);
        send(slot, traffic.command_of(a, 32'd4096));
      end
      send(slot, traffic.response_of(a));
      send(slot, traffic.response_of(b));

      // commands back to back into three full command sets, the first two reusing identifiers
      for (int i = 0; i < 6; i++) begin
        full[i] = traffic.new_exchange(link[p], -1, 201 + i / 2);
        send(slot, traffic.command_of(full[i], 32'd4096));
      end
      a = traffic.reuse_command(full[0], -1);
      b = traffic.reuse_command(full[2], -1);
      c = traffic.new_exchange(link[p], -1, 203);
      send(slot, traffic.command_of(a, 32'd4096));
      send(slot, traffic.command_of(b, 32'd4096));
      send(slot, traffic.command_of(c, 32'd4096));
      send(slot, traffic.data_of(a, 32'd64, 1'b0));
      send(slot, traffic.data_of(b, 32'd64, 1'b0));
      send(slot, traffic.data_of(c, 32'd64, 1'b0));
      send(slot, traffic.response_of(a));
      send(slot, traffic.response_of(b));
      send(slot, traffic.response_of(c));
      for (int i = 0; i < 6; i++) begin
        send(slot, traffic.response_of(full[i]));
      end

      // a command just behind the response that frees its full set
      a = traffic.new_exchange(link[p], 210, -1);
      b = traffic.new_exchange(link[p], 210, -1);
      send(slot, traffic.command_of(a, 32'd4096));
      send(slot, traffic.command_of(b, 32'd4096));
      send(slot, traffic.data_of(a, 32'd4096, 1'b1));
      c = traffic.new_exchange(link[p], 210, -1);
      send(slot, traffic.response_of(a));
      send(slot, traffic.command_of(c, 32'd4096));
      send(slot, traffic.data_of(c, 32'd4096, 1'b1));
      send(slot, traffic.response_of(c));
      send(slot, traffic.response_of(b));
      a = traffic.new_exchange(link[p], -1, 211);
      b = traffic.new_exchange(link[p], -1, 211);
      send(slot, traffic.command_of(a, 32'd4096));
      send(slot, traffic.command_of(b, 32'd4096));
      c = traffic.new_exchange(link[p], -1, 211);
      send(slot, traffic.abts_of(a));
      send(slot, traffic.command_of(c, 32'd4096));
      send(slot, traffic.data_of(c, 32'd33, 1'b1));
      send(slot, traffic.response_of(c));
      send(slot, traffic.response_of(b));

      // a reused command identifier while the other way is free
      a = traffic.new_exchange(link[p], -1, 212);
      send(slot, traffic.command_of(a, 32'd4096));
      send(slot, traffic.data_of(a, 32'd100, 1'b0));
      d = traffic.reuse_command(a, -1);
      send(slot, traffic.command_of(d, 32'd4096));
      send(slot, traffic.data_of(d, 32'd200, 1'b0));
      send(slot, traffic.data_of(a, 32'd300, 1'b0));
      send(slot, traffic.response_of(d));
      send(slot, traffic.response_of(a));
    end
    wait_quiet(4000);

    for (int p = 0; p < pipes; p++) begin
      int slot;
      exchange_id_t x;
      exchange_id_t y;
      exchange_id_t z;
      exchange_id_t full[8];
      exchange_id_t takeover[4];
      slot = slot_of(link[p]);

      // an exchange slot reused, which removes its first command entry, then the new pairing broken
      for (int distance = 0; distance < 6; distance++) begin
        x = traffic.new_exchange(link[p], 220 + distance, 220 + distance);
        send(slot, traffic.command_of(x, 32'd4096));
        send(slot, traffic.data_of(x, 32'd10, 1'b0));
        y = traffic.reuse_exchange(x, 220 + distance);
        send(slot, traffic.command_of(y, 32'd4096));
        send(slot, traffic.data_of(y, 32'd20, 1'b0));
        z = traffic.reuse_command(y, -1);
        send(slot, traffic.command_of(z, 32'd4096));
        for (int i = 0; i < distance; i++) begin
          send(slot, traffic.data_of(filler[p], 32'd1, 1'b1));
        end
        send(slot, traffic.data_of(y, 32'd40, 1'b0));
        send(slot, traffic.closing_of(y, distance % 2 == 1));
        send(slot, traffic.data_of(x, 32'd80, 1'b0));
        send(slot, traffic.data_of(z, 32'd160, 1'b0));
        send(slot, traffic.response_of(z));
      end

      // four takeovers back to back into full command sets while IUs keep the command ways busy
      for (int i = 0; i < 8; i++) begin
        full[i] = traffic.new_exchange(link[p], -1, 230 + i / 2);
        send(slot, traffic.command_of(full[i], 32'd4096));
      end
      for (int i = 0; i < 4; i++) begin
        takeover[i] = traffic.reuse_command(full[2 * i], -1);
        send(slot, traffic.command_of(takeover[i], 32'd4096));
        if (p % 2 == 1) begin
          send(slot, traffic.data_of(full[2 * i + 1], 32'd3, 1'b1));
        end
      end
      for (int i = 0; i < 12; i++) begin
        send(slot, traffic.data_of(full[1 + 2 * (i % 4)], 32'd5, 1'b1));
      end
      for (int i = 0; i < 4; i++) begin
        send(slot, traffic.data_of(takeover[i], 32'd700, 1'b0));
        send(slot, traffic.data_of(full[2 * i], 32'd9, 1'b0));
      end
      for (int i = 0; i < 4; i++) begin
        send(slot, traffic.response_of(takeover[i]));
        send(slot, traffic.response_of(full[2 * i]));
        send(slot, traffic.response_of(full[2 * i + 1]));
      end

      // a command at distances 0 to 5 behind the response or ABTS that frees its full set
      for (int distance = 0; distance < 6; distance++) begin
        x = traffic.new_exchange(link[p], 240 + distance, 240 + distance);
        y = traffic.new_exchange(link[p], 240 + distance, 240 + distance);
        send(slot, traffic.command_of(x, 32'd4096));
        send(slot, traffic.command_of(y, 32'd4096));
        send(slot, traffic.data_of(x, 32'd4096, 1'b1));
        z = traffic.new_exchange(link[p], 240 + distance, 240 + distance);
        send(slot, traffic.closing_of(x, distance % 2 == 1));
        for (int i = 0; i < distance; i++) begin
          send(slot, traffic.data_of(y, 32'd2, 1'b1));
        end
        send(slot, traffic.command_of(z, 32'd4096));
        send(slot, traffic.data_of(z, 32'd4096, 1'b1));
        send(slot, traffic.response_of(z));
        send(slot, traffic.response_of(y));
      end
    end
    wait_quiet(4000);

    // the two counterexamples of the exchange model, keys (initiator, OX_ID, command identifier) in one set each
    for (int p = 0; p < pipes; p++) begin
      int slot;
      slot = slot_of(link[p]);
      for (int distance = 0; distance < 4; distance++) begin
        exchange_id_t one_x1_c1;
        exchange_id_t zero_x0_c0;
        exchange_id_t one_x1_c0;
        exchange_id_t again;
        one_x1_c1 = traffic.new_exchange(link[p], 150 + distance, 150 + distance);
        zero_x0_c0 = traffic.other_initiator(one_x1_c1, 150 + distance, 150 + distance);
        one_x1_c0 = one_x1_c1;
        one_x1_c0.sq_id = zero_x0_c0.sq_id;
        one_x1_c0.command_id = zero_x0_c0.command_id;
        send(slot, traffic.command_of(one_x1_c1, 32'd8192));
        send(slot, traffic.command_of(zero_x0_c0, 32'd8192));
        send(slot, traffic.data_of(one_x1_c1, 32'd1000, 1'b0));

        // overflow on the command set takes (1, X1) away, so its IUs miss
        send(slot, traffic.command_of(one_x1_c0, 32'd4096));
        for (int i = 0; i < distance; i++) begin
          send(slot, traffic.data_of(zero_x0_c0, 32'd3, 1'b1));
        end
        send(slot, traffic.xfer_of(one_x1_c0));
        send(slot, traffic.data_of(one_x1_c0, 32'd4096, 1'b0));
        send(slot, traffic.response_of(one_x1_c0));
        send(slot, traffic.response_of(zero_x0_c0));

        // the overflow removed the entry of C1 with (1, X1), so C1 is free again
        again = traffic.reuse_command(one_x1_c1, -1);
        send(slot, traffic.command_of(again, 32'd4096));
        send(slot, traffic.data_of(again, 32'd5, 1'b0));
        send(slot, traffic.response_of(again));
      end

      for (int distance = 0; distance < 4; distance++) begin
        exchange_id_t one_x1_c1;
        exchange_id_t one_x1_c0;
        exchange_id_t one_x0_c1;
        exchange_id_t spare;
        one_x1_c1 = traffic.new_exchange(link[p], 160 + distance, 160 + distance);
        one_x1_c0 = traffic.reuse_exchange(one_x1_c1, 160 + distance);
        one_x0_c1 = traffic.reuse_command(one_x1_c1, 160 + distance);
        spare = traffic.new_exchange(link[p], -1, 160 + distance);
        send(slot, traffic.command_of(one_x1_c1, 32'd8192));
        send(slot, traffic.data_of(one_x1_c1, 32'd100, 1'b1));
        send(slot, traffic.command_of(one_x1_c0, 32'd8192));
        send(slot, traffic.data_of(one_x1_c0, 32'd200, 1'b1));

        // the reuse removed the entry of C1, so the spare takes its way and (1, X0, C1) overflows
        send(slot, traffic.command_of(spare, 32'd4096));
        for (int i = 0; i < distance; i++) begin
          send(slot, traffic.data_of(one_x1_c0, 32'd1, 1'b1));
        end
        send(slot, traffic.command_of(one_x0_c1, 32'd4096));
        send(slot, traffic.data_of(one_x0_c1, 32'd300, 1'b1));
        send(slot, traffic.data_of(spare, 32'd7, 1'b1));
        send(slot, traffic.response_of(one_x1_c0));
        send(slot, traffic.response_of(one_x0_c1));
      end
    end
    wait_quiet(4000);

    // random commands and IUs over four exchange keys and four command keys of one set each
    for (int p = 0; p < pipes; p++) begin
      exchange_id_t exchange_pool[4];
      exchange_id_t command_pool[4];
      int slot;
      slot = slot_of(link[p]);
      for (int i = 0; i < 4; i++) begin
        exchange_pool[i] = traffic.new_exchange(link[p], 250, -1);
        command_pool[i] = traffic.new_exchange(link[p], -1, 250);
        command_pool[i].initiator = exchange_pool[0].initiator;
        command_pool[i].command_id[7:0] = 8'd250 ^ fold48(command_tag(command_pool[i].initiator, command_pool[i].sq_id,
                                                                         command_pool[i].command_id));
        exchange_pool[i].initiator = exchange_pool[0].initiator;
        exchange_pool[i].ox_id[7:0] = 8'd250 ^ fold64({exchange_pool[i].initiator, exchange_pool[i].target,
                                                         exchange_pool[i].ox_id[15:8], 8'h00});
      end
      for (int i = 0; i < 400; i++) begin
        exchange_id_t id;
        int choice;
        id = exchange_pool[traffic.below(4)];
        choice = traffic.below(10);
        if (choice < 3) begin
          exchange_id_t command;
          command = command_pool[traffic.below(4)];
          id.sq_id = command.sq_id;
          id.command_id = command.command_id;
          send(slot, traffic.command_of(id, 32'(traffic.random64())));
        end else if (choice < 7) begin
          logic [31:0] length;
          length = 32'(1 + traffic.below(4096));
          send(slot, traffic.data_of(id, length, 1'(traffic.below(2))));
        end else if (choice < 8) begin
          send(slot, traffic.xfer_of(id));
        end else if (choice < 9) begin
          send(slot, traffic.response_of(id));
        end else begin
          send(slot, traffic.abts_of(id));
        end
      end
    end
    wait_quiet(4000);
    for (int p = 0; p < pipes; p++) begin
      send(slot_of(link[p]), traffic.response_of(filler[p]));
    end
    wait_quiet(2000);
  endtask

  // every slot at once, two slots to a pipeline where there are two pipelines, so that slots wait on their pipeline
  task automatic random_sets_all_slots(int count);
    exchange_id_t exchange_pool[SLOTS][24];
    exchange_id_t command_pool[SLOTS][12];
    for (int s = 0; s < SLOTS; s++) begin
      logic [23:0] initiator;
      for (int i = 0; i < 24; i++) begin
        exchange_id_t id;
        id = traffic.new_exchange(3'(2 * s + i % 2), -1, -1);
        if (i == 0) begin
          initiator = id.initiator;
        end
        id.initiator = initiator;
        id.ox_id[7:0] = 8'(80 + 8 * s + i % 8) ^ fold64({id.initiator, id.target, id.ox_id[15:8], 8'h00});
        exchange_pool[s][i] = id;
      end
      for (int i = 0; i < 12; i++) begin
        exchange_id_t id;
        id = traffic.new_exchange(3'(2 * s), -1, -1);
        id.initiator = initiator;
        id.command_id[7:0] = 8'(120 + 4 * s + i % 4) ^ fold48(command_tag(id.initiator, id.sq_id, id.command_id));
        command_pool[s][i] = id;
      end
    end
    for (int i = 0; i < count; i++) begin
      for (int s = 0; s < SLOTS; s++) begin
        exchange_id_t id;
        int choice;
        id = exchange_pool[s][traffic.below(24)];
        choice = traffic.below(20);
        if (choice < 6) begin
          exchange_id_t command;
          command = command_pool[s][traffic.below(12)];
          id.sq_id = command.sq_id;
          id.command_id = command.command_id;
          send(s, traffic.command_of(id, 32'(traffic.random64())));
        end else if (choice < 14) begin
          logic [31:0] length;
          length = 32'(traffic.random64());
          send(s, traffic.data_of(id, length, 1'(traffic.below(2))));
        end else if (choice < 15) begin
          send(s, traffic.xfer_of(id));
        end else if (choice < 18) begin
          send(s, traffic.response_of(id));
        end else begin
          send(s, traffic.abts_of(id));
        end
      end
    end
    wait_quiet(8000);

    // close what is still open
    for (int s = 0; s < SLOTS; s++) begin
      for (int i = 0; i < 24; i++) begin
        send(s, traffic.response_of(exchange_pool[s][i]));
      end
    end
    wait_quiet(2000);
  endtask

  task automatic test_allocation();
    // takeovers first, from the queue state of reset: four back to back, then pairs 0 to 3 cycles apart
    for (int group = 0; group * model.num_pipes < SLOTS; group++) begin
      takeover_group(group, 4, 0, 0, 0);
      takeover_group(group, 4, 0, 0, 1);
      for (int gap = 0; gap <= 3; gap++) begin
        takeover_group(group, 2, gap, 0, 0);
      end
      takeover_group(group, 2, 0, 1, 0);
    end

    for (int group = 0; group * model.num_pipes < SLOTS; group++) begin
      test_allocation_group(group);
    end
    random_sets_all_slots(1200);
  endtask

  task automatic test_ev_ready();
    // random pulses and gaps of ev_ready and of the descriptor valids
    traffic.wide_lengths = 1;
    traffic.wide_ids = 1;
    valid_gap_percent = 10;
    ev_policy = 2;
    start_generators();
    wait_cycles(3000);
    stop_generators();
    wait_slots(4000);
    valid_gap_percent = 0;
    ev_policy = 0;
    wait_quiet(20000);

    // ev_ready low for 10,000 cycles under the workload
    start_generators();
    wait_cycles(500);
    ev_policy = 1;
    wait_cycles(10000);
    ev_policy = 0;
    wait_cycles(1500);
    stop_generators();
    wait_quiet(20000);
    traffic.wide_lengths = 0;
    traffic.wide_ids = 0;

    // configuration packets on every slot while ev_ready is low, more than their FIFO holds
    ev_policy = 1;
    for (int i = 0; i < 12; i++) begin
      for (int s = 0; s < SLOTS; s++) begin
        config_send(s, (i % 3 == 0) ? CONFIG_WRITE : CONFIG_READ, 8'(REG_AGE_THRESHOLD + (i + s) % LINKS),
                    32'h4000_0000 | 32'(traffic.random64()));
      end
    end
    wait_cycles(400);
    ev_policy = 0;
    wait_quiet(2000);
    for (int l = 0; l < LINKS; l++) begin
      config_write(8'(REG_AGE_THRESHOLD + l), 32'h0);
    end
    wait_quiet(2000);

    // commands and responses in every skid entry while ev_ready is low, with stamp bits 14 to 19 set
    advance_time_base(64'hf_c000 + 64'd256);
    ev_policy = 1;
    for (int s = 0; s < SLOTS; s++) begin
      for (int i = 0; i < 12; i++) begin
        exchange_id_t id;
        id = traffic.new_exchange(3'(2 * s + i % 2), -1, -1);
        send(s, traffic.command_of(id, 32'd4096));
        send(s, traffic.response_of(id));
      end
    end
    wait_cycles(200);
    ev_policy = 0;
    wait_quiet(2000);
  endtask

  // the time base runs at 2 ps a tick while nothing is in flight, because a short run at 4 ns never sets
  // the high stamp bits, and the wait after it covers the few core cycles by which the core time trails
  task automatic advance_time_base(longint target);
    wait_quiet(2000);
    ts_half_period = 0.001;
    wait (ticks >= target);
    ts_half_period = TS_PERIOD / 2.0;
    wait_cycles(32);
  endtask

  task automatic test_storm_group(int group);
    int pipes;
    logic [2:0] link[SLOTS];
    exchange_id_t keep[SLOTS][4];
    real rate;
    real bound;
    pipes = lane_count(group);
    for (int p = 0; p < pipes; p++) begin
      int slot;
      link[p] = lane_link(group, p);
      slot = slot_of(link[p]);
      keep[p][0] = traffic.new_exchange(link[p], 20, -1);
      keep[p][1] = traffic.new_exchange(link[p], 20, -1);
      keep[p][2] = traffic.new_exchange(link[p], -1, 21);
      keep[p][3] = traffic.new_exchange(link[p], -1, 21);
      for (int i = 0; i < 4; i++) begin
        send(slot, traffic.command_of(keep[p][i], 32'd4096));
      end
    end
    wait_quiet(2000);

    // overflow storm, four records offered per cycle against two drained
    calm_after = 64'h7fff_ffff_ffff_ffff;
    for (int i = 0; i < 400; i++) begin
      for (int p = 0; p < pipes; p++) begin
        exchange_id_t id;
        case (i % 3)
          0: id = traffic.new_exchange(link[p], 20, -1);
          1: id = traffic.new_exchange(link[p], 20, 21);
          default: id = traffic.new_exchange(link[p], -1, 21);
        endcase
        send(slot_of(link[p]), traffic.command_of(id, 32'd4096));
      end
    end
    wait_cycles(64);
    open_window(16 * 24);
    wait_cycles(16 * 24 + 2);
    rate = real'(window_records) / real'(window_end - window_start);
    if (group == 0 || rate < storm_rate) begin
      storm_rate = rate;
    end
    // two records per cycle, or eight credits of about 11 cycles per pipeline, taken as 12
    bound = real'(pipes) * 8.0 / 12.0;
    if (bound > 1.875) begin
      bound = 1.875;
    end
    if (rate < bound) begin
      fail($sformatf("event bus carried %0.4f records per cycle during the storm, bound %0.4f", rate, bound));
    end
    wait_quiet(8000);
    calm_after = cycle + CALM_CYCLES;
    for (int p = 0; p < pipes; p++) begin
      for (int i = 0; i < 4; i++) begin
        send(slot_of(link[p]), traffic.response_of(keep[p][i]));
      end
    end
    wait_quiet(2000);

    // uncached IUs of many exchanges, every cached word dirty, in one way and then in both
    for (int shape = 0; shape < 3; shape++) begin
      int count;
      count = (shape == 0) ? 48 : (shape == 1) ? 17 : 33;
      for (int p = 0; p < pipes; p++) begin
        exchange_id_t burst[48];
        int slot;
        slot = slot_of(link[p]);
        for (int i = 0; i < count; i++) begin
          burst[i] = traffic.new_exchange(link[p], (shape == 2) ? 64 + i / 2 : 64 + i, 64 + i);
          send(slot, traffic.command_of(burst[i], 32'd16384));
        end
        for (int round = 0; round < 3; round++) begin
          for (int i = 0; i < count; i++) begin
            int which;
            which = (shape == 1) ? (i * 7 + round) % count : i;
            send(slot, traffic.data_of(burst[which], 32'(1 + traffic.below(65536)), 1'b1));
          end
        end
        for (int i = 0; i < count; i++) begin
          send(slot, traffic.response_of(burst[i]));
        end
      end
      wait_quiet(4000);
    end
  endtask

  task automatic test_storm();
    for (int group = 0; group * model.num_pipes < SLOTS; group++) begin
      test_storm_group(group);
    end
    $display("FIGURE storm_records_per_cycle %0.6f", storm_rate);
  endtask

  task automatic wait_skid_handoff(int slot, int limit);
    longint start;
    start = cycle;
    do begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("cycle %0d: slot %0d never dropped ready under load", cycle, slot));
        return;
      end
    end while (!(desc_valid[slot] === 1'b1 && desc_ready[slot] === 1'b0));
  endtask

  task automatic first_commands(output exchange_id_t opened[SLOTS]);
    for (int s = 0; s < model.num_pipes; s++) begin
      opened[s] = traffic.new_exchange(link_of_pipe(s, 1), -1, -1);
      send(slot_of(opened[s].link), traffic.command_of(opened[s], 32'd2048));
    end
  endtask

  task automatic close_exchanges(exchange_id_t opened[SLOTS]);
    for (int s = 0; s < model.num_pipes; s++) begin
      send(slot_of(opened[s].link), traffic.data_of(opened[s], 32'd2048, 1'b1));
      send(slot_of(opened[s].link), traffic.response_of(opened[s]));
    end
  endtask

  task automatic test_core_reset();
    logic [15:0] rotated;
    exchange_id_t opened[SLOTS];
    real rate;
    real bar;
    for (int l = 0; l < LINKS; l++) begin
      rotated[2*l +: 2] = 2'(((l / 2) + 1) % model.num_pipes);
    end
    config_write(REG_LINK_MAP, {16'h0000, rotated});
    config_write(8'(REG_AGE_THRESHOLD + 3), 32'hfff0_0000);
    wait_quiet(500);
    start_generators();
    wait_cycles(400);

    // core reset at its minimum length in each cycle around a slot dropping ready
    for (int step = 0; step < 8; step++) begin
      wait_skid_handoff(step % SLOTS, 2000);
      wait_cycles(step / 2);
      core_reset_pulse(16, (step % 2 == 1) ? 0.05 : core_period * 0.3);
      first_commands(opened);
      config_read(REG_LINK_MAP);
      config_read(8'(REG_AGE_THRESHOLD + 3));
      wait_cycles(150);
      close_exchanges(opened);
      wait_cycles(150);
    end

    // throughput after a reset in mid-workload
    wait_cycles(512);
    open_window(16 * 128);
    wait_cycles(16 * 128 + 2);
    rate = window_rate();
    bar = real'(model.num_pipes) * 15.0 / 16.0;
    $display("FIGURE desc_per_cycle_after_reset %0.6f", rate);
    if (rate < bar) begin
      fail($sformatf("desc_per_cycle after a core reset %0.6f below %0.4f", rate, bar));
    end
    stop_generators();
    wait_quiet(20000);
  endtask

  task automatic test_ts_reset();
    exchange_id_t early[32];
    exchange_id_t held[32];
    exchange_id_t around[SLOTS];
    exchange_id_t opened[SLOTS];
    longint first_reset;
    int pipes;
    pipes = model.num_pipes;
    for (int l = 0; l < LINKS; l++) begin
      config_write(8'(REG_AGE_THRESHOLD + l), 32'd3000);
    end
    wait_quiet(500);

    // 64 open exchanges across a ts reset of minimum length
    for (int i = 0; i < 32; i++) begin
      early[i] = traffic.new_exchange(3'(i % LINKS), -1, -1);
      held[i] = traffic.new_exchange(3'(i % LINKS), -1, -1);
      send(slot_of(early[i].link), traffic.command_of(early[i], 32'd8192));
      send(slot_of(held[i].link), traffic.command_of(held[i], 32'd8192));
      send(slot_of(early[i].link), traffic.data_of(early[i], 32'd2048, 1'b0));
      send(slot_of(held[i].link), traffic.data_of(held[i], 32'd2048, 1'b1));
    end
    wait_quiet(1000);
    wait_cycles(100);
    first_reset = cycle;
    ts_reset_pulse(4, 0.7);
    wait_cycles(60);
    for (int i = 0; i < 32; i++) begin
      send(slot_of(early[i].link), traffic.data_of(early[i], 32'd2048, 1'b0));
      send(slot_of(early[i].link), traffic.response_of(early[i]));
    end
    wait_quiet(1000);

    // the reset swept over one ts period against the time transfer, commands right after each
    for (int step = 0; step < 22; step++) begin
      for (int s = 0; s < pipes; s++) begin
        around[s] = traffic.new_exchange(link_of_pipe(s, 0), -1, -1);
        send(slot_of(around[s].link), traffic.command_of(around[s], 32'd2048));
      end
      wait_cycles(20);
      ts_reset_pulse(4, TS_PERIOD * real'(step) / 22.0);
      for (int k = 0; k < 4; k++) begin
        first_commands(opened);
        wait_cycles(k == 0 ? 1 : 4);
        close_exchanges(opened);
      end
      wait_cycles(40);
      close_exchanges(around);
      wait_quiet(1000);
    end

    // a long ts reset, so that its interval is far beyond the tolerance
    for (int s = 0; s < pipes; s++) begin
      around[s] = traffic.new_exchange(link_of_pipe(s, 0), -1, -1);
      send(slot_of(around[s].link), traffic.command_of(around[s], 32'd2048));
    end
    wait_cycles(50);
    ts_reset_pulse(500, 1.1);
    wait_cycles(100);
    close_exchanges(around);
    wait_quiet(1000);

    // a whole sweep with the first 32 exchanges still open and young
    while (cycle < first_reset + 8192 + 600) begin
      wait_cycles(64);
    end
    for (int i = 0; i < 32; i++) begin
      send(slot_of(held[i].link), traffic.response_of(held[i]));
    end
    wait_quiet(1000);
  endtask

  task automatic both_resets_pulse(real offset);
    realtime start;
    @(negedge core_clk);
    #(offset);
    start = $realtime;
    core_rst_n = 1'b0;
    ts_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    #(offset + core_period / 2.0);
    core_rst_n = 1'b1;
    if ($realtime < start + TS_PERIOD * 4.0 + 0.01) begin
      #(start + TS_PERIOD * 4.0 + 0.01 - $realtime);
    end
    ts_rst_n = 1'b1;
  endtask

  task automatic test_both_resets();
    exchange_id_t opened[SLOTS];
    first_commands(opened);
    wait_cycles(30);
    close_exchanges(opened);
    wait_quiet(500);
    start_generators();
    wait_cycles(300);
    for (int step = 0; step < 3; step++) begin
      both_resets_pulse(0.11 * real'(step + 1));
      first_commands(opened);
      wait_cycles(60);
      close_exchanges(opened);
      wait_cycles(300);
    end
    stop_generators();
    wait_quiet(20000);
  endtask

  function automatic bit register_known(logic [7:0] address);
    return address == REG_BLOCK_INFO || address == REG_LINK_MAP || (address >= 8'h10 && address <= 8'h17)
           || (address >= 8'h20 && address <= 8'h2f);
  endfunction

  task automatic wait_config_answers(int limit);
    longint start;
    start = cycle;
    while (model.pending[CONFIG_QUEUE].size() > 0 || slots_busy() && !generator_on[1]) begin
      if (cycle - start > limit) begin
        fail($sformatf("cycle %0d: configuration answers missing", cycle));
        finish_run();
      end
      @(negedge core_clk);
    end
  endtask

  task automatic test_config();
    logic [7:0] unused[$];
    logic [15:0] moved;
    exchange_id_t id;
    exchange_id_t other;
    exchange_id_t before_move[2];

    // reset values, then every register written and read
    config_read(REG_BLOCK_INFO);
    config_read(REG_LINK_MAP);
    for (int a = 8'h10; a <= 8'h2f; a++) begin
      if (register_known(8'(a))) begin
        config_read(8'(a));
      end
    end
    config_write(REG_BLOCK_INFO, 32'(traffic.random64()));
    config_read(REG_BLOCK_INFO);
    for (int i = 0; i < 4; i++) begin
      config_write(REG_LINK_MAP, {16'h0000, 16'(traffic.random64())});
      config_read(REG_LINK_MAP);
    end
    config_write(REG_LINK_MAP, {16'h0000, model.default_link_map()});
    for (int l = 0; l < LINKS; l++) begin
      config_write(8'(REG_AGE_THRESHOLD + l), 32'h8000_0000 | 32'(traffic.random64()));
      config_read(8'(REG_AGE_THRESHOLD + l));
    end
    for (int l = 0; l < LINKS; l++) begin
      config_write(8'(REG_AGE_THRESHOLD + l), 32'h0);
      config_write(8'(REG_MISS_COUNT + l), 32'(traffic.random64()));
      config_write(8'(REG_STALE_COUNT + l), 32'(traffic.random64()));
    end
    wait_quiet(1000);

    // unknown addresses and opcodes change nothing
    unused = '{8'h02, 8'h0f, 8'h18, 8'h1f, 8'h30, 8'h7f, 8'h80, 8'hff};
    for (int i = 0; i < 4; i++) begin
      logic [7:0] address;
      do begin
        address = 8'(traffic.random64());
      end while (register_known(address));
      unused.push_back(address);
    end
    foreach (unused[i]) begin
      config_read(unused[i]);
      config_write(unused[i], 32'(traffic.random64()));
    end
    foreach (unused[i]) begin
      logic [7:0] opcode;
      do begin
        opcode = 8'(traffic.random64());
      end while (opcode == CONFIG_READ || opcode == CONFIG_WRITE);
      if (i < 2) begin
        opcode = 8'(i == 0 ? 8'h00 : 8'h03);
      end
      config_send(i % SLOTS, opcode, (i % 2 == 0) ? REG_LINK_MAP : 8'(REG_AGE_THRESHOLD + i % 8), 32'(traffic.random64()));
    end
    config_read(REG_LINK_MAP);
    for (int l = 0; l < LINKS; l++) begin
      config_read(8'(REG_AGE_THRESHOLD + l));
    end
    wait_quiet(1000);

    // misses and broken pairings on every link, ignored frames and kinds
    for (int l = 0; l < LINKS; l++) begin
      int slot;
      logic [DESC_BITS-1:0] ignored;
      slot = (l % 3 == 0) ? (slot_of(3'(l)) + 1) % SLOTS : slot_of(3'(l));
      id = traffic.new_exchange(3'(l), -1, -1);
      send(slot, traffic.xfer_of(id));
      send(slot, traffic.data_of(id, 32'd10, 1'b0));
      send(slot, traffic.response_of(id));
      send(slot, traffic.abts_of(id));
      send(slot, traffic.frame_descriptor(8'h02, id, 1'b0, 32'd10));
      send(slot, traffic.frame_descriptor(8'h00, id, 1'b1, 32'd10));
      ignored = traffic.data_of(id, 32'd10, 1'b0);
      ignored[205:204] = 2'd2;
      send(slot, ignored);
      ignored[205:204] = 2'd3;
      send(slot, ignored);
      id = traffic.new_exchange(3'(l), -1, -1);
      send(slot, traffic.command_of(id, 32'd4096));
      send(slot, traffic.data_of(id, 32'd100, 1'b0));
      other = traffic.reuse_command(id, -1);
      send(slot, traffic.command_of(other, 32'd4096));
      send(slot, traffic.xfer_of(id));
      send(slot, traffic.data_of(id, 32'd100, 1'b0));
      send(slot, traffic.data_of(other, 32'd200, 1'b0));
      send(slot, traffic.response_of(id));
      send(slot, traffic.abts_of(id));
      send(slot, traffic.response_of(other));
    end
    wait_quiet(2000);
    for (int l = 0; l < LINKS; l++) begin
      config_read(8'(REG_MISS_COUNT + l));
      config_read(8'(REG_STALE_COUNT + l));
    end
    for (int l = 0; l < LINKS; l += 2) begin
      config_write(8'(REG_MISS_COUNT + l), 32'hffff_ffff);
      config_write(8'(REG_STALE_COUNT + l + 1), 32'h0);
      config_read(8'(REG_MISS_COUNT + l));
      config_read(8'(REG_STALE_COUNT + l + 1));
    end
    wait_quiet(1000);

    // links 0 and 1 moved, quiet themselves, while the other slots carry the workload
    for (int i = 0; i < 2; i++) begin
      before_move[i] = traffic.new_exchange(3'(i), -1, -1);
      send(0, traffic.command_of(before_move[i], 32'd4096));
      send(0, traffic.data_of(before_move[i], 32'd300, 1'b0));
    end
    wait_quiet(1000);
    for (int s = 1; s < SLOTS; s++) begin
      generator_on[s] = 1;
    end
    wait_cycles(300);
    moved = model.link_map;
    moved[1:0] = 2'(1 % model.num_pipes);
    moved[3:2] = 2'((model.num_pipes - 1) % model.num_pipes);
    config_write(REG_LINK_MAP, {16'h0000, moved});
    wait_config_answers(2000);
    wait_cycles(16);
    for (int i = 0; i < 2; i++) begin
      send(0, traffic.data_of(before_move[i], 32'd300, 1'b0));
      id = traffic.new_exchange(3'(i), -1, -1);
      id.initiator[23:16] = 8'h5c;
      send(0, traffic.command_of(id, 32'd4096));
      send(0, traffic.data_of(id, 32'd4096, 1'b0));
      send(0, traffic.response_of(id));
    end
    wait_cycles(200);
    config_write(REG_LINK_MAP, {16'h0000, model.default_link_map()});
    wait_config_answers(2000);
    wait_cycles(16);
    for (int i = 0; i < 2; i++) begin
      send(0, traffic.data_of(before_move[i], 32'd300, 1'b0));
      send(0, traffic.response_of(before_move[i]));
    end
    wait_cycles(200);
    stop_generators();
    wait_quiet(20000);

    // packets on all slots in one cycle are answered lowest slot first
    for (int round = 0; round < 6; round++) begin
      logic [7:0] address;
      address = 8'(REG_AGE_THRESHOLD + round);
      @(negedge core_clk);
      config_send(0, CONFIG_WRITE, address, 32'(traffic.random64()));
      config_send(1, CONFIG_READ, address, 32'h0);
      config_send(2, CONFIG_WRITE, address, 32'h0);
      config_send(3, CONFIG_READ, (round % 2 == 0) ? address : REG_BLOCK_INFO, 32'h0);
      wait_quiet(500);
    end
  endtask

  task automatic test_aging();
    int pipes;
    exchange_id_t aging[SLOTS][40];
    exchange_id_t keep[SLOTS][8];
    logic [31:0] limit[SLOTS];
    close_t closes[$];
    longint start;
    longint end_cycle;
    int first_set[SLOTS];
    longint first_cycle[SLOTS];
    int second_set[SLOTS];
    longint second_cycle[SLOTS];
    int seen[SLOTS];
    bit scheduled;
    pipes = model.num_pipes;
    for (int p = 0; p < pipes; p++) begin
      limit[p] = 32'(250 + 25 * p);
      config_write(8'(REG_AGE_THRESHOLD + link_of_pipe(p, 0)), limit[p]);
      config_write(8'(REG_AGE_THRESHOLD + link_of_pipe(p, 1)), 32'h0);
      seen[p] = 0;
    end
    wait_quiet(500);

    // quiet exchanges, one per set, some with bytes
    for (int p = 0; p < pipes; p++) begin
      int slot;
      slot = slot_of(link_of_pipe(p, 0));
      for (int i = 0; i < 40; i++) begin
        aging[p][i] = traffic.new_exchange(link_of_pipe(p, 0), 4 * i, -1);
        send(slot, traffic.command_of(aging[p][i], 32'd8192));
        if (i % 3 == 0) begin
          send(slot, traffic.data_of(aging[p][i], 32'(i + 1), 1'b1));
        end
      end
      for (int i = 0; i < 8; i++) begin
        keep[p][i] = traffic.new_exchange(link_of_pipe(p, 1), 4 * i + 2, -1);
        send(slot_of(keep[p][i].link), traffic.command_of(keep[p][i], 32'd8192));
      end
    end
    wait_slots(1000);
    start = cycle;
    end_cycle = start + 64'(longint'(limit[pipes - 1]) * 5) + SWEEP_CYCLES + 512;

    // learn the sweep from the first two lost records of each pipeline, then aim closing IUs at it
    scheduled = 0;
    while (cycle < end_cycle) begin
      wait_cycles(1);
      while (model.lost_sets.size() > 0) begin
        int p;
        p = model.lost_pipes.pop_front();
        if (seen[p] == 0) begin
          first_set[p] = model.lost_sets.pop_front();
          first_cycle[p] = model.lost_cycles.pop_front();
        end else if (seen[p] == 1) begin
          second_set[p] = model.lost_sets.pop_front();
          second_cycle[p] = model.lost_cycles.pop_front();
        end else begin
          void'(model.lost_sets.pop_front());
          void'(model.lost_cycles.pop_front());
        end
        seen[p]++;
      end
      if (!scheduled) begin
        bit ready;
        ready = 1;
        for (int p = 0; p < pipes; p++) begin
          ready = ready && seen[p] >= 2;
        end
        if (ready) begin
          scheduled = 1;
          for (int p = 0; p < pipes; p++) begin
            real step;
            int aimed;
            step = real'(second_cycle[p] - first_cycle[p]) / real'(second_set[p] - first_set[p]);
            aimed = 0;
            for (int i = 0; i < 40 && aimed < 16; i++) begin
              if (4 * i > second_set[p] + 8 && step > 0.0) begin
                close_t entry;
                entry.id = aging[p][i];
                entry.due = first_cycle[p] + longint'(step * real'(4 * i - first_set[p])) - 12 + 2 * (aimed - 8);
                entry.sent = 0;
                closes.push_back(entry);
                aimed++;
              end
            end
          end
        end
      end
      foreach (closes[i]) begin
        if (!closes[i].sent && cycle >= closes[i].due) begin
          send(slot_of(closes[i].id.link), traffic.closing_of(closes[i].id, i % 2 == 1));
          closes[i].sent = 1;
        end
      end
      if (cycle % 64 == 0) begin
        model.check_overdue(cycle, ticks, 512);
        flush_model_errors();
      end
    end
    model.check_overdue(cycle, ticks, 512);
    for (int p = 0; p < pipes; p++) begin
      for (int i = 0; i < 40; i++) begin
        if (model.find_exchange(p, 8'(4 * i), {aging[p][i].initiator, aging[p][i].target, aging[p][i].ox_id}) >= 0) begin
          fail($sformatf("exchange ox_id %h of pipeline %0d past its threshold was never reported", aging[p][i].ox_id, p));
        end
      end
    end
    $display("aging: %0d lost records, %0d closing IUs aimed at the sweep, %0d of them lost against it",
             model.lost_records, closes.size(), model.raced_closings);
    for (int p = 0; p < pipes; p++) begin
      for (int i = 0; i < 8; i++) begin
        send(slot_of(keep[p][i].link), traffic.response_of(keep[p][i]));
      end
    end
    wait_quiet(2000);
  endtask

  task automatic test_interleaved();
    int pipes;
    exchange_id_t open_ids[SLOTS][64];
    real rate;
    real fresh_lowest;
    real history_lowest;
    pipes = model.num_pipes;

    // fresh sets
    for (int s = 0; s < SLOTS; s++) begin
      for (int j = 0; j < 64; j++) begin
        int set;
        set = (j * 4 + s) % 256;
        open_ids[s][j] = traffic.new_exchange(3'(2 * s + j % 2), (pipes == 4) ? j : set, (pipes == 4) ? j : set);
        send(s, traffic.command_of(open_ids[s][j], 32'd40960));
      end
    end
    wait_slots(2000);
    for (int round = 0; round < 20; round++) begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int j = 0; j < 64; j++) begin
          send(s, traffic.data_of(open_ids[s][j], 32'd2048, 1'b1));
        end
      end
    end
    wait_cycles(128);
    open_window(16 * 48);
    wait_cycles(16 * 48 + 2);
    fresh_lowest = 1.0e9;
    for (int p = 0; p < pipes; p++) begin
      longint total;
      total = 0;
      for (int s = 0; s < SLOTS; s++) begin
        if (s % pipes == p) begin
          total += window_accepts[s];
        end
      end
      rate = real'(total) / real'(window_end - window_start);
      $display("pipeline %0d: %0.6f descriptors per cycle, frame-interleaved on fresh sets", p, rate);
      if (rate < fresh_lowest) begin
        fresh_lowest = rate;
      end
    end
    if (fresh_lowest < 15.0 / 16.0) begin
      fail($sformatf("frame-interleaved on fresh sets, %0.6f descriptors per cycle below 15/16", fresh_lowest));
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int j = 0; j < 64; j++) begin
        send(s, traffic.response_of(open_ids[s][j]));
      end
    end
    wait_quiet(20000);

    // sets with a history, after a core reset so that every pipeline starts from the same state
    core_reset_pulse(16, core_period * 0.3);
    wait_cycles(16);
    interleaved_after_history(history_lowest);

    $display("FIGURE interleaved_desc_per_cycle %0.6f",
             (history_lowest < fresh_lowest) ? history_lowest : fresh_lowest);
  endtask

  // 64 exchanges of a pipeline opened in turn in their sets and closed, then 64 new ones in the same sets
  task automatic interleaved_after_history(output real lowest);
    int pipes;
    exchange_id_t second[MAX_PIPES][64];
    pipes = model.num_pipes;
    for (int p = 0; p < pipes; p++) begin
      logic [2:0] link;
      exchange_id_t first[64];
      link = link_of_pipe(p, 0);
      for (int j = 0; j < 64; j++) begin
        first[j] = traffic.new_exchange(link, 4 * j + 1, 4 * j + 1);
        send(slot_of(link), traffic.command_of(first[j], 32'd40960));
      end
      for (int j = 0; j < 64; j++) begin
        send(slot_of(link), traffic.response_of(first[j]));
      end
      pause(slot_of(link), 16);
      for (int j = 0; j < 64; j++) begin
        second[p][j] = traffic.new_exchange(link, 4 * j + 1, 4 * j + 1);
        send(slot_of(link), traffic.command_of(second[p][j], 32'd40960));
      end
    end
    wait_slots(4000);
    wait_cycles(32);

    for (int round = 0; round < 16; round++) begin
      for (int p = 0; p < pipes; p++) begin
        for (int j = 0; j < 64; j++) begin
          send(slot_of(second[p][j].link), traffic.data_of(second[p][j], 32'd2048, 1'b1));
        end
      end
    end
    wait_cycles(128);
    open_window(16 * 48);
    wait_cycles(16 * 48 + 2);
    lowest = 1.0e9;
    for (int p = 0; p < pipes; p++) begin
      real rate;
      rate = real'(window_accepts[slot_of(second[p][0].link)]) / real'(window_end - window_start);
      $display("pipeline %0d: %0.6f descriptors per cycle, frame-interleaved on sets with a history", p, rate);
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    if (lowest < 15.0 / 16.0) begin
      fail($sformatf("frame-interleaved on sets with a history, %0.6f descriptors per cycle below 15/16", lowest));
    end
    wait_slots(8000);
    for (int p = 0; p < pipes; p++) begin
      for (int j = 0; j < 64; j++) begin
        send(slot_of(second[p][j].link), traffic.response_of(second[p][j]));
      end
    end
    wait_quiet(4000);
  endtask

  `include "exa_cleanup_cases.sv"

  initial begin
    bit minimum_power_up;
    test_name = "workload";
    if ($value$plusargs("test=%s", test_name)) begin
    end
    minimum_power_up = test_name.substr(0, 10) == "both_resets";
    seed = read_seed();
    cycle = 0;
    ticks = 0;
    calm_after = 0;
    watchdog_cycles = 40000;
    core_low_edges = 0;
    core_high_edges = 0;
    reset_episode = 0;
    judging = 0;
    pipes_known = 0;
    bench_errors = 0;
    valid_gap_percent = 0;
    ev_policy = 0;
    ev_run = 0;
    ev_level = 1;
    hold_armed = 0;
    held_ev_valid = '0;
    held_ev_data = '0;
    measure_latency = 0;
    records_total = 0;
    window_start = 0;
    window_end = 0;
    window_records = 0;
    storm_rate = 0.0;
    next_tag = 16'h0100;
    for (int s = 0; s < SLOTS; s++) begin
      slot_queue[s].delete();
      held_valid[s] = 0;
      generator_on[s] = 0;
      presented_from_queue[s] = 0;
      accepted_total[s] = 0;
      window_accepts[s] = 0;
    end
    model = new();
    traffic = new(model, seed);

    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    desc_valid = '0;
    desc_data = '0;
    ev_ready = 1'b1;
    core_rst_n = 1'b0;
    ts_rst_n = 1'b0;

    // power-up: both resets together for 8 ts cycles, the minimum, in the run that tests minimum lengths
    repeat (minimum_power_up ? 8 : 12) @(posedge ts_clk);
    #(TS_PERIOD / 2.0);
    ts_rst_n = 1'b1;
    if (!minimum_power_up) begin
      repeat (8) @(posedge core_clk);
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_cycles(8);
    send(0, traffic.config_descriptor(CONFIG_READ, REG_BLOCK_INFO, 32'h0, PROBE_TAG));
    wait_quiet(200);
    if (!pipes_known) begin
      fail("no answer to the BLOCK_INFO read");
      finish_run();
    end
    if (model.num_pipes < 2 || model.num_pipes > 4) begin
      fail($sformatf("BLOCK_INFO gives %0d pipelines", model.num_pipes));
      finish_run();
    end
    traffic.reset_generator();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "forwarding": test_forwarding();
      "allocation": test_allocation();
      "ev_ready": test_ev_ready();
      "storm": test_storm();
      "core_reset": test_core_reset();
      "ts_reset": test_ts_reset();
      "both_resets": test_both_resets();
      "config": test_config();
      "aging": test_aging();
      "interleaved": test_interleaved();
      "cleanup": test_cleanup();
      "both_resets,config": begin
        test_both_resets();
        test_config();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    stop_generators();
    check_counters();
    finish_run();
  end

endmodule
