module tb_pipe
  import exa_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  request_valid,
  input  logic [2:0]            request_iu,
  input  logic [2:0]            request_link,
  input  logic [63:0]           request_key,
  input  logic [7:0]            request_exchange_index,
  input  logic [47:0]           request_tag,
  input  logic [7:0]            request_command_index,
  input  logic [31:0]           request_length,
  input  logic [39:0]           request_stamp,
  output logic                  request_ready,

  input  logic                  age_window_start,
  input  logic [8:0]            age_position,
  input  logic [39:0]           now,
  input  logic                  time_running,
  input  logic [1:0]            epoch,
  input  logic [255:0]          age_threshold,

  output logic                  record_valid,
  output logic [127:0]          record,
  input  logic [1:0]            credit_return,

  output logic                  statistic_valid,
  output logic [4:0]            statistic,

  // white-box probes for the sequential model
  output logic                  probe_head_advance,
  output logic                  probe_head_bubble,
  output logic                  probe_aging_inject,
  output logic [8:0]            probe_aging_position,
  output logic                  probe_retire,
  output logic                  probe_retire_way,
  output logic                  probe_retire_tracked,
  output logic [63:0]           probe_retire_key,
  output logic                  probe_retire_aging,
  output logic                  probe_hold,
  output logic [4:0]            probe_replaceable,
  output logic [2:0]            probe_queue_count,
  output logic [3:0]            probe_stall,
  output logic                  probe_credit,
  output logic                  probe_cleanup_enter,
  output logic                  probe_cleanup_free
);

  request_t request;
  statistic_t statistic_word;

  always_comb begin
    request.stamp = request_stamp;
    request.length = request_length;
    request.command_index = request_command_index;
    request.command_tag = request_tag;
    request.exchange_index = request_exchange_index;
    request.exchange_key = request_key;
    request.link = request_link;
    request.iu = iu_t'(request_iu);
  end

  exa_pipe #(.PIPE_ID(2), .FIFO_DEPTH(8)) u_pipe (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .request_valid(request_valid),
    .request(request),
    .request_ready(request_ready),
    .age_window_start(age_window_start),
    .age_position(age_position),
    .now(now),
    .time_running(time_running),
    .epoch(epoch),
    .age_threshold(age_threshold),
    .record_valid(record_valid),
    .record(record),
    .credit_return(credit_return),
    .statistic_valid(statistic_valid),
    .statistic(statistic_word)
  );

  assign statistic = statistic_word;
  assign probe_head_advance = u_pipe.head_advance;
  assign probe_head_bubble = !u_pipe.head_slot.valid;
  assign probe_aging_inject = u_pipe.aging_inject;
  assign probe_aging_position = u_pipe.aging_position_now;
  assign probe_retire = u_pipe.s7.valid && !u_pipe.s7.cleanup;
  assign probe_retire_way = u_pipe.s7_effect.way;
  assign probe_retire_tracked = u_pipe.s7_tracked;
  assign probe_retire_key = u_pipe.s7.key;
  assign probe_retire_aging = u_pipe.s7.aging;
  assign probe_hold = u_pipe.hold;
  assign probe_replaceable = u_pipe.cache_replaceable;
  assign probe_queue_count = u_pipe.queue_count;
  assign probe_credit = u_pipe.slack != '0;
  assign probe_cleanup_enter = u_pipe.cleanup_enter;
  assign probe_cleanup_free = u_pipe.s7.valid && u_pipe.s7.cleanup && u_pipe.s7_effect.command_clear != 2'b00;
  assign probe_stall = {u_pipe.head_valid && !u_pipe.aging_forced, !u_pipe.credit_ok || u_pipe.aging_first, !u_pipe.cache_ok, !u_pipe.queue_ok};

endmodule
