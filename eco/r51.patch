diff -ruN a/rtl/exa_config.sv b/rtl/exa_config.sv
--- a/rtl/exa_config.sv
+++ b/rtl/exa_config.sv
@@ -24,7 +24,7 @@
 );
 
   localparam int CREDIT_BITS = $clog2(FIFO_DEPTH + 1);
-  localparam logic [7:0] VERSION = 8'd1;
+  localparam logic [7:0] VERSION = 8'd2;
   localparam logic [31:0] BLOCK_INFO = {16'd0, VERSION, 4'd0, 4'(NUM_PIPES)};
 
   function automatic logic [15:0] map_reset_value();
diff -ruN a/rtl/exa_own_entry.sv b/rtl/exa_own_entry.sv
--- a/rtl/exa_own_entry.sv
+++ b/rtl/exa_own_entry.sv
@@ -0,0 +1,135 @@
+module exa_own_entry
+  import exa_pkg::*;
+(
+  // command at the update stage
+  input  logic                  slot_valid,
+  input  logic                  slot_aging,
+  input  iu_t                   slot_iu,
+  input  logic [INDEX_BITS-1:0] command_index,
+  input  logic                  has_cfree,
+  input  logic                  has_free,
+  input  logic                  free_way,
+  input  logic [1:0]            match,
+  input  logic                  overflow,
+  input  logic                  exchange_way,
+  input  logic [1:0]            exchange_valid,
+  input  logic [1:0]            tag_equal,
+  input  logic                  tag_equal_next,
+  input  logic [3:0]            same_index,
+
+  // stage directly ahead: its exchange change, its written context and its command change
+  input  logic                  d1_valid,
+  input  logic [1:0]            d1_exchange_set,
+  input  logic [1:0]            d1_exchange_clear,
+  input  logic                  d1_written,
+  input  logic                  d1_way,
+  input  logic [INDEX_BITS-1:0] d1_command_index,
+  input  logic                  d1_command_way,
+  input  logic [INDEX_BITS-1:0] d1_change_index,
+  input  logic [1:0]            d1_change,
+  input  logic                  d1_late,
+  input  logic                  d1_tracked,
+  input  logic [INDEX_BITS-1:0] d1_slot_command_index,
+  input  logic                  d1_push_way,
+
+  // history of the three stages before it
+  input  logic                  h8_writer,
+  input  logic                  h8_way,
+  input  logic [INDEX_BITS-1:0] h8_command_index,
+  input  logic                  h8_command_way,
+  input  logic [INDEX_BITS-1:0] h8_change_index,
+  input  logic [1:0]            h8_change,
+  input  logic                  h9_writer,
+  input  logic                  h9_way,
+  input  logic [INDEX_BITS-1:0] h9_command_index,
+  input  logic                  h9_command_way,
+  input  logic [INDEX_BITS-1:0] h9_change_index,
+  input  logic [1:0]            h9_change,
+  input  logic                  h10_writer,
+  input  logic                  h10_way,
+  input  logic [INDEX_BITS-1:0] h10_command_index,
+  input  logic                  h10_command_way,
+
+  // context read and its pointer check
+  input  logic [INDEX_BITS-1:0] early_command_index,
+  input  logic                  early_command_way,
+  input  logic                  pointer_equal,
+  input  logic                  pointer_way,
+
+  output logic [1:0]            own_free,
+  output logic                  own_ahead
+);
+
+  // every input is a register, so the update stage gains only the mask on its command valid bits
+  logic [1:0] exchange_valid_now;
+  logic       reuse_way;
+  logic       reuse;
+  logic [4:0] source;
+  logic [4:0] select;
+  logic [4:0] in_set;
+  logic [4:0] way;
+  logic [4:0] paired;
+  logic [4:0] own;
+  logic       command;
+  logic       changed_here;
+  logic       ahead_pushes;
+  logic       ahead_tag_equal;
+
+  function automatic logic alters(input logic [INDEX_BITS-1:0] change_index, input logic [1:0] change,
+                                  input logic [INDEX_BITS-1:0] index, input logic way);
+    return change_index == index && change[way];
+  endfunction
+
+  // one term for each place that the exchange's command entry may come from, youngest first;
+  // the terms are formed side by side and ORed, so the mask is only a few gates deep
+  always_comb begin
+    command = slot_valid && !slot_aging && slot_iu == IU_CMND;
+    exchange_valid_now = exchange_valid;
+    if (d1_valid && same_index[0]) begin
+      exchange_valid_now = (exchange_valid & ~d1_exchange_clear) | d1_exchange_set;
+    end
+    reuse_way = has_free ? !free_way : exchange_way;
+    reuse = has_free ? match[!free_way] && exchange_valid_now[!free_way] : !overflow && exchange_valid_now[exchange_way];
+
+    source[0] = d1_written && same_index[0] && d1_way == reuse_way;
+    source[1] = h8_writer && same_index[1] && h8_way == reuse_way;
+    source[2] = h9_writer && same_index[2] && h9_way == reuse_way;
+    source[3] = h10_writer && same_index[3] && h10_way == reuse_way;
+    source[4] = 1'b1;
+    for (int k = 0; k < 5; k++) begin
+      select[k] = source[k];
+      for (int j = 0; j < k; j++) begin
+        select[k] = select[k] && !source[j];
+      end
+    end
+
+    in_set = {early_command_index == command_index, h10_command_index == command_index, h9_command_index == command_index,
+              h8_command_index == command_index, d1_command_index == command_index};
+    way = {early_command_way, h10_command_way, h9_command_way, h8_command_way, d1_command_way};
+    paired[0] = 1'b1;
+    paired[1] = 1'b1;
+    paired[2] = !alters(h8_change_index, h8_change, h9_command_index, h9_command_way);
+    paired[3] = !alters(h8_change_index, h8_change, h10_command_index, h10_command_way) &&
+                !alters(h9_change_index, h9_change, h10_command_index, h10_command_way);
+    paired[4] = pointer_equal && pointer_way == reuse_way;
+
+    // in the command's own set, unchanged by the stage ahead, and not holding the command's key
+    changed_here = d1_change_index == command_index;
+    for (int k = 0; k < 5; k++) begin
+      own[k] = select[k] && in_set[k] && paired[k] && !(changed_here && d1_change[way[k]]) && !tag_equal[way[k]];
+    end
+    own_free = 2'b00;
+    if (command && !has_cfree && reuse) begin
+      for (int k = 0; k < 5; k++) begin
+        own_free[way[k]] = own_free[way[k]] || own[k];
+      end
+    end
+
+    // the old entry that the stage directly ahead has just written: its set bit reaches the
+    // command through the stage-ahead correction, which this command then skips
+    ahead_pushes = d1_late && d1_tracked && d1_slot_command_index == command_index && d1_push_way == way[0];
+    ahead_tag_equal = ahead_pushes ? tag_equal_next : tag_equal[way[0]];
+    own_ahead = command && !has_cfree && reuse && select[0] && in_set[0] && changed_here && d1_change[way[0]] && !ahead_tag_equal;
+  end
+
+endmodule
diff -ruN a/rtl/exa_pipe.sv b/rtl/exa_pipe.sv
--- a/rtl/exa_pipe.sv
+++ b/rtl/exa_pipe.sv
@@ -834,13 +834,75 @@
   logic       s6_stale;
   command_entry_t push_entry;
 
+  // the command's own old entry counts as free when it fills the command's set (design review R51)
+  logic [1:0] own_free;
+  logic       own_ahead;
+
+  exa_own_entry u_own (
+    .slot_valid(s6.valid),
+    .slot_aging(s6.aging),
+    .slot_iu(s6.iu),
+    .command_index(s6.command_index),
+    .has_cfree(s6_has_cfree),
+    .has_free(s6.has_free),
+    .free_way(s6.free_way),
+    .match(s6_match),
+    .overflow(s6_overflow),
+    .exchange_way(s6_exchange_way),
+    .exchange_valid(s6_exchange_valid),
+    .tag_equal(s6_tag_equal),
+    .tag_equal_next(s6_tag_equal_next),
+    .same_index(s6_same_index),
+    .d1_valid(s7.valid),
+    .d1_exchange_set(s7_effect.exchange_set),
+    .d1_exchange_clear(s7_effect.exchange_clear),
+    .d1_written(s7_written),
+    .d1_way(s7_written_way),
+    .d1_command_index(s7_written_index),
+    .d1_command_way(s7_written_command_way),
+    .d1_change_index(s7_change_index),
+    .d1_change(s7_change),
+    .d1_late(s7_late),
+    .d1_tracked(s7_tracked),
+    .d1_slot_command_index(s7.command_index),
+    .d1_push_way(s7_command_way),
+    .h8_writer(h8.writer),
+    .h8_way(h8.way),
+    .h8_command_index(h8_context.command_index),
+    .h8_command_way(h8_context.command_way),
+    .h8_change_index(h8.command_index),
+    .h8_change(h8.command_change),
+    .h9_writer(h9.writer),
+    .h9_way(h9.way),
+    .h9_command_index(h9_context.command_index),
+    .h9_command_way(h9_context.command_way),
+    .h9_change_index(h9.command_index),
+    .h9_change(h9.command_change),
+    .h10_writer(h10.writer),
+    .h10_way(h10.way),
+    .h10_command_index(h10_context.command_index),
+    .h10_command_way(h10_context.command_way),
+    .early_command_index(s6_early.command_index),
+    .early_command_way(s6_early.command_way),
+    .pointer_equal(s6_pointer_equal),
+    .pointer_way(s6_pointer_way),
+    .own_free(own_free),
+    .own_ahead(own_ahead)
+  );
+
+  // the command address of the stage-ahead correction and the push compare; a command whose old
+  // entry the stage ahead has just written skips that correction by one changed bit
+  logic [INDEX_BITS-1:0] command_address_now;
+
+  assign command_address_now = s6_command_address ^ INDEX_BITS'(own_ahead);
+
   assign s6_early = context_t'(s6_early_word);
   assign h8_context = context_t'(h8.context_word);
   assign h9_context = context_t'(h9.context_word);
   assign h10_context = context_t'(h10.context_word);
   assign d1_same = s7.valid && s6_same_index[0];
   // the stage ahead pushes its command word into the queue at E7, after this stage read the queue
-  assign d1_pushes = s7_late && s7_tracked && s7.command_index == s6_command_address;
+  assign d1_pushes = s7_late && s7_tracked && s7.command_index == command_address_now;
 
   always_comb begin
     exchange_valid_now = s6_exchange_valid;
@@ -852,8 +914,8 @@
     for (int k = 0; k < CLEANUP_DEPTH; k++) begin
       hidden_now = hidden_now | s6_hidden[k];
     end
-    command_valid_now = s6_command_valid & ~hidden_now;
-    if (s7.valid && s7_effect.command_index == s6_command_address) begin
+    command_valid_now = s6_command_valid & ~own_free & ~hidden_now;
+    if (s7.valid && s7_effect.command_index == command_address_now) begin
       command_valid_now = (command_valid_now & ~s7_effect.command_clear) | s7_effect.command_set;
     end
 
diff -ruN a/tb/exa_cleanup_cases.sv b/tb/exa_cleanup_cases.sv
--- a/tb/exa_cleanup_cases.sv
+++ b/tb/exa_cleanup_cases.sv
@@ -34,6 +34,22 @@
     end
   end
 
+  // accept cycles of two chosen descriptors on each slot
+  logic [DESC_BITS-1:0] watched[SLOTS][2];
+  longint watched_accept[SLOTS][2];
+  longint watch_clock = 0;
+
+  always @(posedge core_clk) begin
+    watch_clock++;
+    for (int s = 0; s < SLOTS; s++) begin
+      for (int w = 0; w < 2; w++) begin
+        if (desc_valid[s] === 1'b1 && desc_ready[s] === 1'b1 && desc_data[DESC_BITS*s +: DESC_BITS] === watched[s][w]) begin
+          watched_accept[s][w] = watch_clock;
+        end
+      end
+    end
+  end
+
   // keys of one base placed in chosen sets
   function automatic logic [15:0] ox_in_set(exchange_id_t base, logic [7:0] high, logic [7:0] set);
     logic [7:0] fold;
@@ -778,15 +794,16 @@
     case_end();
   endtask
 
-  // B reuses A's OX_ID but A's own entry fills B's command set, so B overflows and A's entry goes
-  task automatic own_entry_group(int group);
+  // B reuses A's OX_ID and A's own entry fills B's command set, so B takes that way
+  task automatic own_entry_group(int group, bit other_first);
     logic [2:0] links[$];
     logic [15:0] ox_ids[$];
     logic [15:0] command_ids[$];
     group_links(group, links);
     ox_ids = '{16'h0101, 16'h0001, 16'h0303, 16'h0010};
     command_ids = '{16'h0100, 16'h0302, 16'h0203};
-    case_begin($sformatf("replacing command overflows on its old entry, group %0d", group), links);
+    case_begin($sformatf("replacing command takes its old entry's way, group %0d, %s first", group,
+                         other_first ? "E" : "A"), links);
     foreach (links[p]) begin
       int slot;
       exchange_id_t base;
@@ -802,16 +819,21 @@
       b = keyed(base, 16'h0101, 16'h0203);
       f = keyed(base, 16'h0303, 16'h0203);
       g = keyed(base, 16'h0010, 16'h0100);
-      step(slot, traffic.command_of(a, 32'd4096));
-      step(slot, traffic.command_of(e, 32'd4096));
+      if (other_first) begin
+        step(slot, traffic.command_of(e, 32'd4096));
+        step(slot, traffic.command_of(a, 32'd4096));
+      end else begin
+        step(slot, traffic.command_of(a, 32'd4096));
+        step(slot, traffic.command_of(e, 32'd4096));
+      end
       send(slot, traffic.command_of(b, 32'd4096));
       send(slot, traffic.data_of(b, 32'd64, 1'b0));
       send(slot, traffic.response_of(b));
-      want(p, overflow("c", b));
-      use_link(links[p], 2, 0);
+      want(p, conflict("x", b));
+      want(p, completion(b, 64));
       case_removed++;
 
-      // the way and the identifier that A held are free for the next commands
+      // A's identifier is free, and so is B's once B has closed
       send(slot, traffic.command_of(f, 32'd4096));
       send(slot, traffic.data_of(f, 32'd128, 1'b0));
       send(slot, traffic.response_of(f));
@@ -826,6 +848,381 @@
     case_end();
   endtask
 
+  // A's own entry lies in another set and B's set is full of two other entries, so B still overflows
+  task automatic own_entry_elsewhere_group(int group);
+    logic [2:0] links[$];
+    logic [15:0] ox_ids[$];
+    logic [15:0] command_ids[$];
+    group_links(group, links);
+    ox_ids = '{16'h0101, 16'h0001, 16'h0002, 16'h0010};
+    command_ids = '{16'h0200, 16'h0100, 16'h0302, 16'h0203};
+    case_begin($sformatf("replacing command with its old entry in another set, group %0d", group), links);
+    foreach (links[p]) begin
+      int slot;
+      exchange_id_t base;
+      exchange_id_t a;
+      exchange_id_t e1;
+      exchange_id_t e2;
+      exchange_id_t b;
+      exchange_id_t g;
+      slot = slot_of(links[p]);
+      base = free_base(links[p], ox_ids, command_ids);
+      a = keyed(base, 16'h0101, 16'h0200);
+      e1 = keyed(base, 16'h0001, 16'h0100);
+      e2 = keyed(base, 16'h0002, 16'h0302);
+      b = keyed(base, 16'h0101, 16'h0203);
+      g = keyed(base, 16'h0010, 16'h0200);
+      step(slot, traffic.command_of(a, 32'd4096));
+      step(slot, traffic.command_of(e1, 32'd4096));
+      step(slot, traffic.command_of(e2, 32'd4096));
+      send(slot, traffic.command_of(b, 32'd4096));
+      send(slot, traffic.data_of(b, 32'd64, 1'b0));
+      send(slot, traffic.response_of(b));
+      want(p, overflow("c", b));
+      use_link(links[p], 2, 0);
+      case_removed++;
+      send(slot, traffic.command_of(g, 32'd4096));
+      send(slot, traffic.data_of(g, 32'd256, 1'b0));
+      send(slot, traffic.response_of(g));
+      send(slot, traffic.response_of(e1));
+      send(slot, traffic.response_of(e2));
+      want(p, completion(g, 256));
+      want(p, completion(e1, 0));
+      want(p, completion(e2, 0));
+    end
+    case_end();
+  endtask
+
+  // C1 replaces X0 and takes a way of S next to Z, then C2 replaces C1's exchange with a new identifier in S.
+  // even at gap 0 the pipeline holds C2 while C1 may still free a way of the full set, so C2 never enters
+  // right behind C1 and takes C1's way.
+  task automatic second_replacement_group(int group, int gap, bit cleanup_named);
+    logic [2:0] links[$];
+    logic [15:0] ox_ids[$];
+    logic [15:0] command_ids[$];
+    group_links(group, links);
+    ox_ids = '{16'h0101, 16'h0001, 16'h0002};
+    command_ids = '{16'h0200, 16'h0100, 16'h0302, 16'h0203};
+    if (cleanup_named) begin
+      case_begin($sformatf("replacement in the cycle of a cleanup slot, group %0d, gap %0d", group, gap), links);
+    end else begin
+      case_begin($sformatf("second replacement of one exchange, group %0d, gap %0d", group, gap), links);
+    end
+    foreach (links[p]) begin
+      int slot;
+      exchange_id_t base;
+      exchange_id_t x0;
+      exchange_id_t z;
+      exchange_id_t c1;
+      exchange_id_t c2;
+      exchange_id_t d;
+      slot = slot_of(links[p]);
+      base = free_base(links[p], ox_ids, command_ids);
+      x0 = keyed(base, 16'h0101, 16'h0200);
+      z = keyed(base, 16'h0001, 16'h0302);
+      c1 = keyed(base, 16'h0101, 16'h0100);
+      c2 = keyed(base, 16'h0101, 16'h0203);
+      d = keyed(base, 16'h0002, 16'h0200);
+      step(slot, traffic.command_of(x0, 32'd4096));
+      step(slot, traffic.command_of(z, 32'd4096));
+      send(slot, traffic.command_of(c1, 32'd4096));
+      pause(slot, gap);
+      send(slot, traffic.command_of(c2, 32'd4096));
+      send(slot, traffic.data_of(c2, 32'd64, 1'b0));
+      pause(slot, 8);
+      send(slot, traffic.response_of(c2));
+      want(p, conflict("x", c1));
+      want(p, conflict("x", c2));
+      want(p, completion(c2, 64));
+      case_removed += 2;
+
+      // X0's identifier is free again
+      send(slot, traffic.command_of(d, 32'd4096));
+      send(slot, traffic.data_of(d, 32'd16, 1'b0));
+      send(slot, traffic.response_of(d));
+      send(slot, traffic.response_of(z));
+      want(p, completion(d, 16));
+      want(p, completion(z, 0));
+    end
+    case_end();
+  endtask
+
+  // C1 opens K beside Z in S and C2 reuses K with a new identifier in S. with K's exchange set and a way of S
+  // free nothing holds C2, so at gap 0 both pass the pipeline back to back. a C1 that replaces X0 lets the
+  // pipeline hold C2 behind it
+  task automatic opener_reuse_group(int group, int gap, bit replacing);
+    logic [2:0] links[$];
+    logic [15:0] ox_ids[$];
+    logic [15:0] command_ids[$];
+    group_links(group, links);
+    ox_ids = '{16'h0101, 16'h0001, 16'h0002};
+    command_ids = '{16'h0200, 16'h0100, 16'h0302, 16'h0203};
+    if (replacing) begin
+      case_begin($sformatf("command on the key of a replacing command, group %0d, gap %0d", group, gap), links);
+    end else begin
+      case_begin($sformatf("command on the key of a new exchange, group %0d, gap %0d", group, gap), links);
+    end
+    foreach (links[p]) begin
+      int slot;
+      exchange_id_t base;
+      exchange_id_t x0;
+      exchange_id_t z;
+      exchange_id_t c1;
+      exchange_id_t c2;
+      exchange_id_t d;
+      slot = slot_of(links[p]);
+      base = free_base(links[p], ox_ids, command_ids);
+      x0 = keyed(base, 16'h0101, 16'h0200);
+      z = keyed(base, 16'h0001, 16'h0302);
+      c1 = keyed(base, 16'h0101, 16'h0100);
+      c2 = keyed(base, 16'h0101, 16'h0203);
+      d = keyed(base, 16'h0002, 16'h0100);
+      if (replacing) begin
+        step(slot, traffic.command_of(x0, 32'd4096));
+      end
+      step(slot, traffic.command_of(z, 32'd4096));
+      watched[slot][0] = traffic.command_of(c1, 32'd4096);
+      watched[slot][1] = traffic.command_of(c2, 32'd4096);
+      watched_accept[slot] = '{-1, -1};
+      send(slot, watched[slot][0]);
+      pause(slot, gap);
+      send(slot, watched[slot][1]);
+      send(slot, traffic.data_of(c2, 32'd64, 1'b0));
+      pause(slot, 8);
+      send(slot, traffic.response_of(c2));
+      if (replacing) begin
+        want(p, conflict("x", c1));
+        case_removed++;
+      end
+      want(p, conflict("x", c2));
+      want(p, completion(c2, 64));
+      case_removed++;
+
+      // C1's identifier is free again once C2 has taken its exchange
+      send(slot, traffic.command_of(d, 32'd4096));
+      send(slot, traffic.data_of(d, 32'd16, 1'b0));
+      send(slot, traffic.response_of(d));
+      send(slot, traffic.response_of(z));
+      want(p, completion(d, 16));
+      want(p, completion(z, 0));
+    end
+
+    // the spacing of C1 and C2 at the slot is part of the case
+    wait_slots(2000);
+    foreach (links[p]) begin
+      int slot;
+      slot = slot_of(links[p]);
+      if (watched_accept[slot][0] < 0 || watched_accept[slot][1] - watched_accept[slot][0] != gap + 1) begin
+        case_fail($sformatf("case %s: slot %0d accepted C1 and C2 %0d cycles apart, not %0d", case_name, slot,
+                            watched_accept[slot][1] - watched_accept[slot][0], gap + 1));
+      end
+    end
+    case_end();
+  endtask
+
+  // B replaces A with Z's identifier, or takes A's own entry over in place, then C replaces B in a full set
+  task automatic replacing_key_group(int group, bit own_key);
+    logic [2:0] links[$];
+    logic [15:0] ox_ids[$];
+    logic [15:0] command_ids[$];
+    group_links(group, links);
+    ox_ids = '{16'h0101, 16'h0001, 16'h0002};
+    command_ids = '{16'h0100, 16'h0302, 16'h0203, 16'h0405};
+    if (own_key) begin
+      case_begin($sformatf("replacing command with its old entry's key, group %0d", group), links);
+    end else begin
+      case_begin($sformatf("replacing command with the other entry's key, group %0d", group), links);
+    end
+    foreach (links[p]) begin
+      int slot;
+      exchange_id_t base;
+      exchange_id_t a;
+      exchange_id_t z;
+      exchange_id_t b;
+      exchange_id_t w;
+      exchange_id_t c;
+      slot = slot_of(links[p]);
+      base = free_base(links[p], ox_ids, command_ids);
+      a = keyed(base, 16'h0101, 16'h0100);
+      z = keyed(base, 16'h0001, 16'h0302);
+      b = keyed(base, 16'h0101, own_key ? 16'h0100 : 16'h0302);
+      w = keyed(base, 16'h0002, 16'h0203);
+      c = keyed(base, 16'h0101, 16'h0405);
+      step(slot, traffic.command_of(a, 32'd4096));
+      step(slot, traffic.command_of(z, 32'd4096));
+      send(slot, traffic.command_of(b, 32'd4096));
+      send(slot, traffic.data_of(b, 32'd20, 1'b0));
+      pause(slot, 8);
+      want(p, conflict("xc", b));
+      case_removed++;
+
+      // Z's pairing is broken when B takes its key, and W then fills the set again
+      if (!own_key) begin
+        step(slot, traffic.command_of(w, 32'd4096));
+      end
+      send(slot, traffic.command_of(c, 32'd4096));
+      send(slot, traffic.data_of(c, 32'd64, 1'b0));
+      pause(slot, 8);
+      send(slot, traffic.response_of(c));
+      want(p, conflict("x", c));
+      want(p, completion(c, 64));
+      case_removed++;
+      send(slot, traffic.response_of(z));
+      if (own_key) begin
+        want(p, completion(z, 0));
+      end else begin
+        send(slot, traffic.response_of(w));
+        want(p, completion(w, 0));
+        use_link(links[p], 0, 1);
+      end
+    end
+    case_end();
+  endtask
+
+  // X and Y fill a command set, C replaces X after 127 to 129 commands, D then uses X's identifier
+  task automatic own_entry_wrap_group(int group, int between, bit response_first);
+    logic [2:0] links[$];
+    logic [15:0] ox_ids[$];
+    logic [15:0] command_ids[$];
+    group_links(group, links);
+    ox_ids = '{16'h0101, 16'h0010, 16'h0020, 16'h0055};
+    command_ids = '{16'h0100, 16'h0302, 16'h0203, 16'h0066};
+    case_begin($sformatf("own entry around the generation wrap, group %0d, %0d commands between, %s", group, between,
+                         response_first ? "response before D" : "D before the response"), links);
+    foreach (links[p]) begin
+      int slot;
+      exchange_id_t base;
+      exchange_id_t x;
+      exchange_id_t y;
+      exchange_id_t c;
+      exchange_id_t d;
+      slot = slot_of(links[p]);
+      base = free_base(links[p], ox_ids, command_ids);
+      x = keyed(base, 16'h0101, 16'h0100);
+      y = keyed(base, 16'h0010, 16'h0302);
+      c = keyed(base, 16'h0101, 16'h0203);
+      d = keyed(base, 16'h0020, 16'h0100);
+      send(slot, traffic.command_of(y, 32'd4096));
+      send(slot, traffic.command_of(x, 32'd4096));
+      send(slot, traffic.data_of(x, 32'd1000, 1'b0));
+      for (int i = 0; i < between; i++) begin
+        exchange_id_t filler;
+        filler = keyed(base, {8'(i), 8'(i) ^ 8'h55}, {8'(i), 8'(i) ^ 8'h66});
+        send(slot, traffic.command_of(filler, 32'd4096));
+        send(slot, traffic.response_of(filler));
+        want(p, completion(filler, 0));
+      end
+
+      // C's new entry lands where X's entry was, so the queued old entry must not free it
+      send(slot, traffic.command_of(c, 32'd4096));
+      send(slot, traffic.data_of(c, 32'd20, 1'b0));
+      send(slot, traffic.data_of(c, 32'd30, 1'b0));
+      pause(slot, 160);
+      send(slot, traffic.data_of(c, 32'd40, 1'b0));
+      want(p, conflict("x", c));
+      case_removed++;
+      if (response_first) begin
+        send(slot, traffic.response_of(c));
+        send(slot, traffic.command_of(d, 32'd4096));
+        want(p, completion(c, 90));
+        send(slot, traffic.data_of(d, 32'd50, 1'b1));
+        send(slot, traffic.response_of(d));
+        want(p, completion(d, 50));
+      end else begin
+        send(slot, traffic.command_of(d, 32'd4096));
+        send(slot, traffic.data_of(d, 32'd50, 1'b1));
+        send(slot, traffic.response_of(d));
+        send(slot, traffic.response_of(c));
+        want(p, overflow("c", d));
+        want(p, completion(c, 90));
+        use_link(links[p], 2, 0);
+      end
+      send(slot, traffic.response_of(y));
+      want(p, completion(y, 0));
+    end
+    case_end();
+  endtask
+
+  // a core reset while the old entries of nine replacements wait, then the same sets used again
+  task automatic own_entry_reset_group(int group);
+    logic [2:0] links[$];
+    logic [15:0] none[$];
+    exchange_id_t base[SLOTS];
+    exchange_id_t data[SLOTS];
+    exchange_id_t a[SLOTS];
+    exchange_id_t z[SLOTS];
+    exchange_id_t c[SLOTS];
+    exchange_id_t old[SLOTS][8];
+    exchange_id_t reuse[SLOTS][8];
+    group_links(group, links);
+    case_begin($sformatf("own entry with a core reset during cleanup, group %0d", group), links);
+    foreach (links[p]) begin
+      int slot;
+      slot = slot_of(links[p]);
+      base[p] = free_base(links[p], none, none);
+      data[p] = keyed(base[p], ox_in_set(base[p], 8'h30, 8'd200), id_in_set(base[p], 8'h30, 8'd200));
+      a[p] = keyed(base[p], ox_in_set(base[p], 8'h31, 8'd201), id_in_set(base[p], 8'h31, 8'd202));
+      z[p] = keyed(base[p], ox_in_set(base[p], 8'h32, 8'd203), id_in_set(base[p], 8'h32, 8'd202));
+      c[p] = keyed(base[p], a[p].ox_id, id_in_set(base[p], 8'h33, 8'd202));
+      send(slot, traffic.command_of(data[p], 32'd65536));
+      send(slot, traffic.command_of(a[p], 32'd4096));
+      send(slot, traffic.command_of(z[p], 32'd4096));
+      for (int i = 0; i < 8; i++) begin
+        old[p][i] = keyed(base[p], ox_in_set(base[p], 8'(i), 8'(210 + i)), id_in_set(base[p], 8'(i), 8'(210 + i)));
+        reuse[p][i] = keyed(base[p], old[p][i].ox_id, id_in_set(base[p], 8'(8'h40 + i), 8'(230 + i)));
+        send(slot, traffic.command_of(old[p][i], 32'd4096));
+      end
+    end
+    wait_slots(500);
+    wait_cycles(40);
+
+    // the data IUs keep the pipeline busy, so the old entries wait for the ninth cycles
+    foreach (links[p]) begin
+      int slot;
+      slot = slot_of(links[p]);
+      for (int i = 0; i < 8; i++) begin
+        send(slot, traffic.command_of(reuse[p][i], 32'd4096));
+        want(p, conflict("x", reuse[p][i]));
+      end
+      send(slot, traffic.command_of(c[p], 32'd4096));
+      want(p, conflict("x", c[p]));
+      for (int i = 0; i < 32; i++) begin
+        send(slot, traffic.data_of(data[p], 32'd16, 1'b1));
+      end
+      case_removed += 9;
+    end
+    wait_slots(500);
+    core_reset_pulse(16, core_period * 0.3);
+    wait_cycles(8);
+
+    // the tables are empty after the reset, and entries written into the queued entries' ways stay
+    foreach (links[p]) begin
+      int slot;
+      slot = slot_of(links[p]);
+      send(slot, traffic.command_of(a[p], 32'd4096));
+      send(slot, traffic.command_of(z[p], 32'd4096));
+      for (int i = 0; i < 8; i++) begin
+        send(slot, traffic.command_of(old[p][i], 32'd4096));
+      end
+      pause(slot, 8);
+      send(slot, traffic.command_of(c[p], 32'd4096));
+      want(p, conflict("x", c[p]));
+      case_removed++;
+      pause(slot, 160);
+      for (int i = 0; i < 8; i++) begin
+        send(slot, traffic.data_of(old[p][i], 32'(8 + i), 1'b0));
+        send(slot, traffic.response_of(old[p][i]));
+        want(p, completion(old[p][i], 8 + i));
+      end
+      send(slot, traffic.data_of(c[p], 32'd64, 1'b0));
+      send(slot, traffic.response_of(c[p]));
+      send(slot, traffic.response_of(z[p]));
+      want(p, completion(c[p], 64));
+      want(p, completion(z[p], 0));
+    end
+    case_end();
+  endtask
+
   // eight replacements back to back, IUs without records, then one command: the cleanup queue may hold it
   task automatic held_command(int pipe, int spacing, inout int longest);
     logic [2:0] links[$];
@@ -936,7 +1333,30 @@
         counterexample_group(group, between);
       end
       fresh_tables();
-      own_entry_group(group);
+      own_entry_group(group, 0);
+      own_entry_group(group, 1);
+      own_entry_elsewhere_group(group);
+      foreach (gaps[i]) begin
+        if (gaps[i] <= 4 && gaps[i] != 3) begin
+          second_replacement_group(group, gaps[i], 0);
+        end
+      end
+      for (int gap = 3; gap <= 8; gap++) begin
+        second_replacement_group(group, gap, 1);
+      end
+      replacing_key_group(group, 0);
+      replacing_key_group(group, 1);
+      for (int gap = 0; gap <= 2; gap++) begin
+        opener_reuse_group(group, gap, 0);
+        opener_reuse_group(group, gap, 1);
+      end
+      fresh_tables();
+      for (int between = 127; between <= 129; between++) begin
+        own_entry_wrap_group(group, between, 0);
+        own_entry_wrap_group(group, between, 1);
+      end
+      fresh_tables();
+      own_entry_reset_group(group);
       fresh_tables();
       for (int gap = 0; gap <= 10; gap++) begin
         cleanup_slot_group(group, gap);
diff -ruN a/tb/exa_ref_model.sv b/tb/exa_ref_model.sv
--- a/tb/exa_ref_model.sv
+++ b/tb/exa_ref_model.sv
@@ -108,6 +108,10 @@
     bit logging;
     logic [127:0] record_log[MAX_PIPES][$];
 
+    // commands that took the way of their exchange's own old entry
+    int old_way_taken;
+    int old_way_right_behind;
+
     function new();
       num_pipes = MAX_PIPES;
       serial = 0;
@@ -120,6 +124,8 @@
       latency_excess = 0;
       removed_commands = 0;
       logging = 0;
+      old_way_taken = 0;
+      old_way_right_behind = 0;
       for (int p = 0; p < MAX_PIPES; p++) begin
         next_position[p] = 0;
       end
@@ -290,7 +296,7 @@
     endfunction
 
     function logic [31:0] block_info();
-      return {16'h0000, 8'h01, 4'h0, 4'(num_pipes)};
+      return {16'h0000, 8'h02, 4'h0, 4'(num_pipes)};
     endfunction
 
     function void accept_config(config_packet_t packet, int slot, longint cycle);
@@ -384,6 +390,7 @@
       int command_match;
       bit exchange_full;
       bit command_full;
+      exchange_t old;
       exchange_t entry;
       command_t command;
 
@@ -397,6 +404,18 @@
       exchange_full = (exchange_match < 0) && (exchanges[pipe][index].size() >= WAYS);
       command_full = (command_match < 0) && (commands[pipe][command_set].size() >= WAYS);
 
+      // the replaced exchange's own paired entry counts as a free way of its set
+      if (command_full && exchange_match >= 0) begin
+        old = exchanges[pipe][index][exchange_match];
+        if (old.command_index == command_set && find_command_serial(pipe, command_set, old.serial) >= 0) begin
+          command_full = 0;
+          old_way_taken++;
+          if (old.open_sequence == position - 1) begin
+            old_way_right_behind++;
+          end
+        end
+      end
+
       // an untracked command still takes its OX_ID away from the exchange that held it
       if (exchange_full || command_full) begin
         push_expect(pipe, command_record(EVENT_OVERFLOW, pipe, frame, exchange_full, command_full), slot, cycle,
@@ -414,7 +433,7 @@
         pending[pipe][pending[pipe].size() - 1].replacing = exchange_match >= 0;
       end
 
-      // the old command entry counts in the lookups above and goes before the new entry is written
+      // the old command entry goes before the new entry is written
       if (exchange_match >= 0) begin
         remove_replaced(pipe, index, exchange_match);
       end
diff -ruN a/tb/kasai_exa_tb.sv b/tb/kasai_exa_tb.sv
--- a/tb/kasai_exa_tb.sv
+++ b/tb/kasai_exa_tb.sv
@@ -479,6 +479,8 @@
   endtask
 
   task automatic finish_run();
+    $display("commands that took their old entry's way %0d, right behind the opener of their exchange %0d",
+             model.old_way_taken, model.old_way_right_behind);
     if (bench_errors == 0 && model.error_count == 0) begin
       $display("records checked %0d, lost %0d, lost against a closing IU %0d, descriptors %0d %0d %0d %0d",
                model.records_checked, model.lost_records, model.raced_closings, accepted_total[0], accepted_total[1],
