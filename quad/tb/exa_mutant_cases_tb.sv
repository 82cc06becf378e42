`timescale 1ns / 1ps

module exa_mutant_cases_tb;
  import exa_pkg::*;
  import exa_ref_model::*;
  import exa_traffic::*;

  `include "exa_top_harness.svh"

  localparam int WATCHDOG_CYCLES = 40000;
  localparam int QUIET_LIMIT = 600;
  localparam int CONFIG_SLOT = 0;

  int variants_run;
  int expected_pipes;

  // records of the variant as the port shows them
  logic [RECORD_BITS-1:0] seen_records[$];

  // cycles in which a slot presented a descriptor and desc_ready was low
  bit     watch_refusals;
  longint refusals[SLOTS][$];

  // one clock edge: records, then accepts lowest slot first, then the next descriptors
  always @(posedge core_clk) begin
    bit accepted[SLOTS];
    cycle = cycle + 1;

    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: case %s still running after %0d cycles", case_name, WATCHDOG_CYCLES));
      finish_run();
    end

    if (live) begin
      check_handshake();
      if (ev_valid[1] === 1'b1 && ev_valid[0] !== 1'b1) begin
        fail($sformatf("cycle %0d: record 1 valid without record 0", cycle));
      end
      if (ev_valid[0] === 1'b1 && ev_ready === 1'b1) begin
        for (int r = 0; r < 2; r++) begin
          if (ev_valid[r] === 1'b1) begin
            logic [RECORD_BITS-1:0] record;
            record = ev_data[RECORD_BITS*r +: RECORD_BITS];
            learn_pipes(record);
            seen_records.push_back(record);
            model.receive(record, cycle, ticks, 0);
          end
        end
      end
    end

    for (int s = 0; s < SLOTS; s++) begin
      if (watch_refusals && desc_valid[s] === 1'b1 && desc_ready[s] !== 1'b1) begin
        refusals[s].push_back(cycle);
      end
      accepted[s] = live && desc_valid[s] === 1'b1 && desc_ready[s] === 1'b1;
      if (accepted[s]) begin
        model.accept(s, desc_data[DESC_BITS*s +: DESC_BITS], cycle, ticks, 1'b1);
      end
    end
    while (model.errors.size() > 0) begin
      fail($sformatf("case %s: %s", case_name, model.errors.pop_front()));
    end

    drive_slots(accepted);
  end

  task automatic send(int slot, logic [DESC_BITS-1:0] descriptor);
    entry_t entry;
    entry.descriptor = descriptor;
    entry.pause = 0;
    slot_queue[slot].push_back(entry);
  endtask

  task automatic finish_run();
    close_run($sformatf("%0d errors in case %s, seed %0d", bench_errors, case_name, seed));
  endtask

  // records that never come are failed once and dropped, so the next variant starts clean
  task automatic wait_quiet(int limit);
    longint start;
    start = cycle;
    while (slot_queue[0].size() + slot_queue[1].size() + slot_queue[2].size() + slot_queue[3].size() > 0
           || model.pending_total() > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("case %s, cycle %0d: %0d records missing and %0d descriptors not taken after %0d cycles%s",
                       case_name, cycle, model.pending_total(),
                       slot_queue[0].size() + slot_queue[1].size() + slot_queue[2].size() + slot_queue[3].size(),
                       limit, (model.pending_total() > 0) ? {", first ", model.first_pending()} : ""));
        for (int q = 0; q < 8; q++) begin
          model.pending[q].delete();
        end
        for (int s = 0; s < SLOTS; s++) begin
          slot_queue[s].delete();
        end
        break;
      end
      @(negedge core_clk);
    end
    wait_cycles(8);
  endtask

  // the model answers these reads from its own counters, so a count that differs fails the answer
  task automatic read_counters(logic [2:0] link);
    send(CONFIG_SLOT, traffic.config_descriptor(CONFIG_READ, 8'(REG_MISS_COUNT + link), 32'(traffic.random64()),
                                                16'h1000 + 16'(variants_run)));
    send(CONFIG_SLOT, traffic.config_descriptor(CONFIG_READ, 8'(REG_STALE_COUNT + link), 32'(traffic.random64()),
                                                16'h1000 + 16'(variants_run)));
    wait_quiet(QUIET_LIMIT);
  endtask

  // tables, registers, crossbar and aging windows start afresh for every variant
  task automatic core_reset();
    hold_core_reset();
    release_core_reset(16);
    seen_records.delete();
  endtask

  function automatic int completion_bytes(exchange_id_t id);
    foreach (seen_records[i]) begin
      exchange_record_t seen;
      seen = exchange_record_t'(seen_records[i]);
      if (seen.kind == EVENT_COMPLETION && seen.ox_id == id.ox_id && seen.initiator == id.initiator) begin
        return int'(seen.transferred);
      end
    end
    return -1;
  endfunction

  function automatic void expect_completion(exchange_id_t id, int bytes, string what);
    int found;
    found = completion_bytes(id);
    if (found != bytes) begin
      fail($sformatf("case %s: %s %s, the specification requires a completion of %0d bytes", case_name, what,
                     (found < 0) ? "sent no completion" : $sformatf("completed with %0d bytes", found), bytes));
    end
  endfunction

  // The command of an exchange enters on one slot and its data and response on another. The block routes by
  // the link field, so every slot must give the same exchange set and reach the link's pipeline. After a
  // core reset the crossbar's last grant is slot 3, so a command on slot a followed by IUs on slot a + 2
  // tests the grant of the slot two places on from the last one.
  task automatic case_slot_crossing();
    for (int pipe = 0; pipe < 4; pipe++) begin
      for (int first = 0; first < SLOTS; first++) begin
        for (int second = 0; second < SLOTS; second++) begin
          logic [2:0] link;
          exchange_id_t id;
          int bytes;
          if (second == first) begin
            continue;
          end

          core_reset();
          link = 3'(2 * pipe + (first % 2));
          id = traffic.new_exchange(link, -1, -1);
          bytes = 64 * (1 + traffic.below(32));
          send(first, traffic.command_of(id, 32'(bytes)));
          wait_quiet(QUIET_LIMIT);
          send(second, traffic.data_of(id, 32'(bytes), 1'b0));
          send(second, traffic.response_of(id));
          wait_quiet(QUIET_LIMIT);

          variants_run++;
          expect_completion(id, bytes, $sformatf("link %0d, command on slot %0d, IUs on slot %0d", link, first,
                                                 second));
          read_counters(link);
        end
      end
    end
  endtask

  // Two commands fill a command set and close one after the other, in either order, so that the set's last
  // write clears one way while the other is already free. Two new commands of the set must then both be
  // tracked and complete.
  task automatic case_command_refill();
    logic [7:0] command_sets[3] = '{8'h00, 8'he5, 8'hff};
    for (int pipe = 0; pipe < 4; pipe++) begin
      foreach (command_sets[c]) begin
        for (int order = 0; order < 2; order++) begin
          logic [2:0] link;
          int slot;
          exchange_id_t first;
          exchange_id_t second;
          exchange_id_t third;
          exchange_id_t fourth;

          core_reset();
          link = 3'(2 * pipe);
          slot = pipe;
          first = traffic.new_exchange(link, 8'h10, command_sets[c]);
          second = traffic.new_exchange(link, 8'h11, command_sets[c]);
          third = traffic.new_exchange(link, 8'h12, command_sets[c]);
          fourth = traffic.new_exchange(link, 8'h13, command_sets[c]);

          send(slot, traffic.command_of(first, 32'd4096));
          send(slot, traffic.command_of(second, 32'd4096));
          wait_quiet(QUIET_LIMIT);
          send(slot, traffic.response_of(order == 0 ? first : second));
          wait_quiet(QUIET_LIMIT);
          send(slot, traffic.response_of(order == 0 ? second : first));
          wait_quiet(QUIET_LIMIT);
          send(slot, traffic.command_of(third, 32'd4096));
          send(slot, traffic.command_of(fourth, 32'd4096));
          send(slot, traffic.data_of(third, 32'd320, 1'b0));
          send(slot, traffic.data_of(fourth, 32'd448, 1'b0));
          send(slot, traffic.response_of(third));
          send(slot, traffic.response_of(fourth));
          wait_quiet(QUIET_LIMIT);

          variants_run++;
          expect_completion(third, 320, $sformatf("pipeline %0d, set 0x%02h, order %0d, the first new command",
                                                  pipe, command_sets[c], order));
          expect_completion(fourth, 448, $sformatf("pipeline %0d, set 0x%02h, order %0d, the second new command",
                                                   pipe, command_sets[c], order));
          read_counters(link);
        end
      end
    end
  endtask

  // With a descriptor waiting on every slot in every cycle, each pipeline refuses one cycle in 16, the last
  // cycle of its aging window. The window of pipeline p starts at phase 4p and the reset link map sends slot s
  // to pipeline s, so each slot is refused once every 16 cycles and slot s exactly 4s cycles after slot 0.
  task automatic case_ready_phase();
    int phase[SLOTS];
    for (int round = 0; round < 4; round++) begin
      core_reset();
      wait_cycles(round);
      for (int s = 0; s < SLOTS; s++) begin
        refusals[s].delete();
        repeat (400) begin
          send(s, traffic.data_of(traffic.new_exchange(3'(2 * s + round % 2), -1, -1), 32'd64, 1'b0));
        end
      end
      wait_cycles(48);
      watch_refusals = 1;
      wait_cycles(320);
      watch_refusals = 0;
      wait_quiet(QUIET_LIMIT);

      variants_run++;
      for (int s = 0; s < SLOTS; s++) begin
        if (refusals[s].size() != 20) begin
          fail($sformatf("case %s, round %0d: slot %0d refused %0d cycles in 320, the aging windows allow 20", case_name,
                         round, s, refusals[s].size()));
          phase[s] = -1;
          continue;
        end
        phase[s] = int'(refusals[s][0] % 16);
        foreach (refusals[s][i]) begin
          if (i > 0 && refusals[s][i] - refusals[s][i-1] != 16) begin
            fail($sformatf("case %s, round %0d: slot %0d refused cycles %0d and %0d, not one aging window apart",
                           case_name, round, s, refusals[s][i-1], refusals[s][i]));
            break;
          end
        end
      end
      for (int s = 1; s < SLOTS; s++) begin
        if (phase[0] >= 0 && phase[s] >= 0 && (phase[s] - phase[0] + 16) % 16 != 4 * s) begin
          fail($sformatf("case %s, round %0d: slot %0d is refused %0d cycles after slot 0, its pipeline's window starts %0d after pipeline 0's",
                         case_name, round, s, (phase[s] - phase[0] + 16) % 16, 4 * s));
        end
      end
      for (int link = 0; link < 8; link++) begin
        read_counters(3'(link));
      end
    end
  endtask

  initial begin
    string name;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    expected_pipes = 4;
    name = "";
    if ($value$plusargs("case=%s", name)) begin
    end
    case_name = name;
    cycle = 0;
    ticks = 0;
    bench_errors = 0;
    pipes_known = 0;
    live = 0;
    variants_run = 0;
    watch_refusals = 0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_queue[s].delete();
      from_queue[s] = 0;
    end
    model = new();
    traffic = new(model, seed);

    power_up();
    send(CONFIG_SLOT, traffic.config_descriptor(CONFIG_READ, REG_BLOCK_INFO, 32'h0, PROBE_TAG));
    wait_quiet(200);
    if (!pipes_known || model.num_pipes != expected_pipes) begin
      fail($sformatf("the cases need %0d pipelines, BLOCK_INFO gives %0d", expected_pipes, model.num_pipes));
      finish_run();
    end

    case (name)
      "slot_crossing": case_slot_crossing();
      "command_refill": case_command_refill();
      "ready_phase": case_ready_phase();
      default: begin
        fail($sformatf("unknown case '%s'", name));
        finish_run();
      end
    endcase
    $display("case %s: %0d variants, %0d records checked, %0d cycles", case_name, variants_run,
             model.records_checked, cycle);
    finish_run();
  end

endmodule
