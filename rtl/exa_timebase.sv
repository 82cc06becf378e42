module exa_timebase (
  input  logic        clk,
  input  logic        reset,
  output logic [63:0] count_gray,
  output logic        running
);

  logic        clear;
  logic [63:0] count;

  // running falls one cycle before the counter clears, so the core domain stops
  // its time before the Gray code it samples starts to change to zero
  always_ff @(posedge clk) begin
    running <= !reset;
  end

  always_ff @(posedge clk) begin
    clear <= reset;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      count <= '0;
    end else begin
      count <= count + 64'd1;
    end
  end

  always_ff @(posedge clk) begin
    count_gray <= count ^ (count >> 1);
  end

endmodule
