module exa_pipe
  import exa_pkg::*;
#(
  parameter int PIPE_ID = 0,
  parameter int FIFO_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // from the steering crossbar; request_ready never depends on request_valid
  input  logic                  request_valid,
  input  request_t              request,
  output logic                  request_ready,

  // aging schedule and time
  input  logic                  age_window_start,
  input  logic [8:0]            age_position,
  input  logic [STAMP_BITS-1:0] now,
  input  logic                  time_running,
  input  logic [1:0]            epoch,
  input  logic [LINKS*32-1:0]   age_threshold,

  // records to the merger: one credit per free FIFO entry, FIFO_DEPTH after reset
  output logic                  record_valid,
  output logic [RECORD_BITS-1:0] record,
  input  logic [1:0]            credit_return,

  // per-link statistics
  output logic                  statistic_valid,
  output statistic_t            statistic
);
endmodule
