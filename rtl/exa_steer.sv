module exa_steer
  import exa_pkg::*;
#(
  parameter int NUM_PIPES = 4
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic [SLOTS-1:0]      slot_valid,
  input  logic [SLOTS-1:0]      slot_config,
  input  logic [SLOTS*2-1:0]    slot_pipe,
  input  request_t [SLOTS-1:0]  slot_request,
  input  config_packet_t [SLOTS-1:0] slot_packet,
  output logic [SLOTS-1:0]      slot_taken,

  // configuration packets entering the slot stages, in acceptance order
  input  logic [SLOTS-1:0]      packet_accepted,

  output logic [NUM_PIPES-1:0]  pipe_valid,
  output request_t [NUM_PIPES-1:0] pipe_request,
  input  logic [NUM_PIPES-1:0]  pipe_ready,

  output logic                  config_valid,
  output config_packet_t        config_packet,
  input  logic                  config_ready
);

  localparam int ORDER_DEPTH = 16;

  logic [NUM_PIPES-1:0][SLOTS-1:0] frame_grant;
  logic [SLOTS-1:0]                config_grant;

  // frame crossbar, round-robin per pipeline
  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_pipe
    logic [SLOTS-1:0] want;
    logic [SLOTS-1:0] grant;
    logic [1:0]       last;
    logic [1:0]       granted;
    request_t         selected;

    for (genvar s = 0; s < SLOTS; s++) begin : g_want
      assign want[s] = slot_valid[s] && !slot_config[s] && slot_pipe[2*s +: 2] == 2'(p);
    end

    // first requester after the last granted slot
    always_comb begin
      grant = '0;
      granted = last;
      for (int step = SLOTS; step >= 1; step--) begin
        if (want[2'(last + 2'(step))]) begin
          grant = '0;
          grant[2'(last + 2'(step))] = 1'b1;
          granted = 2'(last + 2'(step));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        last <= 2'd3;
      end else if (pipe_valid[p] && pipe_ready[p]) begin
        last <= granted;
      end
    end

    always_comb begin
      selected = '0;
      for (int s = 0; s < SLOTS; s++) begin
        selected = selected | (grant[s] ? slot_request[s] : '0);
      end
    end

    assign pipe_valid[p] = |want;
    assign pipe_request[p] = selected;
    assign frame_grant[p] = pipe_ready[p] ? grant : '0;
  end

  // configuration packets leave in acceptance order, lowest slot first within a cycle
  logic [1:0] order_slot [ORDER_DEPTH];
  logic [3:0] order_read;
  logic [3:0] order_write;
  logic [4:0] order_count;
  logic [2:0] order_pushes;
  logic       order_pop;
  logic [1:0] head;

  always_comb begin
    order_pushes = '0;
    for (int s = 0; s < SLOTS; s++) begin
      order_pushes = order_pushes + {2'b0, packet_accepted[s]};
    end
  end

  logic [SLOTS-1:0][3:0] push_position;

  always_comb begin
    logic [3:0] position;
    position = order_write;
    for (int s = 0; s < SLOTS; s++) begin
      push_position[s] = position;
      position = position + {3'b0, packet_accepted[s]};
    end
  end

  for (genvar i = 0; i < ORDER_DEPTH; i++) begin : g_order
    always_ff @(posedge clk) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (packet_accepted[s] && push_position[s] == 4'(i)) begin
          order_slot[i] <= 2'(s);
        end
      end
    end
  end

  assign head = order_slot[order_read];
  assign config_valid = order_count != 5'd0 && slot_valid[head] && slot_config[head];
  assign config_packet = slot_packet[head];
  assign order_pop = config_valid && config_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      order_read <= '0;
      order_write <= '0;
      order_count <= '0;
    end else begin
      order_read <= order_read + {3'b0, order_pop};
      order_write <= order_write + {1'b0, order_pushes};
      order_count <= order_count + {2'b0, order_pushes} - {4'b0, order_pop};
    end
  end

  always_comb begin
    config_grant = '0;
    config_grant[head] = order_pop;
  end

  always_comb begin
    slot_taken = config_grant;
    for (int p = 0; p < NUM_PIPES; p++) begin
      slot_taken = slot_taken | frame_grant[p];
    end
  end

endmodule
