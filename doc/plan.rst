Kasai-EXA plan
==============

Kasai-EXA tracks NVMe-over-FC exchanges for eight 64GFC links. The link
framers deliver one 256-bit descriptor per FCP frame on four descriptor
slots. A steering crossbar sends each descriptor to one of ``NUM_PIPES``
lookup pipelines by its link. Each pipeline matches the descriptor against
an exchange table and a command table held in six SRAM macros, updates the
exchange's context and writes event records. A command that replaces or
removes an exchange also leaves that exchange's old command entry to be
freed later, in a cleanup slot of its pipeline. An aging scanner makes
every pipeline check one exchange entry in each 16-cycle window, and the
configuration unit answers in-band register packets. The event merger sends
up to two 128-bit records per cycle to the capture writer. Every data port
lies on the south edge.

What is seen at the ports and in the registers is given in the Kasai-EXA
interface specification, which rules where the two documents differ. This
document gives the implementation, its floorplan and its clocking, and
derives the main sizes and margins. The block is implemented on ASAP7 and
closed at 1.1 GHz, and at 1.2 GHz in the speed grade of release 1.2
(section Speed grade). Figures marked as measured name the run that gave them.
The run records are kept in ``runs/``, and the testbench figures in the
verification chapter.

Size and levels
---------------

``NUM_PIPES`` is the only sizing parameter. It changes the number of
pipelines and nothing else, so no table depth or field width depends on it.
The requirements plan four pipelines and accept 2 to 4, set once from the
first synthesis so that the instance count at the first placement comes
nearest 80,000. The count at the first placement includes taps, end caps
and the scan flops, which replace plain flops one for one.

.. table:: First synthesis of the same RTL at each size

   ========== =========== ========== ============== ===================================
   NUM_PIPES  cells       registers  instances at   source
                                     placement
   ========== =========== ========== ============== ===================================
   4          139,246     38,211     about 148,000  synthesis at effort 2
   3          108,824     30,295     about 118,000  synthesis at effort 2
   2          78,183      22,395     not placed     synthesis at effort 2
   2          76,482      22,395     87,184         synthesis at effort 3, first placement
   ========== =========== ========== ============== ===================================

The cell counts are those of the synthesis log excerpts in
``tools/logs.rst`` and of the run record of the first synthesis. The
placement count is that of the first placement at two pipelines. The
counts at three and four pipelines add the synthesized cells of the further
pipelines to it (30,641 for the third and 61,063 for the fourth).

``NUM_PIPES`` is 2. Two pipelines come to 87,184 instances at the first
placement, 7,184 over the planned 80,000, while three would come to about
118,000. Two pipelines also stay well inside the about 110,000 synthesized
cells that one sign-off level fits on this machine, where three (108,824)
would stand at that limit and four are far beyond it. Synthesis runs at
effort 3, because effort 2 missed the timing estimate by 28 ps.

.. table:: Size at ``NUM_PIPES`` = 2

   ============================== ================== ========================
   item                           each pipeline      block
   ============================== ================== ========================
   macros 256x64                  4                  8
   macros 256x128                 2                  4
   macro area                     5,618 um2          11,236 um2
   cells, planned                 about 15,000       about 50,000
   cells, synthesized             26,167 to 27,745   76,482 to 79,165
   registers, synthesized         6,747              22,395
   instances, first placement                        87,184
   cells, present RTL                                81,038
   registers, present RTL                            22,425
   ============================== ================== ========================

A pipeline is near twice its planned size. Synthesized alone it gives
26,167 cells, and 27,745 after the three timing changes described in the
lookup pipeline chapter (section Timing). Its registers are dominated by
the context cache (2,224) and the two valid maps (1,536 at RTL freeze),
with the stage registers making up most of the rest. The block minus two
pipelines gives the shared units (slots, crossbar, merger, configuration,
aging and time) about 24,000 cells, against 20,000 planned: 79,165 less 2 x
27,745 is 23,675, and 76,482 less 2 x 26,167 is 24,148.

The present RTL differs from the frozen one in the pipelines alone. It
frees the old command entries of replaced exchanges through a cleanup
queue (section Cleanup queue), and a command into an empty exchange set
takes the allocation toggle alone as its way, so the exchange valid map
holds no victim bits. The block synthesis of the lookup pipeline chapter
(section Timing) gives 82,868 cells and 22,941 registers with the cleanup
and 81,038 cells and 22,425 registers with the toggle way as well. The
cleanup added 546 registers, 273 a pipeline. The toggle way took 516 off,
the 256 victim bits of each exchange valid map and two bits of each update
register, which leaves the two valid maps of a pipeline 1,280 flops. Each
pipeline now has about 940 cells more than at RTL freeze (81,038 less
79,165 is 1,873).

The block is one flat level. A hardened pipeline would add abstract views,
a share of the IR drop and a second clock balance across the boundary, and
it would shorten no path, since every long path runs between a pipeline and
the shared units. Flat timing also keeps the macro clock pins on the same
tree as the registers that drive them.

Clocks, resets and modes
------------------------

.. table:: Clocks

   =========== ======== ========================================= ==============================
   clock       period   drives                                    relation
   =========== ======== ========================================= ==============================
   core_clk    909 ps   every register but the time base          reference
   ts_clk      4.0 ns   time base counter and its Gray register   asynchronous to ``core_clk``
   =========== ======== ========================================= ==============================

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
on cells and nets, 27 ps of setup uncertainty and 8 ps of hold
uncertainty. IR drop and power are taken at TT (0.70 V).

.. table:: Modes

   ====== ============ ========== ================================================
   mode   scan_mode    scan_en    clocks
   ====== ============ ========== ================================================
   func   0            0          ``core_clk`` 909 ps, ``ts_clk`` 4.0 ns
   shift  1            1          both 10 ns, in phase, from the tester
   ====== ============ ========== ================================================

Exactly two signals cross between the clocks. The 64-bit time base crosses
as a Gray code, each bit through a two-flop synchronizer with its skew
bounded in the constraints, and the run status of the time base crosses as
one bit. The core side decodes the Gray code with a prefix XOR and
registers the result.

Both reset pins are active low and asynchronous. Each is sampled by a
two-flop synchronizer in its own domain, and the domain uses the result
synchronously, because the ASAP7 scan flops have no asynchronous reset. In
the core domain the port handshake registers (``desc_ready`` in every slot
and ``ev_valid`` in the merger) take the synchronizer output, and every
other register takes it one cycle later. No port therefore accepts or
offers a transfer while the logic behind it is in reset. Table validity is
kept in flops, so a core reset empties every table in one cycle and the
SRAM contents are never initialized.

The core time is kept off the core reset, so that elapsed times stay
consistent across it. When the time base is reset, its run status drops
one ``ts_clk`` cycle before the counter clears. The core domain then holds
its time and suspends aging, and when the counter runs again it continues
from the value it held and counts one restart. The core time registers
are cleared only while the core domain is in reset and the time base is
stopped, so at power-up both resets must overlap. The minimum lengths and
the power-up sequence are given in the interface specification, section
Clocks and resets, and derived in the integration notes, section Resets.

Units
-----

.. table:: Units

   ===================== ============= =====================================================
   module                count         function
   ===================== ============= =====================================================
   ``kasai_exa``         1             top level, reset synchronizers, scan ports
   ``exa_slot_in``       4             port registers, skid buffer, field extraction, hashes
   ``exa_steer``         1             link map, crossbar, round-robin per pipeline
   ``exa_pipe``          ``NUM_PIPES`` both tables, pairing check, context update, records,
                                       hiding compare, cleanup slot
   ``exa_valid_map``     2 a pipeline  valid bits of every set in flops, and a victim bit of
                                       every set in the command map
   ``exa_ctx_cache``     1 a pipeline  16-word write-back cache of context words
   ``exa_pipe_queue``    1 a pipeline  4-word command write queue
   ``exa_cleanup_queue`` 1 a pipeline  8-entry queue of old command entries with live bits
   ``exa_aging``         1             aging windows and sweep position
   ``exa_merge``         1             transport, record FIFOs, pair selection, output
   ``exa_config``        1             registers, statistics counters, answers
   ``exa_timebase``      1             ``ts_clk`` counter and Gray register
   ``exa_time_sync``     1             synchronizers, Gray decode, core time, epoch
   ``exa_sram_256x64``   4 a pipeline  exchange key ways, command ways
   ``exa_sram_256x128``  2 a pipeline  context ways
   ``exa_clock_gate``                  ICG cells, test enable on ``scan_en``
   ``exa_sync``                        two-flop synchronizer
   ``exa_reset_sync``    2             reset synchronizer, pin selected in scan mode
   ===================== ============= =====================================================

SRAMs, clock gates and synchronizers are instantiated only through their
wrappers. The macros are ``fakeram_256x64`` and ``fakeram_256x128``, with
one port, one access a cycle and read data valid only in the cycle after a
read. The design relies neither on read-during-write data nor on held
outputs.

.. table:: Tables of one pipeline

   ================= ================= ===== ====================================================
   table             macro             ways  word
   ================= ================= ===== ====================================================
   exchange key      fakeram_256x64    2     exchange key (initiator, target, OX_ID)
   exchange context  fakeram_256x128   2     ``context_t``
   command           fakeram_256x64    2     ``command_entry_t`` (tag 48, exchange index 8, way 1, generation 7)
   ================= ================= ===== ====================================================

The layouts of the context word and the command word are the types of the
package ``exa_pkg``. The generation is 7 bits in both tables, so that the
command word is 48 + 8 + 1 + 7 = 64 bits. The context word carries the
command index, the command way and the generation of its command entry,
all written when the command commits.

Pipeline edges
--------------

Edges are counted from the accept edge E0, at which a slot's port register
takes the descriptor. An SRAM access at an edge means that the macro
latches its address, enable and write data there, all formed in the cycle
before. Each table is accessed at one fixed edge, so accesses of different
descriptors never meet on a port. Context write-backs and command queue
drains use a port that is idle at its edge.

.. table:: Edges of one descriptor without contention

   ===== ================================ ====================================================
   edge  registered or latched            work in the cycle before the edge
   ===== ================================ ====================================================
   E0    slot port register (accept)
   E1    slot stage                       field extraction, both hashes, target pipeline
   E2    pipeline input register          crossbar alone
   E3    key ways                         admission, exchange valid map, reservations, free
                                          way, command valid map looked up for E5
   E4    context ways                     key compare, table way, cache lookup, context read
                                          unless cached, write-backs in idle ways
   E5    command ways                     command index from the early context or the hash,
                                          free command way, queue drains in idle ways
   E6    check register                   queue bypass, tag, pointer and generation compare,
                                          hiding compare against the cleanup queue
   E7    update register                  context base with forwarding, pairing, outcome,
                                          new context, age, cleanup push
   E8    record register (retire)         record and statistic, context cache write or drop,
                                          valid maps, retire history, cleanup queue kill
                                          and pop
   E9    transport register               record carried to the merger
   E10   FIFO write                       per-source record FIFO
   E11   output register                  pair selection, ``ev_valid`` at the pins
   E12   taken by the capture writer      ``ev_ready`` high
   ===== ================================ ====================================================

Accept to record is 12 cycles against the specification's bound of 13.
The latency run measures 12 cycles (sign-off 5). The exceptions are those
of the interface specification, section Ordering and throughput: a command
held by the cleanup queue rule (section Cleanup queue), commands held by
the hold rule and the descriptors behind them, and commands that contend
for the command table's write port. The spare cycle was kept for a second
transport register between the pipelines and the merger, which the routed
layout has not needed. A descriptor that arrives while its pipeline takes
the aging slot is not delayed, because the slot takes the first idle input
cycle of the window.

The update at E7 takes its base from the youngest older result for the same
index and way: the update register at distance 1, three retire history
registers behind E8 at distances 2 to 4, and the cache word or the E4 read
data from distance 5 on. The loop that must close in one cycle is update
register to update register. The history registers replace the second
cache lookup at the update stage that was first planned, so no cached word
can be evicted from under a descriptor in flight. The stages, forwarding
paths and stalls are given in the lookup pipeline chapter.

Cycle budgets
-------------

The budgets below are at SS with the 5% derate included in the cell
figures. The kit's slow-corner scan flop (``SDFHx1``, LVT) takes about
85 ps from clock to output and about 25 ps of setup at the slews and
loads of a pipeline register. The macros have one timing view for every
corner, with 218 ps from clock to output and 50 ps of setup and hold.
Because the view is typical only, the constraints derate the macros by
10%, which gives 240 ps and 55 ps at SS. Every figure that rests on the
macro view is an estimate.

.. table:: Single-cycle budgets at SS

   ============================================== =================== ======
   path                                           derivation          budget
   ============================================== =================== ======
   register to register                           909 - 27 - 85 - 25  772 ps
   macro to register                              909 - 27 - 240 - 25 617 ps
   register to macro                              909 - 27 - 85 - 55  742 ps
   E3 to E4, key data to context address          909 - 27 - 240 - 55 587 ps
   E4 to E5, context data to command address      909 - 27 - 240 - 55 587 ps
   ``desc_valid``, ``desc_data`` to port register 909 - 27 - 364      518 ps
   port register to ``desc_ready``                909 - 27 - 364      518 ps
   output register to ``ev_valid``, ``ev_data``   909 - 27 - 455      427 ps
   ``ev_ready`` to the output hold enable         909 - 27 - 455      427 ps
   ============================================== =================== ======

A register-to-register path has room for about 15 levels of simple gates
at about 50 ps a level with local wire. The two paths through a macro are
the tightest in the core. E3 to E4 carries the 64-bit key compare of both
ways, the way select and the context address and enable. E4 to E5 carries
the context read data or the cached word, the command index and the
command address. Each has 587 ps, from which about 60 ps is kept for hold
padding, because the macro asks for 50 ps of hold at every corner and
repair pads the short paths into a macro pin on the same net as the long
ones. About ten levels remain for the logic.

The port budgets are counted from the mean clock arrival at the port
registers, which are balanced within 30 ps of that mean. The worst port
register therefore has 488 ps on the descriptor inputs and 397 ps on the
event outputs and on ``ev_ready``. The registers sit next to their pins,
so these paths hold a few buffers of wire. ``ev_ready`` is used
unregistered as the hold enable of the 258 event output registers and the
read side of the holding stage, which a buffer tree of three levels
covers.

.. table:: Timing as measured at the slow corner, function mode

   ===================================== ============ ==========================================
   stage                                 worst slack  run
   ===================================== ============ ==========================================
   synthesis, two pipelines, effort 3    +2 ps        first synthesis, layout estimate
   synthesis, present RTL                +10 ps       block synthesis with the toggle way,
                                                      layout estimate
   placement at density 0.75             -16.5 ps     first placement
   routed layout                         +39.2 ps     third route (hold +3.9 ps at FF)
   routed layout, M6 share at 15%        +70.2 ps     the flow's final report (hold +5.8 ps)
   sign-off                              +67.1 ps     sign-off 5 (hold +4.4 ps at FF)
   ECO layout, kit update RC             +53.0 ps     sign-off 5, ECO build (hold +4.6 ps
                                                      at FF)
   ===================================== ============ ==========================================

Sign-off 5 laid out the present RTL, with the cleanup of old command
entries and the allocation toggle as the only way choice. Its worst setup
paths are set by logic depth rather than wire. They are the 32-bit stale
counters of the configuration block (16 and 17 levels), the path of
pipeline 1 from its E5 stage register into the pointer compare of the
check register (13 levels), and the update into the E7 effect register
(23 levels). The worst-path report of the routed layout reads
+63.6 ps on the first of them.

Throughput and stalls
---------------------

A pipeline takes one descriptor per cycle except in its aging slot, one
cycle in every 16-cycle window. The slot takes the first cycle of the
window in which no descriptor waits, or the last cycle of the window if
none is idle, so at full load a pipeline takes exactly 15 descriptors in
16 cycles. The windows of the pipelines are staggered by four cycles.
While an old command entry waits in the cleanup queue, the ninth cycle of
each window is given to a cleanup slot as well. Traffic in which no
command reuses the key of a valid exchange never gives up that cycle.

.. table:: Throughput bar

   ============= ===================== =====================================
   NUM_PIPES     descriptors a cycle   measured by the workload run
   ============= ===================== =====================================
   4             3.75                  3.7488 to 3.7500 over seeds 1 to 12
   3             2.8125                not built
   2             1.875                 1.875000 with every seed from 1 to 12
   ============= ===================== =====================================

The bar is ``NUM_PIPES`` x 15/16 with the default link map, which sends
slot ``s`` to pipeline ``s mod NUM_PIPES``. At the built size of two
pipelines the bar is 2 x 15/16 = 1.875, and the workload run meets it. The
specification's goal of 3.75 is the throughput of four pipelines. It
stands as an open item of sign-off (``signoff/pending``) with the figure
of 1.875. Six of the twelve seeds at four pipelines fell short of 3.75 with
3.7488 to 3.7498, each after a command took the last free way of its set,
as the verification chapter records. Those runs were made before the later
pipeline changes and have not been repeated.

Besides the aging slot and the forced cleanup slot, a pipeline stops taking
descriptors only in the cases below. Each one holds the descriptor at the
pipeline input, before the SRAM stages, because those stages cannot be
held.

.. table:: Stalls and their bounds

   ============================ ============================================= =============================================
   stall                        condition at the input register               bound
   ============================ ============================================= =============================================
   aging slot                   one cycle a window                            1 cycle in 16
   record credits               a command, response, ABTS or aging slot       one source sends at most 8 records in any
                                finds no uncommitted credit                   11 cycles while ``ev_ready`` is high
   context cache admission      free or clean words not more than the         no stall while at most ten words are dirty,
                                commands, XFER_RDY and data IUs in E3 to E7   unbounded while one way is read every cycle
   command write queue          queued words, commands in E3 and E4 and       no stall while no command in flight meets a
                                late-deciding commands in E5 and E6 reach 4   full command set
   cleanup queue                queued old entries and commands in E3 to E6   only while four or more entries wait, and the
                                reach 8                                       record within 20 cycles of the accept edge
   forced cleanup slot          an old entry that no slot carries waited in   1 cycle in 16 while entries wait
                                the window's eighth cycle
   hold rule                    a command's set has no free way and a         until those descriptors leave E7, at most
                                descriptor or aging slot in E3 to E7 may      five cycles
                                still free one
   event backpressure           ``ev_ready`` low                              the FIFOs fill, then the credit stall
   ============================ ============================================= =============================================

Record credits
~~~~~~~~~~~~~~

Each source (every pipeline and the configuration unit) owns a FIFO of
``FIFO_DEPTH`` = 8 records in the merger and starts with 8 credits. A
descriptor or aging slot that may send a record is admitted only while an
uncommitted credit is left, so no record is ever dropped. A credit is held
from the admission edge until the merger has taken the record from the
FIFO at E11 and returned the credit through a register, which the source
counts at E12. The next descriptor that can use it is admitted at E13, so
a credit serves one record in 11 cycles. With ``ev_ready`` high a single
source can therefore send 8 records in 11 cycles, about 0.73 a cycle, and
a pipeline whose every descriptor makes a record (a command storm into
full sets) runs at no more than that rate even when the merger is
otherwise idle. Data
and XFER_RDY IUs make no record and need no credit.

The storm run measures 1.401042 records a cycle (sign-off 5) with both
pipelines storming at once, each fed by one slot, against 2 x 8/11 = 1.45
from the credits alone.
The sustained workload makes about one record for every 35 descriptors (a
completion per exchange of 4 KB to 128 KB in 2 KB frames), far below either
bound.

While an aging slot is due, a head that may send a record leaves the last
uncommitted credit to the slot, which takes it in the same cycle. A slot is
therefore skipped only when no credit is free in any cycle of its window,
which needs ``ev_ready`` to hold records back. Its entry is then checked
one sweep (8,192 cycles) later, so an exchange past its threshold is
reported within 8,192 x (n + 1) cycles, where n is the number of its slots
skipped in this way.

Context cache
~~~~~~~~~~~~~

Every context change is written into the context cache at E8. The cache
holds 16 words and is fully associative on index and way. An E4 read is
skipped when the word is cached, and one dirty word a cycle is written back
at an E4 edge where its way is idle, way 0 first. A descriptor is admitted
only while the free and clean words outnumber the commands, XFER_RDY and
data IUs in E3 to E7, of which there are at most five, so the cache holds
up to ten dirty words without a stall.

Traffic of whole sequences keeps a few exchanges a pipeline active at a
time and hits in the cache. Frame-interleaved traffic over more exchanges
than words misses on every data IU. Each miss reads its own way at E4 and
leaves the other way idle, so the cache can write back one word in almost
every cycle against 15/16 dirty words a cycle to retire, but only while
the misses alternate between the ways. New exchanges therefore alternate
between the two ways. A command into an exchange set with both ways free
takes the pipeline's allocation toggle as its way, whatever the set held
before. A way chosen from a victim bit of the set as well put every new
exchange into way 1 after 64 exchanges had opened in turn in 64 sets and
closed, and the interleaved run with its history phase fell to 0.601562
and 0.596354 descriptors a cycle. With the toggle alone the same run
reaches 0.9375 on both pipelines (design review, case R58). The
interleaved run measures 0.9375 descriptors a cycle on its lowest pipeline
with 64 exchanges served round-robin in opening order (sign-off 5).

The toggle spreads the misses where the exchanges are served in opening
order, but the turn order is the traffic's. A turn order that groups the
exchanges of one way reads that way in every cycle, and its dirty words
find no edge. Take a run of n misses on one way with W = 16 cache words.
Each miss leaves a dirty word of that way, at most W of them can still be
cached when the run ends, and the single-port way takes one read or one
write an edge, so the run lasts at least 2n - W cycles whatever the
write-back policy. The rate is then at most min(15/16, n/(2n - W)), which
falls below 15/16 beyond 17 exchanges and towards 1/2 for long runs. A
turn order can group every open exchange of a way, 256 a pipeline, so
15/16 for any order needs a two-port context macro for each way or a cache
of about 14/15 of a way (239 words a pipeline). The design keeps
single-port ways and 16 words, and the shortfall is a miss against the
specification's rate and latency (verification chapter, section Misses).
With the 64 exchanges picked at random for every frame, the pipeline unit
bench stalled for about 0.2% of cycles, a figure of that traffic alone.

Command write queue and hold rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A command writes its new command entry at E5 into a free way, chosen at E4
from the command valid map looked up a stage early and the reservations of
the commands ahead. A command without a free command way reads both ways
and decides at E7, where it takes over the matching entry, allocates a way
that an older descriptor has freed, or overflows. Its entry then waits in
the 4-word command write queue, which drains its oldest word at an E5 edge
where that word's way is idle and is bypassed into the command read data at
E6. A direct write to the same index and way removes the queued word. A
command is admitted only while the queued words, the commands in E3 and
E4, and the late-deciding commands in E5 and E6 stay below 4.

A command whose exchange set has no free way, counting the ways reserved
by older commands in flight, is held at the input while an older
descriptor or aging slot in E3 to E7 of the same set may still free a way:
any command at E3, a command that may reuse or decide late, a response or
ABTS of another key, or a live aging slot. Without the hold, the command
would be reported as overflow although the set is not full in acceptance
order. The hold lasts until those leave E7, at most five cycles. Because
the reservations count, a command is also held behind an older command of
its set that replaces an entry, even one on its own exchange key, in a set
that does not hold two exchanges in acceptance order.

Cleanup queue
~~~~~~~~~~~~~

A command that replaces or removes a valid exchange (a takeover in place,
a reuse into the free way, or the removal by a command that is not
tracked) must also free that exchange's command entry. The entry lies in
another command set, and no command port is free for it at a fixed edge.
The command therefore pushes the entry, taken from the old context, into
the pipeline's cleanup queue at E7. The queue holds eight entries in
flops, each with the command index and way, the exchange index and way,
the generation and a live bit. Every command change at E8 clears the live
bit of the queued entries of that command entry.

Until it is freed, a queued entry is hidden. At E6 a command compares each
command way that it read with the live entries of its command index, on
exchange index, exchange way and generation, and a hidden way counts as
free. An old entry thus never makes a conflict or an overflow while it
waits. A cleanup slot frees the oldest live entry. It enters E3 in a cycle
that neither the head nor the aging slot takes, reads the entry's command
way at E5, checks the pointer and generation at E6 and clears the command
valid bit at E8. It reads no context, takes no record credit and is never
a forwarding source. While an entry waits, the ninth cycle of each window
is kept for a slot.

A command is admitted only while the queued entries and the commands in E3
to E6 stay below eight, since each of them may push one entry. The rule
holds a command only when four or more entries wait, and the
specification then allows its record 20 cycles from the accept edge. An
old entry is freed at most 141 cycles after its command's accept edge,
plus the cycles that the command waited for its pipeline. A pipeline that
receives only replacing commands runs at about 15 descriptors in 32
cycles, as the interface specification states (section Ordering and
throughput).

Floorplan
---------

Outline
~~~~~~~

The outline is a 2:1 rectangle with its long side south, sized for 62%
utilization at the start (standard cells with their scan growth, taps and
macros over the core). The core is snapped to whole rows of 0.27 um and to
the placement grid, and the die adds a margin of 1.08 um on every side for
the pins.

.. table:: Outline from the first synthesis, ``NUM_PIPES`` = 2

   ======================== =====================================
   item                     value
   ======================== =====================================
   standard cells           12,303 um2 (76,482 cells)
   scan growth              1,633 um2 (22,395 flops)
   taps and end caps        207 um2 (estimate)
   macros                   11,236 um2 (12 macros)
   sum                      25,379 um2
   core at 62%              40,934 um2, about 286 x 143 um
   core, snapped            287.28 x 142.56 um (528 rows)
   die                      289.44 x 144.72 um, exactly 2:1
   utilization              62.0% estimated, 61.7% as placed
   ======================== =====================================

The planned cell area of 14,000 to 20,000 um2 at four pipelines would have
given a core of 343 x 172 um to 370 x 185 um.

The outline was fixed at RTL freeze (RTL of ``d44321b``) from the
synthesis of the frozen RTL: 79,165 cells (12,636 um2 with 1,633 um2 of
scan growth, 210 um2 of taps and 11,236 um2 of macros) fill 61.9% of a
core of 289.44 x 143.64 um, in a die of 291.60 x 145.80 um, exactly 2:1.
It stands in ``flow/outline.mk``, which the floorplan reads, and the
sign-off configuration holds the die to it by two goals, so a later
synthesis cannot move it. ``make outline`` sizes it again from the current
netlist for comparison.

The present RTL synthesizes to 23,847 um2 against 23,644 um2 for the
frozen RTL, in the block synthesis of the lookup pipeline chapter. The
203 um2 more take half a point of the frozen core, so the outline stays
near 62.4%, inside the 1.5 points around 62% that the floorplan check
allows. Sign-off 5 measured a utilization of 65.8% with 98,900 placed
cells, the clock tree, hold cells and taps included, and 66.0% with 99,358
cells in the ECO build.

Macro row and channels
~~~~~~~~~~~~~~~~~~~~~~

The 12 macros form one row along the north edge, flush with the core
edge, grouped by pipeline from west to east. Each pipeline takes four
columns of 84 um height. The two key ways stand one over the other with
pins east, a channel follows, then context way 0 with pins west and context
way 1 with pins east, a second channel, and the two command ways one over
the other with pins west. Every channel therefore serves the pins of the
two columns that face it, and the backs of the columns abut. The macros'
pins lie on M4 along one side and their obstructions cover M1 to M4 only,
so M5 to M7 route over them.

.. table:: Macro row at two pipelines

   ========================== ====================================
   item                       width
   ========================== ====================================
   8 columns of 16.72 um      133.8 um
   4 channels of 7 um         28.0 um
   row                        161.8 um
   core                       287.3 um
   spare                      125.5 um, 62.7 um at each end
   ========================== ====================================

The spare width is well over twice the 14 um that a row piece needs for a
tap, so the row is centred and the channels stay at 7 um. At four
pipelines the row would take 323.5 um. The channels are for routing only
and lie under hard placement blockages, because rows shorter than 14 um get
no taps. A 7 um channel holds about 450 vertical tracks on M3, M5 and M7,
against 545 pin nets of the two columns facing it, so about a fifth of
those nets climb to M5 or M7 over the macros.

Each macro is moved by less than one M4 pitch so that its pins lie on the
M4 tracks, and the two macros of a stack stand four M4 tracks (0.192 um)
apart. At plain grid points none of the 2,180 macro pins could be reached,
and abutted stacks left four spacing faults at the pins of the lower
macro.

Bands
~~~~~

The north band is the macro row, 84 um plus a 2 um halo, about 60% of the
core height. Each pipeline's logic lies under its own macro
group and spreads south as far as its cell area requires. The slot stages
sit under their pins, the crossbar, the aging scanner and the configuration
unit in the middle of the south band, and the event merger and the output
registers at the east end under the event pins. The time base and its
synchronizers sit at the west edge next to ``ts_clk``.

The outline counts the macros, but the band holds most of their area, so
the rows are only about 55% full. Placement therefore runs at a target
density of 0.75, which packs the logic under the band. At a density of
0.62 the placer spread the logic over every row, and the placed worst slack
fell to -131 ps against -16.5 ps at 0.75 on the same netlist.

The crossbar's four slot buses of 206 bits (``request_t``) and the record
paths of about 130 bits on their way east cross the south band.

Routing
~~~~~~~

Global routing leaves 25% of the tracks of every layer to detailed
routing, the platform's share, except on M6, which keeps 15%. Over the
macro band M1 to M4 are obstructed, so M6 carries every horizontal wire
there and has no pin to reach. The logic in the rows beside the band
reaches the SRAM pins across the outer stacks (the key ways of pipeline 0
and the command ways of pipeline 1), and at 25% those wires overflowed
M6 by about one track in nine over the stacks' outer edges.

.. table:: Global routing overflow, tracks over the adjusted capacity

   ============================== ========== ================ =============
   run                            overflow   by layer         router rounds
   ============================== ========== ================ =============
   third route                    66         not kept         11
   sign-off 4, M6 at 25%          115        M2 14, M4 30,    9
                                             M6 71
   M6 share at 15%                33         M2 2, M3 1,      6
                                             M4 18, M6 12
   sign-off 5, M6 at 15%          51         M2 11, M4 32,    6
                                             M6 8
   ============================== ========== ================ =============

No gcell edge was short of tracks in any of these runs, and detailed
routing ended without violation in each, so the channels stay at 7 um and
the utilization at 62%. Routability-driven placement and partial placement
blockages over the hot areas moved the overflow instead of removing it,
and were not kept. Of the 33 tracks left in the run with the M6 share at
15%, 14 on M4 lie in the configuration block and the 12 on M6 at the east
edge of the command stack of pipeline 1. Both follow from the floorplan,
which is frozen. The 51 tracks of sign-off 5 are counted at the end of the
router's extra iterations on the present RTL, most of them on M4, and 49
remained after the repairs at global routing.

Pins
~~~~

.. table:: Pins by edge

   ====== ======= ==========================================================
   edge   pins    ports
   ====== ======= ==========================================================
   south  1,291   ``desc_data`` 1,024, ``desc_valid`` 4, ``desc_ready`` 4,
                  ``ev_data`` 256, ``ev_valid`` 2, ``ev_ready`` 1
   west   38      clocks 2, resets 2, ``scan_mode``, ``scan_en``,
                  ``scan_in`` 16, ``scan_out`` 16
   north  0
   east   0
   ====== ======= ==========================================================

The south pins follow the table in the interface specification, section
South edge pin order, from west to east on M5, with 4 um kept free at each
corner. On the 289.44 um edge they stand about 0.22 um apart, one pin in
every four or five M5 tracks. Signals route on M2 to M7 and clocks on M4
to M7, and M8 and M9 carry power only.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails in the rows, M5 and M6 straps over the core,
macro straps on M5 over the macros' M4 supply pins, tied up to M6 and M8
at short intervals, and an M8 and M9 mesh on top. The block is fed from
the chip's bump array over its whole area. Each bump is entered as power
source points on the M9 straps under its pad, and each rail's bumps stand
35 um apart.

Static IR drop must stay within the specification's 3% of the supply on
each rail, 21 mV at TT. The macros are taken at 4.0 mW per 256x64 and
6.5 mW per 256x128, 58 mW for the 12 macros. Over the two macro groups
(161.8 x 84 um) that is about 4.3 W/mm2, close to the 4.0 W/mm2 of the
planned band at four pipelines. The drop through the mesh grows with the
square of the bump pitch at a given density, which is why the pitch is
bounded from above.

.. table:: Power and static IR drop at TT

   ============================== ===================== ==============
   figure                         value                 run
   ============================== ===================== ==============
   IR drop, VDD                   2.32% (16.3 mV)       sign-off 5
   IR drop, VSS                   1.43% (10.0 mV)       sign-off 5
   power on the workload run      138.4 mW              sign-off 5
   of it SRAM macros              96.0 mW               sign-off 5
   of it clock tree               9.1 mW                sign-off 5
   of it leakage                  1.7 mW                sign-off 5
   ============================== ===================== ==============

The figures are those of the original build. The ECO build draws
139.0 mW, and its drop rounds to the same figures. The drop is static, with the 64 bump
points of each rail as ideal sources. The macro power rests on the macros' Liberty views and the specification's
figures per macro, so both power and drop are estimates.

Clock tree
----------

``core_clk`` enters at the west edge and feeds one tree for every register
and every macro. Each macro's clock pin has a ``BUFx12`` of its own in the
row below the band, fed from the input of the nearest leaf buffer of the
register tree, so that the macro is clocked with the registers that launch
its address and capture its data while its long wire stays off the
register leaf. The port registers along the south edge are balanced within
30 ps of their mean arrival, which is the reference of the port budgets.
Register banks with an enable are gated by ICG cells whose test enable is
``scan_en``, sized to ``ICGx4`` before the tree is built. ``ts_clk`` feeds
a small tree at the west edge, for the counter, its Gray register and the
reset synchronizer of its domain. Clock path slew is limited to 60 ps at
every corner.

.. table:: Clock tree, function mode, slow corner

   ============================ ======================== ========================
   item                         third route              sign-off 5
   ============================ ======================== ========================
   clock gates                  ``ICGx1``                ``ICGx4``
   ``core_clk`` registers       22,263                   22,293
   insertion delay              294 to 321 ps            331.5 to 348.9 ps
   mean insertion delay         304 ps                   339.5 ps
   skew at the registers        27.5 ps                  17.4 ps
   port registers from the mean 9.4 ps at most           6.3 ps at most
   SRAM clock pins              +3 to +30 ps             +4.6 to +23.8 ps
   ``ts_clk`` registers         133, 87 to 95 ps         133, 184.5 to 189.3 ps
   worst clock path slew        67.0 ps, 7 pins over     56.9 ps
                                60 ps
   ============================ ======================== ========================

Both columns come from the project's clock tree measurement of the routed
layout. The seven pins over the slew limit in the third route lay behind
one clock gate, then an ``ICGx1``. With the gates sized to ``ICGx4``, the
worst clock path slew over three corners and both modes was 56.9 ps
(sign-off 5).

Scan
----

Every flop is a scan flop, swapped after the floorplan. The flops are
stitched by location after the first global placement into 16 chains, from
``scan_in[i]`` to ``scan_out[i]``, whose lengths differ by at most one
flop. The 22,425 flops of the present RTL make chains of 1,401 or 1,402
flops, and the scan shift of sign-off 5 passed on all 16 chains. The ``ts_clk`` flops stand at the head of chain 0, in order of
position, and a lockup latch on ``ts_clk`` follows the last of them, so
that the skew between the two trees in shift mode cannot cause a hold
race. The latch is placed where the chain passes from a ``ts_clk`` flop to
a ``core_clk`` flop. Placed after the last ``ts_clk`` flop of the unsorted
list, it once left the chain's last ``ts_clk`` flop feeding a ``core_clk``
flop directly, which missed shift hold by 226 ps at SS. No chain ends on
the first stage of a synchronizer, because that stage must drive only its
second stage. ``scan_en`` is distributed by a two-level buffer tree with at
most 32 loads a buffer. Each scan input has a port buffer and two hold
cells before its first flop, because the tester's data changes at the mean
clock arrival. Shift runs at 100 MHz, which the shift mode constraints
time.

Cells
-----

Cells are LVT. SLVT cells are used only where a path needs them, up to
25% of the instances, counted by the project's own script on the placed
and the routed design. The third route held 10.1% SLVT. The routed layout
of sign-off 5 holds 1.51% of 98,900 cells, and its ECO build 1.51% of
99,358. The flow chapter gives the don't-use list and the cell choices of
each stage.

Kit update
----------

After the first sign-off the kit changes in two ways. Every xp33 cell of
the L, R and SL libraries and the AO33, OA33, AOI33 and OAI33 families go
onto the don't-use list, and wire capacitance rises by 10% on M1 to M3 and
by 6% on M4 to M7. Both are applied by script to a run-time copy of the
platform at build time. The signed-off routed database is then taken to
the new kit by an ECO, with the floorplan, the pins and the macros frozen.
The ECO removes every banned instance, repairs timing under the new RC and
records the instances added, resized and removed.

The ECO needs free row area for resized and added cells, and at least 8%
of the row area must be free at the end of the original build. After
placement 44.6% is free by the floorplan check of sign-off 5,
because the macro band takes a large share of a core whose utilization
counts the macros.

The layout of sign-off 5 held 458 banned instances, all ``AO33x2`` and
``OA33x2`` (452 LVT and 6 SLVT), since synthesis bars every fractional
drive already. No allowed cell has their function, so the ECO splits each
into a three-input AND or OR and an ``AO31x2`` or ``OA31x2``. On that
layout it added 916 cells and removed 458, resized none and moved none of
the others, and the standard cell area rose from 16,024 to 16,100 um2.
The legalizer moved the farthest new cell 8.6 um, where the nearest free
place was. Under the new RC the ECO build has +53.0 ps of setup at SS and
+4.6 ps of hold at FF in sign-off, against +67.1 ps and +4.4 ps for the
original build under the installed RC (sign-off 5). ``make signoff``
builds the ECO from the original build's routed database and signs off
both builds, and in sign-off 5 each ended with 29 checks passed and none
failed.

Functional ECO
--------------

Release 1.1 changes the rule for a replacing command whose matched
exchange's own old command entry fills its command set, which now counts
as a free way (design review R51, R59 to R70). It is made on the
kit-update build's routed database, under the updated kit, and the frozen
RTL and the 1.0 scripts stay as they are. The change is written as a
module whose inputs are registers only, so that it reaches the update
loop as a mask on two registered command valid bits and one flipped bit
of a registered command address, and nowhere else. Each patch is mapped
alone to the updated kit's cells and joined to the named registers of the
routed netlist. No register is added, so the scan chains and the clock
tree stay as they were.

The masks sit at the start of the update stage's paths, so they take the
whole depth of the patch, 150 to 200 ps at SS without wires, from paths
that had at least 210 ps to spare. The stage repairs first with new cells and
then resizes the start gates of paths that still miss where they stand.
On the layout of this release it added 1,354 cells, resized 13, removed
none and moved none of the others, and its own timing, which reads as
sign-off's does, ended at +11.6 ps of setup at SS and +4.6 ps of hold at
FF (run record ``runs/eco2.rst``).

Speed grade
-----------

Release 1.2 adds a 1.2 GHz speed grade, the fast build, with the sign-off
configuration ``kasai_exa_fast``. It is the release 1.1 function, the frozen
RTL with ``eco/r51.patch`` applied to a copy (``eco/design.json``, BLOCK_INFO
version 2), synthesized afresh on the updated kit with a ``core_clk`` period
of 833 ps. It is laid out in the release 1.1 outline with the same pins, pin
order and macro placement, so that the chip can take it in place of
release 1.1. The three released builds stay as they are. The limits of the
fast build (``signoff/kasai_exa_fast.limits.toml``) are those of release
1.1 with the period at 0.833 ns, the macro power for IR raised with the
clock to 4.4 mW per 256x64 and 7.1 mW per 256x128 macro, and no
``set_max_delay`` longer than 0.833 ns.

Budgets at 1.2 GHz
~~~~~~~~~~~~~~~~~~

The budgets are derived as in section Cycle budgets, with 833 ps in place
of 909 ps.

.. table:: Single-cycle budgets at SS, 1.2 GHz

   ============================================== =================== ====== ===========
   path                                           derivation          budget at 1.1 GHz
   ============================================== =================== ====== ===========
   register to register                           833 - 27 - 85 - 25  696 ps 772 ps
   macro to register                              833 - 27 - 240 - 25 541 ps 617 ps
   register to macro                              833 - 27 - 85 - 55  666 ps 742 ps
   E3 to E4, key data to context address          833 - 27 - 240 - 55 511 ps 587 ps
   E4 to E5, context data to command address      833 - 27 - 240 - 55 511 ps 587 ps
   ``desc_valid``, ``desc_data`` to port register 833 - 27 - 364      442 ps 518 ps
   port register to ``desc_ready``                833 - 27 - 364      442 ps 518 ps
   output register to ``ev_valid``, ``ev_data``   833 - 27 - 455      351 ps 427 ps
   ``ev_ready`` to the output hold enable         833 - 27 - 455      351 ps 427 ps
   ============================================== =================== ====== ===========

Every path loses the whole 76 ps of the shorter period, because the
uncertainty, the flop and macro figures with their derates and the port
budgets do not scale with the period. The port budgets stay in
picoseconds, since the framer and the channel do not speed up with this
block. With the port registers up to 30 ps from the mean arrival, the worst
of them has 412 ps on the descriptor inputs and 321 ps on the event outputs
and on ``ev_ready``.

SLVT gives the time back. In the SS Liberty files of the kit's run-time
copy an SLVT gate takes about 0.80 of the delay of its LVT twin. At 40 ps of
input slew and 2 fF of load, the mean of rise and fall is 18.6 ps against
23.1 ps for ``NAND2x1`` and 11.9 ps against 15.1 ps for ``INVx2``, and the
ratio of ``INVx2``, ``NAND2x1``, ``NOR2x1``, ``AO21x1`` and ``BUFx2`` lies
between 0.79 and 0.83 at slews of 20 to 40 ps and loads of 1 to 4 fF. At
about 50 ps a level with local wire, a register-to-register path holds about
14 levels of LVT gates against 15 at 1.1 GHz, and about 17 levels at
40 ps a level in SLVT. A path that filled its 772 ps in LVT fits into 696 ps
with about half of its gates in SLVT (0.5 x 0.2 x 772 = 77 ps). The two
paths through a macro keep about 450 ps for logic after the 60 ps of hold
padding, nine levels in LVT and eleven in SLVT.

Trial synthesis and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the first layout the patched RTL was synthesized on the updated kit
at 833 ps, once with LVT alone and once with LVT and SLVT. Timing and area
are synthesis's own estimate of the layout. The area includes the macros.

.. table:: Synthesis of the release 1.1 function on the updated kit

   ==================== ====== ============ ================= ==========================================
   run                  cells  area         clock estimate    latest path
   ==================== ====== ============ ================= ==========================================
   1.1, LVT, 909 ps     81,019 23,847.4 um2 met, 2 ps spare   ``g_pipe[1].u_pipe.s6_exchange_valid[1]``
                                                              to ``s7_effect[145]``
   LVT, 833 ps          82,208 24,009.9 um2 missed by 28 ps   ``g_pipe[0].u_pipe.s6_same_index[0]`` to
                                                              ``s7_effect[144]``
   LVT and SLVT, 833 ps 80,634 23,818.7 um2 met, 4 ps spare   ``u_merge.ev_data[133]`` to the port
                                                              ``ev_data[133]``
   ==================== ====== ============ ================= ==========================================

The first row is release 1.1's synthesis of the patched copy (``make
eco2-synth``). At 833 ps with LVT alone the update loop into the E7 effect
register misses. With SLVT allowed, synthesis uses 5,642 SLVT cells
(7.0%), the loop meets the estimate, and the latest path becomes an event
output. The fast build uses this netlist (``build/fast/synth``).

The first placement of the fast build was timed at SS with the kit's wire
values (``make fast-place-timing``). It read -39.3 ps of worst slack and
-787.2 ps of total negative slack on 41 endpoints, before the clock tree and
the flow's repair (run record ``runs/fast.rst``).

.. table:: Trial placement at SS, failing endpoints by path group

   ======== ========= =========== ===========================================================
   pipeline endpoints worst slack path group
   ======== ========= =========== ===========================================================
   1        2         -39.3 ps    update loop, check register into the E7 update register
                                  (``s6`` to ``s7_change`` and ``s7_effect``)
   0        16        -37.6 ps    context read data into the command write queue (context
                                  way 1 to ``u_queue.entry_data``)
   1        4         -26.5 ps    check register into the input register by the hold rule
                                  (``s6`` to ``head_request`` and ``skid_request``)
   1        2         -25.4 ps    late way choice into the command write queue (``s6`` to
                                  ``u_queue.entry_way``)
   1        15        -11.3 ps    key read data into the E4 cache word (key way 1 to
                                  ``s4_cache_word``)
   1        1         -10.2 ps    E5 stage into the check register (``s5`` to
                                  ``s6_exchange_valid``)
   0        1         -2.6 ps     E5 stage into the input register (``s5`` to
                                  ``head_request``)
   ======== ========= =========== ===========================================================

The frozen build read -103.6 ps at its own placement at 909 ps and closed
at +67.1 ps after repair (run record ``runs/eco2.rst``), so -39.3 ps is well
within what the clock tree and the flow's repair close. They closed every
group. The first routed layout passed sign-off's slack check with +20.8 ps
of setup at SS and +3.4 ps of hold at FF on the whole design. The RTL
therefore stays that of release 1.1, and no second patch was made. The
own-entry decision keeps its place in the update loop, and its history and
context-read terms did not have to move one stage earlier (design review,
S1).

.. table:: First routed layout of the fast build, before the root delay, sign-off run

   ============================== =========================================
   figure                         value
   ============================== =========================================
   setup slack, func, SS          +20.8 ps
   hold slack                     +3.4 ps at FF, +10.0 ps at TT, +19.7 ps
                                  at SS
   slack items                    36 of 36 passed
   placed cells, utilization      99,568, 65.98%
   standard cell area             16,092 um2
   SLVT share                     5.07% (``scripts/vt_mix``)
   router violations, DRC         0, passed
   equivalence, RTL proofs        passed
   mutants, all and control       30 of 30, 17 of 20
   coverage, lines and branches   100%, 99.7%
   ============================== =========================================

Cells and area
~~~~~~~~~~~~~~

Synthesis maps to the LVT and SLVT libraries (``FAST_SYNTH_VT``), and the
flow's repair may swap further cells to SLVT, as in the original build
(``ASAP7_USE_VT``). The clock tree uses LVT buffers only. The first routed
layout holds 5.07% SLVT and the layout with the root delay 3.06% (``make
fast-vt-mix``), against 2.67% in the functional ECO build and the
specification's 25%. No rule keeps SLVT off the short paths into the macro
pins. Hold repair keeps the flow's margin of 3 ps (``HOLD_SLACK_MARGIN`` in
``flow/layout.mk``), and sign-off read +3.4 ps of hold at FF on the first
layout.

The outline and the macros are frozen, so synthesis holds the area. The
floorplan check allows at most 63.5% of the core at the floorplan, and
release 1.1's synthesis stood inside that bar. The fast synthesis is
28.7 um2 smaller (23,818.7 against 23,847.4 um2). The first routed layout
filled 65.98% of the core with its tree, hold cells and taps, against
66.4% for the functional ECO layout.

Clock tree of the fast build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip balances its neighbours against the mean ``core_clk`` insertion of
release 1.1, so the fast build must match it within 5 ps at SS and FF. The
stock tree of the original build's hooks gave a mean of 318.1 ps at SS and
199.1 ps at FF on the first fast layout, 28.3 ps and 19.0 ps earlier than
the functional ECO layout's 346.4 ps and 218.1 ps. A fixed delay between the
``core_clk`` port and the tree's root buffer moves every sink alike, so the
skew and the spread of the port registers stay as the tree built them. Each
trial below was measured with the project's clock tree script in function
mode.

.. table:: Delay ahead of the root buffer, mean ``core_clk`` insertion

   ========================== ========== ========== =======================================
   cells ahead of the root    SS         FF         run
   ========================== ========== ========== =======================================
   none                       318.1 ps   199.1 ps   first fast layout
   two ``BUFx12``             +43.6 ps   +26.3 ps   a layout of its own, shift from none
   one ``BUFx4f``             +17.5 ps   +10.0 ps   a layout of its own, shift from none
   one ``BUFx6f``             +16.1 ps   +9.3 ps    a layout of its own, shift from none
   one ``BUFx2``              +20.8 ps   +11.1 ps   a layout of its own, shift from none
   one ``BUFx3``              +20.7 ps   +12.2 ps   a layout of its own, shift from none
   two ``BUFx6f``             348.5 ps   216.7 ps   cells swapped in the timer on one layout
   two ``BUFx4f``             351.5 ps   218.1 ps   cells swapped in the timer on one layout
   ``BUFx2``, then ``BUFx12`` 358.6 ps   222.6 ps   cells swapped in the timer on one layout
   two ``BUFx6f``, built      349.4 ps   217.3 ps   fast layout
   target                     346.4 ps   218.1 ps   functional ECO layout, within 5 ps
   ========================== ========== ========== =======================================

One cell falls short of the shift needed at SS, and two ``BUFx12`` go past
it. The build uses two ``BUFx6f`` (``CLOCK_ROOT_DELAY_CELLS``), which put the
mean 3.0 ps late at SS and 0.8 ps early at FF. On that layout the skew at
the registers is 30.1 ps at SS, the port registers lie within 7.9 ps of the
mean, and no pin of the tree is over the 60 ps slew limit. ``ts_clk`` is
asynchronous to ``core_clk`` and carries no budget against the chip, so its
shorter tree is left as built (a mean of 97.8 ps at SS against 192.3 ps in
release 1.1).

Constraints and power
~~~~~~~~~~~~~~~~~~~~~

``constraints/kasai_exa_fast_func.sdc`` takes the clock and every bound of
one core period from one variable, ``core_period`` (833 ps): the resets, the
scan pins and the ``ts_clk`` to ``core_clk`` crossing. The port budgets stay
at 364 ps and 455 ps from the mean clock arrival. The shift mode is that of
release 1.1.

The power estimate before the first run scaled the functional ECO build's
figures of sign-off 6. Its dynamic power outside the macros was scaled by
909/833 = 1.091 and its macro power by the specification's new figures,
(8 x 4.4 + 4 x 7.1) / (8 x 4.0 + 4 x 6.5) = 63.6/58.0 = 1.097. The IR drop
was scaled with the total power. Sign-off takes the power from the
sustained workload run with ``core_clk`` at 0.833 ns, because it refuses
power from a run at 0.909 ns for a mode that it signs off at 0.833 ns.

.. table:: Power and static IR drop at TT

   ======================== ============== =========== ===================
   figure                   release 1.1,   estimate    first fast layout,
                            sign-off 6                 sign-off run
   ======================== ============== =========== ===================
   power on the workload    139.6 mW       152.7 mW    151.8 mW
   of it SRAM macros        96.0 mW        105.3 mW    104.9 mW
   of it clock tree         9.2 mW         10.1 mW     9.9 mW
   of it leakage            1.7 mW         1.7 mW      1.75 mW
   IR drop, VDD             2.32%          2.54%       2.54% (17.8 mV)
   ======================== ============== =========== ===================

Every figure of the table is an estimate, because the macro power rests on
the specification's figures and the macros' typical-only views. The first
run took its workload at 0.909 ns, and its power and IR checks failed on
that alone. With the workload at 0.833 ns they passed with the figures
above.

Four-pipeline derivative
------------------------

The quad build is the release 1.1 function at the planned size: four
lookup pipelines, 24 macros and 3.75 descriptors a cycle, synthesized on
the updated kit at 1.1 GHz. It is a second part beside the released
builds, which keep their scripts and rebuild to the same netlists. Its RTL
is the release 1.1 copy with ``quad/pipes.patch`` applied after
``eco/r51.patch`` (design file ``quad/design.json``), and its limits are
``signoff/kasai_exa_quad.limits.toml`` for the top and
``signoff/exa_pipe.limits.toml`` for the hardened level.

.. table:: Names of the derivative

   ============================== =============================================
   item                           name
   ============================== =============================================
   build and flow variant         ``quad``
   top level                      module ``kasai_exa``, configuration
                                  ``kasai_exa_quad``
   hardened level                 module and configuration ``exa_pipe``,
                                  instances ``g_pipe[0..3].u_pipe``
   clocks                         ``core_clk`` at both levels (the block's
                                  port is ``clk``), ``ts_clk`` at the top
   modes                          ``func`` and ``shift`` at both levels
   ============================== =============================================

Levels
~~~~~~

Four pipelines synthesized flat to 139,246 cells in release 1.0, beyond the
about 110,000 synthesized cells that one sign-off level fits on this
machine. The lookup pipeline is therefore hardened once, with its six
macros, and placed four times. The top keeps the slot stages, the
crossbar, the aging scanner, the merger, the configuration unit and the
time base.

.. table:: Synthesis of each level on the updated kit at 909 ps

   ================================= ============ ========== =========== ==============
   level                             cells        registers  area (um2)  worst estimate
   ================================= ============ ========== =========== ==============
   ``exa_pipe``, release 1.1 copy    27,751       6,762      9,755       -288 ps
   ``exa_pipe``, patched             29,081       7,162      9,956       -70 ps
   top, release 1.1 copy             33,949       11,255     5,673       -17 ps
   top, patched                      32,653       11,245     5,631       -43 ps
   all levels, patched               148,977      39,893     45,455
   ================================= ============ ========== =========== ==============

Areas include the macros (5,503 um2 a pipeline). The worst estimate is
synthesis's own, by ideal clocks, before any repair. The release 1.1
copy's block misses by 288 ps because its aging inputs run straight to
``request_ready``. The patched block's worst path lies inside the cleanup
queue and closes in placement. Each level stays below the planned
60,000 cells and far below the 110,000 that sign-off fits.

Block boundary
~~~~~~~~~~~~~~

Every output of ``exa_pipe`` is driven by a register and every input but
``clk`` and ``scan_en`` enters a register of the block's first stage, so no
path runs from an input to an output and the block's Liberty views have
no combinational arc. ``reset``, ``age_window_start``, ``age_position``,
``now``, ``time_running``, ``epoch``, ``pipe_id`` and the eight 32-bit age
thresholds are registered at the inputs. ``exa_aging`` issues its window
pulse and position one cycle earlier, so that the windows fall where they
did. ``request_ready`` is a register loaded with the value that the
release 1.1 expression takes after the edge. The registered ``reset``
also keeps the block's registers out of the port register skew check.
The lookup pipeline chapter (section Four-pipeline derivative) gives the
changes in full.

Pipeline edges at four pipelines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The edges are those of section Pipeline edges. The crossbar register E2 is
the block's input register, so the crossbar's wire to the block lies in
the E1 to E2 cycle. The record register E8 is the block's output
register, and the transport register E9 stands in the top next to the
merger, so the record's wire lies in the E8 to E9 cycle.

.. table:: Edges of one descriptor at four pipelines

   ===== ====================== ============================================
   edge  level                  registered or latched
   ===== ====================== ============================================
   E0    top                    slot port register (accept)
   E1    top                    slot stage
   E2    block                  pipeline input register, after the
                                crossbar and up to 300 um of wire
   E3    block                  key ways
   E4    block                  context ways
   E5    block                  command ways
   E6    block                  check register
   E7    block                  update register
   E8    block                  record register (retire), block output
   E9    top                    transport register, after up to 300 um
                                of wire
   E10   top                    FIFO write
   E11   top                    output register, ``ev_valid`` at the pins
   E12   outside                taken by the capture writer
   ===== ====================== ============================================

Accept to record stays 12 cycles against the specification's 13. The
latency run measures 12 at four pipelines. The spare cycle could take a
second transport register for the far pipelines, which the budgets below
do not need. A command whose set only a response, ABTS or aging check in
flight may free is no longer held at E2 (interface specification, section
Four-pipeline derivative), which removed the stall that kept the workload
short of 3.75 on five of twelve seeds.

Boundary budgets
~~~~~~~~~~~~~~~~

Every boundary path runs from a register at one level to a register at
the other. A block port's budget is the top's share of the period,
counted from the mean clock arrival, and the block keeps the rest less the
27 ps of setup uncertainty. The budgets stand in the block's own
configuration (``signoff/exa_pipe.toml``) and constraints
(``constraints/exa_pipe_func.sdc``), not in the locked limits.

The top's share follows from the floorplan. A block pin lies 100 to
300 um of wire from the top register at the other end, since the slot
stages and the crossbar sit in the south band, the merger at the east end
of the band, and the blocks stand 97.2 um apart. With the kit's wire
values at SS, a register, 300 um of M4 and M5 wire with a repeater every
100 um and the next register take 260 ps, against 148 ps without the wire.
A signal from a top register therefore reaches a block pin about 235 ps
after the clock, or 245 ps with the late derate. The crossbar's select and
four-way multiplexer add about 150 ps, and the merger's pop select and
credit bits 100 to 150 ps.

.. table:: Budgets of the block's ports at SS

   ================= ========================================= ================= =======
   interface         ports                                     top's estimate    budget
   ================= ========================================= ================= =======
   crossbar in       ``request_valid``, ``request``            245 + 158 = 403   560 ps
   crossbar out      ``request_ready``                         357               560 ps
   merger in         ``credit_return``                         85 + 150 + 325    560 ps
   schedule, time    ``reset``, ``pipe_id``, ``age_*``,        245               455 ps
                     ``now``, ``time_running``, ``epoch``
   merger out        ``record_valid``, ``record``,             252               455 ps
                     ``statistic_valid``, ``statistic``
   ================= ========================================= ================= =======

Each budget leaves the top 150 to 210 ps over its estimate, except the
credit return, whose estimate fills its budget, so the flat timing judges
it. Behind a budget of 560 ps the block keeps 322 ps, and
behind 455 ps it keeps 427 ps, for a port buffer, the wire to its first
register and setup. The routed block meets them with +31.4 ps into its
credit count, the tightest input, in its second sign-off run. The top's
sign-off times the blocks by their Liberty views alone, so the flat timing
of both levels (``make quad-flat-timing``) checks the whole paths.

Floorplan
~~~~~~~~~

The outline is a 2:1 rectangle with its long side south, sized at RTL
freeze from the patched netlists of both levels by ``make quad-outline``
(``flow/quad_size.tcl``), which writes ``flow/quad_outline.mk``. It counts
every level's cells, the area that the scan swap adds to each flop, the
taps and the 24 macros, at 62% of the core, and no later synthesis moves
it.

.. table:: Outline of the derivative at RTL freeze

   ============================== ========================================
   item                           value
   ============================== ========================================
   top                            32,649 cells, 5,631 um2, 11,245 flops
   four lookup pipelines          115,988 cells, 17,799 um2, 28,648 flops
   scan growth                    820 um2 (top) and 2,088 um2 (pipelines)
   taps                           385 um2
   macros                         22,472 um2 (24 macros)
   sum                            49,195 um2
   core                           399.600 x 198.720 um (736 rows), 62.0%
   die                            401.760 x 200.880 um (80,706 um2)
   ============================== ========================================

The block's outline is 95.04 x 163.08 um: three bump pitches of 32.4 um
less a channel of 2.16 um, and the height at which the block's content
fills 70% of its core at the first synthesis (71.8% with the patched
netlist). The six macros fill its north 84 um in the released row of one
pipeline, and its 668 signal pins stand on M5 along its south edge, the
crossbar's ports to the west, clock, reset and scan in the middle and the
merger's ports to the east. The pins are 0.5 um deep, so that the top can
reach each one by a via from M6.

The four copies stand in a row along the north edge, pipeline 0 to 3
from west to east, 97.2 um apart, with their top edges on the core's. The
south band under them is 33.64 um tall below a 2 um halo and holds the
top's cells. The time base sits at the west edge by ``ts_clk``, the slot
stages and the crossbar in the west half of the band, the configuration
unit in the middle and the merger in the east half under the event pins.
Placement regions that held each slot stage under its pins were tried and
doubled the wire, because each pulled the crossbar's request logic after
it (``runs/quad_top_placement.rst``), so the top is placed without
regions. The south edge holds the released 1,291 pins in the released
order.

The middle of the band is crossed east to west by the requests to
pipelines 2 and 3 (416 wires), the records, valids and credits of
pipelines 0 and 1 (262), the age thresholds (256), the time (43) and the
descriptor bits of slots 2 and 3 on their way to the slot stages (up to
512), about 1,490 wires. The band has 873 tracks on M2, 701 on M4 and 526
on M6, and M6 over the blocks adds about 2,500. The blocks route their
signals on M2 to M5, so the top uses M6 east to west and M7 north to
south over them. The band's M5 straps stop at the blocks' halo, which
keeps every block pin's own track free down into the band.

The top's first global route left 11,990 tracks of overflow with the
band full on its horizontal layers. Two changes took it to 3,082 at the
first route of release 1.3 (4,826 at the end of the stage), with detailed
routing clean: the global router no longer cuts M6 and M7 over the
blocks' pin rows, a cut that every wire from the band to M6 over a block
had to cross and that had never cured the pin rows' shorts; and the
placement density target fell from 0.65 to 0.58, which spreads the band's
cells over its height. The rest is the band's horizontal capacity
against the thresholds, the crossbar's requests and the merger's wiring
(``runs/quad_top_congestion.rst``).

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The block's grid has M1 and M2 rails, M5 straps of 0.12 um on a 2.16 um
pitch, and M8 straps of 1.6 um on an 8.64 um pitch, which are its VDD and
VSS pins. The M5 to M8 via stacks hold at most six cuts along a strap, so
that their M6 pads stay under the deck's largest M6 width. The block has
nothing on M9, and its abstract shows only the via stacks on M6 and M7.
The top's band grid is the released one up to M9. Its M9 straps run on
over the blocks, a VDD and a VSS strap in every sixth of a bump pitch,
counted from the west block's origin, so that each 16 um pad lands on
three straps of its net, so that every copy has the same
straps and the same bump points above it, and they join each block's M8
pins.

The bumps stand 32.4 um apart for each rail, below the specification's
35 um, and each is entered as points on the M9 straps under its pad. The
block's drop is judged from its own M8 pins and the top's from the bumps
to the blocks' pins and the top's cells, so the two add up to the whole
drop. The block's sign-off takes the macros at 4.0 mW per 256x64 and
6.5 mW per 256x128; the top gives no macro power of its own, because the
SRAMs sit inside the blocks, and each copy counts with the power of the
block's own run. The first split gave the block 2.0% and the top 1.0%.
The block's first sign-off read 0.52%, so its share was tightened to
1.0% and the top's raised to 2.0%, the sum staying the specification's
3%.

With one M9 strap of each net under a pad, the top's first measurement
with the blocks' power read 2.09% on VDD at block 0's supply pins, over
its share. The straps were made twice as dense, which puts three of each
net under every pad, rather than lowering any power.

.. table:: Static IR drop of the derivative at TT

   ========================= =========== ======================================
   level                     limit       measured
   ========================= =========== ======================================
   ``exa_pipe``              1.0%        0.52% on VDD (3.64 mV), 0.47% on VSS,
                                         62.4 mW on the workload
   top                       2.0%        0.56% on VDD (3.93 mV), 0.68% on VSS
                                         (4.79 mV), 266.0 mW with the blocks
   sum per rail              3%          1.08% on VDD, 1.15% on VSS
   ========================= =========== ======================================

The top's row is sign-off's power and ir checks on the first-pass layout
with the denser straps (``--only power,ir``); the whole runs of the final
layouts give the README's figures. Both rest on the specification's macro
figures and the macros' typical-only views, so they are estimates.

Clock tree
~~~~~~~~~~

``core_clk`` enters the block at its ``clk`` pin on the south edge,
between the crossbar's and the merger's ports, and feeds one tree for its registers and its six macros, with
LVT buffers, as in the released builds. Its insertion, which the block's
Liberty views give on the clock pin, is about 215 ps to the registers at
SS (204.6 to 232.8 ps), 163 ps at TT and 133 ps at FF.

``core_clk`` enters the top at the west edge. The top's tree clocks its
11,245 registers, and a branch of its own, built after the registers'
tree, drives the four blocks' clock pins: from the port beside the root,
split at the middle of the row and again at the middle of each half, with
``BUFx16f`` buffers fixed on the band's top row. Each block pin must be
reached one block insertion before the top's mean register arrival. The
estimates at the clock tree step scattered by about 70 ps from run to
run, so the delay cells ahead of each tree (two ``BUFx4`` ahead of the
registers' tree and one ahead of the blocks' branch) are set from the
routed layout. In the routed top the top's registers sit at 437.9 ps at
SS and the block pins at 254 to 257 ps, so the blocks' registers come
about 8 ps after the top's mean. Sign-off measures a mean latency of
407.7 ps at SS, a skew of 43.1 ps and the port registers within 12.6 ps of
their mean, against the 30 ps that the port budgets allow. ``ts_clk``
feeds the time base's small tree at the west edge.

Scan
~~~~

Each block has four chains of 1,790 or 1,791 flops, each covering a
vertical lane of the block so that it starts and ends near the south
edge, from ``scan_in[i]`` to ``scan_out[i]``. The top has the released 16
chains. The block segments are wired in the top's RTL: top ``scan_in[4b + i]``
drives ``scan_in[i]`` of block ``b``, and the block's ``scan_out[i]`` drives
top ``scan_out[4b + i]``. The RTL and the netlist therefore drive every block
input alike, and the proofs compare the blocks' scan inputs like any other
block input.

Only the top's own flops are inserted in the layout. After the first global
placement each chain's segment of top flops is stitched between the block's
``scan_out[i]`` and the chain's port buffer. The segment of chain ``4b + i``
takes the top flops of a slice nearest block ``b``, starts under the block
and runs south in strips of four rows. The segments make up the difference
between the chains, so the chains hold 2,492 to 2,494 flops, 39,893 in all,
of which 702 or 703 in each segment. The block keeps its own port buffer and
hold cells on each ``scan_in`` beside its first flop, so the top adds no
hold cells. The top's part of each ``scan_in`` wire runs from the port
along the band to its block, up to 370 um, and is driven by fixed
``BUFx4`` buffers every 60 um (58 in all), with the port buffer kept at the
port. In function the static scan inputs are bounded to one core period up
to the block's first flop, which includes the block's hold cells, and the
chain of small repair buffers that the wire had before read -45.2 ps there
in flat timing.

The 132 ``ts_clk`` flops (the time base and its reset synchronizer) stand
at the tail of chain 0, behind a lockup latch (``scan_lockup``, a
low-transparent latch) on the clock of the last ``core_clk`` flop. The latch holds that flop's bit through the high phase
of ``core_clk``, so the skew between the two trees in shift cannot cause a
hold race. No chain ends on, and no lockup latch follows, the first stage
of a synchronizer, because that stage must drive only its second stage.

Shift runs at 100 MHz at both levels. In mode ``shift`` every ``scan_in``
is timed into a ``core_clk`` flop inside a block, ``scan_out[0]`` leaves a
``ts_clk`` flop and ``scan_out[1]`` to ``scan_out[15]`` leave ``core_clk``
flops, each with 4.0 ns of the 10 ns period outside and no minimum. The
link from the lockup latch into the ``ts_clk`` flops is the only path from
``core_clk`` to ``ts_clk``. In function the two clocks share no period, so
that link is bounded to one core period (909 ps, latency ignored) in both
modes. In function the scan inputs reach only the scan input of each block
chain's first flop, which ``scan_en`` deselects, so sign-off's crossing
check takes ``scan_in`` into the blocks as a static crossing.

Cells
~~~~~

Both levels use LVT cells, with SLVT for repair only. SLVT is held to 25%
of the instances of all levels together, the four block copies and the
top, counted by ``make quad-vt-mix``. The kit update's banned cells are
kept out of synthesis and of every flow stage at both levels, and
``make quad-banned-check`` checks both final netlists.

Closure and release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

The RTL stays frozen for function and stage count. Two changes came after
the freeze, each for a failing sign-off check: the block's assertions arm
at the first reset that their module sees at a clock edge, never from a
register that may start at either value (gate-level runs from a random
start), and the top's RTL wires the block scan segments (the proofs at
the top). Neither adds a register on a functional path.

The 13th cycle and the credit loop are spent. Two takeovers back to back
already take 13 cycles, and the record credits return at the pop because
a longer round trip stalled bursts of closes, so no closure fix adds a
stage on accept to record, request to ready or record to credit unless
the block's FIFO and skid depths grow in the same patch. Congestion and
timing are closed in the layout.

After three takeovers back to back a record takes 14 cycles in release
1.1 as in the derivative: the record waits for the command table's one
write port, held by the earlier takeovers. The interface specification
states that contention as the third latency exception, 11 + m cycles for
m commands into full sets back to back from m = 3, never more than 19,
and the held command's run in the derivative, where none is held longer
than one cycle, at 17 + n cycles from its third command, never more than
21. The directed bench asserts both.

The block is judged with a bench of its own at its ports, with a model of
the pipeline at its ports from the specification and the merger's and
the aging scanner's rules for credits and windows, so that its mutants and
coverage stand at a release without extra benches and its workload power
(62.7 mW) matches that of a copy in the top (62.4 mW). The top's bench
still tests all four copies where they stand.

``make signoff`` builds the derivative's block and top in a lane beside
the released builds' lane, each lane's sign-off runs on a share of the
cores, and writes the derivative's hand-off views (``make quad-handoff``).
Release 1.3 is the derivative.
