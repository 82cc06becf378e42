diff -ruN a/rtl/exa_config.sv b/rtl/exa_config.sv
--- a/rtl/exa_config.sv
+++ b/rtl/exa_config.sv
@@ -24,7 +24,7 @@
 );
 
   localparam int CREDIT_BITS = $clog2(FIFO_DEPTH + 1);
-  localparam logic [7:0] VERSION = 8'd2;
+  localparam logic [7:0] VERSION = 8'd3;
   localparam logic [31:0] BLOCK_INFO = {16'd0, VERSION, 4'd0, 4'(NUM_PIPES)};
 
   function automatic logic [15:0] map_reset_value();
diff -ruN a/rtl/exa_pipe.sv b/rtl/exa_pipe.sv
--- a/rtl/exa_pipe.sv
+++ b/rtl/exa_pipe.sv
@@ -896,6 +896,12 @@
 
   assign command_address_now = s6_command_address ^ INDEX_BITS'(own_ahead);
 
+  // an old entry that the stage ahead took over in place is already valid in the check register,
+  // and skipping the correction leaves it valid, so own_ahead masks its way as own_free does
+  logic [1:0] ahead_free;
+
+  assign ahead_free = {s7_written_command_way, !s7_written_command_way} & {2{own_ahead}};
+
   assign s6_early = context_t'(s6_early_word);
   assign h8_context = context_t'(h8.context_word);
   assign h9_context = context_t'(h9.context_word);
@@ -914,7 +920,7 @@
     for (int k = 0; k < CLEANUP_DEPTH; k++) begin
       hidden_now = hidden_now | s6_hidden[k];
     end
-    command_valid_now = s6_command_valid & ~own_free & ~hidden_now;
+    command_valid_now = s6_command_valid & ~own_free & ~ahead_free & ~hidden_now;
     if (s7.valid && s7_effect.command_index == command_address_now) begin
       command_valid_now = (command_valid_now & ~s7_effect.command_clear) | s7_effect.command_set;
     end
diff -ruN a/tb/exa_ref_model.sv b/tb/exa_ref_model.sv
--- a/tb/exa_ref_model.sv
+++ b/tb/exa_ref_model.sv
@@ -296,7 +296,7 @@
     endfunction
 
     function logic [31:0] block_info();
-      return {16'h0000, 8'h02, 4'h0, 4'(num_pipes)};
+      return {16'h0000, 8'h03, 4'h0, 4'(num_pipes)};
     endfunction
 
     function void accept_config(config_packet_t packet, int slot, longint cycle);
diff -ruN a/tb/exa_takeover_cases.sv b/tb/exa_takeover_cases.sv
--- a/tb/exa_takeover_cases.sv
+++ b/tb/exa_takeover_cases.sv
@@ -0,0 +1,475 @@
+  // commands behind a takeover in place, included by kasai_exa_tb
+
+  localparam int FOLLOW_WAYS = 2;
+  localparam int FOLLOW_DISTANCES = 4;
+  localparam int FOLLOW_GAPS = 2;
+  localparam int FOLLOW_LOADS = 2;
+  localparam int FOLLOW_PHASES = 16;
+  localparam int FOLLOW_GAP_FILLED = 1;
+  localparam int FOLLOW_LOAD_BUSY = 1;
+
+  localparam int FOLLOW_LEAD_CYCLES = 24;
+  localparam int FOLLOW_TAIL_DATA = 4;
+  localparam logic [31:0] FOLLOW_TAIL_LENGTH = 32'd512;
+  localparam int FOLLOW_BACKGROUND_DATA = 160;
+  localparam int FOLLOW_QUIET_LIMIT = 400;
+  localparam int FOLLOW_CASE_CYCLES = 2000;
+  localparam int FOLLOW_CASE_LINES = 12;
+
+  localparam int FOLLOW_SET_FILLER_EXCHANGE = 8'h21;
+  localparam int FOLLOW_SET_FILLER_COMMAND = 8'h61;
+  localparam int FOLLOW_SET_OLD_EXCHANGE = 8'h30;
+  localparam int FOLLOW_SET_OTHER_EXCHANGE = 8'h31;
+  localparam int FOLLOW_SET_NEW_EXCHANGE = 8'h32;
+  localparam int FOLLOW_SET_COMMAND = 8'h80;
+
+  // the case under way
+  bit follow_armed = 0;
+  int follow_pipe = 0;
+  int follow_slot = 0;
+  longint follow_clock = 0;
+  exchange_id_t takeover_command;
+  exchange_id_t follower_command;
+  logic [DESC_BITS-1:0] takeover_descriptor;
+  logic [DESC_BITS-1:0] follower_descriptor;
+  longint takeover_accept;
+  longint follower_accept;
+  longint takeover_presented;
+  longint follower_presented;
+  longint takeover_position;
+  longint follower_position;
+  bit follower_met_exchange;
+  int follower_met_commands;
+  bit follower_met_own_key;
+  logic [RECORD_BITS-1:0] takeover_records[$];
+  logic [RECORD_BITS-1:0] follower_records[$];
+  logic [RECORD_BITS-1:0] follower_closings[$];
+  logic [15:0] miss_tag;
+  logic [15:0] stale_tag;
+  logic [31:0] miss_read;
+  logic [31:0] stale_read;
+  bit miss_seen;
+  bit stale_seen;
+
+  // results
+  int follow_cases_run;
+  int follow_cases_formed;
+  int follow_cases_off_distance;
+  int follow_cases_failed;
+  int follow_cases_listed;
+  int follower_as_specified;
+  int follow_formed[int];
+  int follow_run_by_pipe[MAX_PIPES];
+  int follow_failed_by_pipe[MAX_PIPES];
+  int follow_run_by_way[FOLLOW_WAYS];
+  int follow_failed_by_way[FOLLOW_WAYS];
+  int follow_run_by_distance[FOLLOW_DISTANCES + 1];
+  int follow_failed_by_distance[FOLLOW_DISTANCES + 1];
+  int follow_run_by_gap[FOLLOW_GAPS];
+  int follow_failed_by_gap[FOLLOW_GAPS];
+  int follow_run_by_load[FOLLOW_LOADS];
+  int follow_failed_by_load[FOLLOW_LOADS];
+  int follower_outcomes[string];
+  int follow_run_by_spacing[string];
+  int follow_failed_by_spacing[string];
+
+  string follow_way_names[FOLLOW_WAYS] = '{"old entry placed first", "old entry placed second"};
+  string follow_gap_names[FOLLOW_GAPS] = '{"idle gap", "filled gap"};
+  string follow_load_names[FOLLOW_LOADS] = '{"slots quiet", "slots busy"};
+
+  function automatic string follow_outcome(logic [RECORD_BITS-1:0] record);
+    command_record_t seen;
+    seen = command_record_t'(record);
+    return $sformatf("%s (exchange %0d, command %0d)",
+                     (seen.kind == EVENT_CONFLICT) ? "conflict" : (seen.kind == EVENT_OVERFLOW) ? "overflow"
+                     : $sformatf("type %0d", seen.kind),
+                     seen.table_exchange, seen.table_command);
+  endfunction
+
+  function automatic bit is_command_record_of(logic [RECORD_BITS-1:0] record, exchange_id_t id);
+    command_record_t seen;
+    seen = command_record_t'(record);
+    return (seen.kind == EVENT_CONFLICT || seen.kind == EVENT_OVERFLOW) && seen.source == 3'(follow_pipe)
+           && seen.ox_id == id.ox_id && seen.initiator == id.initiator && seen.command_id == id.command_id
+           && seen.sq_id == id.sq_id;
+  endfunction
+
+  function automatic void follow_capture(logic [RECORD_BITS-1:0] record);
+    exchange_record_t exchange;
+    config_record_t answer;
+    exchange = exchange_record_t'(record);
+    answer = config_record_t'(record);
+    if (is_command_record_of(record, takeover_command)) begin
+      takeover_records.push_back(record);
+    end else if (is_command_record_of(record, follower_command)) begin
+      follower_records.push_back(record);
+    end else if (exchange.kind inside {EVENT_COMPLETION, EVENT_ABORTED, EVENT_LOST}
+                 && exchange.source == 3'(follow_pipe) && exchange.ox_id == follower_command.ox_id
+                 && exchange.initiator == follower_command.initiator) begin
+      follower_closings.push_back(record);
+    end else if (answer.kind == EVENT_CONFIG && answer.tag == miss_tag) begin
+      miss_read = answer.data;
+      miss_seen = 1;
+    end else if (answer.kind == EVENT_CONFIG && answer.tag == stale_tag) begin
+      stale_read = answer.data;
+      stale_seen = 1;
+    end
+  endfunction
+
+  // what B meets in the model's tables, taken while B waits at its slot
+  function automatic void note_follower();
+    frame_t frame;
+    logic [63:0] key;
+    logic [47:0] tag;
+    logic [7:0] command_set;
+    frame = frame_t'(follower_descriptor[FRAME_BITS-1:0]);
+    key = model.key_of(frame);
+    tag = command_tag(key[63:40], frame.sq_id, frame.command_id);
+    command_set = command_index(tag, frame.command_id[7:0]);
+    follower_met_exchange = model.find_exchange(follow_pipe, fold64(key), key) >= 0;
+    follower_met_commands = model.command_set_size(follow_pipe, command_set);
+    follower_met_own_key = model.find_command(follow_pipe, command_set, {tag, frame.command_id[7:0]}) >= 0;
+  endfunction
+
+  // records and accepts as the ports show them, before the model judges them
+  always @(posedge core_clk) begin
+    follow_clock++;
+    if (follow_armed) begin
+      if (ev_valid[0] === 1'b1 && ev_ready === 1'b1) begin
+        for (int r = 0; r < 2; r++) begin
+          if (ev_valid[r] === 1'b1) begin
+            follow_capture(ev_data[RECORD_BITS*r +: RECORD_BITS]);
+          end
+        end
+      end
+      if (desc_valid[follow_slot] === 1'b1 && desc_ready[follow_slot] === 1'b1) begin
+        if (desc_data[DESC_BITS*follow_slot +: DESC_BITS] === takeover_descriptor) begin
+          takeover_accept = follow_clock;
+          takeover_position = takeover_presented;
+        end
+        if (desc_data[DESC_BITS*follow_slot +: DESC_BITS] === follower_descriptor) begin
+          follower_accept = follow_clock;
+          follower_position = follower_presented;
+        end
+      end
+    end
+  end
+
+  // the model is read between edges, because the main clock block updates it at the edge
+  always @(negedge core_clk) begin
+    if (follow_armed && desc_valid[follow_slot] === 1'b1) begin
+      if (desc_data[DESC_BITS*follow_slot +: DESC_BITS] === takeover_descriptor) begin
+        takeover_presented = model.next_position[follow_pipe];
+      end
+      if (desc_data[DESC_BITS*follow_slot +: DESC_BITS] === follower_descriptor) begin
+        follower_presented = model.next_position[follow_pipe];
+        note_follower();
+      end
+    end
+  end
+
+  // records that never come fail the case once and are dropped, so the next case starts clean
+  task automatic follow_settle();
+    longint start;
+    wait_slots(FOLLOW_QUIET_LIMIT);
+    start = cycle;
+    while (model.pending_total() > 0) begin
+      if (cycle - start > FOLLOW_QUIET_LIMIT) begin
+        fail($sformatf("cycle %0d: %0d records missing after %0d cycles, first %s", cycle, model.pending_total(),
+                       FOLLOW_QUIET_LIMIT, model.first_pending()));
+        for (int q = 0; q < 8; q++) begin
+          model.pending[q].delete();
+        end
+        break;
+      end
+      @(negedge core_clk);
+    end
+    wait_cycles(8);
+  endtask
+
+  // A takes over the old entry of a full command set with a new exchange key X, and B follows on X
+  // with a new command key of that set at the given distance
+  task automatic takeover_follow_case(int way, int distance, int gap, int load, int phase);
+    exchange_id_t background[SLOTS];
+    exchange_id_t filler;
+    exchange_id_t old_entry;
+    exchange_id_t other_entry;
+    logic [2:0] link;
+    int errors_before;
+    int old_way_before;
+    int length;
+    bit built;
+    bit formed;
+    string name;
+    string problem;
+    string spacing;
+    logic [31:0] transferred;
+    command_record_t wanted;
+    exchange_record_t closing;
+
+    name = $sformatf("pipeline %0d, %s, distance %0d, %s, %s, phase %0d", follow_pipe, follow_way_names[way],
+                     distance, (distance == 1) ? "back to back" : follow_gap_names[gap], follow_load_names[load],
+                     phase);
+    problem = "";
+    errors_before = bench_errors + model.error_count;
+    old_way_before = model.old_way_taken;
+    watchdog_cycles = cycle + FOLLOW_CASE_CYCLES;
+
+    // tables, registers and the aging window start afresh, so each lead-in length meets the same state
+    follow_armed = 0;
+    core_reset_pulse(16, core_period * 0.3);
+    wait_cycles(8);
+
+    link = 3'(2 * follow_pipe);
+    follow_slot = slot_of(link);
+    for (int s = 0; s < SLOTS; s++) begin
+      background[s] = traffic.new_exchange(3'(2 * s), 8'h10 + s, 8'h10 + s);
+    end
+    filler = traffic.new_exchange(link, FOLLOW_SET_FILLER_EXCHANGE, FOLLOW_SET_FILLER_COMMAND);
+    old_entry = traffic.new_exchange(link, FOLLOW_SET_OLD_EXCHANGE, FOLLOW_SET_COMMAND);
+    other_entry = traffic.new_exchange(link, FOLLOW_SET_OTHER_EXCHANGE, FOLLOW_SET_COMMAND);
+    takeover_command = traffic.reuse_command(old_entry, FOLLOW_SET_NEW_EXCHANGE);
+    follower_command = traffic.reuse_exchange(takeover_command, FOLLOW_SET_COMMAND);
+    takeover_descriptor = traffic.command_of(takeover_command, 32'd65536);
+    follower_descriptor = traffic.command_of(follower_command, 32'd65536);
+    takeover_accept = 0;
+    follower_accept = 0;
+    takeover_records.delete();
+    follower_records.delete();
+    follower_closings.delete();
+    miss_seen = 0;
+    stale_seen = 0;
+    miss_read = '0;
+    stale_read = '0;
+    miss_tag = '1;
+    stale_tag = '1;
+    follow_armed = 1;
+
+    // data on the other pipelines in every cycle of the case
+    if (load == FOLLOW_LOAD_BUSY) begin
+      for (int s = 0; s < SLOTS; s++) begin
+        if (model.pipe_of_link(3'(2 * s)) != follow_pipe) begin
+          send(s, traffic.command_of(background[s], 32'd1048576));
+          repeat (FOLLOW_BACKGROUND_DATA) send(s, traffic.data_of(background[s], 32'd2048, 1'b1));
+          send(s, traffic.response_of(background[s]));
+        end
+      end
+    end
+
+    // a full command set, then the pipeline drained or kept busy
+    send(follow_slot, traffic.command_of(filler, 32'd1048576));
+    if (way == 0) begin
+      send(follow_slot, traffic.command_of(old_entry, 32'd65536));
+      send(follow_slot, traffic.command_of(other_entry, 32'd65536));
+    end else begin
+      send(follow_slot, traffic.command_of(other_entry, 32'd65536));
+      send(follow_slot, traffic.command_of(old_entry, 32'd65536));
+    end
+    length = FOLLOW_LEAD_CYCLES + phase;
+    if (load == FOLLOW_LOAD_BUSY) begin
+      repeat (length) send(follow_slot, traffic.data_of(filler, 32'd2048, 1'b1));
+    end else begin
+      pause(follow_slot, length);
+    end
+
+    send(follow_slot, takeover_descriptor);
+    if (gap == FOLLOW_GAP_FILLED) begin
+      repeat (distance - 1) send(follow_slot, traffic.data_of(filler, 32'd2048, 1'b1));
+    end else begin
+      pause(follow_slot, distance - 1);
+    end
+    send(follow_slot, follower_descriptor);
+
+    // X belongs to B, the old entry's exchange lost its pairing to A, the other entry is untouched
+    repeat (FOLLOW_TAIL_DATA) send(follow_slot, traffic.data_of(follower_command, FOLLOW_TAIL_LENGTH, 1'b0));
+    send(follow_slot, traffic.response_of(follower_command));
+    send(follow_slot, traffic.response_of(old_entry));
+    send(follow_slot, traffic.response_of(other_entry));
+    send(follow_slot, traffic.response_of(filler));
+    follow_settle();
+
+    config_send(follow_slot, CONFIG_READ, 8'(REG_MISS_COUNT + link), 32'(traffic.random64()));
+    miss_tag = next_tag;
+    config_send(follow_slot, CONFIG_READ, 8'(REG_STALE_COUNT + link), 32'(traffic.random64()));
+    stale_tag = next_tag;
+    follow_settle();
+    follow_armed = 0;
+
+    // B must meet X and a full set without its key, and a stall may move it off its distance
+    built = takeover_accept > 0 && follower_accept > 0 && follower_met_exchange && follower_met_commands == 2
+            && !follower_met_own_key && model.old_way_taken == old_way_before + 1;
+    formed = built && follower_accept - takeover_accept == distance
+             && follower_position - takeover_position == ((gap == FOLLOW_GAP_FILLED) ? distance : 1);
+    if (!built) begin
+      problem = {problem, $sformatf(", not built: B met %0d exchange and %0d command entries, own key %0d",
+                                    follower_met_exchange, follower_met_commands, follower_met_own_key)};
+    end
+
+    // records against the interface specification directly
+    wanted = '0;
+    wanted.kind = EVENT_CONFLICT;
+    wanted.source = 3'(follow_pipe);
+    wanted.link = link;
+    wanted.table_command = 1'b1;
+    wanted.ox_id = takeover_command.ox_id;
+    wanted.initiator = takeover_command.initiator;
+    wanted.command_id = takeover_command.command_id;
+    wanted.sq_id = takeover_command.sq_id;
+    wanted.target = takeover_command.target;
+    if (takeover_records.size() != 1 || takeover_records[0] !== wanted) begin
+      problem = {problem, $sformatf(", A sent %0d records%s where one %s is required", takeover_records.size(),
+                                    (takeover_records.size() > 0) ? {", first ", follow_outcome(takeover_records[0])} : "",
+                                    follow_outcome(wanted))};
+    end
+
+    wanted.table_exchange = 1'b1;
+    wanted.table_command = 1'b0;
+    wanted.command_id = follower_command.command_id;
+    wanted.sq_id = follower_command.sq_id;
+    if (follower_records.size() == 1) begin
+      follower_outcomes[follow_outcome(follower_records[0])]++;
+    end else begin
+      follower_outcomes[$sformatf("%0d records", follower_records.size())]++;
+    end
+    if (follower_records.size() == 1 && follower_records[0] === wanted) begin
+      follower_as_specified++;
+    end else begin
+      problem = {problem, $sformatf(", B sent %s where %s is required",
+                                    (follower_records.size() == 1) ? follow_outcome(follower_records[0])
+                                    : $sformatf("%0d records", follower_records.size()),
+                                    follow_outcome(wanted))};
+    end
+
+    transferred = FOLLOW_TAIL_LENGTH * FOLLOW_TAIL_DATA;
+    closing = '0;
+    if (follower_closings.size() > 0) begin
+      closing = exchange_record_t'(follower_closings[0]);
+    end
+    if (follower_closings.size() != 1 || closing.kind != EVENT_COMPLETION || closing.link != link
+        || closing.transferred != transferred) begin
+      problem = {problem, $sformatf(", X closed by %0d records%s where one completion of %0d bytes is required",
+                                    follower_closings.size(),
+                                    (follower_closings.size() > 0) ? $sformatf(", first type %0d with %0d bytes",
+                                                                               closing.kind, closing.transferred) : "",
+                                    transferred)};
+    end
+    if (!miss_seen || !stale_seen || miss_read != 0 || stale_read != 1) begin
+      problem = {problem, $sformatf(", MISS_COUNT %0d and STALE_COUNT %0d where 0 and 1 are required", miss_read,
+                                    stale_read)};
+    end
+
+    // tallies by variant and by the spacing that the port showed
+    follow_cases_run++;
+    follow_cases_formed += formed;
+    if (built && !formed) begin
+      follow_cases_off_distance++;
+    end
+    if (formed) begin
+      follow_formed[((follow_pipe * FOLLOW_WAYS + way) * (FOLLOW_DISTANCES + 1) + distance) * FOLLOW_GAPS * FOLLOW_LOADS
+                    + gap * FOLLOW_LOADS + load]++;
+    end
+    follow_run_by_pipe[follow_pipe]++;
+    follow_run_by_way[way]++;
+    follow_run_by_distance[distance]++;
+    follow_run_by_gap[gap]++;
+    follow_run_by_load[load]++;
+    spacing = $sformatf("%0d cycles, %0d descriptors", follower_accept - takeover_accept,
+                        follower_position - takeover_position);
+    follow_run_by_spacing[spacing]++;
+    if (problem != "" || bench_errors + model.error_count > errors_before) begin
+      follow_cases_failed++;
+      follow_failed_by_spacing[spacing]++;
+      follow_failed_by_pipe[follow_pipe]++;
+      follow_failed_by_way[way]++;
+      follow_failed_by_distance[distance]++;
+      follow_failed_by_gap[gap]++;
+      follow_failed_by_load[load]++;
+      if (follow_cases_listed < FOLLOW_CASE_LINES) begin
+        follow_cases_listed++;
+        $display("takeover case %s: FAIL, B accepted %0d cycles and %0d descriptors behind A%s", name,
+                 follower_accept - takeover_accept, follower_position - takeover_position, problem);
+      end
+    end
+  endtask
+
+  task automatic takeover_follow_report();
+    int unformed;
+    $display("takeover-follow cases %0d on %0d pipelines, failed %0d, command B as specified in %0d; %0d at the distance asked for, %0d moved by a stall",
+             follow_cases_run, model.num_pipes, follow_cases_failed, follower_as_specified, follow_cases_formed,
+             follow_cases_off_distance);
+    foreach (follower_outcomes[outcome]) begin
+      $display("command B sent %s: %0d cases", outcome, follower_outcomes[outcome]);
+    end
+    for (int p = 0; p < model.num_pipes; p++) begin
+      $display("failed cases, pipeline %0d: %0d of %0d", p, follow_failed_by_pipe[p], follow_run_by_pipe[p]);
+    end
+    for (int k = 0; k < FOLLOW_WAYS; k++) begin
+      $display("failed cases, %s: %0d of %0d", follow_way_names[k], follow_failed_by_way[k], follow_run_by_way[k]);
+    end
+    for (int d = 1; d <= FOLLOW_DISTANCES; d++) begin
+      $display("failed cases, distance %0d: %0d of %0d", d, follow_failed_by_distance[d], follow_run_by_distance[d]);
+    end
+    foreach (follow_run_by_spacing[spacing]) begin
+      $display("failed cases, B accepted %s behind A: %0d of %0d", spacing,
+               follow_failed_by_spacing.exists(spacing) ? follow_failed_by_spacing[spacing] : 0,
+               follow_run_by_spacing[spacing]);
+    end
+    for (int k = 0; k < FOLLOW_GAPS; k++) begin
+      $display("failed cases, %s: %0d of %0d", follow_gap_names[k], follow_failed_by_gap[k], follow_run_by_gap[k]);
+    end
+    for (int k = 0; k < FOLLOW_LOADS; k++) begin
+      $display("failed cases, %s: %0d of %0d", follow_load_names[k], follow_failed_by_load[k], follow_run_by_load[k]);
+    end
+
+    // every variant must meet its distance in at least one lead-in length
+    unformed = 0;
+    for (int p = 0; p < model.num_pipes; p++) begin
+      for (int way = 0; way < FOLLOW_WAYS; way++) begin
+        for (int distance = 1; distance <= FOLLOW_DISTANCES; distance++) begin
+          for (int gap = 0; gap < ((distance == 1) ? 1 : FOLLOW_GAPS); gap++) begin
+            for (int load = 0; load < FOLLOW_LOADS; load++) begin
+              if (!follow_formed.exists(((p * FOLLOW_WAYS + way) * (FOLLOW_DISTANCES + 1) + distance) * FOLLOW_GAPS
+                                        * FOLLOW_LOADS + gap * FOLLOW_LOADS + load)) begin
+                unformed++;
+              end
+            end
+          end
+        end
+      end
+    end
+    if (unformed > 0) begin
+      fail($sformatf("%0d takeover-follow variants formed in no lead-in length", unformed));
+    end
+    if (follow_cases_failed > 0) begin
+      fail($sformatf("%0d of %0d takeover-follow cases failed", follow_cases_failed, follow_cases_run));
+    end
+  endtask
+
+  task automatic test_takeover();
+    stop_generators();
+    wait_quiet(20000);
+    valid_gap_percent = 0;
+    ev_policy = 0;
+    measure_latency = 0;
+    for (int p = 0; p < MAX_PIPES; p++) begin
+      follow_run_by_pipe[p] = 0;
+      follow_failed_by_pipe[p] = 0;
+    end
+
+    for (int p = 0; p < model.num_pipes; p++) begin
+      follow_pipe = p;
+      for (int way = 0; way < FOLLOW_WAYS; way++) begin
+        for (int distance = 1; distance <= FOLLOW_DISTANCES; distance++) begin
+          for (int gap = 0; gap < ((distance == 1) ? 1 : FOLLOW_GAPS); gap++) begin
+            for (int load = 0; load < FOLLOW_LOADS; load++) begin
+              for (int phase = 0; phase < FOLLOW_PHASES; phase++) begin
+                takeover_follow_case(way, distance, gap, load, phase);
+              end
+            end
+          end
+        end
+      end
+    end
+    watchdog_cycles = cycle + 40000;
+    takeover_follow_report();
+  endtask
diff -ruN a/tb/kasai_exa_tb.sv b/tb/kasai_exa_tb.sv
--- a/tb/kasai_exa_tb.sv
+++ b/tb/kasai_exa_tb.sv
@@ -2047,6 +2047,7 @@
   endtask
 
   `include "exa_cleanup_cases.sv"
+  `include "exa_takeover_cases.sv"
 
   initial begin
     bit minimum_power_up;
@@ -2139,6 +2140,11 @@
         test_both_resets();
         test_config();
       end
+      "takeover": test_takeover();
+      "allocation,takeover": begin
+        test_allocation();
+        test_takeover();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
