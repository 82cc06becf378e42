Kasai-EXA integration notes
===========================

Kasai-EXA is delivered as one hard block with its own power grid up to M9.
The probe chip carries two instances, each serving eight links. Every data
port lies on the south edge, next to the framers and the capture writer,
and the clocks, resets and scan ports lie on the west edge. The block is
built with two lookup pipelines and 12 SRAM macros in about 99,000 placed
instances. Its outline, fixed at RTL freeze, is a die of 291.60 x 145.80 um
with the long side south (the plan, section Outline).

The block has four builds. The original build is the routed layout of
the frozen RTL. The kit-update build takes that layout to the updated kit,
with the banned cells removed and timing repaired under the higher wire
capacitance (the plan, section Kit update). Both are release 1.0. The
functional ECO build, release 1.1, changes one rule of the command table
on the kit-update layout, by gates on named registers (the ECO chapter,
section Functional ECO). Integration receives the views of the functional
ECO build. The fast build, release 1.2, is the release 1.1 function
synthesized again and laid out at 1.2 GHz in the same outline, for the
probe variant that runs ``core_clk`` at 833 ps, and its views are written
by ``make handoff HANDOFF_VARIANT=fast``. The figures below are the
kit-update build's of sign-off 5 unless a table names another build or
run. The sections Release 1.1 and Release 1.2 give what changes at the
ports and the figures of the later builds.

Sign-off 5, at ``1c81a44``, ended with every check passed on both builds
against the locked limits of two pipelines. It was not a release run.

Ports and budgets
-----------------

The ports, their layouts and the transfer rules are given in the Kasai-EXA
interface specification. The budgets below are the specification's, in
mode ``func``, counted from the mean clock arrival at the block's port
registers. The minimum delay of every input and output is 0.

.. table:: Interfaces at the boundary

   ============ ======================================= ======= ===== ==========================
   interface    ports                                   pins    edge  budget outside the block
   ============ ======================================= ======= ===== ==========================
   descriptor   ``desc_valid``, ``desc_data``           1,028   south input delay 364 ps
   descriptor   ``desc_ready``                          4       south output delay 364 ps
   event        ``ev_valid``, ``ev_data``               258     south output delay 455 ps
   event        ``ev_ready``                            1       south input delay 455 ps
   clocks       ``core_clk``, ``ts_clk``                2       west
   resets       ``core_rst_n``, ``ts_rst_n``            2       west  asynchronous
   scan         ``scan_mode``, ``scan_en``              2       west  static in function
   scan         ``scan_in``, ``scan_out``               32      west  4 ns in shift
   ============ ======================================= ======= ===== ==========================

Every port is registered next to its pin except ``ev_ready``, which
enables the event output registers directly while they hold a pair, and no
path runs from an input to an output. The south pins follow the interface
specification, section South edge pin order, so that the framers' and the
capture writer's buses reach them without crossing. The block's
constraints take a ``BUFx4_ASAP7_75t_L`` as the driver of every input and
3 fF as the load of every output.

Clocks
------

``core_clk`` runs at 1.1 GHz (909 ps) and ``ts_clk`` at 250 MHz (4.0 ns)
from the probe's time base. The two are asynchronous, and the block
carries the time across by Gray code, so the chip needs no relation
between them. The block's constraints allow 27 ps of setup uncertainty
and 8 ps of hold uncertainty on both clocks, which must cover the chip's
jitter at the block's pins. In mode ``shift`` both clocks are driven at
10 ns, in phase, from the tester.

Each clock has its own tree inside the block, built from its west pin.
The chip balances its own registers against the block's clock insertion,
which is given for each corner in the section Measured figures, and in
the Liberty views as the clock tree path of each clock pin.

Resets
------

Both resets are active low and asynchronous at the pins, and each is
synchronized inside the block in its own domain. They act two to three
cycles of their clock after the pin falls and end two to three cycles
after it rises. Each pin is bounded to one core period (909 ps) up to its
synchronizer and has no hold check.

.. table:: Reset lengths

   ============ ================================ ========================================
   reset        minimum length                   at power-up
   ============ ================================ ========================================
   core_rst_n   16 ``core_clk`` cycles           asserted with ``ts_rst_n``
   ts_rst_n     4 ``ts_clk`` cycles              asserted with ``core_rst_n``
   ============ ================================ ========================================

The core time registers have no reset of their own, because a core reset
must keep the time. They are cleared only while the core domain is in
reset and the time base is stopped. At power-up both resets must
therefore be asserted together, with both clocks running, for at least 8
``ts_clk`` cycles (32 ns). The time base stops about 16 ns after
``ts_rst_n`` falls, which leaves the two resets more than 16 ns of
overlap. The four-state check passes with that sequence and with 4
``ts_clk`` cycles, and fails with 2. After power-up either reset may be
asserted alone, with the effects that the interface specification gives
in section Clocks and resets.

Scan access
-----------

Every flop of the block is a scan flop. The 22,395 flops form 16 chains
from ``scan_in[i]`` to ``scan_out[i]``, stitched by location. In function
``scan_mode`` and ``scan_en`` must be held low, and ``scan_out`` is
undefined. To shift, the tester drives ``scan_mode`` and ``scan_en`` high,
holds both resets inactive, and runs both clocks in phase at up to
100 MHz.

.. table:: Scan chains

   ========= ======= ================================================
   chains    flops   ``scan_out`` once the chain is full
   ========= ======= ================================================
   0 to 10   1,400   the bit shifted in 1,400 cycles earlier
   11 to 15  1,399   the complement of the bit shifted in 1,399
                     cycles earlier
   ========= ======= ================================================

Each scan flop drives the next one from its inverting output, so a chain
of odd length returns the complement of its input. Chain 0 starts with
the ``ts_clk`` flops, followed by a lockup latch that adds no cycle, so
that the skew between the two trees cannot cause a hold race in shift. No
chain ends on the first stage of a synchronizer.

The shift constraints give every scan pin 4 ns, 40% of the 10 ns period,
from the mean clock arrival, and time the functional pins at the same
budget while the tester holds them. Each scan input has a port buffer and
a hold cell before its first flop, because the tester's data changes at
the mean clock arrival. The scan shift simulation of the routed netlist
passes through all 16 chains (``make scan-shift``).

In releases 1.0 to 1.2 the shift constraints hold ``scan_en`` high by case
analysis, so no check times it into the scan flops' SE pins or the clock
gates' test enables in either mode, and the Liberty views have no arc on
it. Timed from its pin with the scan pins' budget, ``scan_en`` misses hold
at ten cleanup queue flops of pipeline 0 by up to 15.1 ps at SS in the
kit-update and functional ECO builds and 1.0 ps at FF in the fast build,
while its setup keeps at least 4.6 ns beyond that budget (run record Scan
enable timing in the release 1.5 builds). With these builds the tester must therefore
change ``scan_en`` no sooner than 1 ns after a rising edge of the shift
clocks at the pins, and within the same 4 ns as the other scan pins. The
release 1.5 builds time ``scan_en`` in shift and carry its arcs (section
Release 1.5).

Power
-----

The block has one supply pair, VDD and VSS, at 0.70 V nominal. Its grid
runs from M1 and M2 rails through M5 and M6 straps to an M8 and M9 mesh,
and its supply pins are the M9 straps. The chip feeds it from the bump
array over its whole area, each rail's bumps at 35 um pitch or finer, with
the M9 straps under each pad joined to the pad.

Static IR drop inside the block is signed off at 3% of the supply on each
rail at TT, with the bump points as sources. The drop of the chip's own
distribution from the bumps adds to it, so the chip's budget must leave
the block its 3%. The specification takes the macros at 4.0 mW per 256x64
and 6.5 mW per 256x128, 58 mW for the 12 macros, about 4.3 W/mm2 over the
two macro groups. Should the drop of a later build exceed 3% at 35 um,
the chip will be asked for a 30 um pitch over the block.

Hand-off views
--------------

``make handoff`` writes the views of the newest build whose routed
database exists to ``build/handoff/VARIANT/``: the functional ECO build
(``eco2``), else the kit-update build (``eco``), else the original build
(``base``). ``make handoff HANDOFF_VARIANT=base`` or ``eco`` writes the
views of an older build at any time. The target packs a routed
database and never starts a build of it. No view is committed. The file
``kasai_exa.manifest`` names the build, the commit and the database, and
holds the SHA-256 sum of every view.

.. table:: Views

   ============================= ===============================================
   file                          content
   ============================= ===============================================
   ``kasai_exa.gds``             routed layout merged with the cells' GDS, the
                                 SRAMs as empty cells, since the kit has no
                                 layout for them
   ``kasai_exa.lef``             abstract: outline, 38 signal pins on M4 at the
                                 west edge, 1,291 on M5 at the south edge, VDD
                                 and VSS on the M9 straps, and M1 to M9
                                 obstructed over the whole block
   ``kasai_exa.v``               routed netlist with the scan chains, without
                                 fill, decap and tap cells
   ``kasai_exa_slow.spef``,      parasitics of the routed layout, extracted
   ``kasai_exa_fast.spef``       with the build's own rules
   ``kasai_exa_slow.lib``,       timing model in mode ``func`` at SS and FF
   ``kasai_exa_fast.lib``
   ``kasai_exa_func.sdc``,       constraints of each mode, every value
   ``kasai_exa_shift.sdc``       resolved
   ``kasai_exa_slow_ports.rpt``, port slack and clock latency of the Liberty
   ``kasai_exa_fast_ports.rpt``  sessions, for a first look at a new build
   ============================= ===============================================

Each view comes from a session of the layout tool on the routed database.
The two ECO builds are timed and extracted with the run-time copy of the kit,
whose layer RC and extraction rules carry 10% more capacitance on M1 to
M3 and 6% more on M4 to M7. The cell and SRAM Liberty files are the
installed ones in both builds, since the update changes no cell view.

The kit has one set of extraction rules, which serves both corners, as
in sign-off. The two SPEF files therefore hold the same parasitics. Each
is written under its corner's name so that a kit with corner rules needs
no change at the chip.

The project's constraints count the port budgets from the register
nearest the mean clock arrival through the sign-off command's SDC
procedures, which need the routed clock tree. The hand-off SDC of each
mode is written out of a timing session of the routed database, with the
slow and fast Liberty and both SPEF files loaded and the clock tree taken
as built, after the project's constraints of that mode are read. Every
budget then names one reference register, the one nearest the mean
arrival at both corners, and every collection is written out by name. The
driving cell is written without its library, so that the file reads at
either corner. The comments of the project's constraints are not carried
over, so the reason for each exception is found in ``constraints/``.

``make handoff`` checks each SDC before it finishes
(``scripts/check_handoff_sdc.tcl``). OpenSTA reads the hand-off netlist
with one corner's Liberty, and then every command of the SDC in an
interpreter that knows only the commands of SDC 2.1 and Tcl's ``list``.
The check fails on a file that sources another, a command outside SDC, a
variable or a computed value, a name or pattern that matches nothing in
the netlist, and any error or warning of the timer. It runs on both modes
at both corners. It must also reject ``tests/cases/handoff_unresolved.sdc``,
which holds one fault of each kind, and name every fault, or
``make handoff`` fails. That case needs no routed database and can run
alone on any netlist of the block, for example
``make handoff-sdc-check-bad HANDOFF_CHECK_NETLIST=build/synth/kasai_exa.v``.

The Liberty view of each corner is written in a session of its own with
only that corner's libraries loaded, because a session with several
corners gives the fast view the slow clock to output. It is written from
the ``func`` SDC without its ``set_driving_cell`` lines, because
``write_timing_model`` would add the driver's delay to every arc, and the
chip times its own drivers. The model holds the setup and hold checks at
the inputs, the clock to output arcs, the pin capacitances and the clock
tree path of both clocks. The LEF is written with
``-bloat_occupied_layers``, as OpenROAD-flow-scripts writes the abstract
of a hard block.

Measured figures
----------------

Every figure of this section comes from sign-off 5, the whole sign-off
run by ``make signoff`` at commit ``1c81a44``, with the project's own
scripts on the same layouts, unless its table names another run. The
figures are those of the ECO build, which integration receives. Figures
through an SRAM rest on its typical-only timing view and are estimates.

.. table:: Port slack in mode ``func``, worst path of each interface, sign-off 5, ECO build

   ============================= ============ ========== ========= =========
   interface                     budget       setup, SS  hold, SS  hold, FF
   ============================= ============ ========== ========= =========
   ``desc_valid``, ``desc_data`` 364 ps in    +268.2 ps  +31.4 ps  +7.6 ps
   ``desc_ready``                364 ps out   +238.1 ps  +138.9 ps +69.1 ps
   ``ev_valid``, ``ev_data``     455 ps out   +231.1 ps  +92.7 ps  +44.3 ps
   ``ev_ready``                  455 ps in    +61.6 ps   +70.0 ps  +29.2 ps
   ``core_rst_n``, ``ts_rst_n``  909 ps bound +856.1 ps
   ============================= ============ ========== ========= =========

The slacks are taken from the sign-off timing of each corner. The original
build's differ from these by at most 10.6 ps, on the setup of ``ev_ready``
(+72.2 ps). The hold slack of the descriptor inputs at FF, +7.6 ps at
``desc_data[58]``, is the least of the block's ports. The framers must
therefore keep ``desc_data`` and ``desc_valid`` stable up to the mean clock
arrival at the port registers, with little margin left inside the block.

.. table:: Scan ports in mode ``shift``, sign-off 5, ECO build

   ============== ========== =========== =========
   ports          budget     setup, SS   hold, FF
   ============== ========== =========== =========
   ``scan_in``    4 ns in    +5,703 ps   +23.1 ps
   ``scan_out``   4 ns out   +5,785 ps   +49.0 ps
   ============== ========== =========== =========

The worst shift path inside the block has +4.83 ns of setup slack at SS.

.. table:: Clock insertion at the registers, mode ``func``, sign-off 5, ECO build (``make eco-clock-tree``)

   ========= ====== ========= ====================== ========= ========
   clock     corner registers insertion              mean      skew
   ========= ====== ========= ====================== ========= ========
   core_clk  SS     22,293    336.6 to 355.2 ps      345.6 ps  18.6 ps
   core_clk  TT     22,293    256.6 to 272.4 ps      264.2 ps  15.8 ps
   core_clk  FF     22,293    210.3 to 225.3 ps      217.6 ps  15.0 ps
   ts_clk    SS     133       188.4 to 193.3 ps      191.4 ps  4.9 ps
   ts_clk    TT     133       141.2 to 146.1 ps      144.2 ps  4.9 ps
   ts_clk    FF     133       114.6 to 119.7 ps      117.8 ps  5.2 ps
   ========= ====== ========= ====================== ========= ========

The insertion is measured from the clock pin, driven by the
``BUFx4_ASAP7_75t_L`` of the block's constraints. The port registers of
``core_clk`` lie within 6.6 ps of the mean at SS, and the SRAM clock pins
up to 24.2 ps after it. The worst clock pin slew is 58.8 ps at SS, against
the limit of 60 ps. In the original build the skew at SS is 17.4 ps and
the worst slew 56.9 ps.

.. table:: Clock tree path of the Liberty views, ``make handoff`` at ``683c485`` on the ECO build's database of sign-off 5

   ========= ====== ======================= =======================
   clock     corner min_clock_tree_path     max_clock_tree_path
   ========= ====== ======================= =======================
   core_clk  SS     317.6 ps                363.7 ps
   core_clk  FF     200.7 ps                237.0 ps
   ts_clk    SS     161.1 ps                173.4 ps
   ts_clk    FF     102.7 ps                112.1 ps
   ========= ====== ======================= =======================

The values are those of a rising clock at zero input transition, as
the model of each corner gives them.

.. table:: Power and static IR drop, sign-off 5, ECO build

   ============================== ==============================================
   figure                         value
   ============================== ==============================================
   total power, TT                139.0 mW on the workload run, ``core_clk`` at
                                  909 ps and ``ts_clk`` at 4 ns
   of it SRAM macros              96.0 mW
   of it clock tree               9.2 mW
   of it leakage                  1.7 mW
   IR drop, VDD                   2.32% (16.3 mV)
   IR drop, VSS                   1.43% (10.0 mV)
   ============================== ==============================================

The original build draws 138.4 mW with the same drop to the figures given.
The drop is static, with the 64 bump points of each rail at 35 um pitch
as ideal sources. Both worst points lie at an SRAM of pipeline 1's key
table. The SRAM power comes from their Liberty views and the
specification's figures per macro, so the power and the drop are
estimates.

Changes to the interface specification
---------------------------------------

The interface specification was changed after the plan's review as listed
below. Each change is stated in the section named.

.. table:: Changes

   ========================================== ===================================== ===============================
   change                                     reason                                section
   ========================================== ===================================== ===============================
   an overflowing command removes the valid   the exchange model's first            Exchange tracking, Command
   exchange entry of its reused OX_ID,        counterexample, in which the new
   without a record                           exchange's IUs paired with the
                                              replaced one
   increments in a counter's clear cycle are  a clear and an IU of the same link    Registers
   kept, and the order against IUs in         can meet in one cycle
   flight is free
   both resets overlap at power-up for at     the core time is cleared only with    Clocks and resets
   least 8 ``ts_clk`` cycles                  both domains in reset
   every reason for ``desc_ready`` to fall    the cache and queue stalls were       Ordering and throughput
                                              not listed
   an aging slot keeps the last record        slots were skipped in windows with    Aging
   credit, and a report comes within          a free credit
   8,192 x (n + 1) cycles
   the generation alias after 128 commands    the generation has 7 bits             Limitations
   ========================================== ===================================== ===============================

What the chip provides
----------------------

* ``core_clk`` and ``ts_clk`` at the west pins with the uncertainty above.
* The power-up sequence of the two resets, and resets of at least their
  minimum length after it.
* ``desc_valid`` and ``desc_data`` valid within 364 ps of the clock edge
  and stable up to the mean clock arrival, and ``desc_ready`` taken by
  the framer within its 364 ps.
* ``ev_ready`` valid within 455 ps of the clock edge. The capture writer
  takes a pair at an edge where ``ev_ready`` and ``ev_valid[0]`` are high,
  and may hold ``ev_ready`` low for as long as it needs.
* The bump array over the block at 35 um pitch or finer for each rail.
* No routing of its own over the block, whose abstract obstructs M1 to M9.
* ``scan_mode`` and ``scan_en`` low in function. In test, the 16 chains
  driven at up to 100 MHz within the 4 ns budget, with both resets
  inactive.

Limitations
-----------

The limitations of the function are listed in the interface
specification, section Limitations. A broken pairing can look intact again
after exactly a multiple of 128 further commands.

With two pipelines the block takes at most 1.875 descriptors a cycle, half
of the 3.75 that four pipelines would take. The workload run measures
1.875000, which meets the goal at two pipelines.

A pipeline that makes a record for every descriptor (a storm of commands
into full table sets) runs at no more than 8 records in 11 cycles, about
0.73 a cycle, even while ``ev_ready`` stays high, because a record credit
returns 11 cycles after it is taken. The storm run feeds each pipeline
from one slot (links 0 and 2 on slots 0 and 1, then links 4 and 6 on slots
2 and 3, with the reset link map) and measures 1.40 records a cycle for
the two pipelines together, the lower of its two parts. With the reset
link map two slots share each pipeline, and when every slot storms, the
crossbar interleaves their commands. More commands into one full exchange
set then follow each other directly and wait a cycle under the hold rule,
so each pipeline runs below its rate in the storm run. No run measures
this wiring. The sustained workload makes far fewer records and is not
affected.

Frame-interleaved traffic over more open exchanges than the context cache
holds keeps 15/16 per pipeline only while its turn order spreads the cache
misses over both context ways, as serving the exchanges in opening order
does (0.9375 in the interleaved run). A turn order that groups the
exchanges of one context way misses the specification's rate and latency
in every build, because a way that is read in every cycle cannot take the
write-backs of its dirty words and the context cache rule stops the
pipeline. With 64 exchanges served even openings first and then odd, the
directed bench at commit 2e80fc3 measures 0.647750 descriptors a cycle and
completions 16 cycles after their accept. Runs of one way's exchanges fall
below 15/16 from runs of 12, and to 0.522949 at runs of 128. The
verification chapter, section Misses, gives every figure.

While ``ev_ready`` holds records back for a whole aging window, the
window's aging slot is skipped, and a lost exchange can be reported one or
more sweeps (8,192 cycles each) late.

The hand-off views have these limits:

* The Liberty views model mode ``func`` only. Shift is timed at the chip
  with the netlist, the SPEF and ``kasai_exa_shift.sdc``, or held to the
  4 ns budgets of the scan pins.
* ``write_timing_model`` leaves out exceptions given with ``-through`` or
  ``-to``, which are the bounds on ``scan_out`` in function. The model's
  ``scan_out`` arcs are therefore timed more tightly than the block's
  constraints time them.
* No capture mode is constrained. Paths that only a capture with
  ``scan_mode`` high can use, such as the reset bypass of the
  synchronizers, are untimed.
* The port reports of the ECO build's hand-off read the output paths
  38.0 and 40.1 ps tighter in setup at SS than sign-off 5, and the input
  paths within 1.4 ps, because the layout tool counts an earlier clock
  arrival at the reference register for an output budget. Sign-off's
  figures govern. Read in OpenSTA with the slow SPEF, the ``func``
  hand-off SDC gave every interface a slack within 12.4 ps of sign-off
  4's (one run by hand on the original build of sign-off 4, outside
  ``make handoff``). That comparison has not been repeated on sign-off 5.
* The hold slack at the descriptor inputs (+7.6 ps at FF) leaves little
  for the differences of a flat analysis at the chip.

Release 1.1
-----------

The functional ECO build keeps the kit-update build's pins, pin order,
outline and clock tree, which its sign-off holds with the ``frozen``
check, and its abstract LEF is the same file byte for byte. Two things
change at the ports, both given in the interface specification:

* BLOCK_INFO reports version 2 in bits 15:8.
* A command whose exchange key matches a valid exchange, whose command set
  holds that exchange's own command entry and one other entry, and whose
  command key neither holds, is tracked. It sends one conflict record with
  the exchange bit, where release 1.0 sent an overflow record with the
  command bit, and its later IUs and its completion follow as for any
  tracked command. Throughput, latency and the record formats do not
  change.

.. table:: Port slack of the hand-off Liberty sessions, mode ``func``, worst path of each interface (ps)

   ===================== ======= ============ ============ ============ ============
   interface             check   kit update,  functional   kit update,  functional
                                 slow         ECO, slow    fast         ECO, fast
   ===================== ======= ============ ============ ============ ============
   descriptor in         setup   267.8        267.0        385.8        385.3
   descriptor ready out  setup   198.0        213.2        353.7        363.6
   event out             setup   193.1        186.8        310.0        305.8
   event ready in        setup   60.2         59.3         225.1        224.5
   descriptor in         hold    34.6         33.5         9.1          8.5
   descriptor ready out  hold    110.0        125.3        51.0         60.8
   event out             hold    67.3         60.6         29.2         24.7
   event ready in        hold    67.1         66.7         28.7         28.5
   ===================== ======= ============ ============ ============ ============

The figures come from ``kasai_exa_slow_ports.rpt`` and
``kasai_exa_fast_ports.rpt`` of ``make handoff`` on each build's routed
database in one build folder at ``c78e6c9``. The port slack moved by up
to 15.3 ps between the two builds. The budgets count from the register
nearest the mean clock arrival, so any change of that arrival moves every
port, but which change of the ECO moved it was not traced. The worst port
hold, 8.5 ps at the fast corner, is on the descriptor inputs as before.


Release 1.2
-----------

The fast build runs ``core_clk`` at 1.2 GHz (833 ps) with the release 1.1
function, BLOCK_INFO version 2 included, and is a drop-in for the
functional ECO build. Its sign-off holds the kit-update build's pins, pin
order and outline with the ``frozen`` check, the floorplan check holds the
macros, and ``make handoff HANDOFF_VARIANT=fast`` compares its abstract
with release 1.1's (``scripts/lef_compare``). The two LEF files are the
same, with 1,331 pins, 1,396 port shapes and 13 obstruction shapes. The
port budgets are the same in picoseconds, so the framers and the channel
keep their timing. The chip must clock the block at 833 ps and take the
new Liberty, netlist and SPEF. Nothing else changes at the chip, within
the figures below.

.. table:: Mean core_clk insertion at the registers, project clock tree script (ps)

   ====== ====== =========== =========== ============
   mode   corner release 1.1 release 1.2 difference
   ====== ====== =========== =========== ============
   func   SS     346.4       349.4       +3.0
   func   TT     264.8       264.7       -0.1
   func   FF     218.1       217.3       -0.8
   shift  SS     346.0       347.7       +1.7
   shift  TT     264.8       263.8       -1.0
   shift  FF     218.5       216.9       -1.6
   ====== ====== =========== =========== ============

The tree of the fast build is built anew, with two buffers at its root
that bring its mean insertion to release 1.1's within 5 ps at every
corner (``make fast-clock-tree``, the plan, section Speed grade). Its skew
is larger, 30.1 ps against 18.7 ps at SS, and the port registers lie
within 7.9 ps of the mean. ``ts_clk`` has a shorter tree, with a mean of
97.8 ps at SS against 192.3 ps. No budget of the chip counts from
``ts_clk`` in function mode, and in shift mode ``scan_in[0]`` has a 4 ns
budget against it, so the chip needs no change for it.

.. table:: Clock tree path of the hand-off Liberty views, rising clock (ps)

   ========= ====== ============= ============= ============= =============
   clock     corner 1.1 min path  1.2 min path  1.1 max path  1.2 max path
   ========= ====== ============= ============= ============= =============
   core_clk  SS     318.2         320.6         364.5         376.9
   core_clk  FF     201.1         202.0         237.5         240.2
   ts_clk    SS     161.4         69.6          173.7         81.9
   ts_clk    FF     102.9         44.9          112.4         52.7
   ========= ====== ============= ============= ============= =============

.. table:: Port slack of the hand-off Liberty sessions, mode ``func``, worst path of each interface (ps)

   ===================== ======= =========== =========== =========== ===========
   interface             check   1.1, slow   1.2, slow   1.1, fast   1.2, fast
   ===================== ======= =========== =========== =========== ===========
   descriptor in         setup   267.0       183.1       385.3       308.0
   descriptor ready out  setup   213.2       135.0       363.6       280.8
   event out             setup   186.8       130.6       305.8       240.6
   event ready in        setup   59.3        37.2        224.5       172.7
   descriptor in         hold    33.5        49.8        8.5         14.0
   descriptor ready out  hold    125.3       107.9       60.8        51.4
   event out             hold    60.6        58.9        24.7        23.1
   event ready in        hold    66.7        37.7        28.5        16.6
   ===================== ======= =========== =========== =========== ===========

Both columns come from ``make handoff`` on each build's routed database
in one build folder: the functional ECO build of sign-off 6's clean build
at ``c78e6c9``, and the fast build made there from ``8fe2803``. Setup
slack falls by 22 to 84 ps, because the budgets stay in picoseconds and
the 76 ps of the shorter period come out of the paths inside the block.
Every port keeps positive slack.

The scan chains keep release 1.1's lengths: chains 0 to 8 hold 1,402
flops and chains 9 to 15 hold 1,401. Because every scan flop drives the
next from its inverting output, a chain of odd length returns the
complement of what was shifted in, so the complement parity of each chain
is also unchanged. The scan shift run of the fast netlist passes through
all 16 chains with no mismatch.

.. table:: Power and static IR drop, sign-off 7 (estimates, from the specification's macro figures)

   ============================== ================== ==================
   figure                         release 1.1        release 1.2
   ============================== ================== ==================
   workload period                909 ps             833 ps
   macro power for IR, per macro  4.0 and 6.5 mW     4.4 and 7.1 mW
   total power                    139.6 mW           151.8 mW
   of it SRAM macros              96.0 mW            104.9 mW
   of it clock tree               9.2 mW             9.9 mW
   IR drop, VDD                   2.32% (16.3 mV)    2.54% (17.8 mV)
   ============================== ================== ==================

The release 1.1 column is the functional ECO build's in sign-off 6 and 7,
which are the same. The supply must carry about 12 mW more per block at
1.2 GHz, and the drop stays within the specification's 3%.

Release 1.5
-----------

Release 1.5 takes the correction of the command behind a takeover into
both two-pipeline builds by ECO: the functional ECO build at 909 ps
(``kasai_exa_eco3``) and the fast build at 833 ps
(``kasai_exa_fast_eco``). For the chip each is a drop-in for the build it
starts from. The figures of this section come from the development runs
of both builds on the layouts of commit ``9f10bfd`` and from ``make
handoff HANDOFF_VARIANT=eco3`` and ``HANDOFF_VARIANT=fast_eco`` in the
project's build folder; the clean ``make signoff`` of release 1.5 has not
run.

What changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

- BLOCK_INFO reads version 3 in bits 15:8, with NUM_PIPES 2. Software
  that reads version 3 (or NUM_PIPES 4 with version 2) may rely on the
  rule for a command one place behind a takeover in place; with NUM_PIPES
  2 and version 2 it must expect the listed overflow of releases 1.1 and
  1.2 (interface specification, sections Builds and Limitations).
- Pins, pin order, outline, macros, power grid and clock tree are those
  of the start builds: the sign-off ``frozen`` check holds pins, order,
  outline and tree, the floorplan check holds the macros, the stages add
  cells and route signal nets alone, and the hand-off abstracts of both
  builds are the same as release 1.1's
  (``scripts/lef_compare``: 1,331 pins, 1,396 port shapes and 13
  obstruction shapes).
- ``scan_en`` is timed in shift from its pin with the scan pins' budget
  (0 to 4 ns from the mean clock arrival), and each stage repairs its
  hold, so the tester may move it at the clock edge as it moves
  ``scan_in``. Each corner's Liberty view carries setup and hold on
  ``scan_en`` and on every ``scan_in``, taken from a shift view written in
  a session of its own, and the arc check of ``make handoff`` passes on
  622 synchronous inputs at both corners.
- The chip takes the new netlist, Liberty and SPEF of each build. Port
  slack, power and drop move by less than the figures below show.

.. table:: Port slack of the hand-off Liberty sessions, mode ``func``, worst path of each interface (ps)

   ===================== ======= ========== ========== ========== ========== ========== ========== ========== ==========
   interface             check   1.1, slow  1.5, slow  1.2, slow  1.5 fast,  1.1, fast  1.5, fast  1.2, fast  1.5 fast,
                                                                  slow                                        fast
   ===================== ======= ========== ========== ========== ========== ========== ========== ========== ==========
   descriptor in         setup   267.0      267.0      183.1      183.0      385.3      385.3      308.0      308.1
   descriptor ready out  setup   213.2      213.1      135.0      130.8      363.6      363.5      280.8      278.5
   event out             setup   186.8      186.8      130.6      130.7      305.8      305.8      240.6      240.7
   event ready in        setup   59.3       59.3       37.2       37.1       224.5      224.5      172.7      172.8
   descriptor in         hold    33.5       33.5       49.8       49.9       8.5        8.5        14.0       14.2
   descriptor ready out  hold    125.3      125.4      107.9      98.3       60.8       60.8       51.4       45.6
   event out             hold    60.6       60.6       58.9       58.8       24.7       24.7       23.1       23.3
   event ready in        hold    66.7       66.7       37.7       37.8       28.5       28.5       16.6       16.8
   ===================== ======= ========== ========== ========== ========== ========== ========== ========== ==========

The columns "1.5" are ``kasai_exa_eco3`` beside the functional ECO build
(1.1), and "1.5 fast" is ``kasai_exa_fast_eco`` beside the fast build
(1.2), all four written by ``make handoff`` from the same build folder.
The functional ECO's takeover stage leaves every port within 0.1 ps. In
the fast build the repair resized start cells on the paths to
``desc_ready``, which cost 4.2 ps of setup and 9.6 ps of hold at the
slow corner; every port keeps positive slack.

.. table:: Power and static IR drop, development runs (estimates, from the specification's macro figures)

   ============================== ========= ========= ========= ===========
   figure                         1.1       1.5       1.2       1.5 fast
   ============================== ========= ========= ========= ===========
   workload period                909 ps    909 ps    833 ps    833 ps
   total power                    139.6 mW  139.7 mW  151.8 mW  151.9 mW
   IR drop, VDD                   2.32%     2.32%     2.54%     2.54%
   ============================== ========= ========= ========= ===========

The release 1.1 and 1.2 columns are sign-off 7's. The supply and the drop
stay as they were, within the specification's 3%.

Four-pipeline derivative (release 1.3)
--------------------------------------

The derivative is the release 1.1 function at the planned size: four
lookup pipelines and 24 SRAM macros, 3.75 descriptors a cycle, on the
updated kit at 1.1 GHz. The lookup pipeline is hardened once as
``exa_pipe`` and placed four times inside the top, so the chip still
receives one hard block, ``kasai_exa``, with the four copies merged into
its GDS. The ports, their names and directions, the port budgets, the
clocks and the resets are those of release 1.1, as the sections Ports and
budgets, Clocks and Resets give them. BLOCK_INFO reads 4 pipelines and
version 2, and LINK_MAP resets to ``0x0000FA50`` (the interface
specification, section Four-pipeline derivative). The chip must take a
new outline with a wider pin spacing, a later clock insertion, a fixed
bump grid, new power figures and timing views at three corners.

The figures of this section come from ``make quad-handoff`` in the
build folder of sign-off 8, on the layouts that ``make signoff`` built
there from commit ``0e024c1``, and power and IR drop from the whole
sign-off runs of both levels in the same folder.

Outline and pins
~~~~~~~~~~~~~~~~

.. table:: Outline and pins against release 1.1

   ==================== ================================ ================================
   item                 release 1.1                      release 1.3
   ==================== ================================ ================================
   die                  291.60 x 145.80 um               401.760 x 200.880 um
   south edge           1,291 pins on M5, 3.996 to       1,291 pins on M5, 3.996 to
                        287.580 um from the west edge    397.740 um from the west edge
   south pin pitch      0.192 or 0.240 um, mean 0.220    0.288 or 0.336 um, mean 0.305
   west edge            38 pins on M4, 7.404 to          38 pins on M4, 1.500 to
                        44.412 um above the south edge   34.284 um above the south edge
   west pin pitch       0.960 to 1.008 um                0.864 to 0.912 um
   pin shape            0.024 x 0.084 um                 0.024 x 0.084 um
   supply pins          VDD and VSS on the M9 straps     VDD and VSS on the M9 straps
   obstruction          M1 to M9 over the whole block    M1 to M9 over the whole block
   ==================== ================================ ================================

Positions are those of the pin centres in the abstract LEF. The south
pins keep the order of the interface specification, section South edge
pin order, spread evenly over the longer edge and snapped to the 48 nm M5
tracks, so neighbouring pins are 6 or 7 tracks apart. The framers' and
the capture writer's buses keep their order and stretch by a factor of
about 1.39. The west pins keep their order from north to south
(``ts_clk``, ``ts_rst_n``, ``core_clk``, ``core_rst_n``, ``scan_mode``,
``scan_en``, then ``scan_in`` and ``scan_out`` of each chain), centred on
the band under the blocks and therefore lower on the edge than in
release 1.1.

``make quad-handoff`` checks the order with ``scripts/pin_order_check.py``
against release 1.1's hand-off abstract, the functional ECO build's
``kasai_exa.lef``. The check takes the shape of each signal pin that
touches the outline, sorts the pins of each edge by position, and fails
where an edge holds other pins than release 1.1's, or the same pins in
another order, naming the first pair that differs. On the derivative it
passes with all 1,329 signal pins, 1,291 on the south edge and 38 on the
west edge. It must also reject a copy of the derivative's abstract with
the 600th and 601st south pins exchanged (``desc_data[595]`` and
``desc_data[596]``) and name both, or ``make quad-handoff`` fails.

Blocks and bumps
~~~~~~~~~~~~~~~~

The four copies of ``exa_pipe``, each 95.04 x 163.08 um, stand in a row
along the north edge in pipeline order, west to east, unrotated, with
their top edges on the core's top edge at 199.800 um. They are placed at
a pitch of 97.20 um, three bump pitches, so that each copy sees the same
bump points. Each has a 2 um halo, and 2.16 um of channel lies between
neighbours. The top's own logic fills the band of 33.64 um under the
blocks' halos.

.. table:: Block copies, lower left corners

   ==================== ========== ==========
   instance             x          y
   ==================== ========== ==========
   ``g_pipe[0].u_pipe`` 7.344 um   36.720 um
   ``g_pipe[1].u_pipe`` 104.544 um 36.720 um
   ``g_pipe[2].u_pipe`` 201.744 um 36.720 um
   ``g_pipe[3].u_pipe`` 298.944 um 36.720 um
   ==================== ========== ==========

The chip needs no keep-out of its own for the blocks, because the
abstract obstructs M1 to M9 over the whole outline, as release 1.1's
does, and the chip routes nothing over the derivative. The blocks reach
the chip only through the bump grid. The top owns M9 over the blocks,
and sign-off feeds the grid from bump points on the top's M9 straps. The
bump grid is fixed relative to the derivative's origin, where release 1.1
asked only for a pitch of 35 um or finer.

.. table:: Bump grid over the derivative, 16 um pads

   ===== ======= =============================== ============== =====
   rail  pitch   first bump centre               columns x rows bumps
   ===== ======= =============================== ============== =====
   VDD   32.4 um (15.444, 12.420) um             12 x 6         72
   VSS   32.4 um (31.644, 28.620) um             12 x 6         72
   ===== ======= =============================== ============== =====

The VSS grid is offset from the VDD grid by half a pitch in both
directions. The chip must place its bumps on this grid. Any other pitch
or offset changes the drop of every copy, and has not been analysed.

Port slack
~~~~~~~~~~

.. table:: Port slack of the hand-off Liberty sessions, mode ``func``, worst path of each interface (ps)

   ===================== =========== =========== =========== =========== ===========
   interface             budget      setup, SS,  setup, SS,  hold, FF,   hold, FF,
                                     1.1         1.3         1.1         1.3
   ===================== =========== =========== =========== =========== ===========
   descriptor in         364 ps in   267.0       20.2        8.5         23.4
   descriptor ready out  364 ps out  213.2       68.1        60.8        34.8
   event out             455 ps out  186.8       82.0        24.7        33.3
   event ready in        455 ps in   59.3        59.2        28.5        34.9
   ===================== =========== =========== =========== =========== ===========

The figures come from ``kasai_exa_SS_ports.rpt`` and
``kasai_exa_FF_ports.rpt``, and release 1.1's from the table of section
Release 1.1. Every port keeps positive slack. The least are the setup of
the descriptor inputs at SS (+20.2 ps, ``desc_valid[3]`` into slot 3's
port register) and their hold at FF (+23.4 ps). Setup falls against
release 1.1, by up to 247 ps on the descriptor inputs, because many port
registers stand far from their pins on the longer edge, where the slot
stages sit beside the crossbar. At FF every setup slack is above 215 ps,
and at SS every hold slack above 38 ps. As for release 1.1, these are the figures of the Liberty sessions, and
sign-off's figures govern. The two have not been compared on the
derivative.

Clock insertion
~~~~~~~~~~~~~~~

Each figure below is the rising arrival at a clock pin, midway between
the early and the late edge, from the ``core_clk`` pin driven by the
``BUFx4_ASAP7_75t_L`` of the constraints. It was measured with the top's
extracted parasitics and the blocks' Liberty views of the same corner
(``kasai_exa_CORNER_clock.rpt``). The top has 11,114 ``core_clk``
registers and each block 7,162.

.. table:: core_clk insertion, mode ``func`` (ps)

   ====== ============== ===== ============== ============== ==================
   corner top registers  mean  means of the   block clock    block registers,
                               port groups    pins           late edge
   ====== ============== ===== ============== ============== ==================
   SS     366.2 to 430.5 404.0 394.3 to 406.8 242.2 to 246.8 462.6 to 495.6
   TT     275.9 to 328.8 306.3 295.9 to 308.7 190.0 to 194.2 not written
   FF     224.0 to 270.2 250.2 239.8 to 252.2 160.0 to 164.0 not written
   ====== ============== ===== ============== ============== ==================

The mean insertion at the top's registers is 57.6 ps later than release
1.1's at SS, 41.5 ps later at TT and 32.1 ps later at FF (against 346.4,
264.8 and 218.1 ps, section Release 1.2). The
port budgets count from that mean, so the chip must balance its registers
at the derivative's ports against the new means. The port registers lie
within 17.7 ps of their mean at SS in sign-off's figure. The block registers' column adds each
block's own insertion from its views (204.6 to 232.8 ps at SS, mean 215.2
ps) to the late arrival at its clock pin. It is of no concern to the chip,
because every path between the levels is registered inside the
derivative, and the project's flat timing of both levels reads +31.1 ps
of setup at SS and +8.5 ps of hold at FF (sign-off 8). Sign-off's port
register spread at the top is 17.7 ps at SS, against the 30 ps that the
port budgets allow.

.. table:: Clock tree path of the hand-off Liberty views, rising clock, zero input slew (ps)

   ========= ====== ============= ============= ============= =============
   clock     corner 1.1 min path  1.3 min path  1.1 max path  1.3 max path
   ========= ====== ============= ============= ============= =============
   core_clk  SS     318.2         376.5         364.5         493.6
   core_clk  TT                   289.0                       386.2
   core_clk  FF     201.1         236.6         237.5         324.9
   ts_clk    SS     161.4         64.0          173.7         77.0
   ts_clk    TT                   48.9                        58.6
   ts_clk    FF     102.9         40.7          112.4         48.5
   ========= ====== ============= ============= ============= =============

The maximum path of ``core_clk`` reaches the blocks' registers, which is
why it lies about 117 ps above the minimum at SS. ``ts_clk`` has a much
shorter tree than in release 1.1. No budget of the chip counts from it
in function mode.

Power and IR drop
~~~~~~~~~~~~~~~~~

The 3% static drop of the specification is shared between the levels:
at most 1.0% inside a block from its supply pins, and at most 2.0% at the
top from the bumps to the blocks' supply pins and the top's own cells.
The top gives no SRAM power of its own, because the 24 SRAMs sit inside
the blocks, and each copy counts with its block's power.

.. table:: Power and static IR drop by level, TT, sign-off 8

   ============================== ======================== ========================
   figure                         ``exa_pipe``, one copy   top
   ============================== ======================== ========================
   total power, workload run      62.7 mW                  266.9 mW with the four
                                                           copies, 16.0 mW of its own
   of it SRAM macros              48.1 mW                  none of its own
   of it clock tree               3.0 mW                   3.4 mW
   of it leakage                  0.8 mW                   0.2 mW
   IR drop, VDD                   0.52% (limit 1.0%)       0.56% (limit 2.0%)
   IR drop, VSS                   0.47% (limit 1.0%)       0.69% (limit 2.0%)
   ============================== ======================== ========================

Per rail the two levels add up to 1.08% on VDD and 1.16% on VSS, against
the specification's 3%. The block's power comes from its own bench's
workload at the top's rate per pipeline, and the top's from the top's
workload with each copy at the block's figure. The SRAM power rests on
the specification's figures per macro (4.0 and 6.5 mW), so the power and
the drop are estimates. The chip's own distribution must leave the
derivative its 3% from the bumps.

Timing arcs
~~~~~~~~~~~

The Liberty views of both levels carry a setup and a hold arc for every
synchronous input, the scan pins included, and a clock-to-output arc for
every output. ``scan_en`` is held low by case analysis in function and
timed in shift like ``scan_in``, at 4 ns from the mean clock arrival.
Each corner's view is written twice, each time in a session of its own
from the mode's constraints without ``set_driving_cell``, once in
``func`` and once in ``shift``. The delivered view is the function view
in which the setup and hold arcs of ``scan_en`` and ``scan_in`` come from
the shift view (``scripts/liberty_merge.py``), so the one view of a corner
times the scan pins in both modes. The top's sign-off reads the block's
merged views in this way. At the top ``scan_en`` also reaches the
``ts_clk`` flops of the time base, so its arcs stand against both clocks,
which the tester runs in phase. The inputs below have no setup or hold
arc.

.. table:: Inputs without setup and hold arcs

   ============================ ============= ==========================================
   input                        kind          timing
   ============================ ============= ==========================================
   ``core_rst_n``               asynchronous  bounded to one core period (909 ps) from
                                              the pin to its synchronizer, without a
                                              hold check, and held inactive in shift
   ``ts_rst_n``                 asynchronous  as ``core_rst_n``
   ``scan_mode``                static        held by case analysis, low in function
                                              and high in shift
   424 bits of ``desc_data``    unread        not read, being fields that the interface
                                              specification lists as unused
   ============================ ============= ==========================================

The block ``exa_pipe`` has no such input: its ``reset`` enters a register
and is timed like the other inputs in function, and is held inactive in
shift. ``scripts/liberty_arcs.py`` reads each view with this list
(``flow/async_inputs.txt``) and fails on an input without both arcs.
``make quad-pipe-view-checks`` runs it on the block's views and
``make quad-handoff`` on the views of both levels. It must also reject a
block view whose ``scan_en`` has lost its hold arc
(``make quad-liberty-arcs-bad``), or ``make quad-handoff`` fails.

Hand-off views
~~~~~~~~~~~~~~

``make quad-handoff`` writes the derivative's views to
``build/handoff/quad/``, from the routed top
(``build/flow/results/asap7/kasai_exa/quad/6_final.odb`` and its GDS)
and the block's views (``build/quad/views``). It never starts a build of
either level, and runs a session again only when the content of a
database or view has changed. No view is committed. The file
``kasai_exa.manifest`` names the commit, the top's database and the
block's views, and holds the SHA-256 sum of every file below.

.. table:: Views of release 1.3

   ================================== ==========================================
   file                               content
   ================================== ==========================================
   ``kasai_exa.gds``                  routed top with the cells' GDS and the
                                      four blocks merged, the SRAMs as empty
                                      cells
   ``kasai_exa.lef``                  abstract: outline, pins and obstructions
                                      as in the table Outline and pins
   ``kasai_exa.v``                    routed netlist of the top with the scan
                                      chains, without fill, decap and tap
                                      cells, the blocks as four instances of
                                      ``exa_pipe``
   ``exa_pipe.v``                     routed netlist of the block, without
                                      fill, decap and tap cells
   ``kasai_exa_SS.lib``,              timing model at each corner, with the
   ``kasai_exa_TT.lib``,              scan pins' arcs of mode ``shift`` (section
   ``kasai_exa_FF.lib``               Timing arcs), the blocks timed by their
                                      own model at the same corner
   ``kasai_exa_SS.spef``,             parasitics of the top, extracted with
   ``kasai_exa_TT.spef``,             the updated kit's rules
   ``kasai_exa_FF.spef``
   ``exa_pipe_SS.spef``,              parasitics of the block, for a flat
   ``exa_pipe_TT.spef``,              analysis with ``-path`` for each copy
   ``exa_pipe_FF.spef``
   ``exa_pipe.lef``,                  the block's own abstract, layout and
   ``exa_pipe.gds``,                  timing models, for a flat analysis
   ``exa_pipe_SS.lib``,
   ``exa_pipe_TT.lib``,
   ``exa_pipe_FF.lib``
   ``kasai_exa_func.sdc``,            constraints of each mode, every value
   ``kasai_exa_shift.sdc``            resolved
   ``kasai_exa_SS_ports.rpt``,        port slack and clock latency of the
   ``kasai_exa_TT_ports.rpt``,        Liberty sessions
   ``kasai_exa_FF_ports.rpt``
   ``kasai_exa_SS_clock.rpt``,        ``core_clk`` insertion at the top's
   ``kasai_exa_TT_clock.rpt``,        registers, the port groups and the
   ``kasai_exa_FF_clock.rpt``         blocks' clock pins
   ================================== ==========================================

The corners are named SS, TT and FF, as the block's views are, where
release 1.1's files are named slow and fast. The views are written by
release 1.1's hand-off scripts with the derivative's inputs. The SDC of
each mode is resolved in one session with the SS and FF libraries and the
blocks' views of both corners loaded. Each Liberty view is written in a
session of its own, with one corner's libraries and the blocks' view of
that corner, from the ``func`` SDC without its ``set_driving_cell``
lines, and once more from the ``shift`` SDC for the scan pins' arcs. One
extraction serves all three corners on this kit, so the three
SPEF files of each level hold the same parasitics.

``make quad-handoff`` fails unless every check below passes, and unless
each check rejects its faulty case:

* The hand-off SDC check of release 1.1 (section Hand-off views), on both
  modes at SS, TT and FF, against the top's netlist with the blocks'
  views of the corner. It passes on 3,933 commands in ``func`` and 3,994
  in ``shift``, and rejects ``tests/cases/handoff_unresolved.sdc``,
  naming every fault.
* The pin order check of section Outline and pins.
* Each Liberty view of both levels reads in OpenSTA, one corner a
  library, and the latest clock to output of every output falls from SS
  to TT to FF (``scripts/check_handoff_liberty.tcl``). A view written in
  a session with a slower corner loaded carries that corner's clock to
  output and fails. The top's 278 outputs read 331.6 to 1,073.8 ps at SS,
  234.7 to 770.3 ps at TT and 180.0 to 605.3 ps at FF, and the block's
  140 outputs 297.4 to 416.7, 219.6 to 308.1 and 175.5 to 248.4 ps. The
  check must fail on the top's SS view standing as its FF view.

The hand-off views of release 1.3 have the limits of release 1.1's
(section Limitations), and these of their own:

* The Liberty views model mode ``func``, with the setup and hold of the
  scan pins from ``shift``. The other pins' timing in shift is not in
  them, and shift is timed at the chip flat, with both netlists, both
  levels' SPEF and ``kasai_exa_shift.sdc``.
* The longest clock to output of the top's model, 1,073.8 ps at SS, is
  on ``scan_out[14]``, from a block's scan output through the top. In
  function the constraints bound ``scan_out`` to one core period, which
  ``write_timing_model`` leaves out.
* The GDS merge joins cells by name, and 182 cells of the block's GDS
  (its vias and standard cells) have namesakes in the top's. In
  ``kasai_exa.gds`` each of them holds every shape twice, once from each
  source, and the two copies are identical. The top's sign-off passed
  DRC and LVS on this GDS.

Release 1.4
-----------

Release 1.4 is the derivative respun for routability. For the chip it is
release 1.3 with the same function at the ports, outline, pins, pin
order, bump grid, clocks, resets and configuration, and with timing views
that carry setup and hold on every synchronous input. Inside, the eight
age thresholds reach each block as a write bus into a copy of its own
(the interface specification's registers and their read answers are
unchanged). The figures of this section come from sign-off 9: one
``make signoff`` from a clean checkout, whose ``make quad-handoff`` wrote
the views and reports named below in its build folder.

What changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

- Pins and order: unchanged. ``make quad-handoff`` checks the abstract's
  order against release 1.1's, as for release 1.3, and passed with all
  1,329 signal pins.
- Timing arcs: the Liberty views of both levels now carry setup and hold
  on ``scan_en`` and ``scan_in`` (section Timing arcs). A chip that times
  its scan enable against the derivative gets real checks at the pins
  instead of none. The asynchronous and static inputs are listed there.
- No spare cells: the block and the top carry none, because every cell
  serves the function. A change to either level after hand-off is an ECO
  with base layers, not a metal-only one.
- Clock insertion and port slack move by a few picoseconds (tables
  below); power and IR drop are as in release 1.3.

.. table:: Port slack of the hand-off Liberty sessions, mode ``func``, worst path of each interface (ps)

   ===================== =========== =========== =========== =========== ===========
   interface             budget      setup, SS,  setup, SS,  hold, FF,   hold, FF,
                                     1.3         1.4         1.3         1.4
   ===================== =========== =========== =========== =========== ===========
   descriptor in         364 ps in   20.2        91.5        23.4        19.8
   descriptor ready out  364 ps out  68.1        75.3        34.8        75.2
   event out             455 ps out  82.0        66.1        33.3        19.5
   event ready in        455 ps in   59.2        55.4        34.9        26.4
   ===================== =========== =========== =========== =========== ===========

The figures come from ``kasai_exa_SS_ports.rpt`` and
``kasai_exa_FF_ports.rpt``. Every port keeps positive slack. The
descriptor inputs gain 71 ps of setup at SS on the new layout; the least
hold is that of the event outputs at FF (+19.5 ps, ``ev_data[232]``).

.. table:: core_clk insertion, mode ``func``, rising arrival at the clock pins (ps)

   ====== ====================== ===================== ===================== =====================
   corner top registers, mean    port groups' means    block clock pins      block clock pins,
          (release 1.3)                                                      release 1.3
   ====== ====================== ===================== ===================== =====================
   SS     403.5 (404.0)          400.1 to 401.6        243.1 to 244.2        242.2 to 246.8
   TT     308.4 (306.3)          305.2 to 306.5        190.9 to 192.0        190.0 to 194.2
   FF     253.4 (250.2)          250.4 to 251.5        161.4 to 162.5        160.0 to 164.0
   ====== ====================== ===================== ===================== =====================

The figures come from ``kasai_exa_CORNER_clock.rpt`` (11,150 top
registers). The mean arrival at the top's registers lies within 3.2 ps
of release 1.3's at every corner; the port budgets count from the mean
at the port registers, as before.

.. table:: Power and static IR drop by level, TT, sign-off 9

   ============================== ======================== ========================
   figure                         ``exa_pipe``, one copy   top
   ============================== ======================== ========================
   total power, workload run      62.7 mW                  266.7 mW with the four
                                                           copies
   IR drop, VDD                   0.52% (limit 1.0%)       0.56% (limit 2.0%)
   IR drop, VSS                   0.47% (limit 1.0%)       0.69% (limit 2.0%)
   ============================== ======================== ========================

Per rail the levels add up to 1.08% on VDD and 1.16% on VSS, against the
specification's 3%, as in release 1.3. The SRAM power rests on the
specification's figures per macro, so power and drop are estimates.
