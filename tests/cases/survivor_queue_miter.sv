module survivor_queue_miter (
  input  logic        clk,
  input  logic        reset,
  input  logic        push_valid,
  input  logic [7:0]  push_index,
  input  logic        push_way,
  input  logic [63:0] push_entry,
  input  logic        kill_valid,
  input  logic [7:0]  kill_index,
  input  logic        kill_way,
  input  logic [1:0]  drain_allowed,
  input  logic [7:0]  lookup_index
);

  logic         drain_valid [2];
  logic         drain_way [2];
  logic [7:0]   drain_index [2];
  logic [63:0]  drain_entry [2];
  logic [1:0]   lookup_hit [2];
  logic [127:0] lookup_entry [2];
  logic [2:0]   count [2];

  exa_pipe_queue u_design (
    .clk(clk),
    .reset(reset),
    .push_valid(push_valid),
    .push_index(push_index),
    .push_way(push_way),
    .push_entry(push_entry),
    .kill_valid(kill_valid),
    .kill_index(kill_index),
    .kill_way(kill_way),
    .drain_allowed(drain_allowed),
    .drain_valid(drain_valid[0]),
    .drain_way(drain_way[0]),
    .drain_index(drain_index[0]),
    .drain_entry(drain_entry[0]),
    .lookup_index(lookup_index),
    .lookup_hit(lookup_hit[0]),
    .lookup_entry(lookup_entry[0]),
    .count(count[0])
  );

  exa_pipe_queue_mutant u_mutant (
    .clk(clk),
    .reset(reset),
    .push_valid(push_valid),
    .push_index(push_index),
    .push_way(push_way),
    .push_entry(push_entry),
    .kill_valid(kill_valid),
    .kill_index(kill_index),
    .kill_way(kill_way),
    .drain_allowed(drain_allowed),
    .drain_valid(drain_valid[1]),
    .drain_way(drain_way[1]),
    .drain_index(drain_index[1]),
    .drain_entry(drain_entry[1]),
    .lookup_index(lookup_index),
    .lookup_hit(lookup_hit[1]),
    .lookup_entry(lookup_entry[1]),
    .count(count[1])
  );

  // the block takes the drain's way, index and word only with drain_valid: they steer the enable, address
  // and write data of a command way that the drain writes
  always_comb begin
    assert (drain_valid[0] == drain_valid[1]);
    if (drain_valid[0]) begin
      assert (drain_way[0] == drain_way[1]);
      assert (drain_index[0] == drain_index[1]);
      assert (drain_entry[0] == drain_entry[1]);
    end
    assert (lookup_hit[0] == lookup_hit[1]);
    assert (lookup_entry[0] == lookup_entry[1]);
    assert (count[0] == count[1]);
  end

endmodule
