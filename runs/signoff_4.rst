Fourth whole sign-off
=====================

``make signoff SIGNOFF_ARGS=--record`` rebuilt the block from a clean build
folder at ``b414649`` (the frozen RTL of ``d44321b``, the outline fixed in
``flow/outline.mk``) and ran the whole sign-off in both modes at every
corner, then the project's own scripts. The verdict is SIGNOFF OPEN: 28
checks passed, and the only open item is the throughput goal of four
pipelines, which the pending list explains. The run wrote
``runs/signoff.csv``, so its ``record`` check is not applicable this once.

::

   PASS  slack        36 of 36 items passed, 351 s
   PASS  ir           2 of 2 items passed, 1052 s
   PASS  sdc          21 of 21 items passed, 2207 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail bench_desc_per_cycle: 1.875 (at least 3.75) [open: ...]
   SIGNOFF OPEN kasai_exa (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

.. table:: Main figures (``signoff_4/report_excerpt.json``)

   ============================== ===================================
   figure                         value
   ============================== ===================================
   setup slack, func, SS          +65.6 ps
   hold slack, FF, both modes     +0.8 ps
   setup slack, shift, SS         +4.85 ns
   clock skew, latency            28.4 ps, 323 ps at SS
   port register skew             8.6 ps
   clock pin slew, TT             32.2 ps
   static IR drop (VDD)           2.32% (16.2 mV)
   power, workload at TT          137.6 mW, of it 95.9 mW macros
   placed cells, utilization      97,118, 65.2%
   router violations, DRC         0, 0
   coverage, lines and branches   100%, 99.7%
   mutants, all and control       90%, 90%
   ============================== ===================================

Every figure through a memory is an estimate, because the memories have
typical timing views only, and their power is the specification's figure
per macro. The hold slack at the fast corner is small: hold repair used a
margin of 3 ps, and the flow's own gate read +4.6 ps on the same layout.

The project's scripts passed on the same layout: the floorplan and scan
check (16 of 16), the Vt mix (SLVT 2.0% of 97,118 cells), the clock tree
measurement at three corners in both modes (port registers within 9.6 ps
of the mean, worst clock path slew 54.1 ps against 60 ps), the four-state
check, the scan shift of all 16 chains, and the equivalence of
``6_final.v`` with the RTL. Each failing case was rejected as intended.

Not run here: the kit-update ECO, which has not been started.
