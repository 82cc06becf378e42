Design review
=============

The plan was reviewed by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across the boundary and the
corners, the clock and power plans, and the hazards of the pipeline. Each
row gives the failing case, its severity, the fix or the reason for none,
and the run or check that covers it. Runs named below are the testbench
runs listed in the verification chapter. The Murphi models are described
in the models chapter.

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Exchanges A and B alternate on one pipeline (A1 B1 A2 B2). A2 reads its
       context before A1 has retired and adds its bytes to a stale count, so a
       128 KB read completes at about 44 KB.
     - serious
     - The update takes its base from the youngest older result for the same
       index and way at distances 1 to 5.
     - forwarding run, pipeline model
   * - R2
     - Two new commands for one empty set, one cycle apart, both take way 0 and
       the first is lost. With a reuse ahead, the second is reported as
       overflow although a way is free.
     - serious
     - Reservations of older commands in flight enter the free-way choice and
       are released in time for the next choice, in both tables.
     - allocation run, pipeline model
   * - R3
     - After an OX_ID takeover the old exchange's dirty cached word is written
       back over the new context, and the new exchange's data IUs hit it.
     - serious
     - A takeover overwrites or drops any cached word of that index and way in
       the same cycle.
     - forwarding run
   * - R4
     - A command-table takeover with both ways valid is known only after the E5
       read, when the E5 port belongs to the next descriptor. Every IU of the
       new exchange then fails pairing.
     - serious
     - Command write queue, drained at idle E5 edges and bypassed into E5 reads.
     - allocation run
   * - R5
     - With ``ev_ready`` registered, a pair is sent twice when ready rises after
       a low period.
     - serious
     - ``ev_ready`` is the unregistered hold enable of the output registers
       (427 ps), and a holding stage gives the selection a registered copy.
     - ev_ready run
   * - R6
     - ``desc_ready`` is cleared with the rest of the slot, so a descriptor is
       accepted in the first cycle of a core reset and lost.
     - serious
     - Handshake registers take the synchronizer output, the rest of the domain
       one cycle later.
     - core_reset run (no accept and no offer while in reset)
   * - R7
     - With ``ev_ready`` low, records of descriptors already in the SRAM stages
       have nowhere to go. An overflow storm makes 3.75 records a cycle against
       2 drained.
     - serious
     - Credit stall: a source admits a record-making descriptor only while its
       credits cover every record in flight.
     - ev_ready run (10,000 cycles low), storm run
   * - R8
     - After a core reset the time reads zero while the synchronizers refill,
       and after a time base reset every open exchange looks about 2^40 ticks
       old, so one sweep reports them all lost.
     - serious
     - Time path off the core reset. Core time held while the time base is in
       reset and continued after it. Restart flag on completions.
     - core_reset, ts_reset runs
   * - R9
     - A cached word is dropped on a conflict while its exchange stays valid, so
       later bytes restart from the older SRAM count.
     - moderate
     - A word is dropped only in the retire cycle that clears its exchange's
       valid bit.
     - forwarding run, pipeline model invariant
   * - R10
     - With two or three pipelines, the default link map names pipelines that
       do not exist.
     - moderate
     - Slot ``s`` maps to pipeline ``s mod NUM_PIPES``. The bar becomes
       ``NUM_PIPES`` x 15/16.
     - workload run at each size built
   * - R11
     - The context word has no link for the per-link threshold and needs more
       than 128 bits at natural widths.
     - moderate
     - Link added, start time cut to 40 bits with a modular difference.
     - forwarding run (length 2^32 - 1)
   * - R12
     - Sixteen columns with 10 um channels take 347.5 um against 343 um at the
       low cell estimate, and rows under 14 um in the channels get no taps.
     - serious
     - Channels are routing only under hard blockages and start at 7 um. The
       end command stacks leave the row if it still does not fit.
     - floorplan check, first global route
   * - R13
     - Crossbar, valid-map read and free-way choice in one cycle take about
       1.1 ns at SS against 0.85 ns, and the spare latency cycle is not there.
     - serious
     - The crossbar has its own cycle. Explicit edge table, accept to record 12
       cycles.
     - placed timing at SS, latency run
   * - R14
     - At about 3.7 W/mm2 over the macro band, bumps at 50 um pitch give 4.6 to
       6.3% static drop against 3%.
     - serious
     - Bumps at 35 um pitch or finer, entered as the points under each pad.
       Macro straps tied to M6 and M8 at short intervals.
     - sign-off IR check
   * - R15
     - Misses sent as conflict records after a core reset or a mid-traffic
       attach make 3.75 records a cycle and halve the throughput for thousands
       of cycles.
     - moderate
     - Misses and broken pairings only count in per-link statistics registers.
     - core_reset run (figure after the reset), config run
   * - R16
     - A descriptor that arrives in its pipeline's fixed aging cycle waits one
       cycle and uses the latency margin.
     - serious
     - The aging slot takes the first idle cycle of its window, forced only in
       the last one.
     - latency run (all 16 phases of every pipeline)
   * - R17
     - The cache stall comes too late. Descriptors already past the input need
       words after all are dirty, and their updates are lost.
     - serious
     - Admission only while clean or free words cover every descriptor in
       flight. 16 words.
     - storm run, pipeline model

Pipeline changes
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R18
     - A command reuses a valid OX_ID. The replaced exchange's command entry
       stays valid for ever. A later legal use of that command identifier is
       reported as a conflict, and two such entries fill a command set.
     - moderate
     - Open. No fix keeps the sequential rules exact at low cost. The
       interface specification lists it as a limitation.
     - exchange model (counterexample)
   * - R19
     - Commands A, B and C back to back into full command sets, A and B
       reusing identifiers. A one-word write buffer loses B's takeover.
     - serious
     - Command write queue of at least two words, with commands admitted only
       while it has room for a takeover by every command in flight.
     - allocation run, pipeline model
   * - R20
     - 64 exchanges with data frames round-robin miss the cache on every IU.
       Each miss needs a read and a write-back on single-port ways.
     - moderate
     - Allocation balances the ways by the victim bit. Open until the
       sustained rate is measured.
     - interleaved run (0.94 a pipeline)
   * - R21
     - A command just behind a response that closes an entry of its full set
       is reported as overflow.
     - moderate
     - Hold rule: the command waits at the input until the older descriptor
       retires.
     - allocation run
   * - R22
     - A reused command identifier while the other way is free leaves the
       context pointing at the wrong command way.
     - serious
     - The new command entry takes the free way. IUs read both command ways at
       E5 and select the one that points back with the same generation.
     - allocation run
   * - R23
     - An 8-bit generation makes the command word 65 bits.
     - minor
     - Generation of 7 bits in both tables.
     - synthesis (word width of the wrapper)

Sizes and budgets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R24
     - ``NUM_PIPES`` set to 3 from the instance count gives at most 2.8125
       descriptors a cycle, and the specification's goal of 3.75 cannot be met.
     - moderate
     - ``NUM_PIPES`` stays 4 unless the first synthesis exceeds what one level
       can sign off. A smaller size would stand as an open goal with its
       figure.
     - workload run
   * - R25
     - A storm of commands into full sets on one pipeline, ``ev_ready`` high,
       other sources idle. A credit returns 11 cycles after admission, so the
       pipeline runs at 8/11 of a descriptor a cycle although the block makes
       less than one record a cycle.
     - minor
     - None in the RTL. A 12-deep FIFO costs 2,560 flops for traffic outside
       the workload. The bound is stated in the plan.
     - storm run
   * - R26
     - The macro view asks 50 ps of hold at every corner. A macro address fed
       from a register through one mux arrives about 30 ps after the clock at
       FF, so the 2,288 macro inputs need padding, and padding on a shared pin
       lands on the E3 to E4 and E4 to E5 setup paths.
     - moderate
     - About 60 ps of each 587 ps macro path is kept for padding. Macro clock
       pins hang on the register tree.
     - hold at FF and setup at SS after routing
   * - R27
     - A 7 um channel has about 450 vertical tracks on M3, M5 and M7 against
       545 pin nets of the two columns facing it.
     - minor
     - About a fifth of the nets leave over the macros on M5 and M7, so the
       macro straps on M5 must leave those tracks. Width set from the global
       route.
     - first global route
   * - R28
     - R14's own figures, scaled by the square of the pitch, give 2.3 to 3.1%
       at 35 um, so the upper estimate has no margin.
     - moderate
     - Sign-off at 35 um with points under each pad decides. Above 3%, the chip
       is asked for 30 um over the block (1.7 to 2.3% by the same scaling).
     - sign-off IR check
   * - R29
     - Power-up with ``ts_rst_n`` held high. The core time registers have no
       reset of their own and are cleared only while both domains are in
       reset, so the time stays unknown in a four-state simulation.
     - minor
     - Both resets are asserted together at power-up, as the integration notes
       require. The interface specification does not yet say so.
     - both_resets run, four-state simulation after reset
   * - R30
     - A context cache admission stall or a command queue stall drops
       ``desc_ready``, but the interface specification lists only the aging
       slot, the record credits and the hold rule as reasons.
     - minor
     - The interface specification is to list every stall of the plan.
     - interleaved and storm runs
   * - R31
     - A configuration packet clears MISS_COUNT while an IU of the same link is
       in a pipeline. Whether the IU counts before or after the clear is not
       given.
     - minor
     - The clear takes effect before increments of the same cycle. The
       interface specification is to state that the order of a read or clear
       against IUs in flight is free.
     - config run
