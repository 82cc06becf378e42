module exa_time_sync (
  input  logic        clk,
  input  logic        reset,
  input  logic [63:0] count_gray,
  input  logic        running,
  output logic [63:0] now,
  output logic        time_running,
  output logic [1:0]  epoch
);

  logic [63:0] gray_sync;
  logic        running_sync;
  logic [63:0] binary;
  logic [63:0] count;
  logic        count_running;
  logic [63:0] offset;
  logic        restart;
  logic        power_up_clear;

  // crossing from ts_clk
  exa_sync #(
    .WIDTH(64)
  ) u_gray_sync (
    .clk(clk),
    .async_in(count_gray),
    .sync_out(gray_sync)
  );

  exa_sync #(
    .WIDTH(1)
  ) u_running_sync (
    .clk(clk),
    .async_in(running),
    .sync_out(running_sync)
  );

  // gray to binary, prefix xor from the top bit
  always_comb begin
    binary = gray_sync;
    for (int shift = 1; shift < 64; shift = shift * 2) begin
      binary = binary ^ (binary >> shift);
    end
  end

  always_ff @(posedge clk) begin
    count <= binary;
  end

  always_ff @(posedge clk) begin
    count_running <= running_sync;
  end

  // core time and restart count
  // these registers have no reset of their own, because a core reset must keep the time;
  // they are cleared only while the core is in reset and the time base is stopped, as at power-up
  assign power_up_clear = reset && !count_running;
  assign restart = count_running && !time_running;

  always_ff @(posedge clk) begin
    time_running <= count_running;
  end

  always_ff @(posedge clk) begin
    if (power_up_clear) begin
      now <= '0;
    end else if (count_running) begin
      now <= offset + count;
    end
  end

  always_ff @(posedge clk) begin
    if (power_up_clear) begin
      offset <= '0;
    end else if (!count_running) begin
      offset <= now;
    end
  end

  always_ff @(posedge clk) begin
    if (power_up_clear) begin
      epoch <= '0;
    end else if (restart) begin
      epoch <= epoch + 2'd1;
    end
  end

endmodule
