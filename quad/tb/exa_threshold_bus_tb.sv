`timescale 1ns / 1ps

module exa_threshold_bus_tb;
  import exa_pkg::*;
  import exa_ref_model::*;
  import exa_traffic::*;

  `include "exa_top_harness.svh"

  localparam int PIPES = 4;
  localparam int WINDOW_CYCLES = 16;
  localparam int WATCHDOG_CYCLES = 300000;
  localparam int QUIET_LIMIT = 2000;
  localparam int LANDING_LIMIT = 200;
  localparam int CONFIG_SLOT = 0;
  localparam int RESET_CYCLES = 16;

  // Once the tables are full and 400 cycles old, a short threshold lies below the age of every exchange,
  // so a compare that reads it reports the exchange lost and one that reads a long threshold keeps it.
  // Writes alternate the two on each link, so the result of a compare shows which value it read.
  localparam logic [31:0] SHORT_BASE = 32'd8;
  localparam logic [31:0] LONG_BASE = 32'h4000_0000;
  localparam logic [31:0] SETUP_BASE = 32'h2000_0000;

  // release 1.3 on the same inputs
  logic [15:0] scan_out_13;
  logic [SLOTS-1:0] desc_ready_13;
  logic [1:0] ev_valid_13;
  logic [2*RECORD_BITS-1:0] ev_data_13;

  r13_kasai_exa release13 (
    .core_clk(core_clk),
    .ts_clk(ts_clk),
    .core_rst_n(core_rst_n),
    .ts_rst_n(ts_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out_13),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready_13),
    .ev_valid(ev_valid_13),
    .ev_data(ev_data_13),
    .ev_ready(ev_ready)
  );

  // equality of both tops
  bit comparing;
  longint cycles_compared;
  int mismatches;

  // thresholds of release 1.3's blocks
  longint window_start[PIPES];
  longint landing_cycle[PIPES][LINKS];
  logic [31:0] landing_value[PIPES][LINKS];
  int landing_offset[PIPES][LINKS];
  longint clear_cycle;
  longint write_in_clear;

  typedef struct {
    longint cycle;
    int pipe;
    logic [2:0] link;
    logic [31:0] value;
  } landing_t;

  landing_t landings[$];

  // compares of the running case
  bit case_values[bit [34:0]];
  bit offset_seen[PIPES][WINDOW_CYCLES];
  int case_compares;
  int case_written;
  int case_written_lost;
  int case_written_kept;
  int case_on_landing;
  int case_writes;
  longint case_start;

  int cases_run;
  int total_compares;
  int total_written;
  int lost_records;
  int writes_sent;
  int value_serial;
  int write_latency;
  bit long_next[LINKS];

  // one clock edge: records, then accepts lowest slot first, then the next descriptors
  always @(posedge core_clk) begin
    bit accepted[SLOTS];
    cycle = cycle + 1;

    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: case %s still running after %0d cycles", case_name, WATCHDOG_CYCLES));
      finish_run();
    end

    // lost records are judged by the equality of both tops alone, because the model judges them against
    // the threshold at their arrival, which the writes of these cases move in the meantime
    if (live) begin
      check_handshake();
      if (ev_valid[0] === 1'b1 && ev_ready === 1'b1) begin
        for (int r = 0; r < 2; r++) begin
          if (ev_valid[r] === 1'b1) begin
            logic [RECORD_BITS-1:0] record;
            record = ev_data[RECORD_BITS*r +: RECORD_BITS];
            learn_pipes(record);
            if (record[3:0] == EVENT_LOST) begin
              lost_records++;
            end else begin
              model.receive(record, cycle, ticks, 0);
            end
          end
        end
      end
    end

    // a descriptor taken in reset leaves its queue, but the model, which has been reset, never sees it
    for (int s = 0; s < SLOTS; s++) begin
      accepted[s] = desc_valid[s] === 1'b1 && desc_ready[s] === 1'b1;
      if (accepted[s] && live) begin
        model.accept(s, desc_data[DESC_BITS*s +: DESC_BITS], cycle, ticks, 1'b1);
      end
    end
    while (model.errors.size() > 0) begin
      fail($sformatf("case %s: %s", case_name, model.errors.pop_front()));
    end

    drive_slots(accepted);
  end

  // outputs of both tops
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      comparing = 1;
    end
    if (comparing) begin
      cycles_compared++;
      if (desc_ready !== desc_ready_13) begin
        differ("desc_ready", $sformatf("%b", desc_ready), $sformatf("%b", desc_ready_13));
      end
      if (ev_valid !== ev_valid_13) begin
        differ("ev_valid", $sformatf("%b", ev_valid), $sformatf("%b", ev_valid_13));
      end
      for (int r = 0; r < 2; r++) begin
        if (ev_data[RECORD_BITS*r +: RECORD_BITS] !== ev_data_13[RECORD_BITS*r +: RECORD_BITS]) begin
          differ($sformatf("ev_data record %0d", r), $sformatf("%h", ev_data[RECORD_BITS*r +: RECORD_BITS]),
                 $sformatf("%h", ev_data_13[RECORD_BITS*r +: RECORD_BITS]));
        end
      end
      if (scan_out !== scan_out_13) begin
        differ("scan_out", $sformatf("%h", scan_out), $sformatf("%h", scan_out_13));
      end
    end

    // a threshold write that reaches the configuration unit in a cycle of its reset
    if (release13.u_config.reset === 1'b1 && release13.u_config.write_enable === 1'b1
        && release13.u_config.at_threshold === 1'b1) begin
      write_in_clear = cycle;
    end
  end

  // thresholds, landings and compares of each block
  for (genvar p = 0; p < PIPES; p++) begin : g_watch
    logic [LINKS*32-1:0] previous;

    always @(negedge core_clk) begin
      logic [LINKS*32-1:0] current;
      logic [LINKS*32-1:0] respun;
      logic [2:0] link;
      logic [31:0] threshold;

      current = release13.g_pipe[p].u_pipe.age_threshold_q;
      respun = dut.g_pipe[p].u_pipe.age_threshold_q;
      if (release13.g_pipe[p].u_pipe.age_window_start_q === 1'b1) begin
        window_start[p] = cycle;
      end

      if (comparing) begin
        for (int l = 0; l < LINKS; l++) begin
          if (respun[32*l +: 32] !== current[32*l +: 32]) begin
            mismatches++;
            fail($sformatf("cycle %0d: age_threshold_q of pipeline %0d differs on link %0d: release 1.4 %h, release 1.3 %h",
                           cycle, p, l, respun[32*l +: 32], current[32*l +: 32]));
          end
        end
        check_error_limit();
      end

      for (int l = 0; l < LINKS; l++) begin
        if (current[32*l +: 32] !== previous[32*l +: 32]) begin
          landing_cycle[p][l] = cycle;
          landing_value[p][l] = current[32*l +: 32];
          landing_offset[p][l] = int'((cycle - window_start[p]) % WINDOW_CYCLES);
          landings.push_back('{cycle: cycle, pipe: p, link: 3'(l), value: current[32*l +: 32]});
          if (current[32*l +: 32] === '0) begin
            clear_cycle = cycle;
          end else if (comparing) begin
            offset_seen[p][landing_offset[p][l]] = 1;
          end
        end
      end
      previous = current;

      // a compare is live only while time runs and some threshold is set, and decides only on an open exchange
      if (comparing && dut.g_pipe[p].u_pipe.s6.valid === 1'b1 && dut.g_pipe[p].u_pipe.s6.aging === 1'b1
          && dut.g_pipe[p].u_pipe.s6.live === 1'b1 && dut.g_pipe[p].u_pipe.s6_hit === 1'b1) begin
        link = dut.g_pipe[p].u_pipe.base.link;
        threshold = dut.g_pipe[p].u_pipe.threshold;
        if (threshold != '0) begin
          case_compares++;
          if (case_values.exists({link, threshold})) begin
            case_written++;
            if (dut.g_pipe[p].u_pipe.lost === 1'b1) begin
              case_written_lost++;
            end else begin
              case_written_kept++;
            end
          end
          if (landing_cycle[p][link] == cycle) begin
            case_on_landing++;
          end
        end
      end
    end
  end

  task automatic differ(string what, string respun, string original);
    mismatches++;
    fail($sformatf("cycle %0d: %s differs: release 1.4 %s, release 1.3 %s", cycle, what, respun, original));
    check_error_limit();
  endtask

  task automatic check_error_limit();
    if (bench_errors > ERROR_LIMIT) begin
      $display("threshold bus: stopped after %0d errors in case %s", bench_errors, case_name);
      close_run($sformatf("%0d errors in case %s", bench_errors, case_name));
    end
  endtask

  task automatic finish_run();
    close_run($sformatf("%0d errors in case %s, seed %0d", bench_errors, case_name, seed));
  endtask

  task automatic send(int slot, logic [DESC_BITS-1:0] descriptor);
    entry_t entry;
    entry.descriptor = descriptor;
    entry.pause = 0;
    slot_queue[slot].push_back(entry);
  endtask

  function automatic int queued();
    return slot_queue[0].size() + slot_queue[1].size() + slot_queue[2].size() + slot_queue[3].size();
  endfunction

  task automatic wait_quiet(int limit);
    longint start;
    start = cycle;
    while (queued() > 0 || model.pending_total() > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("case %s, cycle %0d: %0d records missing and %0d descriptors not taken after %0d cycles",
                       case_name, cycle, model.pending_total(), queued(), limit));
        finish_run();
      end
      @(negedge core_clk);
    end
    wait_cycles(8);
  endtask

  // Both tops take the same reset. The model is reset at the fall, and the bench is live again from the
  // release, so that a write presented in reset is modelled where the port takes it.
  task automatic pulse_core_reset(int cycles);
    hold_core_reset();
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    live = 1;
    for (int l = 0; l < LINKS; l++) begin
      long_next[l] = 0;
    end
  endtask

  function automatic logic [31:0] next_value(logic [2:0] link);
    value_serial++;
    long_next[link] = !long_next[link];
    return long_next[link] ? LONG_BASE + 32'(value_serial) : SHORT_BASE + 32'(value_serial % 32);
  endfunction

  task automatic write_threshold(int slot, logic [2:0] link, logic [31:0] value);
    send(slot, traffic.config_descriptor(CONFIG_WRITE, 8'(REG_AGE_THRESHOLD + link), value, 16'h2000 + 16'(writes_sent)));
    writes_sent++;
    case_writes++;
    case_values[{link, value}] = 1;
  endtask

  // both ways of each set, one exchange of each link of the pipeline
  task automatic fill_tables(int first_set, int last_set);
    for (int s = first_set; s <= last_set; s++) begin
      for (int p = 0; p < PIPES; p++) begin
        for (int side = 0; side < 2; side++) begin
          exchange_id_t id;
          id = traffic.new_exchange(3'(2 * p + side), s, s);
          send(p, traffic.command_of(id, 32'd4096));
        end
      end
    end
  endtask

  task automatic setup_thresholds();
    for (int l = 0; l < LINKS; l++) begin
      send(CONFIG_SLOT, traffic.config_descriptor(CONFIG_WRITE, 8'(REG_AGE_THRESHOLD + l), SETUP_BASE + 32'(l),
                                                  16'h1000 + 16'(l)));
      long_next[l] = 1;
    end
  endtask

  task automatic start_case(string name);
    case_name = name;
    case_values.delete();
    for (int p = 0; p < PIPES; p++) begin
      for (int o = 0; o < WINDOW_CYCLES; o++) begin
        offset_seen[p][o] = 0;
      end
    end
    case_compares = 0;
    case_written = 0;
    case_written_lost = 0;
    case_written_kept = 0;
    case_on_landing = 0;
    case_writes = 0;
    case_start = cycle;
  endtask

  // fresh reset, long thresholds, full tables aged past every short threshold
  task automatic prepare_case(string name);
    pulse_core_reset(RESET_CYCLES);
    start_case(name);
    setup_thresholds();
    fill_tables(0, SETS - 1);
    wait_quiet(QUIET_LIMIT);
    wait_cycles(400);
  endtask

  function automatic string offsets_covered();
    string text;
    text = "";
    for (int p = 0; p < PIPES; p++) begin
      int count;
      count = 0;
      for (int o = 0; o < WINDOW_CYCLES; o++) begin
        count += offset_seen[p][o];
      end
      text = {text, $sformatf("%s%0d", (p == 0) ? "" : " ", count)};
    end
    return text;
  endfunction

  task automatic end_case(bit need_all_offsets);
    cases_run++;
    total_compares += case_compares;
    total_written += case_written;
    $display("case %s: %0d writes, offsets landed per pipeline %s, %0d compares, %0d with a value written in the case (%0d lost, %0d kept), %0d on the landing edge, %0d cycles",
             case_name, case_writes, offsets_covered(), case_compares, case_written, case_written_lost,
             case_written_kept, case_on_landing, cycle - case_start);
    if (case_compares == 0) begin
      fail($sformatf("case %s ran no aging compare with a threshold other than 0", case_name));
    end
    if (case_written_lost == 0 || case_written_kept == 0) begin
      fail($sformatf("case %s: the written thresholds decided %0d compares lost and %0d kept, both must occur",
                     case_name, case_written_lost, case_written_kept));
    end
    if (need_all_offsets) begin
      for (int p = 0; p < PIPES; p++) begin
        for (int o = 0; o < WINDOW_CYCLES; o++) begin
          if (!offset_seen[p][o]) begin
            fail($sformatf("case %s: no write landed %0d cycles after an aging window start of pipeline %0d",
                           case_name, o, p));
          end
        end
      end
    end
  endtask

  // cycle of a landing after since, or -1
  function automatic longint landed_at(int pipe, logic [2:0] link, logic [31:0] value, longint since);
    foreach (landings[i]) begin
      if (landings[i].cycle > since && landings[i].pipe == pipe && landings[i].link == link
          && landings[i].value === value) begin
        return landings[i].cycle;
      end
    end
    return -1;
  endfunction

  task automatic wait_landing(int pipe, logic [2:0] link, logic [31:0] value, longint since, output longint landed);
    landed = -1;
    while (landed < 0 && cycle - since < LANDING_LIMIT) begin
      // the watchers sample at the same negedge, so read after them
      @(negedge core_clk);
      #0.01;
      landed = landed_at(pipe, link, value, since);
    end
  endtask

  // negedge from which a write on an idle slot lands at the offset
  task automatic align_to(int pipe, int offset);
    do begin
      @(negedge core_clk);
      #0.01;
    end while (int'((cycle + write_latency - window_start[pipe]) % WINDOW_CYCLES) != offset);
  endtask

  // send to landing, from one write
  task automatic measure_latency(logic [2:0] link);
    logic [31:0] value;
    longint sent;
    longint landed;
    @(negedge core_clk);
    #0.01;
    sent = cycle;
    value = next_value(link);
    write_threshold(CONFIG_SLOT, link, value);
    wait_landing(int'(link) / 2, link, value, sent, landed);
    if (landed < 0) begin
      fail($sformatf("case %s: a write of link %0d did not reach the blocks within %0d cycles", case_name, link,
                     LANDING_LIMIT));
      finish_run();
    end
    write_latency = int'(landed - sent);
    wait_quiet(QUIET_LIMIT);
  endtask

  // each link of each pipeline at every window offset
  task automatic case_offsets();
    prepare_case("offsets");
    measure_latency(3'd0);
    for (int p = 0; p < PIPES; p++) begin
      for (int side = 0; side < 2; side++) begin
        for (int o = 0; o < WINDOW_CYCLES; o++) begin
          logic [2:0] link;
          logic [31:0] value;
          longint sent;
          longint landed;
          link = 3'(2 * p + side);
          align_to(p, o);
          sent = cycle;
          value = next_value(link);
          write_threshold(CONFIG_SLOT, link, value);
          wait_landing(p, link, value, sent, landed);
          if (landed < 0 || int'((landed - window_start[p]) % WINDOW_CYCLES) != o) begin
            fail($sformatf("case %s: the write of link %0d aimed at offset %0d of pipeline %0d landed %s", case_name,
                           link, o, p, (landed < 0) ? "never" : $sformatf("at offset %0d", landing_offset[p][link])));
          end
          wait_quiet(QUIET_LIMIT);
        end
      end
    end
    end_case(1);
  endtask

  // three writes of one link, back to back on one slot or on three slots in one cycle
  task automatic case_same_link();
    prepare_case("same_link");
    measure_latency(3'd0);
    for (int p = 0; p < PIPES; p++) begin
      for (int o = 0; o < WINDOW_CYCLES; o++) begin
        for (int spread = 0; spread < 2; spread++) begin
          logic [2:0] link;
          link = 3'(2 * p + spread);
          align_to(p, o);
          for (int k = 0; k < 3; k++) begin
            write_threshold(spread ? k : CONFIG_SLOT, link, next_value(link));
          end
          wait_quiet(QUIET_LIMIT);
        end
      end
    end
    end_case(1);
  endtask

  // all eight links, back to back on one slot or two on each slot
  task automatic case_all_links();
    prepare_case("all_links");
    measure_latency(3'd0);
    for (int o = 0; o < WINDOW_CYCLES; o++) begin
      for (int spread = 0; spread < 2; spread++) begin
        align_to(0, o);
        for (int l = 0; l < LINKS; l++) begin
          write_threshold(spread ? l / 2 : CONFIG_SLOT, 3'(l), next_value(3'(l)));
        end
        wait_quiet(QUIET_LIMIT);
      end
    end
    end_case(1);
  endtask

  // A write of one link is sent from a few cycles after the reset falls to well before it, so that it is
  // lost in flight, meets the reset in the configuration unit or lands before the clear. Writes presented
  // during the reset and right after it then set every link, and a new fill is checked against them.
  task automatic case_reset();
    int first_delay;
    int last_delay;
    prepare_case("reset");
    measure_latency(3'd0);
    first_delay = -3;
    last_delay = write_latency + 6;
    for (int delay = first_delay; delay <= last_delay; delay++) begin
      logic [2:0] link;
      logic [31:0] value;
      longint sent;
      longint fall;
      longint landed;
      string outcome;

      link = 3'((delay - first_delay) % LINKS);
      value = next_value(link);
      @(negedge core_clk);
      #0.01;
      if (delay > 0) begin
        sent = cycle;
        write_threshold(CONFIG_SLOT, link, value);
        wait_cycles(delay - 1);
        hold_core_reset();
        fall = cycle;
      end else begin
        hold_core_reset();
        fall = cycle;
        wait_cycles(-delay);
        sent = cycle;
        write_threshold(CONFIG_SLOT, link, value);
      end

      // during the reset and right after its release
      wait_cycles(RESET_CYCLES / 2);
      for (int l = 0; l < LINKS / 2; l++) begin
        write_threshold(1, 3'(l), next_value(3'(l)));
      end
      repeat (RESET_CYCLES / 2) @(posedge core_clk);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      live = 1;
      wait_cycles(delay < 0 ? 0 : delay % 4);
      for (int l = LINKS / 2; l < LINKS; l++) begin
        write_threshold(2, 3'(l), next_value(3'(l)));
      end

      fill_tables(4, 35);
      wait_quiet(QUIET_LIMIT);
      wait_cycles(600);

      landed = landed_at(0, link, value, sent);
      if (landed < 0 && write_in_clear > sent) begin
        outcome = $sformatf("met the reset in the configuration unit %0d cycles after the fall", write_in_clear - fall);
      end else if (landed < 0) begin
        outcome = "lost in flight";
      end else if (landed <= clear_cycle) begin
        outcome = $sformatf("landed %0d cycles before the clear", clear_cycle - landed);
      end else begin
        outcome = $sformatf("taken after the release, landed %0d cycles after the clear", landed - clear_cycle);
      end
      $display("reset variant: write sent %0d cycles %s the reset falls, %s, clear %0d cycles after the fall",
               (delay > 0) ? delay : -delay, (delay > 0) ? "before" : "after", outcome, clear_cycle - fall);
    end
    end_case(0);
  endtask

  initial begin
    string name;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    name = "all";
    if ($value$plusargs("case=%s", name)) begin
    end
    case_name = "power-up";
    cycle = 0;
    ticks = 0;
    bench_errors = 0;
    pipes_known = 0;
    live = 0;
    comparing = 0;
    cycles_compared = 0;
    mismatches = 0;
    cases_run = 0;
    total_compares = 0;
    total_written = 0;
    lost_records = 0;
    writes_sent = 0;
    value_serial = 0;
    clear_cycle = -1;
    write_in_clear = -1;
    for (int p = 0; p < PIPES; p++) begin
      window_start[p] = 0;
      for (int l = 0; l < LINKS; l++) begin
        landing_cycle[p][l] = -1;
        landing_value[p][l] = '0;
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_queue[s].delete();
      from_queue[s] = 0;
    end
    model = new();
    traffic = new(model, seed);

    power_up();
    send(CONFIG_SLOT, traffic.config_descriptor(CONFIG_READ, REG_BLOCK_INFO, 32'h0, PROBE_TAG));
    wait_quiet(200);
    if (!pipes_known || model.num_pipes != PIPES) begin
      fail($sformatf("the cases need %0d pipelines, BLOCK_INFO gives %0d", PIPES, model.num_pipes));
      finish_run();
    end

    if (name == "all" || name == "offsets") case_offsets();
    if (name == "all" || name == "same_link") case_same_link();
    if (name == "all" || name == "all_links") case_all_links();
    if (name == "all" || name == "reset") case_reset();
    if (cases_run == 0) begin
      fail($sformatf("unknown case '%s'", name));
    end

    $display("threshold bus: %0d cases, %0d cycles compared, %0d mismatches, %0d aging compares, %0d with a written value, %0d lost records, %0d writes",
             cases_run, cycles_compared, mismatches, total_compares, total_written, lost_records, writes_sent);
    finish_run();
  end

endmodule
