module tb_pipe_xcheck;
  import exa_pkg::*;

  logic                   clk = 1'b0;
  logic                   reset = 1'b1;
  logic                   request_valid = 1'b0;
  request_t               request;
  logic                   request_ready;
  logic                   age_window_start = 1'b0;
  logic [8:0]             age_position = '0;
  logic [STAMP_BITS-1:0]  now = 40'd5000;
  logic [LINKS*32-1:0]    age_threshold = {LINKS{32'd30}};
  logic                   record_valid;
  logic [RECORD_BITS-1:0] record;
  logic [1:0]             credit_return = 2'd0;
  logic                   statistic_valid;
  statistic_t             statistic;
  int                     errors = 0;
  int                     records = 0;

  exa_pipe #(.PIPE_ID(1), .FIFO_DEPTH(8)) u_pipe (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .request_valid(request_valid),
    .request(request),
    .request_ready(request_ready),
    .age_window_start(age_window_start),
    .age_position(age_position),
    .now(now),
    .time_running(1'b1),
    .epoch(2'd0),
    .age_threshold(age_threshold),
    .record_valid(record_valid),
    .record(record),
    .credit_return(credit_return),
    .statistic_valid(statistic_valid),
    .statistic(statistic)
  );

  always #1 clk = !clk;

  // a few keys in two sets, so that commands, reuse, closes and aging meet
  function automatic request_t make_request(input int unsigned pick);
    request_t r;
    logic [63:0] key;
    key = {24'h010203, 24'h202020, 8'h00, 8'(pick % 3)};
    r = '0;
    r.iu = iu_t'(1 + (pick / 3) % 5);
    r.link = 3'(pick % 8);
    r.exchange_key = key;
    r.exchange_index = fold64(key);
    r.command_tag = {24'h010203, 16'h0001, 8'(pick % 2)};
    r.command_index = 8'(pick % 2);
    r.length = 32'd2048;
    r.stamp = now;
    return r;
  endfunction

  initial begin
    request = make_request(0);
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    for (int cycle = 0; cycle < 3000; cycle++) begin
      @(negedge clk);
      if (request_ready !== 1'b0 && request_ready !== 1'b1) errors++;
      if (record_valid !== 1'b0 && record_valid !== 1'b1) errors++;
      if (statistic_valid !== 1'b0 && statistic_valid !== 1'b1) errors++;
      if (record_valid === 1'b1 && $isunknown(record)) errors++;
      if (statistic_valid === 1'b1 && $isunknown(statistic)) errors++;
      if (record_valid === 1'b1) records++;
      request_valid <= ($urandom % 4) != 0;
      if (request_valid && request_ready) request <= make_request($urandom % 15);
      age_window_start <= cycle % 16 == 0;
      if (cycle % 16 == 0) age_position <= age_position + 9'd37;
      credit_return <= record_valid ? 2'd1 : 2'd0;
      now <= now + 40'(cycle % 2);
    end
    $display("four-state check: %0d unknown control outputs, %0d records", errors, records);
    if (errors != 0 || records == 0) $error("pipeline outputs unknown after reset");
    $finish;
  end

endmodule
