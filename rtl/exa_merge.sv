module exa_merge
  import exa_pkg::*;
#(
  parameter int SOURCES = 5,
  parameter int FIFO_DEPTH = 8
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         port_reset,
  input  logic                         scan_en,

  input  logic [SOURCES-1:0]           source_valid,
  input  logic [SOURCES*RECORD_BITS-1:0] source_record,
  output logic [SOURCES*2-1:0]         credit_return,

  // pins
  output logic [1:0]                   ev_valid,
  output logic [2*RECORD_BITS-1:0]     ev_data,
  input  logic                         ev_ready
);

  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int SOURCE_BITS = $clog2(SOURCES);

  typedef struct packed {
    logic [1:0]                   valid;
    logic [2*RECORD_BITS-1:0]     data;
  } pair_t;

  // transport registers (E9)
  logic [SOURCES-1:0]             transport_valid;
  logic [SOURCES*RECORD_BITS-1:0] transport_record;

  always_ff @(posedge clk) begin
    if (reset) begin
      transport_valid <= '0;
    end else begin
      transport_valid <= source_valid;
    end
  end

  always_ff @(posedge clk) begin
    transport_record <= source_record;
  end

  // per-source FIFOs (E10)
  logic [SOURCES-1:0][1:0]             pops;
  logic [SOURCES-1:0]                  has_one;
  logic [SOURCES-1:0]                  has_two;
  logic [SOURCES-1:0][RECORD_BITS-1:0] first_record;
  logic [SOURCES-1:0][RECORD_BITS-1:0] second_record;

  for (genvar source = 0; source < SOURCES; source++) begin : g_fifo
    logic [RECORD_BITS-1:0]  storage [FIFO_DEPTH];
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] second_pointer;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS:0]   fill;

    for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
      logic                   gated_clk;
      logic [RECORD_BITS-1:0] word;

      exa_clock_gate u_gate (
        .clk(clk),
        .enable(transport_valid[source] && write_pointer == POINTER_BITS'(i)),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        word <= transport_record[source*RECORD_BITS +: RECORD_BITS];
      end

      assign storage[i] = word;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        read_pointer <= '0;
        write_pointer <= '0;
        fill <= '0;
      end else begin
        read_pointer <= read_pointer + POINTER_BITS'(pops[source]);
        write_pointer <= write_pointer + POINTER_BITS'(transport_valid[source]);
        fill <= fill + (POINTER_BITS+1)'(transport_valid[source]) - (POINTER_BITS+1)'(pops[source]);
      end
    end

    assign second_pointer = read_pointer + POINTER_BITS'(1);
    assign has_one[source] = fill != '0;
    assign has_two[source] = fill > (POINTER_BITS+1)'(1);
    assign first_record[source] = storage[read_pointer];
    assign second_record[source] = storage[second_pointer];
  end

  // pair selection, round-robin over the sources
  logic [SOURCE_BITS-1:0] next_source;
  logic [SOURCE_BITS-1:0] first_source;
  logic [SOURCE_BITS-1:0] second_source;
  logic                   first_found;
  logic                   second_found;
  logic [1:0]             hold_count;
  logic                   select;
  pair_t                  pair;

  always_comb begin
    logic [SOURCE_BITS:0] index;
    first_found = 1'b0;
    second_found = 1'b0;
    first_source = '0;
    second_source = '0;
    for (int step = 0; step < SOURCES; step++) begin
      index = {1'b0, next_source} + (SOURCE_BITS+1)'(step);
      if (index >= (SOURCE_BITS+1)'(SOURCES)) begin
        index = index - (SOURCE_BITS+1)'(SOURCES);
      end
      if (has_one[index[SOURCE_BITS-1:0]]) begin
        if (!first_found) begin
          first_source = index[SOURCE_BITS-1:0];
          first_found = 1'b1;
        end else if (!second_found) begin
          second_source = index[SOURCE_BITS-1:0];
          second_found = 1'b1;
        end
      end
    end
  end

  // with one source waiting, its two oldest records form the pair
  always_comb begin
    pair.valid[0] = first_found;
    pair.valid[1] = second_found || (first_found && has_two[first_source]);
    pair.data[RECORD_BITS-1:0] = first_record[first_source];
    if (second_found) begin
      pair.data[2*RECORD_BITS-1:RECORD_BITS] = first_record[second_source];
    end else begin
      pair.data[2*RECORD_BITS-1:RECORD_BITS] = second_record[first_source];
    end
  end

  assign select = first_found && hold_count <= 2'd1;

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      pops[source] = 2'd0;
      if (select && first_source == SOURCE_BITS'(source)) begin
        pops[source] = (!second_found && has_two[source]) ? 2'd2 : 2'd1;
      end
      if (select && second_found && second_source == SOURCE_BITS'(source)) begin
        pops[source] = 2'd1;
      end
    end
  end

  logic [SOURCE_BITS-1:0] last_source;
  logic [SOURCE_BITS-1:0] after_last;

  assign last_source = second_found ? second_source : first_source;
  assign after_last = last_source == SOURCE_BITS'(SOURCES - 1) ? '0 : last_source + SOURCE_BITS'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      next_source <= '0;
    end else if (select) begin
      next_source <= after_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= '0;
    end else begin
      credit_return <= pops;
    end
  end

  // holding stage: every selected pair is written here, and the output register takes
  // either the oldest held pair or, with none held, the pair selected in the same cycle
  pair_t      hold_entry [2];
  logic       hold_read;
  logic       hold_write;
  pair_t      candidate;
  logic       load;
  logic       consume;

  for (genvar i = 0; i < 2; i++) begin : g_hold
    logic  gated_clk;
    pair_t held;

    exa_clock_gate u_gate (
      .clk(clk),
      .enable(select && hold_write == 1'(i)),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= pair;
    end

    assign hold_entry[i] = held;
  end

  assign candidate = hold_count == 2'd0 ? pair : hold_entry[hold_read];

  // ev_ready enables the output registers directly, so a pair is never sent twice;
  // it reaches only these registers and the read side of the holding stage
  assign load = !ev_valid[0] || ev_ready;
  assign consume = load && candidate.valid[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count <= '0;
      hold_read <= 1'b0;
      hold_write <= 1'b0;
    end else begin
      hold_count <= hold_count + {1'b0, select} - {1'b0, consume};
      hold_read <= hold_read ^ consume;
      hold_write <= hold_write ^ select;
    end
  end

  // output registers (E11)
  always_ff @(posedge clk) begin
    if (port_reset) begin
      ev_valid <= '0;
    end else if (load) begin
      ev_valid <= candidate.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      ev_data <= candidate.data;
    end
  end

endmodule
