Second whole sign-off
=====================

``make signoff`` rebuilt the block from a clean build folder at
``45f5d8a`` (synthesis, layout to GDS in about five minutes) and ran the
sign-off in both modes at every corner. It took 41 minutes, most of it in
the constraint checks, which read every port at the slow corner of each
mode. The project's scripts were stopped after it, because the netlist
fault below was already known. ``signoff_2/report.json`` keeps the
verdict, the main figures and the status of every check, and
``signoff_2/failing.txt`` every item that did not pass.

.. table:: Main figures

   ============================== ===========
   figure                         value
   ============================== ===========
   setup slack, func, SS          +67.9 ps
   hold slack, func, FF           +4.4 ps
   hold slack, shift, FF          -8.9 ps
   clock latency, SS              299 ps
   clock skew                     38.0 ps
   port skew                      13.6 ps
   clock slew at the pins         32.4 ps
   cells placed, fill aside       95,655
   utilization                    64.9%
   router and deck violations     0 and 0
   ============================== ===========

Constraints (``sdc``, ``constrained``, ``exceptions``), ``clocks``,
``electrical``, ``parasitics``, ``crossings``, placement, routing, grid,
DRC and LVS passed. The first run's faults are gone: no net name is
refused, the scan inputs are buffered, and the crossing exception in
``shift`` holds.

Failing items and what followed:

- ``gatesim`` (12 of 24), ``equiv`` and ``rtl`` (``macros``), ``power``
  and ``ir``: the clock pins of the four SRAMs of the second pipeline
  differ from the RTL, and every bench run fails there on the final
  netlist. The SRAM clock buffers were fed from the nearest leaf of the
  tree, and for those four that leaf hung behind a clock gate, so the
  macros were clocked only when the gate's enable was high. The buffers
  are now fed only from leaves whose path to the clock port holds no gate
  (``21260f9``).
- ``slack``: hold in ``shift`` misses by 5.6 ps (SS), 8.4 ps (TT) and
  8.9 ps (FF) on 3 to 12 endpoints, all from the scan inputs through the
  port buffer and one ``HB2xp67``. Each scan input now has an ``HB4xp67``
  and an ``HB3xp67`` (about 35 ps more at FF).
- ``structure``: 424 bits of ``desc_data`` are read by no logic. The
  configuration has since allowed the bits that the specification lists
  as unused (``05b0712``).
- ``mutants`` and ``goals``: the bench's, as listed in the pending file.
- ``record``: the figures had never been recorded; the next run records
  them.
