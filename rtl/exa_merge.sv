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
    logic [POINTER_BITS:0]   fill_next;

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

    assign fill_next = fill + (POINTER_BITS+1)'(transport_valid[source]) - (POINTER_BITS+1)'(pops[source]);

    // the fill flags are registers of their own to keep them off the selection path
    always_ff @(posedge clk) begin
      if (reset) begin
        read_pointer <= '0;
        write_pointer <= '0;
        fill <= '0;
        has_one[source] <= 1'b0;
        has_two[source] <= 1'b0;
      end else begin
        read_pointer <= read_pointer + POINTER_BITS'(pops[source]);
        write_pointer <= write_pointer + POINTER_BITS'(transport_valid[source]);
        fill <= fill_next;
        has_one[source] <= fill_next != '0;
        has_two[source] <= fill_next > (POINTER_BITS+1)'(1);
      end
    end

    assign second_pointer = read_pointer + POINTER_BITS'(1);
    assign first_record[source] = storage[read_pointer];
    assign second_record[source] = storage[second_pointer];
  end

  // pair selection, round-robin over the sources with one-hot grants
  logic [SOURCES-1:0] pointer;
  logic [SOURCES-1:0] at_or_after;
  logic [SOURCES-1:0] masked;
  logic [SOURCES-1:0] first;
  logic [SOURCES-1:0] rest;
  logic [SOURCES-1:0] masked_rest;
  logic [SOURCES-1:0] second;
  logic [SOURCES-1:0] last_served;
  logic               first_found;
  logic               second_found;
  logic [1:0]         hold_count;
  logic               select;
  pair_t              pair;

  function automatic logic [SOURCES-1:0] lowest(input logic [SOURCES-1:0] value);
    return value & (~value + SOURCES'(1));
  endfunction

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      seen = seen || pointer[i];
      at_or_after[i] = seen;
    end
  end

  assign masked = has_one & at_or_after;
  assign first = masked != '0 ? lowest(masked) : lowest(has_one);
  assign rest = has_one & ~first;
  assign masked_rest = rest & at_or_after;
  assign second = masked_rest != '0 ? lowest(masked_rest) : lowest(rest);
  assign first_found = has_one != '0;
  assign second_found = rest != '0;

  // with one source waiting, its two oldest records form the pair
  always_comb begin
    pair.valid[0] = first_found;
    pair.valid[1] = second_found || (first & has_two) != '0;
    pair.data = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (first[source]) begin
        pair.data[RECORD_BITS-1:0] = pair.data[RECORD_BITS-1:0] | first_record[source];
      end
      if (second[source]) begin
        pair.data[2*RECORD_BITS-1:RECORD_BITS] = pair.data[2*RECORD_BITS-1:RECORD_BITS] | first_record[source];
      end
      if (first[source] && !second_found) begin
        pair.data[2*RECORD_BITS-1:RECORD_BITS] = pair.data[2*RECORD_BITS-1:RECORD_BITS] | second_record[source];
      end
    end
  end

  assign select = first_found && hold_count <= 2'd1;

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      pops[source] = 2'd0;
      if (select && first[source]) begin
        pops[source] = (!second_found && has_two[source]) ? 2'd2 : 2'd1;
      end
      if (select && second[source]) begin
        pops[source] = 2'd1;
      end
    end
  end

  assign last_served = second_found ? second : first;

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= SOURCES'(1);
    end else if (select) begin
      pointer <= {last_served[SOURCES-2:0], last_served[SOURCES-1]};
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
