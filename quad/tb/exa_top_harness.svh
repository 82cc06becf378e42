  localparam real TS_PERIOD = 4.0;
  localparam int ERROR_LIMIT = 20;
  localparam logic [15:0] PROBE_TAG = 16'hb10c;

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
    logic [DESC_BITS-1:0] descriptor;
    bit pause;
  } entry_t;

  reference_model model;
  traffic_source traffic;

  string case_name;
  int seed;
  real core_period;
  longint cycle;
  longint ticks;
  int bench_errors;
  bit pipes_known;
  bit live;

  // slot drivers
  entry_t slot_queue[SLOTS][$];
  bit from_queue[SLOTS];

  // clocks
  initial begin
    real high;
    core_clk = 1'b0;
    core_period = 0.909;
    if ($value$plusargs("period_ns=%f", core_period)) begin
    end
    high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial begin
    ts_clk = 1'b0;
    #(0.37);
    forever begin
      #(TS_PERIOD / 2.0) ts_clk = 1'b1;
      #(TS_PERIOD / 2.0) ts_clk = 1'b0;
    end
  end

  always @(posedge ts_clk) begin
    if (ts_rst_n === 1'b1) begin
      ticks <= ticks + 1;
    end
  end

  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors <= ERROR_LIMIT) begin
      $display("BENCH FAIL: %s", message);
    end
  endfunction

  function automatic void check_handshake();
    if ($isunknown(desc_ready) || $isunknown(ev_valid)) begin
      fail($sformatf("cycle %0d: unknown handshake output, desc_ready %b ev_valid %b", cycle, desc_ready, ev_valid));
    end
  endfunction

  // the answer to the power-up read of BLOCK_INFO gives the model its pipeline count
  function automatic void learn_pipes(logic [RECORD_BITS-1:0] record);
    if (!pipes_known && record[3:0] == EVENT_CONFIG && record[33:18] == PROBE_TAG) begin
      pipes_known = 1;
      model.learn_num_pipes(record[65:34]);
    end
  endfunction

  // next descriptor of every slot, after the accepted ones leave their queues
  task automatic drive_slots(bit accepted[SLOTS]);
    for (int s = 0; s < SLOTS; s++) begin
      if (accepted[s] && from_queue[s]) begin
        void'(slot_queue[s].pop_front());
      end
      from_queue[s] = 0;
      if (slot_queue[s].size() > 0 && slot_queue[s][0].pause) begin
        void'(slot_queue[s].pop_front());
        desc_valid[s] <= 1'b0;
      end else if (slot_queue[s].size() > 0) begin
        from_queue[s] = 1;
        desc_valid[s] <= 1'b1;
        desc_data[DESC_BITS*s +: DESC_BITS] <= slot_queue[s][0].descriptor;
      end else begin
        desc_valid[s] <= 1'b0;
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic close_run(string failure);
    if (bench_errors == 0 && model.error_count == 0) begin
      $display("records checked %0d", model.records_checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s", failure);
      $error("bench failed");
    end
    $finish;
  endtask

  task automatic hold_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    live = 0;
    model.core_reset();
  endtask

  task automatic release_core_reset(int cycles);
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_cycles(4);
    live = 1;
    wait_cycles(4);
  endtask

  // power-up: both resets together
  task automatic power_up();
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    desc_valid = '0;
    desc_data = '0;
    ev_ready = 1'b1;
    core_rst_n = 1'b0;
    ts_rst_n = 1'b0;

    repeat (12) @(posedge ts_clk);
    #(TS_PERIOD / 2.0);
    ts_rst_n = 1'b1;
    release_core_reset(8);
  endtask
