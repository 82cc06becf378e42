Kasai-EXA integration notes
===========================

Kasai-EXA is delivered as one hard block with its own power grid up to M9.
The probe chip carries two instances, each serving eight links. Every data
port lies on the south edge, next to the framers and the capture writer,
and the clocks, resets and scan ports lie on the west edge. The outline is
a 2:1 rectangle with its long side south. Its size is fixed at RTL freeze
from the first synthesis, between about 343 x 172 um and 370 x 185 um for
the planned cell area, as derived in the plan, section Floorplan.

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
   scan         ``scan_in``, ``scan_out``               32      west  shift at 100 MHz
   ============ ======================================= ======= ===== ==========================

Every port is registered next to its pin except ``ev_ready``, which
enables the event output registers directly, and no path runs from an
input to an output. The south pins follow the interface specification,
section South edge pin order, so that the framers' and the capture
writer's buses reach them without crossing.

Clocks
------

``core_clk`` runs at 1.1 GHz (909 ps) and ``ts_clk`` at 250 MHz (4.0 ns)
from the probe's time base. The two are asynchronous, and the block
carries the time across by Gray code, so the chip needs no relation
between them. The block's constraints allow 27 ps of setup uncertainty
and 8 ps of hold uncertainty on both clocks, which must cover the chip's
jitter at the block's pins. The insertion delay of the block's tree is
given by its Liberty view and is not measured yet. In mode ``shift`` both
clocks are driven at 10 ns, in phase, from the tester.

Resets
------

Both resets are active low and asynchronous at the pins, and each is
synchronized inside the block in its own domain. They act two to three
cycles of their clock after the pin falls and end two to three cycles
after it rises.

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
overlap. After power-up either reset may be asserted alone, with the
effects that the interface specification gives in section Clocks and
resets.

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
the block its 3%. The macros are taken at 4.0 mW per 256x64 and 6.5 mW
per 256x128 (116 mW for the block), about 4 W/mm2 over the macro band. The
block's total power comes from the sustained workload's activity and is
not measured yet. Should the sign-off drop exceed 3% at 35 um, the chip
will be asked for a 30 um pitch over the block.

Hand-off views
--------------

The top-level Makefile builds every view from a clean checkout with
``make handoff`` and writes them to ``build/handoff/``. No view is
committed. Timing views are written one corner at a time.

.. table:: Views

   ================ ================================= ===================================
   view             file                              content
   ================ ================================= ===================================
   GDS              ``kasai_exa.gds``                 layout, macros merged
   LEF              ``kasai_exa.lef``                 outline, pins, obstructions M1 to M7
   Liberty          ``kasai_exa_slow.lib``,           interface timing at SS and FF
                    ``kasai_exa_fast.lib``
   netlist          ``kasai_exa.v``                   routed netlist, scan stitched
   SPEF             ``kasai_exa_slow.spef``,          extracted parasitics
                    ``kasai_exa_fast.spef``
   SDC              ``kasai_exa_func.sdc``,           constraints by mode
                    ``kasai_exa_shift.sdc``
   ================ ================================= ===================================

The Liberty views are written from constraints without the drivers of the
inputs, so that the chip's own drivers are timed once. The kit-update
build writes the same set from the ECO database.

What the chip provides
----------------------

* ``core_clk`` and ``ts_clk`` at the west pins with the uncertainty above.
* The power-up sequence of the two resets, and resets of at least their
  minimum length after it.
* ``desc_valid`` and ``desc_data`` valid within 364 ps of the clock edge,
  and ``desc_ready`` taken by the framer within its 364 ps.
* ``ev_ready`` valid within 455 ps of the clock edge. The capture writer
  takes a pair at an edge where ``ev_ready`` and ``ev_valid[0]`` are high,
  and may hold ``ev_ready`` low for as long as it needs.
* The bump array over the block at 35 um pitch or finer for each rail.
* ``scan_mode`` and ``scan_en`` low in function, and the 16 chains driven
  at up to 100 MHz in test.

Limitations
-----------

The limitations of the function are listed in the interface
specification, section Limitations. A replaced exchange's command entry
stays valid until its key is reused or the core domain is reset.

A pipeline that makes a record for every descriptor (a storm of commands
into full table sets) is held to about 0.73 descriptors a cycle even while
``ev_ready`` stays high, because a record credit returns 11 cycles after
it is taken. The sustained workload makes far fewer records and is not
affected. The bound is derived in the plan, section Throughput and stalls.

Frame-interleaved traffic over many more open exchanges than the context
cache holds can lower a pipeline's rate below 15/16. The rate is measured
by the interleaved run and is not measured yet.
