package exa_traffic;
  import exa_pkg::*;
  import exa_ref_model::*;

  localparam int PHASE_COMMAND = 0;
  localparam int PHASE_XFER_RDY = 1;
  localparam int PHASE_DATA = 2;
  localparam int PHASE_RESPONSE = 3;
  localparam int FLOWS = 32;
  localparam int RELEASE_CYCLES = 32;

  typedef struct {
    logic [2:0] link;
    logic [23:0] initiator;
    logic [23:0] target;
    logic [15:0] ox_id;
    logic [15:0] sq_id;
    logic [15:0] command_id;
  } exchange_id_t;

  typedef struct {
    bit active;
    exchange_id_t id;
    bit write;
    int frames;
    int size;
    int sent;
    int phase;
    int owner;
    int pipe;
    logic [7:0] exchange_set;
    logic [7:0] command_set;
  } flow_t;

  class traffic_source;
    reference_model model;
    logic [63:0] random_state;
    int unique_counter;

    flow_t flows[LINKS][FLOWS];
    int flow_count[LINKS];
    int stream_flow[LINKS][2];
    logic [15:0] next_ox[LINKS];
    logic [15:0] next_command[LINKS];
    int exchange_occupancy[4][256];
    int command_occupancy[4][256];
    int occupancy_limit;
    bit wide_lengths;
    bit wide_ids;
    longint now;
    longint release_cycle[$];
    int release_pipe[$];
    logic [7:0] release_exchange[$];
    logic [7:0] release_command[$];

    function new(reference_model shared, int seed);
      model = shared;
      random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
      if (random_state == 0) begin
        random_state = 64'h1;
      end
      unique_counter = seed * 1000;
      occupancy_limit = 2;
      wide_lengths = 0;
      wide_ids = 0;
      reset_generator();
    endfunction

    function logic [63:0] random64();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state;
    endfunction

    function int below(int count);
      return int'(random64() % 64'(count));
    endfunction

    // descriptors, with noise in the fields that the block ignores
    function logic [DESC_BITS-1:0] frame_descriptor(logic [7:0] r_ctl, exchange_id_t id, bit direction,
                                                    logic [31:0] length);
      frame_t frame;
      logic [63:0] noise;
      noise = random64();
      frame.kind = KIND_FRAME;
      frame.direction = direction;
      frame.link = id.link;
      frame.length = length;
      frame.status = noise[15:0];
      frame.opcode = noise[23:16];
      frame.rx_id = noise[39:24];
      frame.f_ctl = noise[63:40];
      if (r_ctl == RCTL_CMND) begin
        frame.command_id = id.command_id;
        frame.sq_id = id.sq_id;
      end else begin
        noise = random64();
        frame.command_id = noise[15:0];
        frame.sq_id = noise[31:16];
      end
      frame.ox_id = id.ox_id;
      if (direction) begin
        frame.s_id = id.target;
        frame.d_id = id.initiator;
      end else begin
        frame.s_id = id.initiator;
        frame.d_id = id.target;
      end
      frame.r_ctl = r_ctl;
      noise = random64();
      return {noise[DESC_BITS-FRAME_BITS-1:0], frame};
    endfunction

    function logic [DESC_BITS-1:0] command_of(exchange_id_t id, logic [31:0] length);
      return frame_descriptor(RCTL_CMND, id, 1'b0, length);
    endfunction

    function logic [DESC_BITS-1:0] xfer_of(exchange_id_t id);
      return frame_descriptor(RCTL_XFER_RDY, id, 1'b1, random64() >> 40);
    endfunction

    function logic [DESC_BITS-1:0] data_of(exchange_id_t id, logic [31:0] length, bit direction);
      return frame_descriptor(RCTL_DATA, id, direction, length);
    endfunction

    function logic [DESC_BITS-1:0] response_of(exchange_id_t id);
      return frame_descriptor(RCTL_RSP, id, 1'b1, random64() >> 40);
    endfunction

    function logic [DESC_BITS-1:0] abts_of(exchange_id_t id);
      return frame_descriptor(RCTL_ABTS, id, 1'b0, random64() >> 40);
    endfunction

    // chosen here rather than by ?: at the caller, so every simulator draws the same noise
    function logic [DESC_BITS-1:0] closing_of(exchange_id_t id, bit abort);
      if (abort) begin
        return abts_of(id);
      end
      return response_of(id);
    endfunction

    function logic [DESC_BITS-1:0] config_descriptor(logic [7:0] opcode, logic [7:0] address,
                                                     logic [31:0] data, logic [15:0] tag);
      logic [DESC_BITS-1:0] value;
      config_packet_t packet;
      value = {random64(), random64(), random64(), random64()};
      packet.opcode = opcode;
      packet.address = address;
      packet.write_data = data;
      packet.tag = tag;
      value[63:0] = packet;
      value[205:204] = KIND_CONFIG;
      return value;
    endfunction

    // keys that fall into chosen sets, -1 for any set
    function exchange_id_t new_exchange(logic [2:0] link, int exchange_set, int command_set);
      exchange_id_t id;
      logic [7:0] high;
      unique_counter++;
      id.link = link;
      id.initiator = {8'h3c, 5'(unique_counter >> 11), link, 8'h5a};
      id.target = {8'h7e, 8'(unique_counter >> 3), 8'(unique_counter * 37)};
      high = 8'(unique_counter);
      id.ox_id = {high, 8'h00};
      if (exchange_set >= 0) begin
        id.ox_id[7:0] = 8'(exchange_set) ^ fold64({id.initiator, id.target, high, 8'h00});
      end else begin
        id.ox_id[7:0] = 8'(random64());
      end
      id.sq_id = 16'(unique_counter * 3 + 1);
      id.command_id = {8'(random64()), 8'h00};
      if (command_set >= 0) begin
        id.command_id[7:0] = 8'(command_set) ^ fold48(command_tag(id.initiator, id.sq_id, id.command_id));
      end else begin
        id.command_id[7:0] = 8'(random64());
      end
      return id;
    endfunction

    // the same initiator and command key, another exchange key
    function exchange_id_t reuse_command(exchange_id_t old, int exchange_set);
      exchange_id_t id;
      id = new_exchange(old.link, exchange_set, -1);
      id.initiator = old.initiator;
      if (exchange_set >= 0) begin
        id.ox_id[7:0] = 8'(exchange_set) ^ fold64({id.initiator, id.target, id.ox_id[15:8], 8'h00});
      end
      id.sq_id = old.sq_id;
      id.command_id = old.command_id;
      return id;
    endfunction

    // the same exchange key, another command key
    function exchange_id_t reuse_exchange(exchange_id_t old, int command_set);
      exchange_id_t id;
      id = new_exchange(old.link, -1, command_set);
      id.initiator = old.initiator;
      id.target = old.target;
      id.ox_id = old.ox_id;
      if (command_set >= 0) begin
        id.command_id[7:0] = 8'(command_set) ^ fold48(command_tag(id.initiator, id.sq_id, id.command_id));
      end
      return id;
    endfunction

    // another initiator whose bytes fold to the same value, so one command identifier lands in one set for both
    function exchange_id_t other_initiator(exchange_id_t old, int exchange_set, int command_set);
      exchange_id_t id;
      id = new_exchange(old.link, -1, -1);
      id.initiator = {old.initiator[7:0], old.initiator[15:8], old.initiator[23:16]};
      id.ox_id[7:0] = 8'(exchange_set) ^ fold64({id.initiator, id.target, id.ox_id[15:8], 8'h00});
      id.command_id[7:0] = 8'(command_set) ^ fold48(command_tag(id.initiator, id.sq_id, id.command_id));
      return id;
    endfunction

    function int exchange_set_of(exchange_id_t id);
      return int'(fold64({id.initiator, id.target, id.ox_id}));
    endfunction

    function int command_set_of(exchange_id_t id);
      return int'(command_index(command_tag(id.initiator, id.sq_id, id.command_id), id.command_id[7:0]));
    endfunction

    // workload: whole sequences per link direction, the four streams of a slot interleaved at random
    function int flow_direction(flow_t flow);
      case (flow.phase)
        PHASE_COMMAND: return 0;
        PHASE_XFER_RDY: return 1;
        PHASE_DATA: return flow.write ? 0 : 1;
        default: return 1;
      endcase
    endfunction

    function bit stream_ready(int link, int direction);
      if (stream_flow[link][direction] >= 0) begin
        return 1;
      end
      if (direction == 0 && flow_count[link] < FLOWS) begin
        return 1;
      end
      for (int j = 0; j < FLOWS; j++) begin
        if (flows[link][j].active && flows[link][j].owner < 0 && flows[link][j].phase != PHASE_COMMAND
            && flow_direction(flows[link][j]) == direction) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function logic [DESC_BITS-1:0] open_flow(int link, int index);
      flow_t flow;
      logic [63:0] noise;
      int pipe;
      flow = '{default: 0};
      noise = random64();
      pipe = model.pipe_of_link(3'(link));
      flow.id.link = 3'(link);
      flow.id.initiator = {8'h0a, 4'(link), 12'h123};
      flow.id.target = {8'h0b, 4'(link), 2'(noise[1:0]), 10'h245};
      flow.id.sq_id = 16'(1 + noise[3:2]);
      // IDs with every bit toggling, where the run asks for it
      if (wide_ids) begin
        logic [63:0] ids;
        ids = random64();
        flow.id.initiator = ids[23:0];
        flow.id.target = ids[47:24];
        flow.id.sq_id = ids[63:48];
      end
      do begin
        next_ox[link] = wide_ids ? 16'(random64()) : next_ox[link] + 16'd1;
        flow.id.ox_id = next_ox[link];
        flow.exchange_set = fold64({flow.id.initiator, flow.id.target, flow.id.ox_id});
      end while (exchange_occupancy[pipe][flow.exchange_set] >= occupancy_limit);
      do begin
        next_command[link] = wide_ids ? 16'(random64()) : next_command[link] + 16'd1;
        flow.id.command_id = next_command[link];
        flow.command_set = command_index(command_tag(flow.id.initiator, flow.id.sq_id, flow.id.command_id),
                                         flow.id.command_id[7:0]);
      end while (command_occupancy[pipe][flow.command_set] >= occupancy_limit);
      exchange_occupancy[pipe][flow.exchange_set]++;
      command_occupancy[pipe][flow.command_set]++;
      flow.pipe = pipe;
      flow.active = 1;
      flow.write = noise[8];
      // 4 KB to 128 KB, the last 2 KB frame carrying the remainder
      flow.size = 4096 + int'(noise[47:16] % 32'd126977);
      flow.frames = (flow.size + 2047) / 2048;
      flow.sent = 0;
      flow.owner = -1;
      flow.phase = flow.write ? PHASE_XFER_RDY : PHASE_DATA;
      flows[link][index] = flow;
      flow_count[link]++;
      return command_of(flow.id, 32'(flow.size));
    endfunction

    function logic [DESC_BITS-1:0] stream_frame(int link, int direction);
      int j;
      int choices[$];
      logic [DESC_BITS-1:0] descriptor;
      j = stream_flow[link][direction];
      if (j < 0) begin
        for (int k = 0; k < FLOWS; k++) begin
          if (flows[link][k].active && flows[link][k].owner < 0 && flows[link][k].phase != PHASE_COMMAND
              && flow_direction(flows[link][k]) == direction) begin
            choices.push_back(k);
          end
        end
        if (direction == 0 && flow_count[link] < FLOWS) begin
          choices.push_back(-1);
        end
        j = choices[below(choices.size())];
        if (j < 0) begin
          for (int k = 0; k < FLOWS; k++) begin
            if (!flows[link][k].active) begin
              return open_flow(link, k);
            end
          end
        end
        flows[link][j].owner = direction;
        stream_flow[link][direction] = j;
      end
      case (flows[link][j].phase)
        PHASE_XFER_RDY: begin
          descriptor = xfer_of(flows[link][j].id);
          flows[link][j].phase = PHASE_DATA;
          flows[link][j].owner = -1;
          stream_flow[link][direction] = -1;
        end
        PHASE_DATA: begin
          logic [31:0] length;
          length = (flows[link][j].sent == flows[link][j].frames - 1)
                   ? 32'(flows[link][j].size - 2048 * (flows[link][j].frames - 1)) : 32'd2048;
          // payload fields with every bit toggling, where the run asks for it
          if (wide_lengths) begin
            length = 32'(random64());
          end
          descriptor = data_of(flows[link][j].id, length, 1'(direction));
          flows[link][j].sent++;
          if (flows[link][j].sent == flows[link][j].frames) begin
            flows[link][j].phase = PHASE_RESPONSE;
            flows[link][j].owner = -1;
            stream_flow[link][direction] = -1;
          end
        end
        default: begin
          descriptor = response_of(flows[link][j].id);
          exchange_occupancy[flows[link][j].pipe][flows[link][j].exchange_set]--;
          command_occupancy[flows[link][j].pipe][flows[link][j].command_set]--;
          flows[link][j].active = 0;
          flows[link][j].owner = -1;
          flow_count[link]--;
          stream_flow[link][direction] = -1;
        end
      endcase
      return descriptor;
    endfunction

    // a set counts as occupied until its response has retired, so no command waits on a set freed in flight
    function void release_sets(longint cycle);
      now = cycle;
      while (release_cycle.size() > 0 && release_cycle[0] <= now) begin
        exchange_occupancy[release_pipe[0]][release_exchange[0]]--;
        command_occupancy[release_pipe[0]][release_command[0]]--;
        void'(release_cycle.pop_front());
        void'(release_pipe.pop_front());
        void'(release_exchange.pop_front());
        void'(release_command.pop_front());
      end
    endfunction

    function logic [DESC_BITS-1:0] workload_next(int slot);
      int links[$];
      int directions[$];
      int pick;
      for (int l = 2 * slot; l < 2 * slot + 2; l++) begin
        for (int d = 0; d < 2; d++) begin
          if (stream_ready(l, d)) begin
            links.push_back(l);
            directions.push_back(d);
          end
        end
      end
      if (links.size() == 0) begin
        logic [DESC_BITS-1:0] idle;
        idle = {random64(), random64(), random64(), random64()};
        idle[205:204] = 2'd2;
        return idle;
      end
      pick = below(links.size());
      return stream_frame(links[pick], directions[pick]);
    endfunction

    function void reset_generator();
      for (int l = 0; l < LINKS; l++) begin
        for (int j = 0; j < FLOWS; j++) begin
          flows[l][j] = '{default: 0};
          flows[l][j].owner = -1;
        end
        flow_count[l] = 0;
        stream_flow[l][0] = -1;
        stream_flow[l][1] = -1;
        next_ox[l] = 16'(random64());
        next_command[l] = 16'(random64());
      end
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 256; s++) begin
          exchange_occupancy[p][s] = 0;
          command_occupancy[p][s] = 0;
        end
      end
      release_cycle.delete();
      release_pipe.delete();
      release_exchange.delete();
      release_command.delete();
    endfunction
  endclass

endpackage
