Eighth whole sign-off
=====================

``make signoff SIGNOFF_ARGS=--record QUAD_RELEASE=1`` rebuilt all six
configurations in a fresh clone of ``0e024c1`` with an empty build
folder, started at 05:06. After the kit update it ran two lanes side by
side: the released builds (the original to GDS, the kit-update ECO on its
routed database, the functional ECO on the kit-update build's, the fast
build from its own synthesis), each judged by the sign-off command with
eight cores and then by the project's scripts; and the four-pipeline
derivative (both levels' synthesis, the block to GDS and views, its
sign-off and scripts, the top to GDS, its sign-off and the scripts of
both levels, the hand-off views, then each level's release run), with six
cores for each sign-off run. The clone has no copy of the locked limits
beside it, so the ``lock`` check is not applicable, as in CI, and the
configurations read the committed copies.

Two faults of the repository stopped two of the derivative's items, and
each was mended by a commit of its own, applied to the clone while the
lanes ran (the clone's ``git log`` shows them as cherry-picks):

* The top's recorded run passed 29 checks and failed its record check on
  the pending row ``kasai_exa_quad:record:run``, which asked for its own
  removal once the top passed and was recorded. The run wrote the top's
  figures to ``runs/signoff.csv`` all the same. The row went with
  ``0247144``, before the top's release run started.
* ``make quad-handoff`` stopped at its pin-order check, which reads
  release 1.1's abstract, and a clean build folder has none. With
  ``ba30a7a`` the check writes that abstract from the functional ECO
  build's routed database, and ``make quad-handoff`` was run again in the
  same folder on the same layouts: every check and failing case passed.

``make signoff`` itself ended with status 2 after 13,207 s, on the top's
recorded run above; every other status of the run is 0, apart from the
first hand-off attempt.

Four-pipeline derivative
------------------------

.. table:: The derivative in sign-off 8

   ================================ ========================= =========================
   figure                           ``exa_pipe``              top ``kasai_exa_quad``
   ================================ ========================= =========================
   recorded run                     SIGNOFF PASS, 27 checks   29 passed, record failed
                                                              on the pending row
   release run                      SIGNOFF PASS, 28 checks   SIGNOFF PASS, 30 checks
   setup at SS, 909 ps              +31.1 ps                  +31.0 ps
   hold at SS, TT, FF               +24.5, +14.8, +8.3 ps     +31.3, +20.3, +9.1 ps
   shift setup at SS                +5.68 ns                  +852.1 ps (lockup link)
   clock latency, skew at SS        205.6 ps, 26.3 ps         404.5 ps, 44.4 ps
   port register spread             9.4 ps                    17.7 ps (limit 30 ps)
   power, workload                  62.7 mW                   266.9 mW with 4 copies
   static IR drop at TT             0.52% VDD, 0.47% VSS      0.56% VDD, 0.69% VSS
   synthesized, placed cells        28,938, 35,266            33,855, 59,800;
                                                              149,585 over all levels
   mutants, all and control         28 of 30, 18 of 20        27 of 30, 18 of 20
   coverage, lines and branches     99.75%, 99.32%            passed
   gate-level runs                  24 of 24                  24 of 24
   DRC, LVS, routing                passed                    passed
   die area                         15,499 um2 (95.04 um      80,706 um2 (401.760 x
                                    wide)                     200.880 um)
   ================================ ========================= =========================

The project's scripts passed on both levels (``signoff_8/pipe_scripts.txt``,
``signoff_8/quad_scripts.txt``): the floorplan and placement checks over
all levels (61.7% at the floorplan, 67.1% placed), no banned cell at
either level, SLVT 6.06% of 200,864 cells over the four copies and the
top, flat timing of both routed levels in both modes (+31.1 ps setup at
SS, +24.7, +15.3 and +8.5 ps hold at SS, TT and FF; shift +852.1 ps),
the scan shift through all 16 chains (39,893 flops, 7,162 in each block,
no fault), the proofs of both levels, the four-state run, and every
failing case of each. The hand-off views (``signoff_8/quad_handoff_2.txt``)
passed their SDC check at three corners in both modes, the pin order
against release 1.1's abstract (1,329 signal pins) and the Liberty
corners check, and each failing case was rejected.

The top's global route left 3,082 tracks of overflow at its first route
(at most 6 on a horizontal and 2 on a vertical edge) and 4,826 at the
end of the stage; detailed routing ended with no violation.

Released builds
---------------

The four released builds ended SIGNOFF PASS: the fast build with 29
checks, the original, kit-update and functional ECO builds with 28 each
(``signoff_8/kasai_exa_fast_summary.txt``, ``kasai_exa_summary.txt``,
``kasai_exa_eco_summary.txt``, ``kasai_exa_eco2_summary.txt``). Their
figures are those of sign-off 7 to the last digit that the reports give,
apart from the simulators' own run times. The synthesized and final
netlists of all four builds are the same files, byte for byte, as those
of the project's working build folder, whose netlists sign-off 7 found to
be its own. The project's scripts passed on each layout
(``signoff_8/fast_scripts.txt``, ``scripts.txt``, ``eco_scripts.txt``,
``eco2_scripts.txt``).

Both lanes together took 220 minutes from the start of ``make
signoff``, against 3 h 37 min for the four released builds alone in
sign-off 7. The released lane ran its four whole sign-off runs one after
the other, 38 to 45 minutes each; the derivative's lane ended with its
release runs at 07:26, about an hour before the released lane.

Excerpts
--------

``signoff_8/`` holds each configuration's verdict lines
(``*_summary.txt``) and figures (``*_report_excerpt.json``), and the
result lines of each set of scripts and of the lanes, written by
``scripts/signoff_excerpts.sh`` from the run's ``build/signoff``.
