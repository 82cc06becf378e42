module exa_valid_map #(
  parameter int LOOKUPS = 2,
  parameter bit VICTIM = 1'b1
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic [LOOKUPS*8-1:0] lookup_index,
  output logic [LOOKUPS*2-1:0] lookup_valid,
  output logic [LOOKUPS-1:0]   lookup_victim,

  // one set per cycle, from the retire stage
  input  logic                 write_enable,
  input  logic [7:0]           write_index,
  input  logic [1:0]           write_set,
  input  logic [1:0]           write_clear,
  input  logic                 victim_enable,
  input  logic                 victim_way
);

  logic [511:0] valid;

  always_comb begin
    for (int port = 0; port < LOOKUPS; port++) begin
      lookup_valid[2*port +: 2] = valid[2*lookup_index[8*port +: 8] +: 2];
    end
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < 256; set++) begin
      if (reset) begin
        valid[2*set +: 2] <= 2'b00;
      end else if (write_index == 8'(set)) begin
        if (write_enable) begin
          valid[2*set +: 2] <= (valid[2*set +: 2] & ~write_clear) | write_set;
        end
      end
    end
  end

  // victim bits
  if (VICTIM) begin : g_victim
    logic [255:0] victim;

    always_comb begin
      for (int port = 0; port < LOOKUPS; port++) begin
        lookup_victim[port] = victim[lookup_index[8*port +: 8]];
      end
    end

    always_ff @(posedge clk) begin
      for (int set = 0; set < 256; set++) begin
        if (reset) begin
          victim[set] <= 1'b0;
        end else if (victim_enable && write_index == 8'(set)) begin
          victim[set] <= victim_way;
        end
      end
    end
  end else begin : g_no_victim
    assign lookup_victim = '0;
  end

endmodule
