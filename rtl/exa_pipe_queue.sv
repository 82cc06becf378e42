module exa_pipe_queue #(
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       reset,

  // takeovers and late allocations from the check stage
  input  logic                       push_valid,
  input  logic [7:0]                 push_index,
  input  logic                       push_way,
  input  logic [63:0]                push_entry,

  // a direct command write at this edge supersedes queued words of its address
  input  logic                       kill_valid,
  input  logic [7:0]                 kill_index,
  input  logic                       kill_way,

  // drain of the oldest word into an idle command way
  input  logic [1:0]                 drain_allowed,
  output logic                       drain_valid,
  output logic                       drain_way,
  output logic [7:0]                 drain_index,
  output logic [63:0]                drain_entry,

  // bypass into the read data of both ways
  input  logic [7:0]                 lookup_index,
  output logic [1:0]                 lookup_hit,
  output logic [127:0]               lookup_entry,

  output logic [$clog2(DEPTH+1)-1:0] count
);

  logic [DEPTH-1:0] entry_valid;
  logic [7:0]       entry_index [DEPTH];
  logic [DEPTH-1:0] entry_way;
  logic [63:0]      entry_data [DEPTH];

  // drain
  logic pop;

  assign drain_valid = entry_valid[0] && drain_allowed[entry_way[0]];
  assign drain_way = entry_way[0];
  assign drain_index = entry_index[0];
  assign drain_entry = entry_data[0];
  assign pop = count != '0 && (drain_valid || !entry_valid[0]);

  // youngest queued word of each way
  // each way has its own constant slice, because synthesis turns a slice at a variable
  // offset into a shift whose out-of-range part a two-state simulator fills at random
  always_comb begin
    lookup_hit = 2'b00;
    lookup_entry = '0;
    for (int k = 0; k < DEPTH; k++) begin
      for (int way = 0; way < 2; way++) begin
        if (entry_valid[k] && entry_index[k] == lookup_index && entry_way[k] == 1'(way)) begin
          lookup_hit[way] = 1'b1;
          lookup_entry[64*way +: 64] = entry_data[k];
        end
      end
    end
  end

  // shift queue, killed words leave holes that pop in one cycle each
  logic [$clog2(DEPTH+1)-1:0] tail;
  logic [DEPTH-1:0]           killed;

  assign tail = pop ? count - 1'b1 : count;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      killed[k] = kill_valid && entry_index[k] == kill_index && entry_way[k] == kill_way;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      entry_valid <= '0;
    end else begin
      count <= tail + {{($clog2(DEPTH+1)-1){1'b0}}, push_valid};
      for (int k = 0; k < DEPTH; k++) begin
        if (push_valid && tail == k[$clog2(DEPTH+1)-1:0]) begin
          entry_valid[k] <= 1'b1;
          entry_index[k] <= push_index;
          entry_way[k] <= push_way;
          entry_data[k] <= push_entry;
        end else if (pop) begin
          if (k < DEPTH - 1) begin
            entry_valid[k] <= entry_valid[k+1] && !killed[k+1] && (k + 1) < int'(count);
            entry_index[k] <= entry_index[k+1];
            entry_way[k] <= entry_way[k+1];
            entry_data[k] <= entry_data[k+1];
          end else begin
            entry_valid[k] <= 1'b0;
          end
        end else begin
          entry_valid[k] <= entry_valid[k] && !killed[k] && k < int'(count);
        end
      end
    end
  end

endmodule
