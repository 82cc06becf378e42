Ninth whole sign-off
====================

``make signoff SIGNOFF_ARGS=--record QUAD_RELEASE=1`` rebuilt all six
configurations in a fresh clone of ``acc2d9d`` with an empty build
folder, started at 11:06. After the kit update it ran two lanes side by
side: the released builds (the original to GDS, the kit-update ECO on its
routed database, the functional ECO on the kit-update build's, the fast
build from its own synthesis), each judged by the sign-off command with
eight cores and then by the project's scripts; and the four-pipeline
derivative (both levels' synthesis, the block to GDS and views, its
sign-off and scripts, the top to GDS, its sign-off and the scripts of
both levels, the hand-off views, then each level's release run), with six
cores for each sign-off run. The clone has no copy of the locked limits
beside it, so the ``lock`` check is not applicable, as in CI, and the
configurations read the committed copies. No commit was added to the
clone while it ran.

``make signoff`` ended with status 0 after 220 minutes (11:06 to 14:46):
every one of its 15 statuses (six recorded sign-off runs, six sets of
the project's scripts, the hand-off and the derivative's two release
runs) is 0. The released lane's four whole runs took 38 to 49 minutes
each, one after the other; the derivative's lane ended with its release
runs at about 13:25. A dry run of the whole CI in another clone ran
beside the released lane from 13:10 to 13:51.

Four-pipeline derivative, release 1.4
-------------------------------------

.. table:: The derivative in sign-off 9

   ================================ ========================= =========================
   figure                           ``exa_pipe``              top ``kasai_exa_quad``
   ================================ ========================= =========================
   recorded run                     SIGNOFF PASS, 27 checks   SIGNOFF PASS, 29 checks
   release run                      SIGNOFF PASS, 28 checks   SIGNOFF PASS, 30 checks
   setup at SS, 909 ps              +33.9 ps                  +57.5 ps
   hold at SS, TT, FF, function     +25.0, +15.3, +7.9 ps     +30.6, +16.9, +8.6 ps
   hold at SS, TT, FF, shift        +4.1, +1.8, +1.7 ps       +30.6, +16.9, +8.6 ps
   shift setup at SS                +5.36 ns                  +3.14 ns
   port register spread             20.2 ps                   18.5 ps (limit 30 ps)
   power, workload                  62.7 mW                   266.7 mW with 4 copies
   static IR drop at TT             0.52% VDD, 0.47% VSS      0.56% VDD, 0.69% VSS
   synthesized, placed cells        30,076, 35,243            33,329, 57,138;
                                                              153,611 over all levels
   mutants, all and control         28 of 30, 19 of 20        27 of 30, 17 of 20
   coverage, lines and branches     99.75%, 99.66%            99.83%, 99.30%
   gate-level runs                  24 of 24                  24 of 24
   DRC, LVS, routing                passed                    passed
   global route, first / stage end  243 / 500 tracks          1,899 / 1,405 tracks
   die area                         15,499 um2 (95.04 x       80,706 um2 (401.760 x
                                    163.08 um)                200.880 um)
   ================================ ========================= =========================

The project's scripts passed on both levels (``signoff_9/pipe_scripts.txt``,
``signoff_9/quad_scripts.txt``): the views' checks with the arc check on
SS, TT and FF, the floorplan and placement checks over all levels (62.0%
at the floorplan, 67.0% placed), no banned cell at either level, SLVT
4.68% of 198,110 cells over the four copies and the top, flat timing of
both routed levels in both modes (+39.4 ps setup at SS, +24.8, +15.2 and
+8.4 ps hold at SS, TT and FF; shift +3,145.8 ps setup and the same
holds), the scan shift through all 16 chains (39,929 flops, 7,162 in each
block, no fault), the proofs of both levels, the four-state run, and
every failing case of each. The hand-off (``signoff_9/quad_handoff.txt``)
passed its SDC check at three corners in both modes, the pin order
against release 1.1's abstract (1,329 signal pins), the Liberty corners
check and the arc check on the views of both levels, and each failing
case was rejected.

The block's mutant check left 0 and 14 over all modules and 96 in
control logic; the top's left 6, 9 and 26 over all modules and 91 in
control logic (a threshold copy's link compare in pipeline 3, a new
site). Both clear the specification's bars.

Released builds
---------------

The four released builds ended SIGNOFF PASS: the fast build with 29
checks, the original, kit-update and functional ECO builds with 28 each
(``signoff_9/kasai_exa_fast_summary.txt``, ``kasai_exa_summary.txt``,
``kasai_exa_eco_summary.txt``, ``kasai_exa_eco2_summary.txt``). Their
figures are those of sign-off 8 to the last digit that the reports give,
apart from the simulators' own run times, and their rows of
``runs/signoff.csv`` are unchanged. The synthesized and final netlists of
all four builds (``synth/``, ``fast/synth/``, ``eco2/synth/`` and the
flow's ``6_final.v`` of each) are the same files, byte for byte, as those
of the project's working build folder, which sign-off 8 matched. The
project's scripts passed on each layout (``signoff_9/fast_scripts.txt``,
``scripts.txt``, ``eco_scripts.txt``, ``eco2_scripts.txt``).

Excerpts
--------

``signoff_9/`` holds each configuration's verdict lines
(``*_summary.txt``) and figures (``*_report_excerpt.json``), and the
result lines of each set of scripts and of the lanes, written by
``scripts/signoff_excerpts.sh`` from the run's ``build/signoff``.
