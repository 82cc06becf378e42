Global routing overflow
=======================

The global route of sign-off 4 (``b414649``) ended with 115 tracks over the
adjusted capacity, all on gcells that still had free tracks, and detailed
routing needed nine rounds to reach no violation. The router stopped its
extra rounds at 147 tracks on 144 gcell edges, and named the tightest area
at (123.1, 42.2) um, 108% of what detailed routing can fill. The router's
own lines are kept in ``tools/logs.rst``.

The 115 tracks are those left after the repairs at global routing. The map
below was made by ``flow/congestion.tcl`` and ``scripts/layout_image.py``
of ``36017c2``, as the flow's ``congestion-map`` target runs them, on that
build's ``5_1_grt.odb`` and ``6_final.def``. It splits the 115 tracks as
M2 14, M4 30 and M6 71. Orange marks gcells whose horizontal or vertical
layers are 90% used or more, averaged over 5 x 5 gcells, and the squares
mark overflowing gcells by layer.

.. image:: congestion.png

Causes
------

Over the macro band M1 to M4 are macro obstructions, so M6 carries every
horizontal wire there. The outer stacks (the key ways of pipeline 0 and
the command ways of pipeline 1) have their pins on the channel inside the
group, and the rows beside the band hold pipeline logic up to the top of
the core. Of that logic, 1,171 cells (765 from synthesis, 372 hold cells
and 34 that timing repair added) lie in those rows at band height and
connect directly to SRAM pins, so each of their nets crosses the outer
stack on M6. The route's guides count 725 nets on M6 across the east edge
of the command stack of pipeline 1 (514 of them to SRAM pins) and 686
across the west edge of the key stack of pipeline 0 (560). Over both
stacks M6 is full, and it overflows by one track in nine on the gcell
columns at their outer edges (the black marks on the stacks).

Below the band, M2 and M4 overflow in two places where M2, M4 and M6 are
all at capacity over a region some 15 um across. The first, the tightest
area that the router named, is the configuration block under the second
channel of pipeline 0. Its per-link threshold registers drive readers
about 30 um apart on both sides of it, and the west to east wires between
the pipelines pass through the same rows. The second is the logic of
pipeline 1 under its context ways. The vertical layers have room in both.

Fix
---

M6 keeps 15% of its tracks for detailed routing instead of the platform's
25% (``flow/fastroute.tcl``, named by ``FASTROUTE_TCL``). Over the band M6
has no pins to reach, and its straps are counted as obstructions already,
so the wider share served no purpose there. The overflow was one track in
nine, and 0.85 / 0.75 of the capacity gives one more track in nine. The
other layers keep 25%. The setting is stored in the database at the
floorplan, so the trial route of ``make congestion`` uses it too.

The change was run from synthesis through detailed routing and the final
report in ``/var/cache/kasai_exa/flowrec``, with the same RTL and
constraints as sign-off 4. Global placement ended at the same wire length
(585,636 um) in both.

.. table:: Sign-off 4's flow and the run with the M6 share at 15%

   ================================ ============== ==============
   item                             sign-off 4     M6 at 15%
   ================================ ============== ==============
   overflow, first iterations       147 tracks     47 tracks
   overflow after the repairs       115 tracks     33 tracks
   by layer                         M2 14, M4 30,  M2 2, M3 1,
                                    M6 71          M4 18, M6 12
   setup WNS, SS, at global route   +47.9 ps       +57.6 ps
   hold WNS, FF, at global route    +6.5 ps        +5.5 ps
   hold cells added at global route 2,279          2,259
   violations, first routing round  10,716         10,595
   rounds to no violation           9              6
   setup WNS, SS, final report      +63.8 ps       +70.2 ps
   hold WNS, FF, final report       -2.0 ps        +5.8 ps
   setup WNS, SS, worst-paths       +63.9 ps       +70.0 ps
   hold WNS, FF, worst-paths        -3.0 ps        +5.1 ps
   cell and macro area              27,119 um2     27,113 um2
   ================================ ============== ==============

The final report's figures come from the flow's timer with both corners
loaded, and the worst-paths figures from OpenROAD's timer, one corner a
session, on the same DEF and SPEF. Sign-off read +0.8 ps of hold on the
sign-off 4 layout (``hold_margin.rst``). The hold figures of the port paths
move by several ps between layouts and timers, so the gain in hold is not
taken as the fix's doing.

Tried and dropped
-----------------

Routability-driven placement aimed at 90% of the routing capacity
(``GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9``), to leave
room for the clock tree and hold cells that come after placement, made it
worse: 188 tracks over (M2 16, M3 2, M4 40, M6 130) and +40.2 ps of setup
slack at global route. The swollen cells pushed more logic into the rows
beside the band, so more nets crossed the outer stacks.

Partial placement blockages over the hot areas were tried next, in two
runs from the floorplan through global routing on the netlist of sign-off
4, with the M6 share at 15% and the flow of ``f3f2cda`` otherwise. Each
blockage allowed at most 60% cell density in global placement, against
75% to 83% measured in 6 um bins of the configuration block, and was
removed before legalization. The first run had two of them:

- 26 x 26 um centred under the second channel of pipeline 0, from 8 to
  34 um below the macro band, over the configuration block;
- the rows east of the command stack of pipeline 1, at band height.

The second run added a third of the same size under the middle of the
context ways of pipeline 1. The overflow below is counted from the
congestion map of each run's ``5_1_grt.odb``.

.. table:: Overflow at global routing by area, in tracks

   ======================================= ========== ========= ===========
   area                                    M6 at 15%  two areas three areas
   ======================================= ========== ========= ===========
   west rows and key stack of pipeline 0   1          1         13
   configuration block                     16         9         9
   pipeline 1 under its context ways       4          23        40
   east edge of pipeline 1 command stack   12         0         0
   elsewhere below the band                0          1         46
   total                                   33         34        108
   by layer                                M2 2, M3   M2 8,     M2 38,
                                           1, M4 18,  M4 25,    M4 55,
                                           M6 12      M6 1      M6 15
   setup WNS, SS, at global route          +57.6 ps   +60.1 ps  +29.3 ps
   hold WNS, FF, at global route           +5.5 ps    +6.1 ps   +3.3 ps
   wire length after global placement, um  585,636    612,316   643,391
   ======================================= ========== ========= ===========

Thinner rows east of the command stack took the M6 overflow there from
12 tracks to 1, and the configuration block fell from 16 to 9, with its
remaining tracks at the blockage's edges. The displaced cells went into
the logic of pipeline 1 under its context ways, which rose from 4 to 23
tracks, so the total did not fall. A blockage there as well pushed the
logic into the rows beside the key stack of pipeline 0 and over the whole
area below the band, with 108 tracks and 28 ps less setup slack. The
first run was stopped at the start of detailed routing. The second went
on through it, and detailed routing started from 10,434 violations and
was clean after six rounds. Neither setting was
kept, and the flow stays as committed in ``d1ad412``.

Open
----

The run with the fix still starts detailed routing from 33 tracks over.
Fourteen of the 18 on M4 lie in the configuration block, and all 12 on M6
on the gcell column at the east edge of the command stack of pipeline 1.
No setting tried removes them. Below the band M2, M4 and M6 are all full
where the overflow lies, while M3 and M5 have room, so no layer share
can take it. Thinner placement only moved it in the runs above, since the
displaced logic went to rows that were near their horizontal limit too.
The first follows from the threshold registers being read in two places,
and the second from pipeline logic in the rows beside the band. Turning
the outer stacks to face the side rows would remove the crossings, but the floorplan is frozen. A lower placement
density was not tried, since it would spread more logic into the side
rows, as the swollen cells of the routability run did.

Not run on the new layout: the sign-off command and the project's own
sign-off scripts. The figures above are the flow's and OpenROAD's.
