module exa_aging #(
  parameter int NUM_PIPES = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  output logic [NUM_PIPES-1:0] age_window_start,
  output logic [8:0]           age_position
);

  logic [3:0] phase;
  logic [3:0] phase_next;

  assign phase_next = reset ? 4'd0 : phase + 4'd1;

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  // the position moves in the cycle of pipeline 0's window start, so every
  // pipeline sees the same position in the cycle of its own start pulse
  always_ff @(posedge clk) begin
    if (reset) begin
      age_position <= '0;
    end else if (phase_next == 4'd0) begin
      age_position <= age_position + 9'd1;
    end
  end

  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_window
    localparam logic [3:0] START = 4'((4 * p) % 16);

    always_ff @(posedge clk) begin
      age_window_start[p] <= !reset && phase_next == START;
    end
  end

endmodule
