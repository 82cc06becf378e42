// stand-in lookup pipeline for the unit bench: fixed E2 to E8 latency, one record
// per descriptor that carries the extracted fields, credits taken at acceptance
module exa_pipe
  import exa_pkg::*;
#(
  parameter int PIPE_ID = 0,
  parameter int FIFO_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  request_valid,
  input  request_t              request,
  output logic                  request_ready,

  input  logic                  age_window_start,
  input  logic [8:0]            age_position,
  input  logic [STAMP_BITS-1:0] now,
  input  logic                  time_running,
  input  logic [1:0]            epoch,
  input  logic [LINKS*32-1:0]   age_threshold,

  output logic                  record_valid,
  output logic [RECORD_BITS-1:0] record,
  input  logic [1:0]            credit_return,

  output logic                  statistic_valid,
  output statistic_t            statistic
);

  localparam int STAGES = 6;

  // aging slot: first idle cycle of the window, forced in its last cycle
  logic [3:0] window_cycle;
  logic       window_open;
  logic       slot_used;
  logic       forced;

  assign forced = window_open && window_cycle == 4'd15 && !slot_used;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_open <= 1'b0;
      window_cycle <= '0;
      slot_used <= 1'b0;
    end else if (age_window_start) begin
      window_open <= 1'b1;
      window_cycle <= 4'd1;
      slot_used <= !request_valid;
    end else if (window_open) begin
      window_cycle <= window_cycle + 4'd1;
      if (!request_valid || forced) begin
        slot_used <= 1'b1;
      end
    end
  end

  // credits
  logic [4:0] credits;
  logic       accept;
  logic       wants_record;

  assign wants_record = !request.exchange_key[15];
  assign request_ready = credits != 5'd0 && !forced;
  assign accept = request_valid && request_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 5'(FIFO_DEPTH);
    end else begin
      credits <= credits - 5'(accept && wants_record) + 5'(credit_return);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && credits > 5'(FIFO_DEPTH)) begin
      $error("pipe %0d: %0d credits, more than the FIFO holds", PIPE_ID, credits);
    end
  end

  // stages E2 to E8
  typedef struct packed {
    logic     valid;
    logic     has_record;
    request_t request;
  } stage_t;

  stage_t     stage [STAGES];
  logic [7:0] sequence_number;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < STAGES; i++) begin
        stage[i].valid <= 1'b0;
      end
    end else begin
      stage[0].valid <= accept;
      stage[0].has_record <= wants_record;
      stage[0].request <= request;
      for (int i = 1; i < STAGES; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
      statistic_valid <= 1'b0;
      sequence_number <= '0;
    end else begin
      record_valid <= stage[STAGES-1].valid && stage[STAGES-1].has_record;
      statistic_valid <= stage[STAGES-1].valid && !stage[STAGES-1].has_record;
      if (stage[STAGES-1].valid && stage[STAGES-1].has_record) begin
        sequence_number <= sequence_number + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    record <= '0;
    record[3:0] <= EVENT_COMPLETION;
    record[6:4] <= 3'(PIPE_ID);
    record[9:7] <= stage[STAGES-1].request.link;
    record[12:10] <= stage[STAGES-1].request.iu;
    record[20:13] <= stage[STAGES-1].request.exchange_index;
    record[28:21] <= stage[STAGES-1].request.command_index;
    record[60:29] <= stage[STAGES-1].request.length;
    record[100:61] <= stage[STAGES-1].request.stamp;
    record[108:101] <= sequence_number;
    record[124:109] <= stage[STAGES-1].request.command_tag[15:0];
    statistic.link <= stage[STAGES-1].request.exchange_key[13:11];
    statistic.stale <= stage[STAGES-1].request.exchange_key[14];
    statistic.miss <= !stage[STAGES-1].request.exchange_key[14];
  end

endmodule
