Kasai-EXA integration notes
===========================

Kasai-EXA is delivered as one hard block with its own power grid up to M9.
The probe chip carries two instances, each serving eight links. Every data
port lies on the south edge, next to the framers and the capture writer,
and the clocks, resets and scan ports lie on the west edge. The outline is
a 2:1 rectangle with its long side south. The block is built with two
lookup pipelines, and its outline, fixed at RTL freeze, is a die of
291.60 x 145.80 um (the plan, section Outline).

The block is not signed off yet. The views below come from the routed
database of the current flow, and the open items of sign-off are listed in
``signoff/pending``.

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
enables the event output registers directly, and no path runs from an
input to an output. The south pins follow the interface specification,
section South edge pin order, so that the framers' and the capture
writer's buses reach them without crossing.

In mode ``shift`` the specification gives no budget. The block's
constraints give every scan pin 4 ns (40% of the 10 ns shift period) from
the mean clock arrival, and the tester holds both resets inactive.

Clocks
------

``core_clk`` runs at 1.1 GHz (909 ps) and ``ts_clk`` at 250 MHz (4.0 ns)
from the probe's time base. The two are asynchronous, and the block
carries the time across by Gray code, so the chip needs no relation
between them. The block's constraints allow 27 ps of setup uncertainty
and 8 ps of hold uncertainty on both clocks, which must cover the chip's
jitter at the block's pins. In mode ``shift`` both clocks are driven at
10 ns, in phase, from the tester.

.. table:: Clock insertion delay of the third route, function mode, slow corner

   =========== =========== ============================ =================
   clock       registers   insertion delay              skew
   =========== =========== ============================ =================
   core_clk    22,263      294 to 321 ps, mean 304 ps   27.5 ps
   ts_clk      133         87 to 95 ps
   =========== =========== ============================ =================

These figures come from a layout with ``ICGx1`` clock gates, which have
since been sized to ``ICGx4``. The Liberty views of the hand-off carry the
delays of the layout they were written from.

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
overlap. The four-state check passes with that sequence and with 4
``ts_clk`` cycles, and fails with 2. After power-up either reset may be
asserted alone, with the effects that the interface specification gives
in section Clocks and resets.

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
per 256x128, 58 mW for the 12 macros, about 4.3 W/mm2 over the two macro
groups. The block's total power and its IR drop have not been measured
yet. Should the sign-off drop exceed 3% at 35 um, the chip will be asked
for a 30 um pitch over the block.

Hand-off views
--------------

``make handoff`` writes every view from the routed database to
``build/handoff/``. No view is committed. The Liberty views are written
one corner at a time, from constraints without the ports' driving cell, so
that the chip's own drivers are timed once.

.. table:: Views

   ================ ================================= ===================================
   view             file                              content
   ================ ================================= ===================================
   GDS              ``kasai_exa.gds``                 layout with the cells merged, the
                                                      macros as empty cells, since the
                                                      kit has no GDS for them
   LEF              ``kasai_exa.lef``                 outline, pins, obstructions
   Liberty          ``kasai_exa_slow.lib``,           interface timing at SS, TT and FF
                    ``kasai_exa_typical.lib``,
                    ``kasai_exa_fast.lib``
   netlist          ``kasai_exa.v``                   routed netlist, scan stitched
   SPEF             ``kasai_exa.spef``                extracted parasitics, one set of RC
                                                      rules for every corner
   SDC              ``kasai_exa_func.sdc``,           constraints by mode and their
                    ``kasai_exa_shift.sdc``,          shared settings
                    ``kasai_exa_common.sdc``
   ================ ================================= ===================================

The kit-update build is to write the same set from its ECO database. The
ECO has not been built yet.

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
* ``desc_valid`` and ``desc_data`` valid within 364 ps of the clock edge,
  and ``desc_ready`` taken by the framer within its 364 ps.
* ``ev_ready`` valid within 455 ps of the clock edge. The capture writer
  takes a pair at an edge where ``ev_ready`` and ``ev_valid[0]`` are high,
  and may hold ``ev_ready`` low for as long as it needs.
* The bump array over the block at 35 um pitch or finer for each rail.
* ``scan_mode`` and ``scan_en`` low in function. In test, the 16 chains
  driven at up to 100 MHz within the 4 ns budget, with both resets
  inactive.

Limitations
-----------

The limitations of the function are listed in the interface
specification, section Limitations. A replaced or removed exchange's
command entry stays valid until its key is reused or the core domain is
reset, and a broken pairing can look intact again after exactly a multiple
of 128 further commands.

With two pipelines the block takes at most 1.875 descriptors a cycle, half
the specification's goal of 3.75 for four pipelines. The workload run
measures 1.875000, and the goal stands as an open sign-off item.

A pipeline that makes a record for every descriptor (a storm of commands
into full table sets) is held to about 0.73 descriptors a cycle even while
``ev_ready`` stays high, because a record credit returns 11 cycles after
it is taken. The storm run measures 1.40 records a cycle for the two
pipelines together. The sustained workload makes far fewer records and is
not affected.

Frame-interleaved traffic over many more open exchanges than the context
cache holds keeps 15/16 per pipeline when the exchanges are served in turn
(0.9375 in the interleaved run). Long runs of misses on one context way
stall the pipeline for a fraction of a percent of cycles.

While ``ev_ready`` holds records back for a whole aging window, the
window's aging slot is skipped, and a lost exchange can be reported one or
more sweeps (8,192 cycles each) late.
