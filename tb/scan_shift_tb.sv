`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;
  localparam int PATTERN_BITS = 256;

  logic core_clk = 1'b0;
  logic ts_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [3:0] desc_ready;
  logic [1:0] ev_valid;
  logic [255:0] ev_data;

  kasai_exa dut (
    .core_clk(core_clk),
    .ts_clk(ts_clk),
    .core_rst_n(1'b1),
    .ts_rst_n(1'b1),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .desc_valid(4'b0),
    .desc_data(1024'b0),
    .desc_ready(desc_ready),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .ev_ready(1'b0)
  );

  // both clocks from the tester, in phase
  always #(PERIOD / 2.0) begin
    core_clk = !core_clk;
    ts_clk = !ts_clk;
  end

  // chain lengths as stitched: the flops shared out evenly, the first chains one longer
  int flops;
  int length[CHAINS];
  int longest;

  initial begin
    if (!$value$plusargs("scan_flops=%d", flops) || flops < CHAINS) begin
      $fatal(1, "the scan flop count is missing (+scan_flops=N)");
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = flops / CHAINS + (chain < flops % CHAINS ? 1 : 0);
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // every chain gets its own random pattern, so that a link into another chain
  // shows even where both chains have the same length
  logic [15:0] shifted[$];
  int errors = 0;
  int compared[CHAINS];
  int edges = 0;

  // each SDFH inverts (QN drives the next SI), so a chain of odd length returns the complement
  always @(negedge core_clk) begin
    if (edges > 0) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain]) begin
          logic expected;
          expected = shifted[edges - length[chain]][chain] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 16) begin
              $display("chain %0d, shift %0d: scan_out %b, expected %b", chain, edges, scan_out[chain], expected);
            end
          end
          compared[chain]++;
        end
      end
    end
    scan_in = 16'($urandom);
  end

  always @(posedge core_clk) begin
    shifted.push_back(scan_in);
    edges++;
  end

  initial begin
    #1;
    repeat (longest + PATTERN_BITS) @(posedge core_clk);
    @(negedge core_clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
    end
    $display("scan shift: %0d flops in %0d chains, %0d mismatches", flops, CHAINS, errors);
    if (errors != 0) begin
      $error("scan shift mismatches");
    end
    $finish;
  end

endmodule
