Fifth whole sign-off
====================

``make signoff SIGNOFF_ARGS=--record`` rebuilt both builds from a clean build
folder at ``1c81a44``: the original build from synthesis to GDS, then the
kit-update ECO on its routed database. The RTL is that of the cleanup change
(``1586d24``, design review R18 and R45 to R57) and the toggle way choice
(``3f8f297``, R58). The flow holds the M6 routing share of ``d1ad412`` and the
lockup latch placement of ``9661d92``. The sign-off command judged each build
with its own configuration, and the project's scripts ran on each layout.
Commits after ``1c81a44`` change documents and records only.

Original build
--------------

The verdict is SIGNOFF PASS with 29 checks passed. The run wrote
``runs/signoff.csv``, so its ``record`` check is not applicable this once.
The full list is in ``signoff_5/kasai_exa_summary.txt`` and the figures in
``signoff_5/kasai_exa_report_excerpt.json``.

::

   PASS  slack        36 of 36 items passed, 412 s
   PASS  ir           2 of 2 items passed
   PASS  sdc          21 of 21 items passed, 2421 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS kasai_exa: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. table:: Main figures, original build

   ============================== ================================== ===================
   figure                         sign-off 5                         sign-off 4
   ============================== ================================== ===================
   setup slack, func, SS          +67.1 ps                           +65.6 ps
   hold slack, FF, both modes     +4.4 ps                            +0.8 ps
   setup slack, shift, SS         +4.84 ns                           +4.85 ns
   clock skew, latency at SS      18.0 ps, 342 ps                    28.4 ps, 323 ps
   port register skew             6.1 ps                             8.6 ps
   clock pin slew                 31.4 ps                            32.2 ps
   static IR drop (VDD)           2.32% (16.3 mV)                    2.32% (16.2 mV)
   power, workload at TT          138.4 mW, of it 96.0 mW macros     137.6 mW
   synthesis cells                81,026                             78,183
   placed cells, utilization      98,900, 65.8%                      97,118, 65.2%
   router violations, DRC         0, 0                               0, 0
   coverage, lines and branches   100%, 99.7%                        100%, 99.7%
   mutants, all and control       30 of 30, 17 of 20                 27 of 30, 18 of 20
   throughput, interleaved        1.875, 0.9375                      1.875, 0.9375
   latency                        12 cycles                          12 cycles
   ============================== ================================== ===================

The project's scripts passed on the same layout (``make signoff-scripts``):
the floorplan and scan check (16 of 16, chains of 1,401 or 1,402 flops), the
Vt mix (SLVT 1.51% of 98,900 cells), the clock tree at three corners in both
modes (port registers within 6.3 ps of the mean at SS, worst clock pin slew
56.9 ps against 60 ps), the four-state check, the scan shift of all 16
chains, and the equivalence of ``6_final.v`` with the RTL. Each failing case
was rejected as intended.

Worst paths
~~~~~~~~~~~

``signoff_5/worst_paths.rst`` lists the ten worst setup paths at SS and the
ten worst hold paths at FF in func mode, written by ``make worst-paths``
with the flow's SPEF. Its worst setup path reads +63.6 ps, against +67.1 ps
in sign-off.

Setup is set by logic depth, not by wire. The two worst are the 32-bit stale
counters of the configuration block (16 and 17 levels through the
increment) and the cleanup hiding compare of pipeline 1 (E5 to the E6
pointer compare, 13 levels). The update stage follows (23 levels into the
E7 effect register), then the key read into the context address (9 levels,
from and into a macro) and the key write enable. The key way's clock
arrives up to 24 ps after the mean at SS, which the paths from a key macro
pay. Paths through the memories are estimates, because the memories have
typical views only.

The ten worst hold paths are all direct scan links (QN to SI, no logic) at
4.9 to 6.4 ps. The flow repairs hold with a margin of 3 ps on its own
extraction. The descriptor input paths that set +0.8 ps in sign-off 4 are no
longer among the worst. The hold margin record explains why the margin was
not raised for the ECO.

Faults found on the way
~~~~~~~~~~~~~~~~~~~~~~~

A slack check on the first layout of the cleanup RTL failed shift hold by
226 ps at SS, from ``u_timebase.count_gray[1]`` to
``g_slot[0].u_slot.port_data[8]``. The lockup latch of chain 0 followed the
last ts_clk flop of the unsorted list, not the last one in the chain, so a
ts_clk flop fed a core_clk flop directly. The stitching now places the
latch where the chain changes clock (``9661d92``), and the shift hold items
pass.

Global routing of this build left 51 tracks of overflow (66 on the first
layout of the cleanup RTL, before the toggle way change, and 33 on the
netlist of sign-off 4), and detailed routing ended with no violation. The
congestion record gives the causes and the placement trials that did not
remove them.

ECO build
---------

The same run then took the signed-off database through the kit update and
the ECO (``make eco``), and judged it with ``signoff/kasai_exa_eco.toml``,
which extracts every corner with the scaled rules. The verdict is SIGNOFF
PASS with 29 checks passed (``signoff_5/kasai_exa_eco_summary.txt``,
``signoff_5/kasai_exa_eco_report_excerpt.json``).

::

   PASS  slack        36 of 36 items passed, 417 s
   PASS  frozen       4 of 4 items passed, 450 s
   PASS  corners      14 of 14 items passed, 420 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS kasai_exa_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS is +53.0 ps and hold at FF +4.6 ps. The ECO replaced 458
three-by-three AND-OR and OR-AND gates by 916 cells and needed no repair.
The ECO record gives the counts by cell, the timing before and after, and
the figures of both builds side by side.

The ECO scripts of the run failed one item, the floorplan check's
``scan_enable``, because its trace stopped at hold delay cells on the
scan enable tree. The trace was fixed (``3787a2f``) and
``make eco-signoff-scripts`` run again on the same layout passed every
script (``signoff_5/eco_scripts.txt``): the floorplan and scan check (16
of 16), the banned-cell check and its failing case, the kit ratio check's
failing case, the Vt mix (SLVT 1.51% of 99,358 cells), the clock tree at
three corners in both modes, the scan shift of all 16 chains, and the
equivalence of the ECO netlist with the RTL. ``make handoff`` then wrote
every view of the ECO build, and its SDC check passed.

The original build's scripts were not run again as a whole with the new
``scan_enable`` trace. The item judges the placed layout there, and ``make
check-place`` passed with it (22,507 of 22,507 enables, largest fanout 32)
while ``make check-place-bad`` failed as intended.

Release runs
------------

After the recorded run, ``signoff run --release`` judged each
configuration on the same build folder, with the release bars and the
``record`` check comparing every figure with ``runs/signoff.csv``. Both
ended SIGNOFF PASS with 30 checks passed
(``signoff_5/kasai_exa_release_summary.txt``,
``signoff_5/kasai_exa_eco_release_summary.txt``).

::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kasai_exa: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS kasai_exa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
