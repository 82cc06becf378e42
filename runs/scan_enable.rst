Scan enable timing in the release 1.5 builds
============================================

The shift constraints of the two-pipeline builds hold ``scan_en`` at 1 by
case analysis and the function constraints at 0, so no check timed it
into the SE pins of the 22,395 scan flops or the clock gates' test
enables, no layout stage repaired it, and the hand-off Liberty had no arc
on it. The derivative times it in shift and its layout repairs its hold.
The release 1.5 builds now do the same: their shift mode
(``constraints/kasai_exa_takeover_shift.sdc``) gives ``scan_en`` the scan
pins' budget of 0 to 4 ns from the mean clock arrival, and their ECO
stages repair its hold. The released builds keep their constraints, and
the integration notes, section Scan access, give the tester's rule for
them.

Released layouts
----------------

The flow gates' shift session with the release 1.5 shift constraints,
run by hand on the released layouts of the project's build folder
(``GATE_MODE=shift GATE_SDC=constraints/kasai_exa_takeover_shift.sdc``
with ``flow/gate_report.tcl``), gives:

.. table:: ``scan_en`` timed on the released layouts, shift mode (ps)

   ============== ============================== ========= ========= ==========
   build          parasitics                     hold, SS  hold, FF  setup, SS
   ============== ============================== ========= ========= ==========
   original       the router's extraction        -14.4     -9.7      +4,666.0
   kit update     sign-off's                     -15.1     -10.0     +4,661.5
   functional ECO sign-off's, stage's changes    -15.1     -10.0     +4,661.5
   fast           sign-off's                     +10.7     -1.0      +4,899.5
   ============== ============================== ========= ========= ==========

Ten SE pins miss at each corner in the 1.1 GHz builds, all of them
cleanup queue flops of pipeline 0 behind one branch of the ``scan_en``
tree, and five at FF in the fast build. Every other shift path keeps
its slack.

Stages
------

Each stage reads ``constraints/kasai_exa_takeover_flow.sdc`` (or its fast
twin): the function constraints with ``scan_en``'s hold timed from its
pin at both clocks, 5 ps early as the stage's own margin against
sign-off's extraction, and its setup left to sign-off's shift mode. Three
forms were run:

.. table:: Release 1.5 stages with ``scan_en`` timed

   ======================== ============ ============ ============ ============
   form                     1.1 GHz      1.1 GHz      1.2 GHz      1.2 GHz
                            hold buffers setup at SS  hold buffers setup at SS
   ======================== ============ ============ ============ ============
   stage hold margin 3 ps   2,272        +5.3 ps      2,261        +8.9 ps
   margin 0, padding kept   1,213        +5.3 ps      1,422        +6.4 ps
   margin 0, missed only    1            +6.0 ps      1            +9.8 ps
   ======================== ============ ============ ============ ============

With a stage margin, the router's hold repair takes every end under the
margin to it, and with ``scan_en`` free in the stage's constraints that
includes the scan chains' links, which no earlier stage had timed: of the
2,272 buffers at 1.1 GHz, 2,024 sat on SI pins and 208 on D pins. The
router also pads ends that meet hold narrowly unless told to mend missed
ends only (``tools/``). The kept form adds one hold buffer on a
``scan_en`` branch in each build, for the 17 and 96 ends that missed
with the 5 ps margin; the rest of each stage is as before.

.. table:: Kept stages, commit ``9f10bfd``

   ============================== ============================ ============================
   figure                         ``kasai_exa_eco3``           ``kasai_exa_fast_eco``
   ============================== ============================ ============================
   setup at SS, stage             +6.0 ps (before: +6.0)       +9.8 ps (before: +10.0)
   hold at FF, stage              +1.6 ps (``scan_en`` 5 ps     +1.9 ps
                                  early)
   cells added                    122 (12 of the patch)        329 (178 of the patch)
   cells resized in place         0                            73
   flow gates, shift hold at FF   +4.6 ps                      +1.9 ps
   ============================== ============================ ============================

The stage timing and cell counts are in ``scan_enable/``. The flow gates
now time both modes for every build that CI routes
(``scan_enable/eco3_flow_gates.txt``, ``fast_eco_flow_gates.txt``).

Sign-off
--------

Whole development runs with ``--record`` on the layouts of commit
``9f10bfd``, side by side with seven cores each and beside a CI dry run,
wrote the rows of ``runs/signoff.csv`` (summaries and figures in
``scan_enable/``):

.. table:: Development runs, shift mode with ``scan_en`` timed

   ============================== ============================ ============================
   figure                         ``kasai_exa_eco3``           ``kasai_exa_fast_eco``
   ============================== ============================ ============================
   verdict                        SIGNOFF PASS, 29 checks      SIGNOFF PASS, 30 checks
   setup at SS, function          +7.1 ps (before: +7.0)       +11.5 ps (before: +11.4)
   hold at SS, TT, FF, function   +16.7, +10.7, +4.6 ps        +17.7, +10.2, +1.9 ps
   hold at SS, TT, FF, shift      +12.6, +6.9, +4.6 ps         +17.7, +10.2, +1.9 ps
   setup at SS, shift             +4,675.3 ps                  +4,903.0 ps
   power, IR drop (estimates)     139.7 mW, 2.32%              151.9 mW, 2.54%
   cells added, resized           122, 0                       329, 73
   run time                       7,232 s                      7,174 s
   ============================== ============================ ============================

The "before" figures are those of the development runs of the same builds
without ``scan_en`` timed (``release15_dev/``), which took about 3,500 s
each. The audits of the constraints at SS, one single-threaded session a
mode, ran last in both new runs: the function mode's took about 90 minutes
and the shift mode's, which now times the function logic in shift as well,
about 100, beside the other run and a CI dry run on the same 15 cores.
How much of the time is the shift mode's own was not measured. The project's scripts passed on both
layouts: floorplan check, no banned cell, SLVT 2.78% and 3.23%, clock
tree, four-state run, scan shift through all 16 chains with no mismatch,
the register-by-register proof (119 and 122 s beside the runs) and its
failing case (exit 1 after 23 and 20 s). ``make handoff`` wrote both
builds' views with 622 synchronous inputs timed by setup and hold at both
corners and the abstract equal to release 1.1's.

Release runs (``--release``) on the same layouts against the new rows,
side by side with seven cores each and nothing else beside them, ended
SIGNOFF PASS with 30 checks (``kasai_exa_eco3``, 6,580 s) and 31 checks
(``kasai_exa_fast_eco``, 6,029 s), record 21 of 21 each, every figure equal to the
development runs' but the simulator's run time.

Not run: the clean ``make signoff`` of all eight configurations.
