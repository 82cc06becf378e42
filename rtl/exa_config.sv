module exa_config
  import exa_pkg::*;
#(
  parameter int NUM_PIPES = 4,
  parameter int FIFO_DEPTH = 8
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic                      packet_valid,
  input  config_packet_t            packet,
  output logic                      packet_ready,

  output logic                      record_valid,
  output logic [RECORD_BITS-1:0]    record,
  input  logic [1:0]                credit_return,

  input  logic [NUM_PIPES-1:0]      statistic_valid,
  input  statistic_t [NUM_PIPES-1:0] statistic,

  output logic [15:0]               link_map,
  output logic [LINKS*32-1:0]       age_threshold
);

  localparam int CREDIT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam logic [7:0] VERSION = 8'd1;
  localparam logic [31:0] BLOCK_INFO = {16'd0, VERSION, 4'd0, 4'(NUM_PIPES)};

  function automatic logic [15:0] map_reset_value();
    logic [15:0] value;
    for (int l = 0; l < LINKS; l++) begin
      value[2*l +: 2] = 2'((l / 2) % NUM_PIPES);
    end
    return value;
  endfunction

  // with fewer than four pipelines a field of NUM_PIPES or more is folded back
  function automatic logic [15:0] map_store(input logic [15:0] value);
    logic [15:0] stored;
    for (int l = 0; l < LINKS; l++) begin
      if (int'(value[2*l +: 2]) >= NUM_PIPES) begin
        stored[2*l +: 2] = 2'(int'(value[2*l +: 2]) - NUM_PIPES);
      end else begin
        stored[2*l +: 2] = value[2*l +: 2];
      end
    end
    return stored;
  endfunction

  // packet register, one credit taken per accepted packet
  logic [CREDIT_BITS-1:0] credits;
  logic                   accept;
  logic                   held_valid;
  config_packet_t         held;

  assign packet_ready = credits != '0;
  assign accept = packet_valid && packet_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_BITS'(FIFO_DEPTH);
    end else begin
      credits <= credits - CREDIT_BITS'(accept) + CREDIT_BITS'(credit_return);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held <= packet;
    end
  end

  // decode
  logic       is_read;
  logic       is_write;
  logic       at_info;
  logic       at_map;
  logic       at_threshold;
  logic       at_miss;
  logic       at_stale;
  logic       known;
  logic       error;
  logic       write_enable;
  logic [2:0] index;

  assign is_read = held.opcode == CONFIG_READ;
  assign is_write = held.opcode == CONFIG_WRITE;
  assign at_info = held.address == REG_BLOCK_INFO;
  assign at_map = held.address == REG_LINK_MAP;
  assign at_threshold = held.address[7:3] == REG_AGE_THRESHOLD[7:3];
  assign at_miss = held.address[7:3] == REG_MISS_COUNT[7:3];
  assign at_stale = held.address[7:3] == REG_STALE_COUNT[7:3];
  assign known = at_info || at_map || at_threshold || at_miss || at_stale;
  assign error = !(is_read || is_write) || !known;
  assign write_enable = held_valid && is_write && known;
  assign index = held.address[2:0];

  // link map
  always_ff @(posedge clk) begin
    if (reset) begin
      link_map <= map_reset_value();
    end else if (write_enable && at_map) begin
      link_map <= map_store(held.write_data[15:0]);
    end
  end

  // statistics inputs
  logic [NUM_PIPES-1:0] statistic_held_valid;
  statistic_t [NUM_PIPES-1:0] statistic_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      statistic_held_valid <= '0;
    end else begin
      statistic_held_valid <= statistic_valid;
    end
  end

  always_ff @(posedge clk) begin
    statistic_held <= statistic;
  end

  // register banks behind clock gates
  logic [LINKS-1:0][31:0] threshold;
  logic [LINKS-1:0][31:0] miss_count;
  logic [LINKS-1:0][31:0] stale_count;

  for (genvar l = 0; l < LINKS; l++) begin : g_link
    logic       threshold_clk;
    logic       miss_clk;
    logic       stale_clk;
    logic       threshold_write;
    logic       miss_clear;
    logic       stale_clear;
    logic [2:0] miss_increment;
    logic [2:0] stale_increment;
    logic [2:0] miss_sum;
    logic [2:0] stale_sum;
    logic [31:0] threshold_value;
    logic [31:0] miss_value;
    logic [31:0] stale_value;

    assign threshold_write = write_enable && at_threshold && index == 3'(l);
    assign miss_clear = write_enable && at_miss && index == 3'(l);
    assign stale_clear = write_enable && at_stale && index == 3'(l);

    // several pipelines can report one link in a cycle after a link map change
    always_ff @(posedge clk) begin
      if (reset) begin
        miss_increment <= '0;
        stale_increment <= '0;
      end else begin
        miss_increment <= miss_sum;
        stale_increment <= stale_sum;
      end
    end

    always_comb begin
      miss_sum = '0;
      stale_sum = '0;
      for (int p = 0; p < NUM_PIPES; p++) begin
        if (statistic_held_valid[p] && statistic_held[p].link == 3'(l)) begin
          miss_sum = miss_sum + 3'(statistic_held[p].miss);
          stale_sum = stale_sum + 3'(statistic_held[p].stale);
        end
      end
    end

    exa_clock_gate u_threshold_gate (
      .clk(clk),
      .enable(reset || threshold_write),
      .test_enable(scan_en),
      .gated_clk(threshold_clk)
    );

    exa_clock_gate u_miss_gate (
      .clk(clk),
      .enable(reset || miss_clear || miss_increment != 3'd0),
      .test_enable(scan_en),
      .gated_clk(miss_clk)
    );

    exa_clock_gate u_stale_gate (
      .clk(clk),
      .enable(reset || stale_clear || stale_increment != 3'd0),
      .test_enable(scan_en),
      .gated_clk(stale_clk)
    );

    always_ff @(posedge threshold_clk) begin
      if (reset) begin
        threshold_value <= '0;
      end else begin
        threshold_value <= held.write_data;
      end
    end

    // a clear takes effect before increments of the same cycle, which are kept
    always_ff @(posedge miss_clk) begin
      if (reset) begin
        miss_value <= '0;
      end else if (miss_clear) begin
        miss_value <= 32'(miss_increment);
      end else begin
        miss_value <= miss_value + 32'(miss_increment);
      end
    end

    always_ff @(posedge stale_clk) begin
      if (reset) begin
        stale_value <= '0;
      end else if (stale_clear) begin
        stale_value <= 32'(stale_increment);
      end else begin
        stale_value <= stale_value + 32'(stale_increment);
      end
    end

    assign threshold[l] = threshold_value;
    assign miss_count[l] = miss_value;
    assign stale_count[l] = stale_value;
    assign age_threshold[32*l +: 32] = threshold_value;
  end

  // answer
  logic [31:0]    read_value;
  logic [31:0]    written_value;
  config_record_t answer;

  always_comb begin
    read_value = '0;
    if (at_info) begin
      read_value = BLOCK_INFO;
    end
    if (at_map) begin
      read_value = {16'd0, link_map};
    end
    if (at_threshold) begin
      read_value = threshold[index];
    end
    if (at_miss) begin
      read_value = miss_count[index];
    end
    if (at_stale) begin
      read_value = stale_count[index];
    end
  end

  // value after the write: a write to BLOCK_INFO changes nothing, and a counter reads 0
  always_comb begin
    written_value = '0;
    if (at_info) begin
      written_value = BLOCK_INFO;
    end
    if (at_map) begin
      written_value = {16'd0, map_store(held.write_data[15:0])};
    end
    if (at_threshold) begin
      written_value = held.write_data;
    end
  end

  always_comb begin
    answer = '0;
    answer.kind = EVENT_CONFIG;
    answer.source = SOURCE_CONFIG;
    answer.write = is_write;
    answer.address = held.address;
    answer.tag = held.tag;
    answer.error = error;
    if (!error) begin
      answer.data = is_write ? written_value : read_value;
    end
  end

  // record register
  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= held_valid;
    end
  end

  always_ff @(posedge clk) begin
    record <= answer;
  end

endmodule
