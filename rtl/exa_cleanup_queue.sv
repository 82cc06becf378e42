module exa_cleanup_queue
  import exa_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       reset,

  // old entry of a command that replaced or removed an exchange
  input  logic                       push_valid,
  input  cleanup_entry_t             push_entry,

  // command change of the retiring stage
  input  logic [INDEX_BITS-1:0]      kill_index,
  input  logic [1:0]                 kill_change,

  // oldest entry that no cleanup slot carries yet
  output logic                       waiting,
  output logic                       take_ready,
  output cleanup_entry_t             take_entry,
  input  logic                       take,

  // live bit for the slot at E7, the second entry when the slot ahead pops at this edge
  input  logic                       check_second,
  output logic                       check_live,

  // the slot at E8 pops the oldest entry
  input  logic                       pop,

  // every entry for the hiding compare, live bits less the kill of this cycle
  output cleanup_entry_t             entry [DEPTH],
  output logic [DEPTH-1:0]           entry_live,

  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // carried entries are always the oldest ones, so a count marks them
  logic [DEPTH-1:0]      live;
  logic [COUNT_BITS-1:0] carried;
  logic [DEPTH-1:0]      kill;
  logic [DEPTH-1:0]      occupied;
  logic                  front_live;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      kill[k] = entry[k].command_index == kill_index && kill_change[entry[k].command_way];
      occupied[k] = COUNT_BITS'(k) < count;
    end
  end

  assign entry_live = live & ~kill & occupied;
  assign check_live = check_second ? live[1] : live[0];

  // front of the uncarried entries, one compare per entry instead of a variable slice
  always_comb begin
    take_entry = entry[0];
    front_live = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      if (carried == COUNT_BITS'(k)) begin
        take_entry = entry[k];
        front_live = live[k];
      end
    end
  end

  assign waiting = count != carried;
  assign take_ready = waiting && front_live;

  // one entry leaves per cycle: the pop, or else a dead front entry, which no slot takes
  logic                  drop;
  logic                  remove;
  logic [COUNT_BITS-1:0] remove_at;
  logic [COUNT_BITS-1:0] tail;

  assign drop = !pop && waiting && !front_live;
  assign remove = pop || drop;
  assign remove_at = pop ? '0 : carried;
  assign tail = remove ? count - 1'b1 : count;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      carried <= '0;
      live <= '0;
    end else begin
      count <= tail + COUNT_BITS'(push_valid);
      carried <= carried + COUNT_BITS'(take) - COUNT_BITS'(pop);
      for (int k = 0; k < DEPTH; k++) begin
        if (tail == COUNT_BITS'(k)) begin
          live[k] <= 1'b1;
        end else if (remove && COUNT_BITS'(k) >= remove_at) begin
          if (k < DEPTH - 1) begin
            live[k] <= live[k+1] && !kill[k+1];
          end else begin
            live[k] <= 1'b0;
          end
        end else begin
          live[k] <= live[k] && !kill[k];
        end
      end
    end
  end

  // the position after the tail takes the push fields and a live bit in every cycle, and only the
  // count tells whether it holds an entry, so the late push flag reaches nothing else
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (tail == COUNT_BITS'(k)) begin
        entry[k] <= push_entry;
      end else if (remove && COUNT_BITS'(k) >= remove_at) begin
        if (k < DEPTH - 1) begin
          entry[k] <= entry[k+1];
        end
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push_valid && count == COUNT_BITS'(DEPTH) && !remove)) else $error("cleanup queue pushed while full");
      assert (!take || take_ready) else $error("cleanup slot took an entry that was not ready");
      assert (!pop || carried != '0) else $error("cleanup queue popped an entry that no slot carried");
    end
  end
`endif

endmodule
