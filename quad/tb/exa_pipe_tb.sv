`timescale 1ns / 1ps

module exa_pipe_tb;
  import exa_pkg::*;
  import exa_pipe_model::*;
  import exa_pipe_stimulus::*;

  localparam int SOURCES = 5;
  localparam int FIFO_DEPTH = 8;
  localparam real TICK_NS = 4.0;

  logic                    clk;
  logic                    reset;
  logic [2:0]              pipe_id;
  logic                    request_valid;
  request_t                request;
  logic                    request_ready;
  logic                    age_window_start;
  logic [8:0]              age_position;
  logic [STAMP_BITS-1:0]   now;
  logic                    time_running;
  logic [1:0]              epoch;
  logic                    age_threshold_write;
  logic [2:0]              age_threshold_link;
  logic [31:0]             age_threshold_value;
  logic                    record_valid;
  logic [RECORD_BITS-1:0]  record;
  logic [1:0]              credit_return;
  logic                    statistic_valid;
  statistic_t              statistic;
  logic [3:0]              scan_out;

  exa_pipe dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out),
    .pipe_id(pipe_id),
    .request_valid(request_valid),
    .request(request),
    .request_ready(request_ready),
    .age_window_start(age_window_start),
    .age_position(age_position),
    .now(now),
    .time_running(time_running),
    .epoch(epoch),
    .age_threshold_write(age_threshold_write),
    .age_threshold_link(age_threshold_link),
    .age_threshold_value(age_threshold_value),
    .record_valid(record_valid),
    .record(record),
    .credit_return(credit_return),
    .statistic_valid(statistic_valid),
    .statistic(statistic)
  );

  pipe_model model;
  pipe_bench bench;
  string     test_list;
  int        seed;
  real       period;
  longint    cycle;
  longint    watchdog_cycles;
  int        cases_run;
  bit        seeded;
  longint    last_accept;
  longint    trace_from;
  longint    trace_to;

  // clock
  initial begin
    real high;
    clk = 1'b0;
    cycle = 0;
    period = 0.909;
    void'($value$plusargs("period_ns=%f", period));
    high = $floor(period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reset as the pipeline saw it
  bit     in_reset;
  longint reset_start;
  longint reset_end;

  // aging schedule of the top
  logic [3:0] phase;
  bit         reset_before;

  // time base
  real tick_phase;

  // merger of the top: transport register, source FIFOs, pair select and holding stage
  int  merge_transport[SOURCES];
  int  merge_fill[SOURCES];
  bit  merge_has_one[SOURCES];
  bit  merge_has_two[SOURCES];
  int  merge_pointer;
  int  merge_hold;
  bit  merge_out_valid;
  int  other_credit[SOURCES];
  int  other_percent;
  int  own_source;

  // capture writer
  bit ev_ready;
  int ready_run;

  function automatic bit capture_ready();
    case (bench.ready_mode)
      0: return 1'b1;
      1: begin
        if (ready_run == 0) begin
          ready_run = $urandom_range(24, 1);
          ev_ready = !ev_ready;
        end
        ready_run--;
        return ev_ready;
      end
      default: return 1'b0;
    endcase
  endfunction

  // the pops of this cycle, and the merger's registers at the next edge
  function automatic int merger_step(bit reset_now);
    int first;
    int second;
    int pops[SOURCES];
    bit select;
    bit candidate_valid;
    bit load;
    bit consume;
    int source_valid[SOURCES];

    first = -1;
    second = -1;
    for (int s = merge_pointer; s < SOURCES && first < 0; s++) begin
      if (merge_has_one[s]) begin
        first = s;
      end
    end
    for (int s = 0; s < SOURCES && first < 0; s++) begin
      if (merge_has_one[s]) begin
        first = s;
      end
    end
    for (int s = merge_pointer; s < SOURCES && second < 0; s++) begin
      if (merge_has_one[s] && s != first) begin
        second = s;
      end
    end
    for (int s = 0; s < SOURCES && second < 0; s++) begin
      if (merge_has_one[s] && s != first) begin
        second = s;
      end
    end

    select = first >= 0 && merge_hold <= 1;
    foreach (pops[s]) begin
      pops[s] = 0;
    end
    if (select) begin
      pops[first] = (second < 0 && merge_has_two[first]) ? 2 : 1;
      if (second >= 0) begin
        pops[second] = 1;
      end
    end

    candidate_valid = merge_hold == 0 ? first >= 0 : 1'b1;
    load = !merge_out_valid || capture_ready();
    consume = load && candidate_valid;

    // the other sources send at a chosen rate within their own credits
    for (int s = 0; s < SOURCES; s++) begin
      source_valid[s] = 0;
      if (s == own_source) begin
        source_valid[s] = (record_valid === 1'b1) ? 1 : 0;
      end else begin
        other_credit[s] += pops[s];
        if (other_credit[s] > 0 && $urandom_range(99) < other_percent) begin
          source_valid[s] = 1;
          other_credit[s]--;
        end
      end
    end

    if (reset_now) begin
      foreach (merge_fill[s]) begin
        merge_transport[s] = 0;
        merge_fill[s] = 0;
        merge_has_one[s] = 0;
        merge_has_two[s] = 0;
        other_credit[s] = FIFO_DEPTH;
      end
      merge_pointer = 0;
      merge_hold = 0;
      merge_out_valid = 0;
      return pops[own_source];
    end

    for (int s = 0; s < SOURCES; s++) begin
      merge_fill[s] = merge_fill[s] + merge_transport[s] - pops[s];
      if (s == own_source && merge_fill[s] > FIFO_DEPTH) begin
        bench.fail($sformatf("cycle %0d: record FIFO of the pipeline holds %0d records, more than its %0d credits",
                             cycle, merge_fill[s], FIFO_DEPTH));
      end
      merge_has_one[s] = merge_fill[s] != 0;
      merge_has_two[s] = merge_fill[s] > 1;
      merge_transport[s] = source_valid[s];
    end
    if (select) begin
      merge_pointer = ((second >= 0 ? second : first) + 1) % SOURCES;
    end
    merge_hold = merge_hold + int'(select) - int'(consume);
    if (load) begin
      merge_out_valid = candidate_valid;
    end
    return pops[own_source];
  endfunction

  // one cycle at its falling edge: outputs loaded at this cycle's edge, then inputs for the next edge
  always @(negedge clk) begin
    bit accept_now;
    longint c;
    c = cycle;
    bench.cycle = c;
    if (!seeded) begin
      process this_process;
      this_process = process::self();
      this_process.srandom(seed + 1000);
      seeded = 1;
    end

    if (c > watchdog_cycles) begin
      bench.fail($sformatf("watchdog: case %s still running at cycle %0d", bench.case_name, c));
      finish_run();
    end
    if (bench.presenting && c - last_accept > 20000) begin
      bench.fail($sformatf("watchdog: case %s, no descriptor taken since cycle %0d", bench.case_name, last_accept));
      finish_run();
    end

    if (c > 2 && !in_reset) begin
      if ($isunknown(request_ready) || $isunknown(record_valid) || $isunknown(statistic_valid)) begin
        bench.fail($sformatf("cycle %0d: unknown output, request_ready %b record_valid %b statistic_valid %b", c,
                             request_ready, record_valid, statistic_valid));
      end
    end
    if (in_reset || c <= reset_end + 1) begin
      if (c >= reset_start + 2 && c <= reset_end + 1 && (record_valid !== 1'b0 || statistic_valid !== 1'b0)) begin
        bench.fail($sformatf("cycle %0d: output valid in reset (reset from %0d)", c, reset_start));
      end
      if (c >= reset_start + 1 && c <= reset_end && request_ready !== 1'b0) begin
        bench.fail($sformatf("cycle %0d: request_ready high in reset (reset from %0d)", c, reset_start));
      end
    end else begin
      if (record_valid === 1'b1) begin
        model.observe(0, record, c);
      end
      if (statistic_valid === 1'b1) begin
        model.observe(1, RECORD_BITS'(statistic), c);
      end
      if (record_valid === 1'b1 && statistic_valid === 1'b1) begin
        bench.fail($sformatf("cycle %0d: a record and a statistic in one cycle", c));
      end
    end
    model.retire_silent(c);

    // merger and capture writer
    credit_return <= 2'(merger_step(reset === 1'b1));

    // aging schedule, one cycle ahead of this pipeline's window
    phase = reset_before ? 4'd0 : phase + 4'd1;
    age_window_start <= !reset_before && phase == 4'((4 * int'(pipe_id) + 15) % 16);
    if (reset_before) begin
      age_position <= '0;
    end else if (phase == 4'd15) begin
      age_position <= age_position + 9'd1;
    end
    reset_before = reset;

    // reset and pipeline number
    if (bench.reset_level && !in_reset) begin
      in_reset = 1;
      reset_start = c;
      reset_end = c + 1_000_000;
      model.clear();
    end else if (!bench.reset_level && in_reset) begin
      in_reset = 0;
      reset_end = c;
    end
    reset <= bench.reset_level;
    if (bench.pipe_id != pipe_id) begin
      pipe_id <= bench.pipe_id;
      model.pipe_id = bench.pipe_id;
      own_source = int'(bench.pipe_id) % 4;
    end

    // threshold bus: one write a cycle, with link and value lines left random between writes
    if (bench.threshold_queue.size() > 0) begin
      threshold_write_t write;
      write = bench.threshold_queue.pop_front();
      age_threshold_write <= 1'b1;
      age_threshold_link <= write.link;
      age_threshold_value <= write.value;
      model.threshold_edge(bench.reset_level, 1'b1, write.link, write.value, c);
    end else begin
      age_threshold_write <= 1'b0;
      if (bench.junk_fields) begin
        age_threshold_link <= 3'($urandom);
        age_threshold_value <= $urandom;
      end
      model.threshold_edge(bench.reset_level, 1'b0, '0, '0, c);
    end

    // time base: ticks of 4 ns, held while stopped, and the next epoch when it runs again
    if (bench.time_restart) begin
      bench.time_restart = 0;
      bench.time_epoch = bench.time_epoch + 2'd1;
    end
    tick_phase += period;
    while (tick_phase >= TICK_NS) begin
      tick_phase -= TICK_NS;
      if (!bench.time_stopped) begin
        bench.time_now = bench.time_now + 1;
      end
    end
    now <= bench.time_now;
    time_running <= !bench.time_stopped;
    epoch <= bench.time_epoch;
    model.note_time(c + 1, bench.time_now, !bench.time_stopped, bench.time_epoch);

    // crossbar: a descriptor stays until it is taken, whatever request_ready does
    if (!bench.presenting) begin
      if (bench.pause_left > 0) begin
        bench.pause_left--;
      end else begin
        if (bench.queue.size() == 0 && bench.workload_on) begin
          bench.workload_next();
        end
        if (bench.queue.size() > 0 && bench.queue[0].pause > 0) begin
          bench.pause_left = bench.queue[0].pause - 1;
          void'(bench.queue.pop_front());
        end else if (bench.queue.size() > 0) begin
          entry_t entry;
          entry = bench.queue.pop_front();
          bench.presented = entry.request;
          bench.presented.stamp = bench.time_now;
          bench.presenting = 1;
        end
      end
    end
    request_valid <= bench.presenting;
    request <= bench.presenting ? bench.presented : request_t'('0);
    accept_now = bench.presenting && request_ready === 1'b1;
    if (bench.recording) begin
      bench.presented_history.push_back(bench.presenting);
      bench.accepted_history.push_back(accept_now);
    end
    if (!bench.presenting || accept_now) begin
      last_accept = c;
    end
    if (accept_now) begin
      bench.accepts++;
      bench.presenting = 0;
      if (!in_reset && c > reset_end) begin
        model.accept(bench.presented, bench.time_epoch, c + 1);
      end
    end

    if (c >= trace_from && c <= trace_to) begin
      $display("cycle %0d: ready %b valid %b taken %b iu %0d set %0d command set %0d | record %b %h statistic %b %h credit %0d",
               c, request_ready, bench.presenting || accept_now, accept_now, bench.presented.iu,
               bench.presented.exchange_index, bench.presented.command_index, record_valid, record[15:0],
               statistic_valid, statistic, credit_return);
    end

    while (model.errors.size() > 0) begin
      bench.fail($sformatf("%s: %s", bench.case_name, model.errors.pop_front()));
    end

    // every exchange past its threshold is reported within a sweep while the port takes every record
    if (bench.sweep_check && c % 64 == 0) begin
      model.check_sweep(c, !bench.time_stopped, bench.time_now, 8192 + 600);
    end

    -> bench.edge_event;
  end

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("run %s seed %0d: %0d cases, %0d descriptors, %0d records, %0d statistics (%0d miss, %0d stale)",
             test_list, seed, cases_run, bench.accepts, model.records, model.statistics, model.misses.sum(),
             model.stales.sum());
    $display("records: %0d completion, %0d aborted, %0d lost, %0d conflict, %0d overflow", model.completions,
             model.aborts, model.lost, model.conflicts, model.overflows);
    if (bench.errors > 0) begin
      $display("BENCH FAIL: %0d errors", bench.errors);
      $error("bench failed");
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    string names[$];
    string rest;
    int value;
    process this_process;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    this_process = process::self();
    this_process.srandom(seed);
    test_list = "workload";
    void'($value$plusargs("test=%s", test_list));
    watchdog_cycles = 400_000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    value = seed % 4;
    void'($value$plusargs("pipe_id=%d", value));
    other_percent = 20;
    cases_run = 0;
    last_accept = 0;
    seeded = 0;
    tick_phase = 0.0;
    ready_run = 0;
    merge_pointer = 0;
    merge_hold = 0;
    merge_out_valid = 0;
    foreach (merge_fill[s]) begin
      merge_transport[s] = 0;
      merge_fill[s] = 0;
      merge_has_one[s] = 0;
      merge_has_two[s] = 0;
    end
    trace_from = -1;
    trace_to = -1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($value$plusargs("others=%d", other_percent));

    model = new();
    model.pipe_id = 3'(value);
    bench = new(model);
    bench.pipe_id = 3'(value);
    bench.time_now = STAMP_BITS'(seed * 7919);
    bench.time_epoch = 2'(seed);
    bench.reset_level = 1;
    pipe_id = 3'(value);
    own_source = value % 4;
    reset = 1'b1;
    in_reset = 1;
    reset_start = 0;
    reset_end = 1_000_000;
    reset_before = 1;
    phase = '0;
    request_valid = 1'b0;
    request = '0;
    credit_return = '0;
    age_window_start = 1'b0;
    age_position = '0;
    age_threshold_write = 1'b0;
    age_threshold_link = '0;
    age_threshold_value = '0;
    now = bench.time_now;
    epoch = bench.time_epoch;
    time_running = 1'b1;
    ev_ready = 1;
    foreach (other_credit[s]) begin
      other_credit[s] = FIFO_DEPTH;
    end

    rest = test_list;
    while (rest.len() > 0) begin
      int comma;
      comma = -1;
      for (int i = 0; i < rest.len(); i++) begin
        if (rest[i] == ",") begin
          comma = i;
          break;
        end
      end
      if (comma < 0) begin
        names.push_back(rest);
        rest = "";
      end else begin
        names.push_back(rest.substr(0, comma - 1));
        rest = rest.substr(comma + 1, rest.len() - 1);
      end
    end

    @(bench.edge_event);
    bench.wait_cycles(16);
    bench.reset_level = 0;
    bench.wait_cycles(4);

    foreach (names[i]) begin
      cases_run++;
      bench.run_case(names[i]);
    end
    finish_run();
  end

endmodule
