Kasai-EXA plan
==============

Kasai-EXA tracks NVMe-over-FC exchanges for eight 64GFC links. The link
framers deliver one 256-bit descriptor per FCP frame on four descriptor
slots. A steering crossbar sends each descriptor to one of ``NUM_PIPES``
lookup pipelines by its link. Each pipeline matches the descriptor against an
exchange table and a command table held in six SRAM macros, updates the
exchange's context and writes event records. An aging scanner makes every
pipeline check one exchange entry in each 16-cycle window, and the
configuration unit answers in-band register packets. The event merger sends
up to two 128-bit records per cycle to the capture writer. Every data port
lies on the south edge.

What is seen at the ports and in the registers is given in the Kasai-EXA
interface specification, which rules where the two documents differ. This
document gives the implementation, its floorplan and its clocking, and
derives the main sizes and margins. The block is implemented on ASAP7 and
closed at 1.1 GHz.

Size and levels
---------------

``NUM_PIPES`` is the only sizing parameter. It changes the number of
pipelines and nothing else, so no table depth or field width depends on it.
Four pipelines are planned and 2 to 4 are accepted. The value is set once,
from the first synthesis, so that the instance count at the first placement
comes nearest 80,000. The count at first placement includes taps, end caps
and the scan flops, which replace plain flops one for one.

.. table:: Size

   ============================== ================== ========================
   item                           each pipeline      block, ``NUM_PIPES`` = 4
   ============================== ================== ========================
   macros 256x64                  4                  16
   macros 256x128                 2                  8
   macro area                     5,618 um2          22,472 um2
   instances, planned             about 15,000       about 80,000
   instances, first synthesis     not measured yet   not measured yet
   instances, first placement     not measured yet   not measured yet
   ============================== ================== ========================

The shared units (slots, crossbar, merger, configuration, aging and time)
are planned at about 20,000 instances. With two pipelines the block is
about 50,000 instances.

The block is one flat level. At about 80,000 instances it lies well inside
what the flow and the sign-off command take in one level on this kit
(about 110,000 synthesized cells). A hardened pipeline would add four sets
of abstract views, a share of the IR drop and a second clock balance
across the boundary, and it would shorten no path, since every long path
runs between a pipeline and the shared units. Flat timing also keeps the
macro clock pins on the same tree as the registers that drive them.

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
stopped, which is the power-up sequence given in the integration notes.
The minimum length of each reset is given in the interface specification,
section Clocks and resets.

Units
-----

.. table:: Units

   ==================== ============= =====================================================
   module               count         function
   ==================== ============= =====================================================
   ``kasai_exa``        1             top level, reset synchronizers, scan ports
   ``exa_slot_in``      4             port registers, skid buffer, field extraction, hashes
   ``exa_steer``        1             link map, crossbar, round-robin per pipeline
   ``exa_pipe``         ``NUM_PIPES`` both tables, pairing check, context update, records
   ``exa_valid_map``    2 a pipeline  valid bits and victim bit of every set, in flops
   ``exa_ctx_cache``    1 a pipeline  16-word write-back cache of context words
   ``exa_aging``        1             aging windows and sweep position
   ``exa_merge``        1             transport, record FIFOs, pair selection, output
   ``exa_config``       1             registers, statistics counters, answers
   ``exa_timebase``     1             ``ts_clk`` counter and Gray register
   ``exa_time_sync``    1             synchronizers, Gray decode, core time, epoch
   ``exa_sram_256x64``  4 a pipeline  exchange key ways, command ways
   ``exa_sram_256x128`` 2 a pipeline  context ways
   ``exa_clock_gate``                 ICG cells, test enable on ``scan_en``
   ``exa_sync``                       two-flop synchronizer
   ``exa_reset_sync``   2             reset synchronizer, pin selected in scan mode
   ==================== ============= =====================================================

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
command word fits 64 bits.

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
   E3    key ways                         valid map, reservations, free way
   E4    context ways                     key compare, way select, cache lookup
   E5    command ways                     command index from the context or the hash
   E6    check register                   command way select, pairing and generation check
   E7    update into the context cache    context update with forwarding, record formed
   E8    retire                           record register, statistics, valid maps
   E9    transport register               record carried to the merger
   E10   FIFO write                       per-source record FIFO
   E11   output register                  pair selection, ``ev_valid`` at the pins
   E12   taken by the capture writer      ``ev_ready`` high
   ===== ================================ ====================================================

Accept to record is 12 cycles against the specification's bound of 13. The
spare cycle is kept for a second transport register, in case placement
shows that the path from the west pipelines to the merger at the east end
needs one. A descriptor that arrives while its pipeline takes the aging
slot is not delayed, because the slot takes the first idle input cycle of
the window. The stages, forwarding paths and stalls of the pipeline are
given in the lookup pipeline chapter.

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
covers. With an input delay of 0 at the minimum, an input path into a
port register needs about 40 ps at FF (30 ps of skew and 8 ps of
uncertainty) and gets it from hold repair.

Throughput and stalls
---------------------

A pipeline takes one descriptor per cycle except in its aging slot, one
cycle in every 16-cycle window. The slot takes the first cycle of the
window in which no descriptor waits, or the last cycle of the window if
none is idle, so at full load a pipeline takes exactly 15 descriptors in
16 cycles. The windows of the pipelines are staggered by four cycles.

.. table:: Throughput bar

   ============= =======================
   NUM_PIPES     descriptors a cycle
   ============= =======================
   4             3.75
   3             2.8125
   2             1.875
   ============= =======================

The bar is ``NUM_PIPES`` x 15/16 with the default link map, which sends
slot ``s`` to pipeline ``s mod NUM_PIPES``. The specification's goal of
3.75 is reached only with four pipelines, and only when no other stall
occurs in the measured window, since a single stall cycle misses it. The
workload run therefore measures over whole 16-cycle windows and prints
the figure unrounded.

Besides the aging slot, a pipeline stops taking descriptors only in the
cases below. Each one holds the descriptor at the pipeline input, before
the SRAM stages, because those stages cannot be held.

.. table:: Stalls and their bounds

   ============================ ============================================= =============================================
   stall                        condition                                     bound
   ============================ ============================================= =============================================
   aging slot                   one cycle a window                            1 cycle in 16
   record credits               credits do not cover the records that         one source sends at most 8 records in any
                                descriptors in flight may still send          11 cycles while ``ev_ready`` is high
   context cache admission      free and clean words do not cover every       no stall while the words that the
                                descriptor in flight that may take one        descriptors in flight may take are clean
   command write queue          free queue words do not cover a takeover by   no stall while no command in flight meets a
                                every command in flight                       full command set
   hold rule                    a command's set looks full and an older       until that descriptor retires, at most
                                descriptor in flight may free a way there     6 cycles
   event backpressure           ``ev_ready`` low                              the FIFOs fill, then the credit stall
   ============================ ============================================= =============================================

Record credits
~~~~~~~~~~~~~~

Each source (every pipeline and the configuration unit) owns a FIFO of
``FIFO_DEPTH`` = 8 records in the merger and starts with 8 credits. A
descriptor or aging slot that may send a record is admitted only while the
credits exceed the records that the descriptors already in flight may
send, so no record is ever dropped. A credit is held from the admission
edge E2 until the merger has taken the record from the FIFO at E11 and
returned the credit through a register, which the source counts at E12.
The next descriptor that can use it is admitted at E13, so a credit serves
one record in 11 cycles. With ``ev_ready`` high a single source can
therefore send 8 records in 11 cycles, about 0.73 a cycle, and a pipeline
whose every descriptor makes a record (a command storm into full sets)
runs at that rate even when the merger is otherwise idle. The merger
drains two records a cycle and serves the sources round-robin, so when
all five sources are backlogged each gets at least 0.4 records a cycle.
Data and XFER_RDY IUs make no record and need no credit.

The sustained workload makes about one record for every 35 descriptors
(a completion per exchange of 4 KB to 128 KB in 2 KB frames), far below
either bound.

Context cache
~~~~~~~~~~~~~

Every context change is made at E7 into the context cache, which holds 16
words and is fully associative on index and way. An E4 read is skipped
when the word is cached, and a dirty word is written back at an E4 edge
where its way is idle. A descriptor is admitted only while the free and
clean words cover every descriptor in flight that may take one, itself
included. Six descriptors can be in flight between the input register and
the update stage, so the cache holds up to ten dirty words without a
stall.

Traffic of whole sequences keeps a few exchanges a pipeline active at a
time and hits in the cache. Frame-interleaved traffic over more exchanges
than words misses on every data IU. Each miss reads its own way at E4 and
leaves the other way idle, and each aging slot leaves both ways idle. With
misses spread evenly over both ways, a way gets a write-back edge on about
0.5 + 1/16 of the cycles against 15/32 dirty words a cycle to retire, a
load of about 0.83. The ten dirty words of slack absorb short runs of
misses on one way, and longer runs stall. The allocation balances the ways
with the victim bit of each set. The rate that one pipeline sustains on
such traffic is measured by the interleaved run and is not measured yet.

Command write queue and hold rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A command writes its new command entry at E5 into a free way chosen before
E3. With no free way, a command that matches a command key takes over
that entry, which is known only after the E5 read. The takeover then waits
in a command write queue of at least two words, drained at E5 edges where
the way is idle and bypassed into E5 reads. A command is admitted only
while the queue has room for a takeover by every command in flight.

A command whose exchange set or command set looks full while an older
descriptor in flight may still free a way in that set (a response, an
ABTS, an aging slot, or a command whose reservation may be released) is
held at the input until that descriptor has retired. Without the hold, the
command would be reported as overflow although the set is not full in
acceptance order.

Floorplan
---------

Outline
~~~~~~~

The outline is a 2:1 rectangle with its long side south, sized for 62%
utilization at the start (cells, taps and macros over the core area). The
core area is the sum of the cell area and the macro area divided by 0.62,
and the width is the square root of twice that area.

.. table:: Outline from the cell area

   ==================== ============ ============ ================ ==============
   cell area            cells and    core area    core, width x    south edge
                        macros                    height           pitch
   ==================== ============ ============ ================ ==============
   14,000 um2           36,472 um2   58,825 um2   343.0 x 171.5 um 0.266 um a pin
   20,000 um2           42,472 um2   68,503 um2   370.1 x 185.1 um 0.287 um a pin
   first synthesis      not measured yet
   ==================== ============ ============ ================ ==============

The outline is fixed at RTL freeze from the first synthesis figure and
joins the specification's limits then.

Macro row and channels
~~~~~~~~~~~~~~~~~~~~~~

The 24 macros form one row along the north edge, flush with the core
edge, grouped by pipeline from west to east in slot order. Each pipeline
takes four columns of 84 um height. The two key ways stand one over the
other with pins east, a channel follows, then context way 0 with pins west
and context way 1 with pins east, a second channel, and the two command
ways one over the other with pins west. Every channel therefore serves the
pins of the two columns that face it, and the backs of the columns abut.
The macros' pins lie on M4 along one side and their obstructions cover M1
to M4 only, so M5 to M7 route over them.

.. table:: Macro row

   ========================== ====================================
   item                       width
   ========================== ====================================
   16 columns of 16.72 um     267.5 um
   8 channels of 7 um         56.0 um
   row                        323.5 um
   row with 10 um channels    347.5 um
   ========================== ====================================

With 7 um channels and 2 um row halos at both ends, the row fits any core
from a cell area of about 10,800 um2 upward, and leaves 19.5 um spare at
14,000 um2. With 10 um channels it would not fit the low estimate. The
channels are for routing only and lie under hard placement blockages,
because rows shorter than 14 um get no taps. Their width starts at 7 um
and is set from the map of the first global route. A 7 um channel holds
about 450 vertical tracks on M3, M5 and M7, against 545 pin nets of the
two columns facing it (278 of a key or command stack and 267 of a context
way), so about a fifth of those nets must climb to M5 or M7 over the
macros. If the width at the first synthesis is less than the row and its
halos, the command stacks of the two end pipelines move out of the row
into the middle band beside their own logic.

Bands
~~~~~

The north band is the macro row, 84 um plus a 2 um halo, about half of the
core height. Each pipeline's logic lies under its own macro group and
spreads south as far as its cell area requires, so the band heights follow
from the cell area of the first synthesis. The slot stages sit under their
pins, the crossbar, the aging scanner and the configuration unit in the
middle of the south band, and the event merger and the output registers at
the east end under the event pins. The time base and its synchronizers sit
at the west edge next to ``ts_clk``.

The south band is the congestion risk. A vertical cut between two
pipelines is crossed by the crossbar's four slot buses of 206 bits
(``request_t``) and by up to three pipelines' record paths of about 130
bits on their way east, about 1,200 wires. M4 and M6 give about 36
horizontal tracks per micrometre, so these buses alone need 35 to 55 um of
band height at the usage that local wiring leaves. The channel widths and
the south band's room are set from the first global route, never by
lowering the utilization elsewhere.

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
South edge pin order, from west to east. At 343 to 370 um of edge they
stand about 0.27 to 0.29 um apart, one pin in every five or six M5 tracks.
Signals route on M1 to M7, and M8 and M9 carry power only.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails in the rows, M5 and M6 straps over the core,
macro straps on M5 over the macros' M4 supply pins, tied up to M6 and M8
at short intervals, and an M8 and M9 mesh on top. The block is fed from
the chip's bump array over its whole area. Each bump is entered as power
source points on the M9 straps under its pad, and each rail's bumps stand
35 um apart or closer.

Static IR drop must stay within the specification's 3% of the supply on
each rail, 21 mV at TT. The macros are taken at 4.0 mW per 256x64 and
6.5 mW per 256x128, 116 mW for the 24 macros. The cells' power comes from
the workload run's activity and is not measured yet.

.. table:: Power density of the macro band

   ================= ============== ================= ===================
   cell area         band area      macro power       density
   ================= ============== ================= ===================
   14,000 um2        28,812 um2     116 mW            4.0 W/mm2
   20,000 um2        31,088 um2     116 mW            3.7 W/mm2
   ================= ============== ================= ===================

At 4.0 W/mm2 a VDD bump over the macro band serves 1,225 um2 and carries
about 7 mA. The drop through the mesh grows with the square of the bump
pitch at a given density, which is why the pitch is bounded from above
rather than the strap widths alone. The drop is signed off by the
sign-off command's IR check with the bump points as sources.

Clock tree
----------

``core_clk`` enters at the west edge and feeds one tree for every register
and every macro. The macros' clock pins are hung on the register tree
rather than on a separate macro tree, so that each macro is clocked with
the registers that launch its address and capture its data. The port
registers along the south edge are balanced within 30 ps of their mean
arrival, which is the reference of the port budgets. Register banks with an
enable are gated by ICG cells whose test enable is ``scan_en``. ``ts_clk``
feeds a small tree at the west edge, for the counter, its Gray register
and the reset synchronizer of its domain. Clock slew, insertion delay and
skew are measured on the routed design and are not measured yet.

Scan
----

Every flop is a scan flop, swapped after the floorplan. The flops are
stitched by location after the first global placement into 16 chains
whose lengths differ by one flop at most, from ``scan_in[i]`` to
``scan_out[i]``. Chain length is the flop count divided by 16, which is
not measured yet. The ``ts_clk`` flops stand at the head of one chain,
followed by a lockup latch, so that the skew between the two trees in
shift mode cannot cause a hold race. No chain ends on the first stage of a
synchronizer, because that stage must drive only its second stage.
``scan_en`` is distributed by its own buffer tree. Shift runs at 100 MHz,
which the shift mode constraints time.

Cells
-----

Cells are LVT. SLVT cells are used only where a path needs them, up to
25% of the instances, counted by the project's own script on the placed
and the routed design. The flow chapter gives the don't-use list and the
cell choices of each stage.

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

The ECO needs free row area for resized and added cells, and the plan
keeps about 8% of the row area free at the end of the original build. The
rows are the core less the macro band. At the start the cells fill 48% of
the rows at 14,000 um2 and 55% at 20,000 um2, so the cell area may grow by
about 90% or 70% through scan, repair, the clock tree and hold buffers
before the free area falls to 8%.
