Design review
=============

The plan was reviewed by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across the boundary and the
corners, the clock and power plans, and the hazards of the pipeline. The
pipeline changes that followed were reviewed in the same way. Each row
gives the failing case, its severity, the fix or the reason for none, its
status, and the run or check that covers it with its result.

Runs named in the last column are the twelve testbench runs of the design
description, described in the verification chapter. At ``NUM_PIPES`` = 2
every one of them passes on the present RTL in both simulators, and the
bench check of the sign-off run at 0cdb408 passed all of them. The Murphi
models are run by ``make model`` and described in the models chapter. The
pipeline model checks the pipeline as first planned (cache written at E7,
second cache lookup, 2 cache words, a command write queue of 2 words),
together with the cleanup queue of 2 entries, the cleanup slot, the hiding
compare and the kill rule. It does not hold the retire history registers
of the RTL, whose queues are also larger (4 words and 8 entries). The unit
benches are described in the lookup pipeline and units chapters, the
floorplan check and the flow runs in the flow chapter and in ``runs/``,
and the four-state, scan shift and equivalence checks in the checks
chapter.

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 24 8 25

   * - id
     - failing case
     - severity
     - fix
     - status
     - covered by, result
   * - R1
     - Exchanges A and B alternate on one pipeline (A1 B1 A2 B2). A2 reads its
       context before A1 has retired and adds its bytes to a stale count, so a
       128 KB read completes at about 44 KB.
     - serious
     - The update takes its base from the youngest older result for the same
       index and way: update register, retire history, then the early context.
     - fixed
     - forwarding run, passes. Pipeline model, no error (with the planned
       second lookup).
   * - R2
     - Two new commands for one empty set, one cycle apart, both take way 0 and
       the first is lost. With a reuse ahead, the second is reported as
       overflow although a way is free.
     - serious
     - Reservations of older commands in flight enter the free-way choice and
       are released in time for the next choice, in both tables.
     - fixed
     - allocation run, passes. Pipeline model, no error.
   * - R3
     - After an OX_ID takeover the old exchange's dirty cached word is written
       back over the new context, and the new exchange's data IUs hit it.
     - serious
     - A takeover overwrites or drops any cached word of that index and way.
     - fixed
     - forwarding run (data at distances 1 to 5 after a takeover), passes.
   * - R4
     - A command-table takeover with both ways valid is known only after the E5
       read, when the E5 port belongs to the next descriptor. Every IU of the
       new exchange then fails pairing.
     - serious
     - Command write queue, drained at idle E5 edges and bypassed into the
       command read data.
     - fixed
     - allocation run (full command set with a reused identifier, IUs at
       distances 1 to 3), passes.
   * - R5
     - With ``ev_ready`` registered, a pair is sent twice when ready rises after
       a low period.
     - serious
     - ``ev_ready`` is the unregistered hold enable of the output registers
       (427 ps), and a holding stage gives the selection a registered copy.
     - fixed
     - ev_ready run, passes (every record exactly once).
   * - R6
     - ``desc_ready`` is cleared with the rest of the slot, so a descriptor is
       accepted in the first cycle of a core reset and lost.
     - serious
     - Handshake registers take the synchronizer output, the rest of the domain
       one cycle later.
     - fixed
     - core_reset run, passes. Four-state check, passes with both handshake
       outputs low through every reset.
   * - R7
     - With ``ev_ready`` low, records of descriptors already in the SRAM stages
       have nowhere to go. An overflow storm makes 3.75 records a cycle against
       2 drained.
     - serious
     - Credit stall: a source admits a record-making descriptor only while an
       uncommitted credit is left.
     - fixed
     - ev_ready run (10,000 cycles low) and storm run, pass.
   * - R8
     - After a core reset the time reads zero while the synchronizers refill,
       and after a time base reset every open exchange looks about 2^40 ticks
       old, so one sweep reports them all lost.
     - serious
     - Time path off the core reset. Core time held while the time base is in
       reset and continued after it. Restart flag on completions.
     - fixed
     - core_reset and ts_reset runs (24 ts resets, no lost record), pass.
   * - R9
     - A cached word is dropped on a conflict while its exchange stays valid, so
       later bytes restart from the older SRAM count.
     - moderate
     - A word is dropped only in the retire cycle that clears its exchange's
       valid bit.
     - fixed
     - forwarding run, passes. Pipeline model invariant, holds.
   * - R10
     - With two or three pipelines, the default link map names pipelines that
       do not exist.
     - moderate
     - Slot ``s`` maps to pipeline ``s mod NUM_PIPES``. The bar becomes
       ``NUM_PIPES`` x 15/16.
     - fixed
     - workload run, 1.875000 at two pipelines with seeds 1 to 12. Unit bench
       at 2, 3 and 4 pipelines, passes.
   * - R11
     - The context word has no link for the per-link threshold and needs more
       than 128 bits at natural widths.
     - moderate
     - Link added, start time cut to 40 bits with a modular difference.
     - fixed
     - forwarding run (length 2^32 - 1), passes. The 40-bit wrap is not
       reached by any run.
   * - R12
     - Sixteen columns with 10 um channels take 347.5 um against 343 um at the
       low cell estimate, and rows under 14 um in the channels get no taps.
     - serious
     - Channels are routing only under hard blockages and start at 7 um. The
       end command stacks leave the row if it still does not fit.
     - fixed
     - floorplan check of the current placement, 16 of 16 items pass (4
       channels blocked and empty, taps in 854 rows). At two pipelines the
       row leaves 125.5 um spare.
   * - R13
     - Crossbar, valid-map read and free-way choice in one cycle take about
       1.1 ns at SS against 0.85 ns, and the spare latency cycle is not there.
     - serious
     - The crossbar has its own cycle. Explicit edge table, accept to record 12
       cycles.
     - fixed
     - latency run, 12 cycles. Third route, worst setup slack +39.2 ps at SS.
   * - R14
     - At about 3.7 W/mm2 over the macro band, bumps at 50 um pitch give 4.6 to
       6.3% static drop against 3%.
     - serious
     - Bumps at 35 um pitch, entered as the points under each pad. Macro straps
       tied to M6 and M8 at short intervals.
     - fixed
     - IR check of sign-off 4, 2 of 2 items pass. Static drop at TT 2.32%
       on VDD and 1.43% on VSS against 3%, with the macro power taken from
       the specification's figure per macro, so both are estimates.
   * - R15
     - Misses sent as conflict records after a core reset or a mid-traffic
       attach make 3.75 records a cycle and halve the throughput for thousands
       of cycles.
     - moderate
     - Misses and broken pairings only count in per-link statistics registers.
     - fixed
     - core_reset run (1.875000 after the reset) and config run, pass.
   * - R16
     - A descriptor that arrives in its pipeline's fixed aging cycle waits one
       cycle and uses the latency margin.
     - serious
     - The aging slot takes the first idle cycle of its window, forced only in
       the last one.
     - fixed
     - latency run (all 16 phases of every pipeline), 12 cycles.
   * - R17
     - The cache stall comes too late. Descriptors already past the input need
       words after all are dirty, and their updates are lost.
     - serious
     - Admission only while free or clean words outnumber the descriptors in
       flight that may need one. 16 words.
     - fixed
     - storm run (every IU misses with every word dirty), passes. Pipeline
       unit bench, one way fully dirty, passes. Pipeline model, no error.

Pipeline changes
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 24 8 25

   * - id
     - failing case
     - severity
     - fix
     - status
     - covered by, result
   * - R18
     - A command reuses a valid OX_ID. The replaced exchange's command entry
       stays valid. A later legal use of that command identifier is reported
       as a conflict, and two such entries fill a command set.
     - moderate
     - The command entry of a replaced or removed exchange is removed in the
       same step of the sequential rules. The pipeline queues the old entry,
       hides it from later commands and frees it in a cleanup slot (R45 to
       R57). The limitation is gone from the interface specification.
     - fixed
     - pipeline unit bench with the new rule, 56 runs pass. allocation and
       cleanup runs, pass against the reference model with the removal
       (sign-off run at 0cdb408). Exchange model with the removal, 514,327
       states without error, and counterexample 2 without it.
   * - R19
     - Commands A, B and C back to back into full command sets, A and B
       reusing identifiers. A one-word write buffer loses B's takeover.
     - serious
     - Command write queue of 4 words. A command is admitted only while the
       queued words and the commands in flight that may push stay below 4.
     - fixed
     - allocation run (three full sets back to back, four takeovers back to
       back with the command ways busy), passes. Pipeline unit bench, two
       takeovers queued at once, passes.
   * - R20
     - 64 exchanges with data frames round-robin miss the cache on every IU.
       Each miss needs a read and a write-back on single-port ways.
     - moderate
     - New exchanges alternate between the two ways when both are free,
       which keeps 15/16 when the exchanges are served in opening order. A
       turn order that groups the exchanges of one way still stalls,
       because a run of n misses on one way takes at least 2n - 16 cycles.
       15/16 for every order needs a two-port context macro per way or
       about 239 cache words a pipeline, which no build has.
     - open
     - interleaved run (opening order), 0.9375 a pipeline. Directed bench
       of the context ways at commit 2e80fc3 (``make interleaved-ways``
       and its ``eco2-``, ``eco3-`` and ``quad-`` targets). 64 exchanges
       served even openings first and then odd give 0.647750 a cycle and
       16 cycles of latency. Random keys give 0.822867 to 0.926333, and
       runs of one way fall below 15/16 from 12 (0.937256) to 0.645996 at
       32. CI runs ``make eco3-interleaved-ways-control
       eco3-interleaved-ways-miss``.
   * - R21
     - A command just behind a response that closes an entry of its full set
       is reported as overflow.
     - moderate
     - Hold rule: the command waits at the input for a few cycles until the
       older descriptor has passed E7.
     - fixed
     - allocation run (a command behind a response or ABTS at distances 0 to
       5), passes.
   * - R22
     - A reused command identifier while the other way is free leaves the
       context pointing at the wrong command way.
     - serious
     - The context carries the command index, way and generation, written
       when the command commits. The new command entry takes the free way.
     - fixed
     - allocation run (reuse with the other way free, entries told apart by
       generation only), passes.
   * - R23
     - An 8-bit generation makes the command word 65 bits.
     - minor
     - Generation of 7 bits in both tables, so the word is 48 + 8 + 1 + 7 = 64
       bits. The alias after 128 commands is a limitation of the interface
       specification.
     - fixed
     - synthesis and the sign-off design check, pass. The alias is not
       reached by any run.

Sizes and budgets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 24 8 25

   * - id
     - failing case
     - severity
     - fix
     - status
     - covered by, result
   * - R24
     - ``NUM_PIPES`` below 4 gives at most 2.8125 descriptors a cycle, and the
       specification's goal of 3.75 cannot be met.
     - moderate
     - ``NUM_PIPES`` is 2, because four pipelines synthesize to 139,246 cells
       and two come nearest 80,000 instances (87,184 at the first placement).
       The goal stands as an open sign-off item at 1.875.
     - open
     - workload run, 1.875000 against the bar of 1.875.
   * - R25
     - A storm of commands into full sets on one pipeline, ``ev_ready`` high,
       other sources idle. A credit returns 11 cycles after admission, so the
       pipeline runs at 8/11 of a descriptor a cycle.
     - minor
     - None in the RTL. A 12-deep FIFO costs 2,560 flops for traffic outside
       the workload. The bound is stated in the interface specification.
     - accepted
     - storm run, 1.401042 records a cycle at two pipelines, passes.
   * - R26
     - The macro view asks 50 ps of hold at every corner, so the macro inputs
       need padding, and padding on a shared pin lands on the E3 to E4 and E4
       to E5 setup paths.
     - moderate
     - About 60 ps of each 587 ps macro path is kept for padding. Macro clock
       pins hang on the register tree.
     - fixed
     - third route, setup +39.2 ps at SS and hold +3.9 ps at FF. First
       sign-off, function setup and hold pass at every corner.
   * - R27
     - A 7 um channel has about 450 vertical tracks on M3, M5 and M7 against
       545 pin nets of the two columns facing it.
     - minor
     - About a fifth of the nets leave over the macros on M5 and M7.
     - fixed
     - third route, 66 tracks over the adjusted capacity on 61 gcell edges,
       none short of tracks, no router violation.
   * - R28
     - R14's own figures, scaled by the square of the pitch, give 2.3 to 3.1%
       at 35 um, so the upper estimate has no margin.
     - moderate
     - Sign-off at 35 um with points under each pad decides. Above 3%, the chip
       is asked for 30 um over the block.
     - fixed
     - IR check of sign-off 4, 2.32% at most (see R14), so the pitch stays
       at 35 um.
   * - R29
     - Power-up with ``ts_rst_n`` held high. The core time registers are
       cleared only while both domains are in reset, so the time stays unknown
       in a four-state simulation.
     - minor
     - Both resets overlap at power-up for at least 8 ``ts_clk`` cycles, as the
       interface specification now requires.
     - fixed
     - both_resets run and four-state check, pass. A power-up of 2 ``ts_clk``
       cycles fails the four-state check.
   * - R30
     - A context cache admission stall or a command queue stall drops
       ``desc_ready``, but the interface specification lists only the aging
       slot, the record credits and the hold rule as reasons.
     - minor
     - The interface specification lists every stall.
     - fixed
     - interleaved and storm runs, pass.
   * - R31
     - A configuration packet clears MISS_COUNT while an IU of the same link is
       in a pipeline. Whether the IU counts before or after the clear is not
       given.
     - minor
     - Increments of the clear's cycle are kept, and the order against IUs in
       flight is free, as the interface specification now states.
     - fixed
     - config run, passes.

Found in verification and layout
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 24 8 25

   * - id
     - failing case
     - severity
     - fix
     - status
     - covered by, result
   * - R32
     - Exchange model. Command (1, X1, C1), command (0, X0, C0), then command
       (1, X1, C0) overflows on the command set. The new exchange's XFER_RDY
       pairs with the replaced exchange, and its response closes that one with
       the old start time.
     - serious
     - An overflowing command removes the valid exchange entry of its OX_ID
       without a record (interface specification, section Exchange tracking,
       Command, rule 1).
     - fixed
     - exchange model, no error with the rule and counterexample 1 without it.
       allocation run (both counterexamples at distances 0 to 3) and pipeline
       unit bench (removal at every distance), pass. The model and the
       specification both remove the removed exchange's command entry while
       their pairing holds (R18).
   * - R33
     - A command whose OX_ID matches a valid exchange while its command set is
       full used a macro's read data in its own write cycle. Memory models
       that return the inverted old word on a write showed it.
     - serious
     - Changed in the same pipeline change as the removal rule of R32.
     - fixed
     - allocation run with those memory models, passes.
   * - R34
     - The command queue bypass selected a part at a variable offset (the
       entry's way). Synthesis read it as a shift with an out-of-range part,
       which two-state simulation filled at random, so the allocation run
       failed at cycle 1652 on the RTL as Yosys reads it and passed in both
       simulators.
     - serious
     - One constant slice per way.
     - fixed
     - the mutant check's run without a mutant, passes. Mutants of the
       sign-off run at 0cdb408, 30 of 30 caught against a bar of 26 and 17 of
       20 in control logic against 14.
   * - R35
     - Heads that send records took the last record credit while an aging
       slot was due, so slots were skipped in windows with a free credit and
       the aging bound did not hold.
     - moderate
     - The last credit is kept for a due slot, which takes it in the same
       cycle. The interface specification bounds the report at 8,192 x (n + 1)
       cycles.
     - fixed
     - pipeline unit bench skip check, passes. The pipeline before the fix
       fails it within 1,100 cycles.
   * - R36
     - Workload at four pipelines, seeds 1 to 12. Six seeds reach only 3.7488
       to 3.7498, each after a command takes the last free way of its set.
     - moderate
     - None at the built size, where every seed gives the bar of 1.875.
     - open
     - workload run at four pipelines, on an earlier RTL, not repeated.
   * - R37
     - The flow sizes the outline again from every synthesis. The first
       synthesis gave 289.44 x 144.72 um and the current one 291.60 x
       145.80 um, so the outline is not fixed.
     - moderate
     - Fixed at RTL freeze in the flow settings (291.60 x 145.80 um) and held
       by two goals of the sign-off configuration.
     - fixed
     - floorplan check (outline item) and the sign-off goals on the die size.
   * - R38
     - Placement at the outline's 62% density spread the logic over rows that
       are only about 55% full, and the placed worst slack was -131 ps.
     - moderate
     - Placement density 0.75.
     - fixed
     - first placement, -16.5 ps on the same netlist.
   * - R39
     - Macros mirrored at plain grid points had none of their 2,180 pins on an
       M4 track, and abutted stacks left four M4 spacing faults.
     - serious
     - Macros moved onto the M4 tracks, and stacks four tracks apart.
     - fixed
     - third route, no router violation.
   * - R40
     - SRAM clock pins hung on register leaf nets delayed those leaves, and
       9,521 endpoints, about half of them scan inputs, failed hold before
       repair.
     - serious
     - A ``BUFx12`` for each SRAM clock pin, leaf clusters of 30 pins within
       20 um, hold cells in the repair.
     - fixed
     - third route, hold +3.9 ps at FF. About 9,000 hold cells remain.
   * - R41
     - Seven leaf buffer inputs behind one ``ICGx1`` clock gate had 67 ps of
       clock slew against the 60 ps limit.
     - moderate
     - Clock gates sized to ``ICGx4`` before the tree.
     - fixed
     - clock tree measurement of the third route, failed at 67.0 ps. The
       same measurement of sign-off 4 with ``ICGx4``, at three corners in
       both modes, passes with a worst clock path slew of 54.1 ps.
   * - R42
     - First sign-off. 585 scan enable nets shared their buffers' names, so the
       netlist could not be read. Scan inputs fed their chains without a
       buffer and failed shift hold by 24 ps, and the synchronizer first
       stages failed shift hold by up to 190 ps.
     - serious
     - Nets named apart, a port buffer and a hold cell on each scan input, and
       no hold check on the synchronizer first stages in shift.
     - fixed
     - sign-off 4 (commit b414649, frozen RTL), recorded. 28 checks pass,
       slack 36 of 36 with hold +0.8 ps at FF in both modes, and the scan
       shift passes on all 16 chains. The one open item is the throughput
       goal of four pipelines (R24). Sign-off 2 still missed shift hold at
       the scan inputs by up to 8.9 ps, and each scan input has had two
       hold cells since.
   * - R43
     - The clock tree step took the clocks of two command memories of
       pipeline 1 from a leaf behind a context cache clock gate, which the
       equivalence check of the clock-tree netlist found.
     - serious
     - Memory clocks taken only from leaves without a gate in their path.
     - fixed
     - equivalence of the routed netlist of sign-off 4, whose memory clocks
       come from ungated leaves only, with the RTL, proved.
   * - R44
     - A placed netlist laid out from an earlier synthesis failed equivalence,
       because the flow did not rebuild its netlist database.
     - minor
     - The equivalence check refuses a layout older than the synthesized
       netlist.
     - fixed
     - equivalence of the placed netlist laid out from the current
       synthesis, proved.

Cleanup of replaced command entries
-----------------------------------

The rows below come from the review of the cleanup change, which worked
cases through the change description and the specification before any RTL
existed. Unit bench figures are from the pipeline unit bench (8 seeds of
200,000 cycles in each mode, assertions on). Testbench results are from
the sign-off run at 0cdb408, with the reference model that holds the
removal rule. The cases of the ``cleanup`` run are described in the
verification chapter, section Cleanup run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 24 8 25

   * - id
     - failing case
     - severity
     - fix
     - status
     - covered by, result
   * - R45
     - Eight replacing commands back to back fill the cleanup queue while
       data IUs keep the input busy. A later command waits for the forced
       ninth cycle and then for the queue room rule, and its record leaves
       18 to 20 cycles after acceptance, against the bound of 13.
     - serious
     - The room rule stays. The interface specification allows up to 20
       cycles for a command held by it, which needs four or more replacing
       commands of the pipeline within the last 134 cycles.
     - fixed
     - latency run, 12 cycles. cleanup run, held command case, 14 of 14
       pass, with D's record 12 to 18 cycles after its accept against the
       bound of 20.
   * - R46
     - A command takes over exchange X in place, and its data IUs follow the
       cleanup slot of X's old entry at distances 1 to 4 with the same index
       and way. If the slot were a forwarding source, the IUs would take the
       carried fields as their context.
     - serious
     - The cleanup slot is never a forwarding source, takes no forwarded base,
       reads and writes no context or cache word, takes and returns no record
       credit, writes no exchange valid bit and does not move the aging
       sweep. It only clears one command valid bit at E8.
     - fixed
     - pipeline unit bench, 346 to 1,583 cleanup slots per random, dense or
       spread run, no error. cleanup run, the case of the cleanup slot ahead
       of IUs (22 of 22) and the case against the aging slot (1 of 1) pass.
       Whether an aging slot fell behind a cleanup slot cannot be seen at
       the ports.
   * - R47
     - A command reuses both keys of X and rewrites X's command entry in
       place, so its valid bit never falls. 128 commands after X, the
       generation of the new entry equals X's.
     - moderate
     - Every command change at E8 (a set or a clear, a takeover in place
       included) kills the queued entries of that command entry. The
       generation stays in the hiding compare and in the slot's check.
     - fixed
     - pipeline unit bench, no error. With the live check removed, the unit
       bench still passes, so the kill is not exercised by it. cleanup run,
       generation wrap case with 127, 128 and 129 commands between, 12 of 12
       pass. That case has not been run with the kill removed.
   * - R48
     - A dead entry at the head is dropped in the cycle in which a cleanup
       slot enters, so the slot checks one entry and pops another.
     - moderate
     - A slot enters only when the oldest entry that no slot carries is
       live. Otherwise that entry is dropped, in a cycle without a pop, so
       one entry leaves per cycle. An assertion checks that the entry popped
       is the one the slot carried.
     - fixed
     - pipeline unit bench with the assertions, 56 runs pass. Four-state
       check of the block, passes with no unknown control output.
   * - R49
     - Commands into full command sets with old entries in one way keep that
       way busy, so the command write queue fills and stops commands. The
       cost of one cycle per replacing command was not measured.
     - moderate
     - The claim is dropped from the interface specification. The rate of a
       reuse burst at full rate is printed by the testbench.
     - fixed
     - cleanup run, reuse burst case, ``reuse_burst_desc_per_cycle``
       0.551724 on the present RTL. The same case gave 0.820513 on the RTL
       before the cleanup. The figure is not asserted.
   * - R50
     - The distance-1 compare and the queue capture load the nets of the
       update register loop, and the hiding adds logic before the command
       decision at E7.
     - moderate
     - The push fields come from a select of their own on copies of the
       update register. Each queue entry's hiding compare is registered at
       E6, and the hidden bits clear the command valid bits at E7 from
       registers. The queue is killed from a copy of the retiring stage's
       command change.
     - fixed
     - synthesis of the block, worst slack into the update register by the
       layout estimate +2.3 ps against +4.4 ps on the frozen RTL, and
       -137.7 ps against -98.1 ps by ideal clocks. With the toggle way
       of R58, the block's worst slack is +10 ps by the layout estimate,
       off the update register. A trial layout of the present RTL, built
       by the flow in a scratch build of commit 9661d92, gave +63.6 ps
       worst setup slack in the flow's final report, and the sign-off
       slack check on it passed 36 of 36 items (setup +67.1 ps at SS in
       func, hold +4.4 ps at FF). A whole sign-off from a clean build
       has not yet finished.
   * - R51
     - A replaces X, its own old entry and another entry fill its command
       set, and its identifier is new. It overflows, so its IUs count as
       misses and its completion is lost.
     - moderate
     - Release 1.0 keeps the rule, because taking the removal into account
       would put the command's decision on the update loop, and the
       interface specification lists it as a limitation. Release 1.1 (the
       functional ECO, R59 to R70) counts the old entry as a free way.
     - fixed in 1.1
     - release 1.0: cleanup run, the replacing command overflows on its old
       entry as the model expects. Release 1.1: cleanup run, the case of
       the old entry that fills the set and the back-to-back cases pass,
       and fail on the 1.0 RTL (Release 1.1 rows below).
   * - R52
     - The pipeline model does not hold the cleanup queue, the cleanup slot,
       the hiding compare or the kill rule.
     - moderate
     - The pipeline model holds a cleanup queue of two entries, the cleanup
       slot, the hiding compare with the generation and the kill rule.
     - fixed
     - pipeline model, 1,486,560 states without error (models chapter).
   * - R53
     - An entry that no longer needs a slot, or one carried in the eighth
       cycle of a window, still forces the ninth cycle, which then carries
       nothing.
     - minor
     - Dead entries count for the room rule and the forced cycle, and a
       forced cycle with nothing to carry is lost, as the interface
       specification now states.
     - fixed
     - pipeline unit bench, no error.
   * - R54
     - The specification gave no rate for traffic of replacing commands, and
       its bound on the freeing time cannot be seen at the ports.
     - minor
     - About 15 in 32 is given next to 8 in 11, and the freeing bound is
       marked as internal.
     - fixed
     - derived, not measured. The integration notes are not yet updated.
   * - R55
     - Two slots of one pipeline sending the same reuse burst collide on every
       key, and the counterexample case expected completions that cannot
       come.
     - minor
     - Each slot of a pipeline gets its own initiator, the counterexample
       case states its records exactly, and the cases of R45 to R48 and R51
       are added.
     - fixed
     - cleanup run, with an initiator of its own for each slot and the
       records of every case stated, passes in all nine case families.
   * - R56
     - A cleanup frees an entry whose opening command's word is still in the
       command write queue, and a later command queues a word for the same
       way, so two words of one entry wait.
     - minor
     - The bypass takes the youngest queued word of an index and way, as it
       already did for two takeovers.
     - fixed
     - allocation run, passes. Pipeline unit bench, no error.
   * - R57
     - A command with a free way writes the identifier of a hidden entry
       into its set, so for up to 134 cycles the set holds two valid entries
       with one key.
     - minor
     - The hidden bits clear the valid bits before the tag matches are used.
       An assertion checks that a command never sees two visible entries of
       its key.
     - fixed
     - pipeline unit bench with the assertions, 56 runs pass.

Found in verification after the cleanup change
----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 24 8 25

   * - id
     - failing case
     - severity
     - fix
     - status
     - covered by, result
   * - R58
     - The history case of the interleaved run opens 64 exchanges of each
       pipeline in 64 sets in turn, closes them, and opens 64 new ones in the
       same sets. Every new exchange takes context way 1, so every cache miss
       reads way 1 and the dirty words of that way find no idle cycle.
       Frame-interleaved traffic then reaches 0.601562 and 0.596354
       descriptors a cycle on the two pipelines, against 15/16. With both
       ways free, the way was the set's victim bit XOR a toggle of the
       pipeline that flips on every such choice. The first 64 exchanges
       leave each victim bit opposite to the toggle value that chose its
       way, and after 64 flips the toggle is back in step, so the XOR gives
       way 1 in every set.
     - serious
     - With both ways free, the way is the toggle alone, so consecutive new
       exchanges of a pipeline alternate between the context ways whatever
       their sets held before. The exchange valid map keeps no victim bits,
       and the update register no victim fields.
     - fixed
     - interleaved (with its history phase), passes at 0.9375 on both
       pipelines. Pipeline unit bench, 56 runs pass at unchanged rates.

Release 1.1: the replacing command's own old entry
--------------------------------------------------

The functional ECO of release 1.1 lets a replacing command take the way of
its matched exchange's own old command entry. The first five rows are faults
of the plan for that ECO, found before the RTL was written. R64 to R69 come
from one review of the change, made from the requirements, the interface
specification and the change description alone, before the RTL. R70 was
found by the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 24 8 25

   * - id
     - finding
     - severity
     - decision
     - status
     - covered by, result
   * - R59
     - A rule that reads the old entry from the matched exchange's context
       alone is wrong for a second command of one exchange within the
       forwarding distance. Its context read still shows the exchange
       before the first command, whose entry lies elsewhere, so the second
       command overflows falsely.
     - major
     - The old entry comes from the select that the update stage already
       uses for its base: the stage ahead, the three history registers, or
       the context read with its pointer check. Each source has its own
       pairing term.
     - fixed
     - cleanup run, second replacement at gaps 0, 1, 2 and 4 after the
       first, passes on the 1.1 RTL and fails on the 1.0 RTL.
   * - R60
     - A netlist synthesized again from the patched RTL gives no local
       difference once scan, buffering, hold cells and the split gates of
       the kit update are in, and the locked start cells can't take new
       series logic on the update loop.
     - major
     - The change is written as a module whose inputs are registers only. It
       is mapped alone to the updated kit's cells and placed as a gate patch
       on the inverted outputs of named registers. It reaches the update
       stage through two masks: one on the registered command valid bits,
       one on a bit of the registered command address of the stage-ahead
       correction. The stage repairs with new cells first, then resizes
       start cells of paths that still miss, and lists each one.
     - fixed
     - functional ECO stage (``make eco2``): counts and timing in the ECO
       record of release 1.1.
   * - R61
     - New flops would need scan stitching and would change the frozen clock
       tree.
     - moderate
     - The change adds no register. Every input of the gate patch is an
       existing register, and the clock tree is held by the sign-off's
       frozen check.
     - fixed
     - sign-off of kasai_exa_eco2, frozen check with the clock tree kept.
       Scan shift run on the ECO netlist.
   * - R62
     - A configuration copied from the kit-update build would judge the
       frozen design file, so the proofs would compare the ECO netlist with
       the wrong RTL.
     - moderate
     - kasai_exa_eco2 names the patched copy's own design file and its own
       synthesis. The project's equivalence check takes the design file as a
       parameter, and its run against the frozen RTL must fail.
     - fixed
     - sign-off of kasai_exa_eco2 (equiv, rtl). ``make eco2-netlist-checks``
       and ``make eco2-equivalence-bad``.
   * - R63
     - Changing the release 1.0 scripts or the testbench would change the
       1.0 builds.
     - moderate
     - The RTL and bench change is a patch that make applies to a copy. The
       ECO stage and its checks are files of their own, and the 1.0 stage's
       scripts are unchanged. The only change to ``tb/`` reconciles the
       model's latency-exception window with the specification, and every
       run passes on the frozen RTL with it.
     - fixed
     - ``make signoff`` rebuilds both 1.0 builds and signs them off.
   * - R64
     - Two commands of one exchange key back to back, the first opening the
       exchange in an exchange set with both ways free, so that the hold
       rule does not space them out. The second sees the first's new entry
       through the stage-ahead correction, which brings the set bit back
       after the mask, and overflows.
     - major
     - A third output of the gate patch flips one bit of the command address
       of the stage-ahead correction for such a command, so the correction
       passes it by. The push compare, which the same address feeds, then
       reads no push, which does not matter for a way that the command
       takes over.
     - fixed
     - cleanup run, back-to-back cases: pass on the 1.1 RTL, fail on the
       1.0 RTL, and fail at gap 0 on a variant without the flipped bit.
   * - R65
     - The command's key may be held by the set's other entry, so the freed
       way and a tag match could both appear.
     - moderate
     - A matching way wins on the late path, as before, so the command
       replaces the matching entry and the old entry is freed later.
     - fixed
     - cleanup run, cases of the other entry's key and of the old entry's
       own key.
   * - R66
     - A takeover of the matched exchange's command key two or more stages
       ahead could leave the mask a stale pairing, so the command would
       overwrite another exchange's live entry.
     - major if present
     - Each source of the select carries the pairing term of the base: the
       pointer check for the context read, and the command changes of the
       later stages for each history register.
     - fixed
     - cleanup and allocation runs pass, with the model's stale counts.
       Pipeline model with the rule, no error.
   * - R67
     - At the generation alias, the new entry equals its own queued old
       entry in index, way, pointer and generation, so only the kill
       protects it.
     - moderate
     - The kill clears the queued entry's live bit in the cycle after the
       push, and a cleanup slot frees only an entry that is still live when
       it reaches the update stage, so the new entry can't be freed.
     - fixed
     - cleanup run, generation wrap at 127 to 129 commands.
   * - R68
     - The builds differ at the ports, and BLOCK_INFO does not tell them
       apart.
     - moderate
     - Release 1.1 reports version 2. The gate patch sets bits 9 and 8 of
       the answer register for BLOCK_INFO.
     - fixed
     - every run of the 1.1 bench reads version 2, and the 1.1 bench fails
       on the 1.0 RTL at its first BLOCK_INFO read.
   * - R69
     - Sentences of the interface specification that the change makes
       wrong.
     - minor
     - The specification gives both rules, each with its release, and the
       version.
     - fixed
     - interface specification, Builds, Command, Limitations.
   * - R70
     - A command held by the rule for full table sets waits for the older
       descriptor to retire, and its record can come 17 cycles after its
       accept with ``ev_ready`` high, where the specification allowed more
       than 13 only for the cleanup queue rule. This holds in both releases.
     - minor
     - The specification states the second exception, up to five cycles of
       wait. No run times it.
     - open
     - none, seen in the back-to-back case of the cleanup run.


Release 1.2: the 1.2 GHz speed grade
------------------------------------

The fast build of release 1.2 synthesizes the release 1.1 function afresh
on the updated kit at 833 ps and lays it out as a drop-in for release 1.1,
in the same outline with the same pins and macros. One review of its plan,
made from the requirements, the locked limits and the figures of the
present builds, found the four faults below, and the plan was changed
before the work began.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 24 8 25

   * - id
     - finding
     - severity
     - decision
     - status
     - covered by, result
   * - S1
     - The plan budgeted from the worst paths of release 1.0. At 833 ps
       every path loses 76 ps, so those groups would start at -12 to -3 ps,
       or -26 to -17 ps with the updated kit's wire capacitance. The deepest
       group is the release 1.1 own-entry logic into E7, which had +12.5 ps
       at 909 ps on the functional ECO layout, about -64 ps at 833 ps, and it
       lies in the update loop, which cannot take another stage.
     - serious
     - The budget starts from the release 1.1 function: the worst paths of
       the functional ECO layout, then a trial synthesis and placement of
       the patched RTL on the updated kit at 833 ps, own-entry paths into
       E7 first. Had they not closed, the history and context-read terms of
       the own-entry decision would have moved one stage earlier, leaving
       only the stage-ahead select in the loop. With SLVT in synthesis and
       the flow's repair every group closed, so the RTL and the patch stay
       as in release 1.1.
     - fixed
     - trial placement at 833 ps by path group, worst -39.3 ps at SS on the
       update loop into E7 before repair (plan, section Speed grade). Sign-off
       slack of kasai_exa_fast on the first routed layout, +20.8 ps of setup
       at SS, and +23.5 ps on the final layout in sign-off 7.
   * - S2
     - A new clock tree moves the mean ``core_clk`` insertion that the chip
       balances against, about 346 to 349 ps at SS and 218 to 221 ps at FF
       in the release 1.1 records. The kit's RC alone moved it by 7 ps. A
       shift of more than 8.5 ps at FF breaks the framer's hold, and a later
       mean at SS eats into the capture writer's 455 ps. Stitching the chains
       again can also change their lengths and complement parities.
     - serious
     - The mean insertion at SS and FF is a target of the new tree, within
       5 ps of the functional ECO build's, measured the same way on both
       layouts by the project's clock tree script and compared in the
       hand-off Liberty views of both corners. The chains keep the lengths
       and parities of release 1.1, or the integration notes list them. If
       the target cannot be held, the build is not a drop-in and the
       integration notes say how the chip must rebalance. The stock tree was
       28.3 ps early at SS and 19.0 ps at FF, and two ``BUFx6f`` ahead of the
       root buffer bring it within the target.
     - fixed
     - ``make fast-clock-tree`` on the fast layout: 349.4 ps at SS and
       217.3 ps at FF against 346.4 ps and 218.1 ps, and fails 20 ps off
       (``make fast-clock-tree-bad``). Sign-off 7 on the final layout. The
       hand-off Liberty comparison and the chain lengths are given in the
       integration notes (section Release 1.2).
   * - S3
     - At 833 ps the paths into and out of the macros (context write data,
       key write enable, key read data into the context address) start near
       -17 to -19 ps with the wire cost, and their pins need about 55 ps of
       hold padding at FF. SLVT in a cone that the short paths share makes
       the pads longer, and pads on the pin net give setup back.
     - moderate
     - Each macro pin's hold pad is budgeted, pads go on the short branches,
       and SS setup and FF hold are judged together from placement on. SLVT
       was to be kept off cells that the short paths into a macro pin share
       if hold failed at FF. It did not fail, so no such rule was made, and
       the flow's repair with its 3 ps hold margin stands.
     - fixed
     - sign-off slack at SS and FF on the fast layout: the first routed
       layout passed 36 of 36 slack items, +20.8 ps of setup at SS and
       +3.4 ps of hold at FF. The final layout in sign-off 7: +23.5 ps and
       +1.9 ps.
   * - S4
     - The frozen outline leaves about 4% of cell area below the floorplan
       check's ceiling of 63.5% (release 1.1 stood at 62.1% of the
       41,575 um2 core). Synthesis at 833 ps sizes cells up and restructures
       logic, which can take more than that.
     - moderate
     - The synthesis area is held within the floorplan check's bar and
       checked on the trial synthesis before the first layout. Any gap left
       after placement is closed by Vt swaps, which keep the footprint.
     - fixed
     - trial synthesis with LVT and SLVT, 23,818.7 um2 against 23,847.4 um2
       for release 1.1. The floorplan check on the fast layout (``make
       fast-check-place``) in sign-off 7: passed at 66.1%.

The review also found that the limits file bounded no ``set_max_delay``,
so a bound of 909 ps left on a reset, a scan pin or the crossing in the
fast constraints would have passed sign-off. The locked limits of the fast
build now bound the longest ``set_max_delay`` at 0.833 ns, and the fast
constraints take every such bound from the one period variable.

Four-pipeline derivative
------------------------

The quad build takes the release 1.1 function to four pipelines on the
updated kit, with the lookup pipeline hardened once as ``exa_pipe`` and
placed four times under the top ``kasai_exa`` (configuration
``kasai_exa_quad``). One review of its plan, made from the requirements,
the drafted limits of both levels and the RTL and records of release 1.1,
found the five faults below, and the plan was changed before the work
began.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 24 8 25

   * - id
     - finding
     - severity
     - decision
     - status
     - covered by, result
   * - Q1
     - Four blocks at 62% inside would fill about 65,000 um2 of a
       72,000 um2 core and leave the top a south band of 10 to 18 um, less
       than the top's own cells, while about 1,380 wires cross the band's
       middle east to west against 1,156 horizontal tracks on M2, M4 and
       M6 of an 18 um band. The top's own placement counts each block as
       a macro and reads 95 to 104%.
     - serious
     - The outline stays at 62% of the whole content. The blocks are
       placed denser (71.8% of the block's content over its core), which
       leaves a band of 33.6 um. The blocks route their signals on M2 to
       M5 only, so the top may use M6 east to west and M7 north to south
       over them. The floorplan check measures utilization over all
       levels.
     - open
     - The top's first full pass: global routing ends with 11,990 tracks of
       overflow (M4 5,498, M7 2,974, M2 2,132, M6 1,384), never more than
       10 on one gcell edge, and detailed routing without violation.
       ``make quad-check-place``: 65.1% over all levels at placement, each
       copy at 74.6% of its core, and it fails on a grown die (52.8%).
   * - Q2
     - The boundary is not registered. ``request_ready`` is a gate of the
       ``reset`` and ``age_window_start`` inputs, and the aging inputs
       drive the key ways' address and the valid map lookup, so a path
       from the aging scanner runs through pipeline 3 to slot 0 in one
       cycle, the block's Liberty carries arcs from inputs to outputs,
       and a raw ``reset`` puts every block register under the port
       register skew check.
     - serious
     - The patch registers every block input but ``clk`` and
       ``scan_en``, ``exa_aging`` issues its pulse and position one cycle
       earlier, and ``request_ready`` is a register.
     - fixed
     - Synthesis of the block finds no path from an input to an output;
       the views check finds no combinational arc in the block's Liberty
       at SS, TT and FF, and failed on the release 1.1 copy's four arcs
       (``make quad-pipe-view-checks``). The twelve bench runs at four
       pipelines pass, latency 12. Flat timing of both routed levels (``make quad-flat-timing``): +30.5 ps
       of setup at SS and +5.9 ps of hold at FF across the boundary.
   * - Q3
     - With its own M8 and M9 mesh under the bumps, a block sees the
       whole stack, about 2.3% at its macro density, against its 2.0%
       share. Copies about 95 um apart, not on the bump pitch, would each
       see other bump points than the block's own run.
     - serious
     - The block's grid ends in supply pins on M8 straps. The top owns M9
       over the blocks and the band's whole grid, with the bump points on
       its M9 straps at a pitch of 32.4 um, and the copies stand 97.2 um
       (three pitches) apart. The 2.0% and 1.0% split stays.
     - open
     - Sign-off ir of ``exa_pipe``: 0.52% on VDD and 0.47% on VSS from
       its supply pins. The top's ir check stops on the locked macro power of memories that
       only the blocks hold, so the top's 1.0% is not yet judged (a
       ``tool:`` row of the pending list).
   * - Q4
     - Four pipelines fell short of 3.75 on six of twelve seeds in the
       release 1.0 bench, after a command took the last free way of its
       set. Two pipelines hide it.
     - moderate
     - The workload ran at four pipelines with seeds 1 to 12 on the
       release 1.1 copy: five seeds fell short (3.7485 to 3.7498). Two
       causes were found in the waveforms. A command into a full set was
       held behind a response or ABTS of that set in flight, a stall the
       specification lists, and a burst of records used up the credits of
       one pipeline. The patch lets such a command enter at once and take
       the freed way late, and returns credits at the pop. The 3.75 goal
       stays.
     - fixed
     - Workload at four pipelines: 3.75 on seeds 1 to 12 (and 13 to 24).
       ``make quad-last-way``: 2,688 directed cases pass, and the same
       case fails 375 of them on the release 1.1 copy
       (``make quad-last-way-bad``).
   * - Q5
     - ``exa_pipe`` has ``scan_en`` but no scan ports, so no chain can
       pass through a block, and a LEF and Liberty with scan pins would
       not match the block's RTL, which the top simulates.
     - moderate
     - The patch adds ``scan_in[3:0]`` and ``scan_out[3:0]`` to
       ``exa_pipe``, tied off in the RTL, and the block's pin plan places
       them. Top chain 4b + i runs through chain i of block b.
     - fixed
     - ``make quad-scan-shift``: 16 chains of 2,492 to 2,494 flops, each
       through its block chain, 39,893 flops, and it fails with two links
       swapped. The top's sign-off macros check passed. Its proofs flag the 16
       stitched scan inputs of the copies, which the RTL ties to 0 (open).

Found while the derivative was built:

* A command that follows a takeover in place, on the new exchange key and
  one or two cycles behind, overflows in release 1.1 where section
  Command of the interface specification asks for a conflict on the
  exchange table. ``make takeover-follow`` fails 138 of 896 cases on the
  release 1.1 copy, which is frozen, and the derivative's patch corrects
  it (``make quad-takeover-follow``, 0 of 1,792). Release 1.1 keeps it as
  a listed miss.
* After three takeovers back to back, a later command's record takes 14
  cycles, one over the bound of 13, on the derivative's RTL. The command
  write queue's stall was not a latency exception of the specification.
  Release 1.1 takes the same 14 cycles, so it is contention for the
  command table's write port; see row Q9 below.
* The middle cut of the south band was first counted as 977 wires, with
  the crossbar at the west end. The placer keeps the slot stages beside
  the crossbar, so the descriptor bits of slots 2 and 3 also cross the
  middle, up to 512 more, which brings the count near the review's.

Closure of the derivative
-------------------------

A second review read the requirements, the plan with its closure
subsection, the locked limits of both levels and the records of the first
full pass, looking for faults at limits, mode changes and budgets. It found
Q6 to Q8. Rows D1 to D5 are the decisions of the closure work itself, each
with the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 24 8 25

   * - id
     - finding
     - severity
     - decision
     - status
     - covered by, result
   * - Q6
     - The 13th cycle and the credit loop have no slack. Two takeovers back
       to back already take 13 cycles, and the record credits return
       unregistered at the pop, since an 11-cycle round trip stalled
       bursts of closes. A second transport register on the request or
       record path, the likeliest congestion fix, gives 14 cycles with two
       takeovers and a stall in the workload.
     - serious
     - No closure fix adds a stage on accept to record, request to ready
       or record to credit unless the block's FIFO and skid depths grow in
       the same patch. Congestion and timing are closed in the layout.
     - fixed
     - The RTL after the freeze changed only in simulation-only assertion
       code and in the top's scan wiring; no stage was added.
       ``make quad-queue-latency`` asserts 13 cycles with two takeovers.
   * - Q7
     - The block's own bench can't be the directed benches as they stand:
       they instantiate the top and check against the descriptor-level
       model, already take eleven runs, and leave no place for resets in
       traffic, event backpressure, aging and forwarding. A bench with
       other credit or aging timing also changes the block's power.
     - serious
     - A bench of the block at its ports with a model of the pipeline at
       its ports from the specification, credits and aging windows by the
       merger's and the scanner's rules, a list of cases per run, and the
       accept-to-record cases kept at the top.
     - fixed
     - The block's whole sign-off with its own bench alone (no extra
       bench): bench 12 of 12 runs, mutants 28 of 30 and 18 of 20 in
       control (bars 26 and 14), coverage 99.75% of lines and 99.32% of
       branches, gatesim 24 of 24, workload power 62.7 mW against 62.4 mW
       with the top's workload. ``make quad-pipe-bench-bad`` fails on a
       copy whose restart bit compares one epoch bit.
   * - Q8
     - Moving chain 0's ``ts_clk`` flops to its tail changes the shift
       constraints: ``scan_in[0]`` now launches into a ``core_clk`` flop
       and ``scan_out[0]`` leaves a ``ts_clk`` flop.
     - moderate
     - The shift constraints follow the chain: every ``scan_in`` is timed
       on ``core_clk``, ``scan_out[0]`` on ``ts_clk`` and the others on
       ``core_clk``. The lockup latch moves to the clock of the last
       ``core_clk`` flop. The new link from ``core_clk`` to ``ts_clk``,
       which function mode timed at an arbitrary pair of edges
       (-360.6 ps of setup at SS in the flow's final report of the first
       layout), is bounded to one core period in both modes.
     - fixed
     - Sign-off slack on the routed top: shift setup +852.1 ps at SS
       (the lockup link), shift hold +9.1 ps at FF, function setup
       +31.0 ps at SS and hold +9.1 ps at FF. Flat timing of both
       levels: +21.1 ps setup at SS, +8.5 ps hold at FF in both modes.
       ``make quad-scan-shift``: 16 chains of 2,492 to 2,494 flops,
       39,893 in all, chain 0 ending on ``u_timebase.count[37]``.
       ``make quad-scan-shift-bad`` still fails (a loop of 100 flops,
       1 fault).
   * - D1
     - The IR split: the block's first sign-off read 0.52%, so its share
       was tightened to 1.0% and the top's raised to 2.0%, the sum staying
       3%. The top's first measurement with the blocks' own power read
       2.09% on VDD at block 0's supply pins, with one M9 strap of each
       net under a bump pad.
     - serious
     - The top's M9 straps run at a sixth of the bump pitch, so that a
       16 um pad lands on three straps of its net. The power is not
       lowered.
     - fixed
     - Sign-off power and ir on the first-pass top with the new grid:
       266.0 mW, 0.56% on VDD and 0.68% on VSS (216 source points a
       net); with the block's 0.52% the sum per rail stays under 1.3%.
   * - D2
     - The macro power at the top: the first limits named the SRAMs,
       which sit inside the hardened blocks, and the top's power and IR
       checks stopped on it.
     - serious
     - The top gives no macro power; each copy counts with the power of
       the block's own sign-off run (4.0 and 6.5 mW a macro there).
     - fixed
     - Sign-off power at the top counts each ``exa_pipe`` with the
       62.43 mW of its own run; 266.0 mW in all.
   * - D3
     - The blocks' ``scan_in`` pins are tied to 0 in the top's RTL and
       joined to the chains in the layout. Sign-off's equivalence and
       RTL checks flag the 16 pins (16 of 2,112 macro inputs differ), and
       ``[[inserted]]`` can name only top ports. A difference anywhere
       also lets the RTL check spend only its first proof effort (100
       conflicts a node), which leaves 40 registers of the time
       synchronizer (``u_time_sync.count[39:0]``) undecided.
     - moderate
     - The top's RTL wires ``scan_in[4b + i]`` to block ``b``'s
       ``scan_in[i]`` and its ``scan_out[i]`` to ``scan_out[4b + i]``,
       and only the top's own flops are stitched, after the block.
       ``[[inserted]]`` names only ``scan_out``, and a static crossing
       covers ``scan_in`` into the blocks in function. No exception and no
       ``[[retimed]]`` entry is needed: the 40 registers are the
       prefix XOR of 25 to 64 synchronized Gray bits, which the second
       effort (3,000 conflicts) proves, as in the released builds.
     - fixed
     - Sign-off ``equiv`` and ``rtl`` on the routed top: 11,245 of
       11,245 registers, 2,112 of 2,112 macro inputs and 262 of 262
       outputs proved, both passed (71 s and 78 s, where each took
       over 650 s before). Sign-off crossings pass with the static
       entry. ``make quad-equivalence-top`` passes without
       tying the block inputs, and ``make quad-equivalence-top-bad``
       still fails.
   * - D4
     - The block's assertions were armed by its registered reset, which
       starts at either value in a gate-level run from a random start, and
       fired at 1 ns in all twelve runs of the top's synthesized netlist.
     - serious
     - Each module arms its assertions when its own reset is 1 at a clock
       edge; no assertion is removed or changed.
     - fixed
     - Sign-off gatesim of the top: the synthesized netlist's twelve runs
       from three random starts and all ones pass (48 of 48), as do the
       final netlist's.
   * - Q9
     - After three takeovers back to back a record takes 14 cycles, over
       the bound of 13, and a run of commands behind a held command
       reaches 21.
     - moderate
     - Release 1.1 takes the same 14 cycles in the same case, so the
       cycle is contention for the command table's one write port, not
       the derivative's patch. The specification states it as the third
       latency exception, 11 + m cycles for m commands into full sets back
       to back from m = 3, at most 19, and the held command's run in the
       derivative, where none is held longer than one cycle, at 17 + n
       cycles from its third command, at most 21.
     - fixed
     - ``make quad-queue-latency``: 2, 3 and 4 takeovers assert 13, 14
       and 15 cycles (60 variants), the held command 19 (48 variants, 18
       measured) and its run with eight behind 21 (21 measured); the
       release 1.1 copy takes 13 and 14 at two and three.
       ``make quad-queue-latency-bad`` fails on a queue rule that counts
       every command at E6 and on a held bound of 17.


Release 1.4: the derivative respun for routability
--------------------------------------------------

A review of the release 1.4 plan, first drawn with spare cells for
metal-only ECOs, read it against the requirements, the locked limits,
the congestion record and the derivative's constraints and views. It
found that the threshold write bus can keep release 1.3's cycle exactly,
and the faults below, which the plan took in before the work began.

The release's one RTL change is that bus: the congestion record of
release 1.3 gave the eight 32-bit thresholds 256 wires across every cut
of the top's band (54 mm of its long wire), so the configuration unit
sends each write as link, value and strobe (36 wires) to a copy in each
block, loaded one edge after the unit's register, which is when the
block's input register took the thresholds before. The bench of both
releases' tops side by side (``make quad-threshold-bus``) covers it; the
block's ports, bench, port model, proofs and views follow it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 24 8 25

   * - id
     - finding
     - severity
     - decision
     - status
     - covered by, result
   * - T1
     - Spare flops with their clock pins tied low are unclocked register
       pins, which sign-off's ``constrained`` check rejects in both modes
       at both levels, and off the chains they break the scan check's
       flop count.
     - serious
     - Moot once T3 removed the spares. Were spares ever added, their
       flops hang on ``core_clk`` leaves and join the chains like any
       scan flop.
     - moot
     - None while the design has no spare cells.
   * - T2
     - A script that fails on any input without setup and hold arcs can
       never pass: ``scan_en`` and the top's ``scan_mode`` were held by
       case analysis in both modes, so no view carried their arcs, and
       the resets are asynchronous with a hold false path.
     - serious
     - Arcs for every synchronous input in the mode that times it:
       ``scan_en`` is timed in the derivative's shift mode at the scan
       clock with the tester's 4 ns, like ``scan_in``, and ``scan_mode``
       alone stays a case; the resets are listed as asynchronous inputs
       with their bound of one core period (``flow/async_inputs.txt``),
       which the script reads. Both levels' layouts repair the hold of
       ``scan_en`` from function constraints that time it
       (``constraints/*_flow.sdc``), since repair on the function mode
       alone left shift hold on ``scan_en`` 2.5 ps short in the block and
       12.8 ps at the top.
     - fixed
     - ``scripts/liberty_arcs.py`` passes on the views of both levels at
       SS, TT and FF (``make quad-pipe-view-checks``,
       ``make quad-handoff``) and fails on a view without ``scan_en``'s
       hold arc, an unreadable view and a missing one
       (``make quad-liberty-arcs-bad``). Sign-off of both levels in both
       modes: sign-off 9.
   * - T3
     - Spare cells conflict with the requirement that every cell serves
       the function: about 2,000 cells across all levels would serve none
       until an ECO.
     - serious
     - No spare cells. The integration notes state that the block has
       none, so a change to it is an ECO with base layers.
     - fixed
     - Integration notes, section Release 1.4; neither level's netlist
       holds a spare cell (none is added by any step of the flow).
   * - T4
     - The planned metal-only ECO check (same cells and places, GDS layers
       below M1) was a copy of sign-off's ``frozen`` check with
       ``base_layers``, which the project may not write.
     - serious
     - Dropped with the spares. A later metal-only ECO gets a
       configuration of its own whose ``[frozen]`` keeps ``base_layers``,
       pins, pin order and outline, and leaves M1 wiring free, since the
       kit's pins are on M1.
     - dropped
     - None in this release.
   * - T5
     - The top's sign-off takes one view of the block per corner, not per
       mode, so a shift view alone leaves the top's shift timing without
       the block's scan pin checks, or times function with a shift view.
     - moderate
     - Each corner's block view is the function view with the setup and
       hold of ``scan_en`` and ``scan_in`` from the shift view, each
       written in a session of its own (``scripts/liberty_merge.py``);
       the top's own hand-off views follow the same rule.
     - fixed
     - The arc check on the merged views of both levels; the top's
       sign-off in both modes and ``make quad-flat-timing`` on the final
       layouts: sign-off 9.
   * - T6
     - Tags do not travel with the repository, so "buildable from its
       tag" and "tag v1.4" cannot be delivered as written.
     - moderate
     - The README names each release's commit, and release 1.3 builds
       from its commit.
     - fixed
     - README, section Releases.


Release 1.5: the takeover correction in the two-pipeline builds
---------------------------------------------------------------

A review of the release 1.5 plan read it against the requirements, the
locked limits of the two new builds, the release 1.1 ECO's patch, stage
and record, the fast build's record and the derivative's correction. It
looked for places where the plan left the correction wrong or unproved, a
build unbuildable, or a released build changed, and the plan took in the
faults below before the work began.

The release's RTL change is the derivative's mask of the way that the
command directly ahead has just taken over in place, on two signals that
the update stage of the release 1.1 copy already has, and version 3 in
BLOCK_INFO. ``make eco3-takeover-follow`` passes all 896 cases with that
change alone, so the second patch takes nothing else of the derivative's.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 24 8 25

   * - id
     - finding
     - severity
     - decision
     - status
     - covered by, result
   * - U1
     - Every run of the testbench reads BLOCK_INFO first, so a version
       change fails all twelve runs of the locked bench, and a model
       changed to version 3 makes the failing case on the release 1.1
       copy fail at that first read, even with every takeover case
       broken.
     - serious
     - The second patch changes the model's BLOCK_INFO answer to version 3
       and adds the 896 takeover cases to one run
       (``+test=allocation,takeover``), leaving the other runs' tests as
       they are. The failing case keeps the model at the 1.1 copy's
       version 2 and must fail on its takeover count.
     - fixed
     - ``signoff run --only bench`` of ``kasai_exa_eco3``: 12 runs pass,
       0 of 896 cases fail, 6.5 s in all. ``make eco3-takeover-bench-bad``:
       the run on the release 1.1 copy fails with 138 of 896 and no
       BLOCK_INFO failure; with the model at version 3 the target fails.
   * - U2
     - ``own_ahead`` is neither a register nor a named net in the
       functional ECO layout, and the ECO scripts joined patch inputs
       only to register pins, so an ECO "as release 1.1 was" cannot be
       built.
     - serious
     - Each stage rebuilds the flag from named objects and says which.
       The functional ECO stage takes the other input of the XOR that
       drives the release 1.1 patch's named address output, beside the
       register that it flips, and puts the mask behind the release 1.1
       mask on the pins that the command valid registers reached before.
       The fast stage synthesizes the flag's cone alone from the
       registers that ``exa_own_entry`` reads.
     - fixed
     - The stages' logs and records (``runs/takeover_eco.rst``): setup
       at SS +6.0 ps and +10.0 ps in the stages, hold unchanged. Sign-off
       timing of both builds in the development and release runs: setup
       +7.0 and +11.4 ps, hold +4.6 and +1.7 ps.
   * - U3
     - The equivalence failing case would end undecided: the proof leaves
       registers unpaired from an arbitrary start, the release 1.1
       failing case ended undecided after 817 s, and a flipped mask gate
       shows only after a reset, a full set, a takeover and a command one
       cycle behind.
     - serious
     - The ECO adds no register, so both proofs compare register by
       register with the corrected copy's synthesis, whose own proof
       against the RTL the script requires; an undecided result fails
       the proof and its failing case alike.
     - fixed
     - ``make eco3-netlist-checks fast-eco-netlist-checks``: equivalent
       in 14 s and 16 s. ``make eco3-equivalence-bad
       fast-eco-equivalence-bad``: a mask gate given its dual function
       ends with a difference (exit 1) in 11 s and 12 s.
   * - U4
     - Eight configurations cannot end within 4.5 hours: sign-off 9 took
       220 minutes with the four released whole runs of 38 to 49 minutes
       in series, each up to about 36 GB, and a recorded and a release
       run of each new build add four runs.
     - serious
     - Three lanes: the released lane starts the takeover lane once its
       layouts stand, and the two takeover release runs go to whichever
       of the derivative's and the takeover lanes frees first (a claim
       by ``mkdir``). Whole runs take a slot each
       (``scripts/signoff_slot.sh``): three at once with five cores each
       where memory and swap reach 60 GB, which ``make signoff`` checks
       first, else ``SIGNOFF_SLOTS=2`` with seven cores each. The release
       runs compare against rows committed beforehand from development
       runs. The bound is 5 hours from the opening of a session.
     - open
     - The make signoff record of release 1.5 (sign-off 10), which has
       not run. Its parts: the claim and slot scripts ran with a stub of
       the sign-off command, and the release runs of both builds passed
       against the committed rows.
   * - U5
     - A version alone cannot tell software whether the correction is
       present: the derivative reads version 2 with it, releases 1.1 and
       1.2 read version 2 without it.
     - minor
     - Two-pipeline builds with the correction read version 3, and the
       build table gives NUM_PIPES, the version and both command rules
       for every build.
     - fixed
     - Interface specification, sections Builds and Limitations; the
       bench's BLOCK_INFO read at version 3 in every run, and the ECO
       netlists' proofs (bit 8 of the answer register).

Release 1.5: scan enable timing, shift mode in CI, grouped interleaved traffic
------------------------------------------------------------------------------

Three items of the release 1.5 builds were weaker than the requirements or
than the documents claimed. Each change they need went into both release
1.5 layouts at once, and the derivative and the released builds keep
theirs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 24 8 25

   * - id
     - finding
     - severity
     - decision
     - status
     - covered by, result
   * - V1
     - Frame-interleaved traffic whose turn order groups the exchanges
       of one context way stalls on the context cache: 0.647750
       descriptors a cycle on input A (64 exchanges served even openings
       first), 16 cycles of latency, and below 15/16 from runs of 12. The
       testbench's interleaved run serves its exchanges in opening order,
       which alternates the ways, so it never meets the stall.
     - serious
     - With single-port context ways a run of n misses on one way needs
       2n - 16 cycles, so no write-back policy reaches 15/16 for every
       turn order. Three attempts on the release 1.5 copy (a write-back in
       each idle way, the way from a key parity, caches of 32 and 64
       words) fell short of every order, and a cache change cannot go in
       by ECO. The RTL stays, and the miss is stated in the README, the
       interface specification's Limitations and the integration notes.
     - open, a listed miss
     - ``make interleaved-ways eco2-interleaved-ways eco3-interleaved-ways
       quad-interleaved-ways`` fail (14 of 20 cases);
       ``eco3-interleaved-ways-control`` passes at 0.9375 and 13 cycles;
       ``eco3-interleaved-ways-miss`` holds input A at its listed
       figures, in CI. Run record Frame-interleaved throughput with the
       context ways grouped.
   * - V2
     - The two-pipeline builds' shift constraints hold ``scan_en`` at 1,
       so nothing times it into the SE pins of the 22,395 scan flops or
       the clock gates' test enables, and the hand-off Liberty has no arc
       on it. Timed from its pin, it misses hold by up to 15.1 ps at SS
       in releases 1.0 and 1.1 and 1.0 ps at FF in release 1.2.
     - serious
     - The release 1.5 builds' shift mode times ``scan_en`` with the scan
       pins' budget. Their ECO stages repair against function
       constraints with ``scan_en``'s hold added, 5 ps early as the
       stage's margin, on missed ends only. Their hand-off views merge the
       scan pins' arcs of a shift view into each corner's view. The
       integration notes tell the tester when to move ``scan_en`` with
       releases 1.0 to 1.2, which keep their constraints.
     - fixed in release 1.5
     - One hold buffer on a ``scan_en`` branch in each stage (17 and 96
       missed ends); the flow gates' shift hold at FF +4.6 and +1.9 ps.
       Development runs of the layouts of ``9f10bfd``: SIGNOFF PASS with
       29 and 30 checks, shift hold +4.6 and +1.9 ps at FF, function
       setup +7.1 and +11.5 ps at SS; their release runs SIGNOFF PASS
       with 30 and 31 checks against the new record. ``make handoff``: 622 synchronous
       inputs with setup and hold in both builds' views, and the function
       view alone rejected on ``scan_en`` (run record Scan enable timing
       in the release 1.5 builds).
   * - V3
     - CI judged slack in function mode only: the flow gates timed the
       function constraints, and the ECO lanes' stage scripts likewise.
     - moderate
     - The flow gates time both modes at both corners, each mode in a
       session of its own, and CI holds every build it routes to them.
       The gate ECO builds are timed as their stages time them, with
       sign-off's parasitics of the start layout.
     - fixed
     - ``make flow-gates-bad``: a report whose only fault is a shift-mode
       hold miss fails on it. Gates of all seven routed builds in the
       project's build folder pass both modes.
