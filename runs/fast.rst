Fast build (release 1.2)
========================

The fast build is the release 1.1 function synthesized afresh at 0.833 ns
on the updated kit and laid out in the 1.1 outline. These are the runs
that decided its synthesis, its clock root and its route, all made in the
working build folder with ``make fast-synth fast-place fast-finish`` and
the trial variants named below. The sign-off of the committed build is
recorded in ``signoff_7.rst``.

Synthesis
---------

Both trials synthesized the patched copy at 0.833 ns with the fast
constraints, the kit's run-time copy and its barred cells. Slack is the
synthesis tool's own estimate of the layout, before any repair.

.. table:: Trial synthesis at 0.833 ns

   =============== ====== ========== ========== =========================================
   libraries       cells  area (um2) estimate   latest path
   =============== ====== ========== ========== =========================================
   LVT             82,208 24,009.9   -28 ps     ``s6_same_index`` into ``s7_effect`` (E7)
   LVT and SLVT    80,634 23,818.7   +4 ps      ``u_merge.ev_data`` to the ``ev_data`` port
   1.1 at 0.909 ns 81,019 23,847.4   +2 ps      ``s6_exchange_valid`` into ``s7_effect``
   =============== ====== ========== ========== =========================================

With SLVT allowed (5,642 SLVT cells, 7% of the netlist), the update loop
into E7 left the top of the list and the area fell below release 1.1's,
so the floorplan check's utilization bar was not at risk. The build
synthesizes with both libraries (``FAST_SYNTH_VT`` in ``flow/fast.mk``).

Placement
---------

``make fast-place fast-place-timing`` read -39.3 ps at SS, -787.2 ps of
TNS, on 41 endpoints. By register group:

.. table:: Failing endpoints at placement, SS

   ================================================ ========= =======
   path group                                       endpoints worst
   ================================================ ========= =======
   update loop into E7                              2         -39.3
   context read into the command write queue       16        -37.6
   hold rule into the input register                4         -26.5
   late way choice into the command write queue     2         -25.4
   key read into the E4 cache word                  15        -11.3
   E5 into ``s6_exchange_valid``                    1         -10.2
   E5 into pipeline 0's input register              1         -2.6
   ================================================ ========= =======

These are the groups that the timing repair after the clock tree and at
global routing closed in every earlier build, and the original build read
-103.6 ps at placement before it closed at +67.1 ps. No group needed a
change of RTL, so the flow was run on.

First route and sign-off
------------------------

The first routed layout (stock tree, no root delay) ended the flow at
+14.4 ps with no router violation and 53 tracks of global route overflow.
A whole sign-off run of it passed 28 checks, with setup at +20.8 ps at SS
and hold at +3.4 ps at FF, and failed three:

.. code-block:: text

   FAIL  power        3 of 4 items passed, 1350 s
           fail period/core_clk: the workload test=workload,seed=1 runs core_clk at 0.909 ns, and the mode func signs it off at 0.833 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed, 1350 s
   ERROR record       0 of 1 items passed, 0 s

The configuration now runs the power workload at ``+period_ns=0.833``. A
run of power and IR alone then passed, at 151.8 mW and 2.54% static drop
(an estimate, since the macro power is the specification's figure). The
record check needs the row that ``--record`` writes.

Clock root
----------

The stock tree of the original hooks reached the registers 28 ps earlier
at SS and 19 ps earlier at FF than release 1.1's tree, measured by
``scripts/clock_tree.tcl`` on both layouts. The flow now puts a fixed
delay between the ``core_clk`` port and the tree's root buffer
(``flow/fast_cts_post.tcl``), which moves every sink alike. Each trial
below is a whole layout in a variant of its own, or cells swapped in the
timer on the layout of the first trial.

.. table:: Mean core_clk insertion, function mode (ps)

   ================================ ======== ===== ====== =========================
   root delay                       SS       FF    kind   result against 1.1
   ================================ ======== ===== ====== =========================
   none                             318.1    199.1 layout -28.3 and -19.0
   two BUFx12                       361.7    225.4 layout +15.3 and +7.3
   one BUFx4f                       335.6    209.1 layout -10.8 and -9.0
   one BUFx6f                       334.2    208.4 layout -12.2 and -9.7
   one BUFx2                        338.9    210.2 layout -7.5 and -7.9
   one BUFx3                        338.8    211.3 layout -7.6 and -6.8
   two BUFx4f                       351.5    218.1 timer  +5.1 and 0.0
   two BUFx6f                       348.5    216.7 timer  +2.1 and -1.4
   two BUFx6f (committed)           349.4    217.3 layout +3.0 and -0.8
   release 1.1 (functional ECO)     346.4    218.1 layout target
   ================================ ======== ===== ====== =========================

One cell gives 16 to 22 ps at SS wherever it sits, and two BUFx6f land
within 3 ps at both corners. The committed layout passes the insertion
target at every mode and corner (``make fast-clock-tree``), with the
typical corner at 264.7 ps against 264.8 ps.

Committed layout
----------------

.. table:: Fast build, flow figures

   ============================ ===============================================
   figure                       value
   ============================ ===============================================
   setup, SS (flow gates)       +13.2 ps
   hold, FF (flow gates)        +4.2 ps
   global route overflow        63 tracks (M4 32, M6 11, M2 7 by the map script)
   router violations            0
   placed cells                 99,668, SLVT 3.06%
   utilization                  66.1% of the core
   ============================ ===============================================

No path failed after routing, so no ECO stage was run on the fast build.

The global route overflow is 12 tracks above the original build's 51. The
map puts most of it on M4 over the logic of pipeline 1 near (150, 30) um,
where the original build has its own spot on M4 under the second channel
of pipeline 0 (``congestion.rst``). Detailed routing ends with no
violation, as in the original build. Placement blockages had moved the
original build's overflow rather than removing it, and no other fix was
tried on the fast build, so this stays open.
