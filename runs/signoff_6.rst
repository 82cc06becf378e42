Sixth whole sign-off
====================

``make signoff SIGNOFF_ARGS=--record`` rebuilt all three builds in a fresh
clone of ``c78e6c9`` with an empty build folder: the original build from
synthesis to GDS, the kit-update ECO on its routed database, and the
functional ECO of release 1.1 on the kit-update build's routed database.
The sign-off command judged each build with its own configuration, and the
project's scripts ran on each layout. The clone has no copy of the locked
limits beside it, so the ``lock`` check is not applicable in this run, as
in CI, and the configurations read the committed copies. Commits after
``c78e6c9`` change documents, records and the picture target only.

The run took 2 h 39 min, with eight threads for the layout.

Original and kit-update builds
------------------------------

Both ended SIGNOFF PASS with 28 checks passed
(``signoff_6/kasai_exa_summary.txt``, ``signoff_6/kasai_exa_eco_summary.txt``).
Their figures equal those of sign-off 5 to the last digit that the reports
give, since the frozen RTL, constraints and flow rebuild the same layouts:
setup +67.1 ps and +53.0 ps at SS, hold +4.4 ps and +4.6 ps at FF, 98,900
and 99,358 placed cells, IR drop 2.32% in both. The kit-update ECO again
added 916 cells and removed 458. The project's scripts passed on both
layouts (``signoff_6/scripts.txt``, ``signoff_6/eco_scripts.txt``),
including the proof of each netlist against the frozen RTL.

::

   SIGNOFF PASS kasai_exa: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS kasai_exa_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Functional ECO build
--------------------

The functional ECO ran on the kit-update layout of the same run and gave
a layout identical byte for byte to the trial of the same commit (the ECO
record, ``runs/eco2.rst``): 1,354 cells added, 13 resized, none removed,
and the stage's own timing at +11.6 ps of setup at SS. Sign-off judged it
with ``signoff/kasai_exa_eco2.toml``, which names the patched copy's design
file and synthesis, and the verdict is SIGNOFF PASS with 28 checks passed
(``signoff_6/kasai_exa_eco2_summary.txt``,
``signoff_6/kasai_exa_eco2_report_excerpt.json``).

::

   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed, 525 s
   PASS  rtl          6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  gatesim      24 of 24 items passed, 1283 s
   SIGNOFF PASS kasai_exa_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. table:: Main figures of the three builds, sign-off 6

   ============================== ================ ================ ================
   figure                         original         kit update       functional ECO
   ============================== ================ ================ ================
   setup slack, func, SS          +67.1 ps         +53.0 ps         +12.5 ps
   setup slack, func, TT          +176.2 ps        +169.1 ps        +169.3 ps
   hold slack, FF, both modes     +4.4 ps          +4.6 ps          +4.6 ps
   setup slack, shift, SS         +4.84 ns         +4.83 ns         +4.83 ns
   clock skew, latency at SS      18.0 ps, 342 ps  19.4 ps, 348 ps  19.4 ps, 349 ps
   port register skew             6.1 ps           6.5 ps           6.7 ps
   wire capacitance, SS           137.4 pF         148.1 pF         150.3 pF
   static IR drop (VDD)           2.32%            2.32%            2.32% (16.3 mV)
   power, workload at TT          138.4 mW         139.0 mW         139.6 mW
   synthesis cells                81,026           81,026           81,007
   placed cells, utilization      98,900, 65.8%    99,358, 66.0%    100,712, 66.4%
   cells added, removed, resized  n/a              916, 458, 0      1,354, 0, 13
   router violations, DRC         0, 0             0, 0             0, 0
   mutants, all and control       30 of 30,        same RTL         30 of 30,
                                  17 of 20                          17 of 20
   coverage, lines and branches   100%, 99.7%      same RTL         100%, 99.7%
   ============================== ================ ================ ================

The stage's own timing read +11.6 ps where sign-off reads +12.5 ps, 0.9 ps
apart, against 27.5 ps in the 1.0 stage. The ECO spends 40.5 ps of the
kit-update build's setup slack at SS: the gate patch puts 150 to 200 ps of
logic in front of two register outputs whose paths had at least 210 ps,
and the repair of the stage brought the rest back. Hold is unchanged,
since the patch only lengthens paths. The bench of the patched copy
passed 16 of 16 items in the simulator of the sign-off command and on the
synthesized and final netlists (gatesim 24 of 24). The mutants were drawn
from the patched RTL.

The project's scripts passed on the layout (``signoff_6/eco2_scripts.txt``):
the floorplan and scan check (16 of 16, every scan enable on the tree), no
banned cell among 100,712 instances, SLVT 2.67% of them, the clock tree at
three corners in both modes (port registers within 6.8 ps of the mean),
the scan shift of all 16 chains, and the proof of the ECO netlist against
the patched RTL (EQUIVALENT, exit 0, in 33 s).

Release run
-----------

After the recorded run, ``signoff run signoff/kasai_exa_eco2.toml
--release`` judged the functional ECO build on the same build folder, with
the release bars and the ``record`` check comparing every figure with
``runs/signoff.csv``. It ended SIGNOFF PASS with 29 checks passed
(``signoff_6/kasai_exa_eco2_release_summary.txt``).

::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kasai_exa_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The two 1.0 builds were not given a release run again in this release.
Their release runs of sign-off 5 stand, and sign-off 6 reproduced their
figures.

