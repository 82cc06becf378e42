// four-state power-up: every register starts unknown, both resets are asserted
// together as the integration notes require, and the control outputs and the
// core time must be known once the core reset has ended
module tb_power_up;
  import exa_pkg::*;

  logic                       core_clk = 1'b0;
  logic                       ts_clk = 1'b0;
  logic                       core_rst_n = 1'b0;
  logic                       ts_rst_n = 1'b0;
  logic [SLOTS-1:0]           desc_valid = '0;
  logic [SLOTS*DESC_BITS-1:0] desc_data = '0;
  logic [SLOTS-1:0]           desc_ready;
  logic [1:0]                 ev_valid;
  logic [2*RECORD_BITS-1:0]   ev_data;
  logic [15:0]                scan_out;
  int                         errors = 0;
  int                         known_cycle = -1;
  int                         cycle = 0;

  always #455 core_clk = !core_clk;

  initial begin
    #777;
    forever #2000 ts_clk = !ts_clk;
  end

  kasai_exa dut (
    .core_clk(core_clk),
    .ts_clk(ts_clk),
    .core_rst_n(core_rst_n),
    .ts_rst_n(ts_rst_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .ev_ready(1'b1)
  );

  always @(negedge core_clk) begin
    cycle++;
    if (known_cycle < 0 && !$isunknown({dut.now, dut.epoch, dut.time_running})) begin
      known_cycle = cycle;
    end
  end

  task automatic expect_known(input string step);
    if ($isunknown(desc_ready) || $isunknown(ev_valid)) begin
      errors++;
      $display("ERROR %s: desc_ready %b ev_valid %b", step, desc_ready, ev_valid);
    end
    if ($isunknown({dut.now, dut.epoch, dut.time_running})) begin
      errors++;
      $display("ERROR %s: core time %h epoch %b running %b", step, dut.now, dut.epoch, dut.time_running);
    end
    if ($isunknown({dut.link_map, dut.age_threshold, dut.age_window_start, dut.age_position})) begin
      errors++;
      $display("ERROR %s: configuration or aging outputs unknown", step);
    end
  endtask

  initial begin
    // both resets for 8 ts_clk cycles from power-up, the core reset released last
    repeat (8) @(posedge ts_clk);
    ts_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge core_clk);
    expect_known("after the core reset");

    // a descriptor in every slot, then a core reset alone
    desc_valid = '1;
    repeat (20) @(negedge core_clk);
    desc_valid = '0;
    repeat (20) @(negedge core_clk);
    expect_known("after traffic");
    core_rst_n = 1'b0;
    repeat (16) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    expect_known("after a core reset alone");

    $display("core time known from core cycle %0d", known_cycle);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("power-up bench: %0d errors", errors);
    end
    $finish;
  end

endmodule
