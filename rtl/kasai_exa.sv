module kasai_exa
  import exa_pkg::*;
#(
  parameter int NUM_PIPES = 2
) (
  input  logic                        core_clk,
  input  logic                        ts_clk,
  input  logic                        core_rst_n,
  input  logic                        ts_rst_n,
  input  logic                        scan_mode,
  input  logic                        scan_en,
  input  logic [15:0]                 scan_in,
  output logic [15:0]                 scan_out,
  input  logic [SLOTS-1:0]            desc_valid,
  input  logic [SLOTS*DESC_BITS-1:0]  desc_data,
  output logic [SLOTS-1:0]            desc_ready,
  output logic [1:0]                  ev_valid,
  output logic [2*RECORD_BITS-1:0]    ev_data,
  input  logic                        ev_ready
);

  localparam int FIFO_DEPTH = 8;
  localparam int SOURCES = NUM_PIPES + 1;

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_reset_n;
  logic core_port_reset;
  logic core_reset;
  logic ts_reset_n;
  logic ts_reset;

  exa_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .reset_n_pin(core_rst_n),
    .scan_mode(scan_mode),
    .reset_n(core_reset_n)
  );

  exa_reset_sync u_ts_reset_sync (
    .clk(ts_clk),
    .reset_n_pin(ts_rst_n),
    .scan_mode(scan_mode),
    .reset_n(ts_reset_n)
  );

  // port handshake registers take the synchronizer output, the rest of the domain
  // follows one cycle later, so no port takes a transfer into logic in reset
  assign core_port_reset = !core_reset_n;
  assign ts_reset = !ts_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset <= core_port_reset;
  end

  // time base and core time
  logic [63:0] count_gray;
  logic        running;
  logic [63:0] now;
  logic        time_running;
  logic [1:0]  epoch;

  exa_timebase u_timebase (
    .clk(ts_clk),
    .reset(ts_reset),
    .count_gray(count_gray),
    .running(running)
  );

  exa_time_sync u_time_sync (
    .clk(core_clk),
    .reset(core_reset),
    .count_gray(count_gray),
    .running(running),
    .now(now),
    .time_running(time_running),
    .epoch(epoch)
  );

  // configuration outputs
  logic [15:0]         link_map;
  logic [LINKS*32-1:0] age_threshold;

  // slot inputs
  logic [SLOTS-1:0]           slot_valid;
  logic [SLOTS-1:0]           slot_config;
  logic [SLOTS*2-1:0]         slot_pipe;
  request_t [SLOTS-1:0]       slot_request;
  config_packet_t [SLOTS-1:0] slot_packet;
  logic [SLOTS-1:0]           slot_taken;
  logic [SLOTS-1:0]           packet_accepted;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    exa_slot_in #(
      .NUM_PIPES(NUM_PIPES)
    ) u_slot (
      .clk(core_clk),
      .reset(core_reset),
      .port_reset(core_port_reset),
      .desc_valid(desc_valid[s]),
      .desc_data(desc_data[s*DESC_BITS +: DESC_BITS]),
      .desc_ready(desc_ready[s]),
      .link_map(link_map),
      .now(now[STAMP_BITS-1:0]),
      .slot_valid(slot_valid[s]),
      .slot_config(slot_config[s]),
      .slot_pipe(slot_pipe[2*s +: 2]),
      .slot_request(slot_request[s]),
      .slot_packet(slot_packet[s]),
      .slot_taken(slot_taken[s]),
      .slot_packet_accepted(packet_accepted[s])
    );
  end

  // steering crossbar
  logic [NUM_PIPES-1:0]     pipe_valid;
  request_t [NUM_PIPES-1:0] pipe_request;
  logic [NUM_PIPES-1:0]     pipe_ready;
  logic                     config_valid;
  config_packet_t           config_packet;
  logic                     config_ready;

  exa_steer #(
    .NUM_PIPES(NUM_PIPES)
  ) u_steer (
    .clk(core_clk),
    .reset(core_reset),
    .slot_valid(slot_valid),
    .slot_config(slot_config),
    .slot_pipe(slot_pipe),
    .slot_request(slot_request),
    .slot_packet(slot_packet),
    .slot_taken(slot_taken),
    .packet_accepted(packet_accepted),
    .pipe_valid(pipe_valid),
    .pipe_request(pipe_request),
    .pipe_ready(pipe_ready),
    .config_valid(config_valid),
    .config_packet(config_packet),
    .config_ready(config_ready)
  );

  // aging schedule
  logic [NUM_PIPES-1:0] age_window_start;
  logic [8:0]           age_position;

  exa_aging #(
    .NUM_PIPES(NUM_PIPES)
  ) u_aging (
    .clk(core_clk),
    .reset(core_reset),
    .age_window_start(age_window_start),
    .age_position(age_position)
  );

  // lookup pipelines and the configuration unit are the merger's sources
  logic [SOURCES-1:0]             source_valid;
  logic [SOURCES*RECORD_BITS-1:0] source_record;
  logic [SOURCES*2-1:0]           credit_return;
  logic [NUM_PIPES-1:0]           statistic_valid;
  statistic_t [NUM_PIPES-1:0]     statistic;

  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_pipe
    exa_pipe #(
      .PIPE_ID(p),
      .FIFO_DEPTH(FIFO_DEPTH)
    ) u_pipe (
      .clk(core_clk),
      .reset(core_reset),
      .scan_en(scan_en),
      .request_valid(pipe_valid[p]),
      .request(pipe_request[p]),
      .request_ready(pipe_ready[p]),
      .age_window_start(age_window_start[p]),
      .age_position(age_position),
      .now(now[STAMP_BITS-1:0]),
      .time_running(time_running),
      .epoch(epoch),
      .age_threshold(age_threshold),
      .record_valid(source_valid[p]),
      .record(source_record[p*RECORD_BITS +: RECORD_BITS]),
      .credit_return(credit_return[2*p +: 2]),
      .statistic_valid(statistic_valid[p]),
      .statistic(statistic[p])
    );
  end

  exa_config #(
    .NUM_PIPES(NUM_PIPES),
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_config (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .packet_valid(config_valid),
    .packet(config_packet),
    .packet_ready(config_ready),
    .record_valid(source_valid[NUM_PIPES]),
    .record(source_record[NUM_PIPES*RECORD_BITS +: RECORD_BITS]),
    .credit_return(credit_return[2*NUM_PIPES +: 2]),
    .statistic_valid(statistic_valid),
    .statistic(statistic),
    .link_map(link_map),
    .age_threshold(age_threshold)
  );

  // event merger and output registers
  exa_merge #(
    .SOURCES(SOURCES),
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_merge (
    .clk(core_clk),
    .reset(core_reset),
    .port_reset(core_port_reset),
    .scan_en(scan_en),
    .source_valid(source_valid),
    .source_record(source_record),
    .credit_return(credit_return),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .ev_ready(ev_ready)
  );

endmodule
