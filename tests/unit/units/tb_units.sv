module tb_units;
  import exa_pkg::*;

  parameter int NUM_PIPES = 4;

  localparam int LATENCY = 12;
  localparam int LATENCY_LIMIT = 13;

  // clocks and pins
  logic                       core_clk = 1'b0;
  logic                       ts_clk = 1'b0;
  logic                       core_rst_n = 1'b0;
  logic                       ts_rst_n = 1'b0;
  logic [SLOTS-1:0]           desc_valid = '0;
  logic [SLOTS*DESC_BITS-1:0] desc_data = '0;
  logic [SLOTS-1:0]           desc_ready;
  logic [1:0]                 ev_valid;
  logic [2*RECORD_BITS-1:0]   ev_data;
  logic                       ev_ready = 1'b0;
  logic [15:0]                scan_out;

  always #455 core_clk = !core_clk;

  initial begin
    #1234;
    forever #2000 ts_clk = !ts_clk;
  end

  kasai_exa #(
    .NUM_PIPES(NUM_PIPES)
  ) dut (
    .core_clk(core_clk),
    .ts_clk(ts_clk),
    .core_rst_n(core_rst_n),
    .ts_rst_n(ts_rst_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .ev_ready(ev_ready)
  );

  logic [4:0] pipe_credits [NUM_PIPES];

  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_credits
    assign pipe_credits[p] = dut.g_pipe[p].u_pipe.credits;
  end

  // scoreboard
  typedef struct {
    int unsigned    slot;
    longint         accept_cycle;
    logic [255:0]   data;
    logic [39:0]    stamp;
    logic [1:0]     pipe;
    bit             wants_record;
    bit             epoch_lost;
  } expected_t;

  typedef struct {
    logic [255:0] data;
    int unsigned  serial;
    bit           is_packet;
  } item_t;

  longint       cycle = 0;
  int unsigned  errors = 0;
  int unsigned  next_sequence = 1;
  int unsigned  next_tag = 1;
  item_t        slot_queue [SLOTS][$];
  expected_t    expected [int unsigned];
  int unsigned  dropped [int unsigned];
  int unsigned  stamp_pending [$];
  config_packet_t packet_order [$];
  int unsigned  packet_slot [$];
  longint       packet_cycle [$];
  int           answer_latency_min = 1000;
  logic [15:0]  model_map;
  logic [31:0]  model_threshold [LINKS];
  longint unsigned model_miss [LINKS];
  longint unsigned model_stale [LINKS];
  int unsigned  source_sequence [8];
  int unsigned  accepted_per_slot [SLOTS];
  int unsigned  records_taken = 0;
  int unsigned  answers_taken = 0;
  int           latency_max = 0;
  int           latency_min = 1000;
  bit           latency_exact = 1'b0;
  config_record_t last_answer;
  bit           answer_seen;

  // stimulus settings
  int unsigned  valid_percent = 0;
  int unsigned  ready_percent = 100;
  int unsigned  ready_low_left = 0;
  bit           generate_frames = 1'b0;
  int unsigned  generate_percent = 0;
  int unsigned  packet_percent = 0;
  int unsigned  stat_percent = 10;
  int unsigned  odd_percent = 5;
  bit           single_link = 1'b0;

  // time and aging observers
  logic [63:0]  last_now;
  logic [1:0]   last_epoch;
  bit           last_time_running;
  bit           time_seen = 1'b0;
  int unsigned  restarts = 0;
  longint       last_start [NUM_PIPES];
  logic [8:0]   last_position;
  bit           position_seen;
  bit           reset_seen;
  longint       reset_cycle = -100;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [1:0] store_field(input logic [1:0] value);
    if (int'(value) >= NUM_PIPES) begin
      return 2'(int'(value) - NUM_PIPES);
    end
    return value;
  endfunction

  function automatic logic [15:0] default_map();
    logic [15:0] value;
    for (int l = 0; l < LINKS; l++) begin
      value[2*l +: 2] = 2'((l / 2) % NUM_PIPES);
    end
    return value;
  endfunction

  function automatic logic [255:0] random_bits();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  // descriptors
  function automatic item_t make_frame(input int unsigned serial, input logic [2:0] link);
    item_t item;
    logic [7:0] classes [5] = '{RCTL_CMND, RCTL_XFER_RDY, RCTL_DATA, RCTL_RSP, RCTL_ABTS};
    item.data = random_bits();
    item.serial = serial;
    item.is_packet = 1'b0;
    item.data[7:0] = classes[$urandom_range(0, 4)];
    item.data[199:168] = serial;
    item.data[202:200] = link;
    item.data[205:204] = KIND_FRAME;
    item.data[95] = ($urandom_range(0, 99) < stat_percent);
    if ($urandom_range(0, 99) < odd_percent) begin
      if ($urandom_range(0, 1) == 0) begin
        item.data[205:204] = 2'($urandom_range(2, 3));
      end else begin
        item.data[7:0] = 8'h40;
      end
    end
    return item;
  endfunction

  function automatic item_t make_packet(input logic [7:0] opcode, input logic [7:0] address,
                                        input logic [31:0] value);
    item_t item;
    config_packet_t packet;
    packet.opcode = opcode;
    packet.address = address;
    packet.write_data = value;
    packet.tag = 16'(next_tag);
    next_tag++;
    item.data = random_bits();
    item.data[63:0] = packet;
    item.data[205:204] = KIND_CONFIG;
    item.serial = 0;
    item.is_packet = 1'b1;
    return item;
  endfunction

  task automatic push_frame(input int unsigned slot);
    logic [2:0] link;
    link = single_link ? 3'd0 : 3'($urandom_range(0, 7));
    slot_queue[slot].push_back(make_frame(next_sequence, link));
    next_sequence++;
  endtask

  task automatic push_packet(input int unsigned slot, input logic [7:0] opcode,
                             input logic [7:0] address, input logic [31:0] value);
    slot_queue[slot].push_back(make_packet(opcode, address, value));
  endtask

  // fields the slot stage must extract
  function automatic iu_t frame_class(input logic [7:0] r_ctl);
    case (r_ctl)
      RCTL_CMND: return IU_CMND;
      RCTL_XFER_RDY: return IU_XFER_RDY;
      RCTL_DATA: return IU_DATA;
      RCTL_RSP: return IU_RSP;
      RCTL_ABTS: return IU_ABTS;
      default: return IU_NONE;
    endcase
  endfunction

  task automatic accept_item(input int unsigned slot, input item_t item);
    frame_t frame;
    expected_t entry;
    frame = frame_t'(item.data[FRAME_BITS-1:0]);
    accepted_per_slot[slot]++;
    if (item.is_packet) begin
      packet_order.push_back(config_packet_t'(item.data[63:0]));
      packet_slot.push_back(slot);
      packet_cycle.push_back(cycle);
      return;
    end
    if (frame.kind != KIND_FRAME || frame_class(frame.r_ctl) == IU_NONE) begin
      dropped[item.serial] = 1;
      return;
    end
    entry.slot = slot;
    entry.accept_cycle = cycle;
    entry.data = item.data;
    entry.stamp = '0;
    entry.pipe = model_map[2*frame.link +: 2];
    entry.wants_record = !frame.ox_id[15];
    entry.epoch_lost = 1'b0;
    if (frame.ox_id[15]) begin
      if (frame.ox_id[14]) begin
        model_stale[frame.ox_id[13:11]]++;
      end else begin
        model_miss[frame.ox_id[13:11]]++;
      end
    end
    expected[item.serial] = entry;
    stamp_pending.push_back(item.serial);
  endtask

  task automatic check_frame_record(input logic [127:0] record);
    int unsigned serial;
    expected_t entry;
    frame_t frame;
    logic [23:0] initiator;
    logic [63:0] key;
    logic [47:0] tag;
    int latency;
    serial = record[60:29];
    if (dropped.exists(serial)) begin
      fail($sformatf("dropped descriptor %0d reached a pipeline", serial));
      return;
    end
    if (!expected.exists(serial)) begin
      fail($sformatf("record of unknown or repeated descriptor %0d", serial));
      return;
    end
    entry = expected[serial];
    expected.delete(serial);
    if (entry.epoch_lost) begin
      if (cycle > reset_cycle + 1) begin
        fail($sformatf("descriptor %0d accepted before a core reset sent a record after it", serial));
      end
      return;
    end
    frame = frame_t'(entry.data[FRAME_BITS-1:0]);
    initiator = frame.direction ? frame.d_id : frame.s_id;
    key = exchange_key(frame.direction, frame.s_id, frame.d_id, frame.ox_id);
    tag = command_tag(initiator, frame.sq_id, frame.command_id);
    if (!entry.wants_record) begin
      fail($sformatf("descriptor %0d sent a record instead of a statistic", serial));
    end
    if (record[6:4] != 3'(entry.pipe)) begin
      fail($sformatf("descriptor %0d went to pipeline %0d, link map says %0d", serial, record[6:4], entry.pipe));
    end
    if (record[9:7] != frame.link) begin
      fail($sformatf("descriptor %0d link %0d, record %0d", serial, frame.link, record[9:7]));
    end
    if (record[12:10] != 3'(frame_class(frame.r_ctl))) begin
      fail($sformatf("descriptor %0d class %0d, record %0d", serial, frame_class(frame.r_ctl), record[12:10]));
    end
    if (record[20:13] != fold64(key)) begin
      fail($sformatf("descriptor %0d exchange index %h, record %h", serial, fold64(key), record[20:13]));
    end
    if (record[28:21] != command_index(tag, frame.command_id[7:0])) begin
      fail($sformatf("descriptor %0d command index", serial));
    end
    if (record[124:109] != tag[15:0]) begin
      fail($sformatf("descriptor %0d command tag", serial));
    end
    if (record[100:61] != entry.stamp) begin
      fail($sformatf("descriptor %0d stamp %h, expected %h", serial, record[100:61], entry.stamp));
    end
    if (record[108:101] != 8'(source_sequence[record[6:4]])) begin
      fail($sformatf("pipeline %0d record out of order: %0d, expected %0d", record[6:4], record[108:101],
                     8'(source_sequence[record[6:4]])));
    end
    source_sequence[record[6:4]] = int'(record[108:101]) + 1;
    latency = int'(cycle - entry.accept_cycle);
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (latency < latency_min) begin
      latency_min = latency;
    end
    if (latency_exact && latency != LATENCY) begin
      fail($sformatf("descriptor %0d latency %0d cycles, expected %0d", serial, latency, LATENCY));
    end
    records_taken++;
  endtask

  task automatic check_answer(input logic [127:0] raw);
    config_record_t answer;
    config_packet_t packet;
    logic [31:0] value;
    bit error;
    bit known;
    int index;
    answer = config_record_t'(raw);
    if (answer.source != SOURCE_CONFIG) begin
      fail("configuration answer with a wrong source");
    end
    if (packet_order.size() == 0) begin
      fail("configuration answer without a packet");
      return;
    end
    packet = packet_order.pop_front();
    void'(packet_slot.pop_front());
    if (cycle - packet_cycle[0] < answer_latency_min) begin
      answer_latency_min = int'(cycle - packet_cycle[0]);
    end
    void'(packet_cycle.pop_front());
    if (answer.tag != packet.tag) begin
      fail($sformatf("answer tag %0d, expected %0d (acceptance order)", answer.tag, packet.tag));
    end
    index = int'(packet.address[2:0]);
    known = 1'b1;
    value = '0;
    if (packet.address == REG_BLOCK_INFO) begin
      value = {16'd0, 8'd1, 4'd0, 4'(NUM_PIPES)};
    end else if (packet.address == REG_LINK_MAP) begin
      if (packet.opcode == CONFIG_WRITE) begin
        for (int l = 0; l < LINKS; l++) begin
          model_map[2*l +: 2] = store_field(packet.write_data[2*l +: 2]);
        end
      end
      value = {16'd0, model_map};
    end else if (packet.address[7:3] == REG_AGE_THRESHOLD[7:3]) begin
      if (packet.opcode == CONFIG_WRITE) begin
        model_threshold[index] = packet.write_data;
      end
      value = model_threshold[index];
    end else if (packet.address[7:3] == REG_MISS_COUNT[7:3]) begin
      if (packet.opcode == CONFIG_WRITE) begin
        model_miss[index] = 0;
      end
      value = 32'(model_miss[index]);
    end else if (packet.address[7:3] == REG_STALE_COUNT[7:3]) begin
      if (packet.opcode == CONFIG_WRITE) begin
        model_stale[index] = 0;
      end
      value = 32'(model_stale[index]);
    end else begin
      known = 1'b0;
    end
    error = !known || !(packet.opcode == CONFIG_READ || packet.opcode == CONFIG_WRITE);
    if (error) begin
      value = '0;
    end
    if (answer.error != error || answer.data != value || answer.address != packet.address ||
        answer.write != (packet.opcode == CONFIG_WRITE)) begin
      fail($sformatf("answer to opcode %h address %h: error %0d data %h, expected error %0d data %h",
                     packet.opcode, packet.address, answer.error, answer.data, error, value));
    end
    last_answer = answer;
    answer_seen = 1'b1;
    answers_taken++;
  endtask

  task automatic forget_in_flight();
    foreach (expected[serial]) begin
      expected[serial].epoch_lost = 1'b1;
    end
    packet_order.delete();
    packet_slot.delete();
    packet_cycle.delete();
    for (int i = 0; i < 8; i++) begin
      source_sequence[i] = 0;
    end
    model_map = default_map();
    for (int l = 0; l < LINKS; l++) begin
      model_threshold[l] = '0;
      model_miss[l] = 0;
      model_stale[l] = 0;
    end
  endtask

  // observers of the time path and the aging schedule
  task automatic observe_time();
    logic [63:0] now;
    now = dut.now;
    if (time_seen) begin
      if (now < last_now && !(dut.core_reset && !dut.time_running)) begin
        fail($sformatf("core time ran backward: %0d after %0d", now, last_now));
      end
      if (!last_time_running && !dut.time_running && now != last_now && !dut.core_reset) begin
        fail("core time moved while the time base was stopped");
      end
      if (dut.epoch != last_epoch) begin
        if (dut.epoch == last_epoch + 2'd1 && dut.time_running && !last_time_running) begin
          restarts++;
        end else if (!dut.core_reset) begin
          fail($sformatf("restart count went from %0d to %0d", last_epoch, dut.epoch));
        end
      end
    end
    last_now = now;
    last_epoch = dut.epoch;
    last_time_running = dut.time_running;
    time_seen = 1'b1;
  endtask

  task automatic observe_aging();
    if (dut.core_reset) begin
      for (int p = 0; p < NUM_PIPES; p++) begin
        last_start[p] = -1;
      end
      position_seen = 1'b0;
      return;
    end
    for (int p = 0; p < NUM_PIPES; p++) begin
      if (dut.age_window_start[p]) begin
        if (last_start[p] >= 0 && cycle - last_start[p] != 16) begin
          fail($sformatf("pipeline %0d aging windows %0d cycles apart", p, cycle - last_start[p]));
        end
        if (p > 0 && last_start[0] >= 0 && cycle - last_start[0] != 4 * p) begin
          fail($sformatf("pipeline %0d window starts %0d cycles after pipeline 0", p, cycle - last_start[0]));
        end
        last_start[p] = cycle;
      end
    end
    if (position_seen) begin
      if (dut.age_window_start[0] && dut.age_position != last_position + 9'd1) begin
        fail("aging position did not advance at the frame start");
      end
      if (!dut.age_window_start[0] && dut.age_position != last_position) begin
        fail("aging position moved inside a frame");
      end
    end
    last_position = dut.age_position;
    position_seen = 1'b1;
  endtask

  // bus driver and monitor, one pass per core cycle between the rising edges
  always @(negedge core_clk) begin
    cycle++;
    observe_time();
    observe_aging();

    while (stamp_pending.size() > 0) begin
      int unsigned serial;
      serial = stamp_pending.pop_front();
      if (expected.exists(serial)) begin
        expected[serial].stamp = dut.now[39:0];
      end
    end

    if (dut.core_reset && desc_ready != '0) begin
      fail("desc_ready high while the slot logic is in reset");
    end
    if (dut.core_reset && ev_valid != '0) begin
      fail("ev_valid high while the merger is in reset");
    end
    if (ev_valid == 2'b10) begin
      fail("record 1 valid without record 0");
    end

    // event bus
    if (ready_low_left > 0) begin
      ready_low_left--;
      ev_ready = 1'b0;
    end else begin
      ev_ready = $urandom_range(0, 99) < ready_percent;
      if (ready_percent < 100 && $urandom_range(0, 499) == 0) begin
        ready_low_left = $urandom_range(20, 80);
      end
    end
    if (ev_valid[0] && ev_ready) begin
      for (int r = 0; r < 2; r++) begin
        if (ev_valid[r]) begin
          logic [127:0] record;
          record = ev_data[128*r +: 128];
          if (record[3:0] == EVENT_CONFIG) begin
            check_answer(record);
          end else begin
            check_frame_record(record);
          end
        end
      end
    end

    // descriptor slots; packets accepted in one cycle are logged lowest slot first
    if (generate_frames) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_queue[s].size() < 4 && $urandom_range(0, 99) < generate_percent) begin
          if ($urandom_range(0, 99) < packet_percent) begin
            push_packet(s, CONFIG_READ, 8'($urandom_range(0, 1)), 32'($urandom));
          end else begin
            push_frame(s);
          end
        end
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      desc_valid[s] = 1'b0;
      desc_data[256*s +: 256] = random_bits();
      if (slot_queue[s].size() > 0 && $urandom_range(0, 99) < valid_percent) begin
        desc_valid[s] = 1'b1;
        desc_data[256*s +: 256] = slot_queue[s][0].data;
        if (desc_ready[s]) begin
          accept_item(s, slot_queue[s].pop_front());
        end
      end
    end

    // a descriptor accepted at the edge that starts the slot logic's reset is lost with it
    if (dut.core_port_reset) begin
      if (!reset_seen) begin
        reset_cycle = cycle;
        forget_in_flight();
      end
      reset_seen = 1'b1;
    end else begin
      reset_seen = 1'b0;
    end
  end

  // test steps
  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic drain(input string step);
    int waited;
    generate_frames = 1'b0;
    ready_percent = 100;
    ready_low_left = 0;
    valid_percent = 100;
    waited = 0;
    while (waited < 5000) begin
      bit busy;
      busy = packet_order.size() > 0;
      for (int s = 0; s < SLOTS; s++) begin
        busy = busy || slot_queue[s].size() > 0;
      end
      foreach (expected[serial]) begin
        if (expected[serial].wants_record && !expected[serial].epoch_lost) begin
          busy = 1'b1;
        end
      end
      if (!busy) begin
        break;
      end
      cycles(1);
      waited++;
    end
    cycles(30);
    foreach (expected[serial]) begin
      if (expected[serial].wants_record && !expected[serial].epoch_lost) begin
        fail($sformatf("%s: descriptor %0d accepted at cycle %0d sent no record", step, serial,
                       expected[serial].accept_cycle));
      end
    end
    expected.delete();
    if (packet_order.size() > 0) begin
      fail($sformatf("%s: %0d configuration packets unanswered", step, packet_order.size()));
    end
    for (int p = 0; p < NUM_PIPES; p++) begin
      if (pipe_credits[p] != 5'd8) begin
        fail($sformatf("%s: pipeline %0d holds %0d credits after draining", step, p, pipe_credits[p]));
      end
    end
    if (dut.u_config.credits != 4'd8) begin
      fail($sformatf("%s: configuration unit holds %0d credits after draining", step, dut.u_config.credits));
    end
  endtask

  task automatic send_packet(input int unsigned slot, input logic [7:0] opcode, input logic [7:0] address,
                             input logic [31:0] value, output config_record_t answer);
    int waited;
    answer_seen = 1'b0;
    push_packet(slot, opcode, address, value);
    valid_percent = 100;
    waited = 0;
    while (!answer_seen && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (!answer_seen) begin
      fail($sformatf("no answer to opcode %h address %h", opcode, address));
    end
    answer = last_answer;
  endtask

  task automatic core_reset_pulse(input int length);
    core_rst_n = 1'b0;
    cycles(length);
    core_rst_n = 1'b1;
  endtask

  task automatic ts_reset_pulse(input int ts_cycles);
    @(negedge ts_clk);
    ts_rst_n = 1'b0;
    repeat (ts_cycles) @(negedge ts_clk);
    ts_rst_n = 1'b1;
  endtask

  task automatic check_counters(input string step);
    config_record_t answer;
    for (int l = 0; l < LINKS; l++) begin
      send_packet(l % SLOTS, CONFIG_READ, REG_MISS_COUNT + 8'(l), '0, answer);
      send_packet(l % SLOTS, CONFIG_READ, REG_STALE_COUNT + 8'(l), '0, answer);
    end
  endtask

  initial begin
    config_record_t answer;
    int unsigned seed;
    int unsigned restarts_before;
    logic [63:0] now_before;
    int unsigned counts [SLOTS];
    int unsigned low;
    int unsigned high;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("unit bench: NUM_PIPES %0d, seed %0d", NUM_PIPES, seed);
    forget_in_flight();

    // power-up: both resets together, the time base released first
    repeat (6) @(negedge ts_clk);
    ts_rst_n = 1'b1;
    cycles(20);
    core_rst_n = 1'b1;
    cycles(4);
    if (dut.now > 64'd100) begin
      fail($sformatf("core time %0d after power-up, expected a fresh start", dut.now));
    end

    // registers after reset
    send_packet(0, CONFIG_READ, REG_BLOCK_INFO, '0, answer);
    send_packet(1, CONFIG_READ, REG_LINK_MAP, '0, answer);
    if (NUM_PIPES == 4 && answer.data != 32'h0000FA50) begin
      fail($sformatf("LINK_MAP resets to %h", answer.data));
    end
    for (int l = 0; l < LINKS; l++) begin
      send_packet(2, CONFIG_READ, REG_AGE_THRESHOLD + 8'(l), '0, answer);
    end
    check_counters("reset values");
    send_packet(3, CONFIG_WRITE, REG_AGE_THRESHOLD + 8'd5, 32'hDEADBEEF, answer);
    send_packet(3, CONFIG_READ, REG_AGE_THRESHOLD + 8'd5, '0, answer);
    if (dut.age_threshold[5*32 +: 32] != 32'hDEADBEEF) begin
      fail("AGE_THRESHOLD 5 does not reach the pipelines");
    end
    send_packet(0, CONFIG_WRITE, REG_BLOCK_INFO, 32'h12345678, answer);
    send_packet(0, CONFIG_READ, 8'h02, '0, answer);
    send_packet(0, CONFIG_WRITE, 8'h30, 32'h1, answer);
    send_packet(0, 8'h07, REG_LINK_MAP, 32'h1, answer);
    send_packet(0, CONFIG_WRITE, REG_LINK_MAP, 32'h0000FFFF, answer);
    send_packet(0, CONFIG_WRITE, REG_LINK_MAP, 32'(default_map()), answer);
    drain("registers");
    $display("step registers: %0d answers, accept to answer at least %0d cycles, %0d errors", answers_taken,
             answer_latency_min, errors);

    // latency with ev_ready high and one descriptor at a time
    latency_exact = 1'b1;
    stat_percent = 0;
    odd_percent = 0;
    valid_percent = 100;
    ready_percent = 100;
    for (int i = 0; i < 96; i++) begin
      push_frame($urandom_range(0, SLOTS - 1));
      cycles(20 + $urandom_range(0, 17));
    end
    drain("latency");
    latency_exact = 1'b0;
    $display("step latency: accept to record %0d to %0d cycles (limit %0d), %0d errors",
             latency_min, latency_max, LATENCY_LIMIT, errors);
    if (latency_max > LATENCY_LIMIT) begin
      fail("latency over the limit");
    end

    // random traffic, random valid and ready, packets mixed in
    stat_percent = 15;
    odd_percent = 5;
    for (int round = 0; round < 4; round++) begin
      generate_frames = 1'b1;
      generate_percent = 30 + 20 * round;
      packet_percent = 3;
      valid_percent = 40 + 20 * round;
      ready_percent = 30 + 20 * round;
      cycles(3000);
      drain($sformatf("random traffic %0d", round));
    end
    check_counters("counters after traffic");
    for (int l = 0; l < LINKS; l++) begin
      send_packet(l % SLOTS, CONFIG_WRITE, REG_MISS_COUNT + 8'(l), 32'hFFFF, answer);
    end
    check_counters("counters after clearing");
    $display("step random traffic: %0d records, %0d answers, %0d errors", records_taken, answers_taken, errors);

    // packets on several slots in one cycle, some behind frames for a busy pipeline
    for (int round = 0; round < 40; round++) begin
      valid_percent = 0;
      for (int s = 0; s < SLOTS; s++) begin
        int frames;
        frames = $urandom_range(0, 3);
        for (int f = 0; f < frames; f++) begin
          push_frame(s);
        end
        push_packet(s, CONFIG_READ, REG_LINK_MAP, '0);
      end
      ready_percent = 20;
      valid_percent = 100;
      cycles(60);
    end
    drain("packet order");
    $display("step packet order: %0d answers, %0d errors", answers_taken, errors);

    // fairness: every link on pipeline 0 and every slot busy
    send_packet(0, CONFIG_WRITE, REG_LINK_MAP, 32'h0, answer);
    stat_percent = 0;
    odd_percent = 0;
    ready_percent = 100;
    valid_percent = 100;
    generate_frames = 1'b1;
    generate_percent = 100;
    packet_percent = 0;
    cycles(100);
    for (int s = 0; s < SLOTS; s++) begin
      counts[s] = accepted_per_slot[s];
    end
    cycles(800);
    low = 32'hFFFFFFFF;
    high = 0;
    for (int s = 0; s < SLOTS; s++) begin
      counts[s] = accepted_per_slot[s] - counts[s];
      low = counts[s] < low ? counts[s] : low;
      high = counts[s] > high ? counts[s] : high;
    end
    $display("step fairness: accepted per slot %0d %0d %0d %0d", counts[0], counts[1], counts[2], counts[3]);
    if (high - low > 2) begin
      fail("round-robin is unfair");
    end
    drain("fairness");
    send_packet(0, CONFIG_WRITE, REG_LINK_MAP, 32'(default_map()), answer);
    stat_percent = 10;
    odd_percent = 5;

    // time base reset alone, in mid-traffic
    for (int i = 0; i < 6; i++) begin
      generate_frames = 1'b1;
      generate_percent = 60;
      valid_percent = 80;
      ready_percent = 70;
      cycles($urandom_range(10, 200));
      restarts_before = restarts;
      ts_reset_pulse(4 + $urandom_range(0, 3));
      cycles(40);
      if (restarts != restarts_before + 1) begin
        fail($sformatf("time base reset gave %0d restarts", restarts - restarts_before));
      end
    end
    drain("time base reset");
    $display("step time base reset: %0d restarts seen, %0d errors", restarts, errors);

    // core reset alone, in mid-traffic, with descriptors waiting when it ends
    for (int i = 0; i < 6; i++) begin
      generate_frames = 1'b1;
      generate_percent = 60;
      valid_percent = 80;
      ready_percent = 60;
      cycles($urandom_range(10, 300));
      now_before = dut.now;
      core_reset_pulse(16);
      if (dut.now < now_before) begin
        fail("core time ran backward over a core reset");
      end
      cycles(200);
      drain("core reset");
    end
    $display("step core reset: %0d errors", errors);

    // both resets together: the core time starts again from the time base
    generate_frames = 1'b1;
    cycles(100);
    fork
      core_reset_pulse(40);
      ts_reset_pulse(6);
    join
    cycles(100);
    drain("both resets");
    send_packet(1, CONFIG_READ, REG_LINK_MAP, '0, answer);
    $display("step both resets: %0d errors", errors);

    $display("unit bench: %0d records, %0d answers, %0d restarts, latency %0d to %0d cycles",
             records_taken, answers_taken, restarts, latency_min, latency_max);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "unit bench failed");
    end
    $finish;
  end

endmodule
