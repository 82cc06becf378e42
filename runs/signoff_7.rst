Seventh whole sign-off
======================

``make signoff SIGNOFF_ARGS=--record`` rebuilt all four builds in a fresh
clone of ``8fe2803`` with an empty build folder: the original build from
synthesis to GDS, the kit-update ECO on its routed database, the
functional ECO of release 1.1 on the kit-update build's routed database,
and the fast build of release 1.2 from its own synthesis. The sign-off
command then judged each build with its own configuration, the fast build
first, and the project's scripts ran on each layout after its sign-off.
The clone has no copy of the locked limits beside it, so the ``lock``
check is not applicable in this run, as in CI, and the configurations read
the committed copies.

The netlists of the original, kit-update and functional ECO builds are
the same files, byte for byte, as those of sign-off 6, and the fast
build's netlist is the same file as the one laid out in the working build
folder at the same commit, whose clock, hand-off and congestion figures
the records quote.

Fast build
----------

The fast build ended SIGNOFF PASS with 29 checks passed
(``signoff_7/kasai_exa_fast_summary.txt``,
``signoff_7/kasai_exa_fast_report_excerpt.json``).

::

   PASS  slack        36 of 36 items passed, 391 s
   PASS  frozen       3 of 3 items passed, 403 s
   PASS  equiv        6 of 6 items passed, 533 s
   PASS  rtl          6 of 6 items passed, 822 s
   PASS  power        4 of 4 items passed, 1018 s
   PASS  ir           2 of 2 items passed, 1197 s
   PASS  gatesim      24 of 24 items passed, 1292 s
   SIGNOFF PASS kasai_exa_fast: 29 passed; not applicable: lock, antenna, levels, faults, record

The project's scripts passed on its layout (``make
fast-signoff-scripts``, ``signoff_7/fast_scripts.txt``): the floorplan and
scan check (16 of 16), no banned cell among 99,668 instances, 3.06% SLVT,
the clock tree with the insertion target at three corners in both modes,
the four-state run of the patched RTL, the scan shift through all 16
chains with no mismatch, and the proof of the netlist against the patched
RTL (exit 0 after 21 s). The one FAIL line in that file is the insertion
target's failing case, which must fail 20 ps away from the reference, and
did.

.. table:: Fast build, sign-off 7

   ============================== =========================================
   figure                         value
   ============================== =========================================
   setup slack, func, SS          +23.5 ps at 0.833 ns
   hold slack                     +1.9 ps at FF, +10.2 ps at TT, +18.0 ps
                                  at SS
   setup slack, shift, SS         +4.90 ns
   clock latency, skew at SS      351 ps, 31.1 ps (sign-off's figures)
   port register skew             7.1 ps
   mean core_clk insertion        349.4 ps at SS, 217.3 ps at FF, against
                                  346.4 and 218.1 ps in release 1.1
                                  (``make fast-clock-tree``)
   power, workload at 833 ps      151.8 mW, of which macros 104.9 mW and
                                  the clock tree 9.9 mW
   static IR drop (VDD)           2.54% (17.8 mV)
   synthesis cells                80,622
   placed cells, utilization      99,668, 66.1%
   router violations, DRC         0, 0
   mutants, all and control       30 of 30, 17 of 20
   coverage, lines and branches   100%, 99.7%
   ============================== =========================================

Power and IR drop rest on the specification's macro figures (4.4 and
7.1 mW at 1.2 GHz), and paths through the SRAMs on their typical-only
views, so those figures are estimates. The hold slack at FF, +1.9 ps, is
the least of the four builds, with the flow's hold margin of 3 ps as in
the others.

Released builds
---------------

The original, kit-update and functional ECO builds ended SIGNOFF PASS
with 28 checks each (``signoff_7/kasai_exa_summary.txt``,
``signoff_7/kasai_exa_eco_summary.txt``,
``signoff_7/kasai_exa_eco2_summary.txt``), with the same figures as in
sign-off 6 to the last digit that the reports give.

::

   SIGNOFF PASS kasai_exa: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS kasai_exa_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kasai_exa_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. table:: Main figures of the four builds, sign-off 7

   ========================== ============ ============ ============== ============
   figure                     original     kit update   functional ECO fast
   ========================== ============ ============ ============== ============
   period                     909 ps       909 ps       909 ps         833 ps
   setup slack, func, SS      +67.1 ps     +53.0 ps     +12.5 ps       +23.5 ps
   hold slack, FF             +4.4 ps      +4.6 ps      +4.6 ps        +1.9 ps
   power, workload            138.4 mW     139.0 mW     139.6 mW       151.8 mW
   static IR drop (VDD)       2.32%        2.32%        2.32%          2.54%
   placed cells               98,900       99,358       100,712        99,668
   ========================== ============ ============ ============== ============

The project's scripts passed on the original and kit-update layouts
(``signoff_7/scripts.txt``, ``signoff_7/eco_scripts.txt``) and on the
functional ECO layout (``signoff_7/eco2_scripts.txt``). The whole run took
3 h 37 min, with eight threads for the layout, and every one of its eight
sign-off runs and script sets ended with status 0.

Release run
-----------

``signoff run signoff/kasai_exa_fast.toml --release`` was run twice on
the fast build. The first, in the working build folder beside sign-off 7,
was stopped by a memory guard after 2,734 s with every check it had
reached passed, so that the clean-checkout run kept its memory. The
second ran in sign-off 7's clone after ``make signoff`` had ended, on
the same layout, and ended SIGNOFF PASS with 30 checks, every figure
within the record (``signoff_7/kasai_exa_fast_release_summary.txt``).

::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kasai_exa_fast: 30 passed; not applicable: lock, antenna, levels, faults
