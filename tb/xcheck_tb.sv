`timescale 1ns / 1ps

module xcheck_tb;
  import exa_pkg::*;

  localparam real CORE_PERIOD = 0.909;
  localparam real TS_PERIOD = 4.0;
  parameter int POWER_UP_TS_CYCLES = 8;
  parameter int CORE_RESET_CYCLES = 16;
  parameter int TS_RESET_CYCLES = 4;
  localparam int TRAFFIC_CYCLES = 600;

  logic core_clk = 1'b0;
  logic ts_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic ts_rst_n = 1'bx;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [SLOTS-1:0] desc_valid = '0;
  logic [SLOTS*DESC_BITS-1:0] desc_data = '0;
  logic [SLOTS-1:0] desc_ready;
  logic [1:0] ev_valid;
  logic [2*RECORD_BITS-1:0] ev_data;
  logic ev_ready = 1'b0;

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

  // clocks, asynchronous to each other
  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #(0.37);
    forever #(TS_PERIOD / 2.0) ts_clk = !ts_clk;
  end

  // checks
  bit checking = 0;
  int core_reset_edges = 0;
  longint cycle = 0;
  int unknown_outputs = 0;
  int busy_in_reset = 0;
  int records = 0;
  int accepts = 0;

  function automatic void report_unknown(string what);
    unknown_outputs++;
    if (unknown_outputs <= 10) begin
      $display("cycle %0d: %s unknown (desc_ready %b ev_valid %b)", cycle, what, desc_ready, ev_valid);
    end
  endfunction

  // the domain is in reset three edges after the pin falls, and control outputs
  // are judged from then on
  always @(posedge core_clk) begin
    cycle++;
    core_reset_edges = core_rst_n === 1'b0 ? core_reset_edges + 1 : 0;
    if (core_reset_edges == 3) begin
      checking = 1;
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(desc_ready)) report_unknown("desc_ready");
      if ($isunknown(ev_valid)) report_unknown("ev_valid");
      if (ev_valid[0] === 1'b1 && $isunknown(ev_data[RECORD_BITS-1:0])) report_unknown("record 0");
      if (ev_valid[1] === 1'b1 && $isunknown(ev_data[2*RECORD_BITS-1:RECORD_BITS])) report_unknown("record 1");
      if (core_reset_edges >= 3 && (desc_ready !== '0 || ev_valid !== '0)) begin
        busy_in_reset++;
      end
    end
  end

  // descriptors
  function automatic logic [DESC_BITS-1:0] frame(logic [7:0] r_ctl, int link, int exchange, logic [31:0] length);
    frame_t value;
    value = '0;
    value.kind = KIND_FRAME;
    value.link = 3'(link);
    value.r_ctl = r_ctl;
    value.s_id = 24'h010100 + 24'(link);
    value.d_id = 24'h020000 + 24'(exchange % 5);
    value.ox_id = 16'(exchange);
    value.sq_id = 16'(1 + exchange % 3);
    value.command_id = 16'(exchange * 7);
    value.length = length;
    return DESC_BITS'(value);
  endfunction

  function automatic logic [DESC_BITS-1:0] packet(logic [7:0] opcode, logic [7:0] address, logic [31:0] data);
    config_packet_t value;
    logic [DESC_BITS-1:0] descriptor;
    value = '{tag: 16'h5a00 | 16'(address), write_data: data, address: address, opcode: opcode};
    descriptor = '0;
    descriptor[63:0] = value;
    descriptor[205:204] = KIND_CONFIG;
    return descriptor;
  endfunction

  // each slot carries short exchanges of its two links, with some aborted, some
  // never closed (so that aging reports them) and configuration packets between them
  logic [DESC_BITS-1:0] queue[SLOTS][$];

  task automatic fill_queues(int round);
    for (int s = 0; s < SLOTS; s++) begin
      queue[s].push_back(packet(CONFIG_WRITE, REG_AGE_THRESHOLD + 8'(2 * s), 32'd3));
      for (int e = 0; e < 12; e++) begin
        int link;
        int exchange;
        link = 2 * s + e % 2;
        exchange = 64 * round + 8 * s + e;
        queue[s].push_back(frame(RCTL_CMND, link, exchange, 32'd4096));
        queue[s].push_back(frame(RCTL_XFER_RDY, link, exchange, 32'd0));
        queue[s].push_back(frame(RCTL_DATA, link, exchange, 32'd2048));
        if (e % 4 != 3) begin
          queue[s].push_back(frame(RCTL_DATA, link, exchange, 32'd2048));
          queue[s].push_back(frame(e % 4 == 2 ? RCTL_ABTS : RCTL_RSP, link, exchange, 32'd0));
        end
        queue[s].push_back(frame(RCTL_DATA, link, exchange + 1000, 32'd16));
      end
      queue[s].push_back(packet(CONFIG_READ, REG_MISS_COUNT + 8'(2 * s), 32'd0));
      queue[s].push_back(packet(CONFIG_READ, 8'h7f, 32'd0));
    end
  endtask

  always @(posedge core_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (desc_valid[s] === 1'b1 && desc_ready[s] === 1'b1) begin
        void'(queue[s].pop_front());
        accepts++;
      end
    end
    if (ev_valid[0] === 1'b1 && ev_ready === 1'b1) begin
      records += ev_valid[1] === 1'b1 ? 2 : 1;
    end
    for (int s = 0; s < SLOTS; s++) begin
      desc_valid[s] <= queue[s].size() > 0 && $urandom_range(3) != 0;
      desc_data[DESC_BITS*s +: DESC_BITS] <= queue[s].size() > 0 ? queue[s][0] : 'x;
    end
    ev_ready <= $urandom_range(2) != 0;
  end

  // resets at their shortest
  task automatic core_reset(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(0.1);
    core_rst_n = 1'b1;
  endtask

  task automatic ts_reset(int cycles);
    @(negedge ts_clk);
    ts_rst_n = 1'b0;
    repeat (cycles) @(posedge ts_clk);
    #(0.1);
    ts_rst_n = 1'b1;
  endtask

  task automatic traffic(int round);
    fill_queues(round);
    repeat (TRAFFIC_CYCLES) @(posedge core_clk);
  endtask

  initial begin
    repeat (3) @(posedge ts_clk);

    // power-up: both resets together
    @(negedge ts_clk);
    core_rst_n = 1'b0;
    ts_rst_n = 1'b0;
    repeat (POWER_UP_TS_CYCLES) @(posedge ts_clk);
    #(0.1);
    core_rst_n = 1'b1;
    ts_rst_n = 1'b1;
    traffic(0);

    // each reset alone, with traffic in flight
    fill_queues(1);
    repeat (40) @(posedge core_clk);
    core_reset(CORE_RESET_CYCLES);
    traffic(2);
    fill_queues(3);
    repeat (40) @(posedge core_clk);
    ts_reset(TS_RESET_CYCLES);
    traffic(4);

    $display("four-state check: %0d accepted, %0d records, %0d unknown control outputs, %0d cycles busy in reset",
             accepts, records, unknown_outputs, busy_in_reset);
    if (accepts == 0 || records == 0) begin
      $error("no traffic went through");
    end
    if (unknown_outputs != 0) begin
      $error("control outputs unknown after reset");
    end
    if (busy_in_reset != 0) begin
      $error("desc_ready or ev_valid high while the core is in reset");
    end
    $finish;
  end

endmodule
