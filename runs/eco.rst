Kit-update ECO
==============

ECO on the fifth sign-off's layout
----------------------------------

``make signoff`` of sign-off 5 (commit ``1c81a44``) ran the ECO on the
routed database that it had just built and signed off, with the kit copy
of ``make kit-update``. The ECO sign-off configuration judged the result in
full and ended SIGNOFF PASS with 29 checks passed
(``signoff_5/kasai_exa_eco_summary.txt``).

.. table:: Banned instances in sign-off 5's layout (``eco/counts.txt``)

   ======================= ===== ======================================
   cell                    count replaced by
   ======================= ===== ======================================
   ``AO33x2_ASAP7_75t_L``    189 ``AND3x1`` and ``AO31x2``, LVT
   ``AO33x2_ASAP7_75t_SL``     5 ``AND3x1`` and ``AO31x2``, SLVT
   ``OA33x2_ASAP7_75t_L``    263 ``OR3x1`` and ``OA31x2``, LVT
   ``OA33x2_ASAP7_75t_SL``     1 ``OR3x1`` and ``OA31x2``, SLVT
   ======================= ===== ======================================

No ``xp33`` cell was in the layout, since synthesis bars every fractional
drive. The 458 gates were split into 916 cells, none resized and none of
the start cells moved. Under the scaled rules the ECO stage's own timing
of the start database, with the flow's extraction, read +56.3 ps of setup
at the slow corner and +5.2 ps of hold at the fast one. The replacement
took the setup figure to +25.5 ps on that extraction, with no failing
endpoint, so no repair round ran (``eco/stage_timing.txt``).

.. table:: Sign-off figures of the two builds of sign-off 5

   ================================ ================== ==================
   figure                           original build     ECO build, new RC
   ================================ ================== ==================
   setup, func, SS                  +67.1 ps           +53.0 ps
   hold, FF, both modes             +4.4 ps            +4.6 ps
   setup, shift, SS                 +4.84 ns           +4.83 ns
   clock skew, latency at SS        18.0 ps, 342 ps    19.4 ps, 348 ps
   wire capacitance, SS             137.4 pF           148.1 pF
   static IR drop (VDD)             2.32%              2.32%
   power, workload at TT            138.4 mW           139.0 mW
   placed cells, utilization        98,900, 65.8%      99,358, 66.0%
   router violations, DRC           0, 0               0, 0
   ================================ ================== ==================

Sign-off counted 916 cells added, 458 removed, none resized or moved, and
2,721 nets rerouted, and its ``frozen`` check found the pins, pin order,
outline and clock tree unchanged. Its equivalence check proved the ECO
netlist equal to the RTL, and the project's own equivalence run did the
same, so the groups that replace the banned gates are proven in this
netlist. The banned-cell check found no banned instance, and failed on its
bad case as intended.

The ECO scripts of the same run failed once: the floorplan check's
``scan_enable`` item on the ECO layout reached 17,929 of 22,507 enables.
The trace followed buffers only and stopped at the 285 hold delay cells
that hold repair had put on the scan enable tree of the original build, so
the routed original layout would have failed the same way. The check now
follows buffers, delay cells and inverter pairs with their polarity
(``3787a2f``, with a failing case in ``tests/cases``), and the ECO scripts
run again on the same layout all passed.

First trial on the fourth sign-off's layout
-------------------------------------------


The ECO ran on a copy of the routed database of the fourth sign-off build
(``6_final.odb`` of ``b414649``), with the kit copy of ``make kit-update``,
through ``make eco``, ``make eco-timing``, ``make banned-check`` and its
failing case and ``make eco-check-place``. The ECO sign-off
configuration then judged the result with ``--only slack,electrical`` and
``--only frozen,routing,drc``, and the start layout with ``--only
slack,electrical``. The lists and the scripts' own output are in
``runs/eco/``. The lookup pipeline's functional fix is not in this
database, so the ECO proper will run again on the next signed-off build.

Banned instances
~~~~~~~~~~~~~~~~

The kit update bans 32 cells in each of LVT, RVT and SLVT
(``runs/eco/kit_update.txt``). Synthesis had barred every fractional
drive already, so the layout holds no ``xp33`` cell, but it holds 265
three-by-three AND-OR and OR-AND gates.

.. table:: Banned instances in the start layout

   ======================= ===== ======================================
   cell                    count replaced by
   ======================= ===== ======================================
   ``AO33x2_ASAP7_75t_L``    143 ``AND3x1`` and ``AO31x2``, LVT
   ``AO33x2_ASAP7_75t_SL``     3 ``AND3x1`` and ``AO31x2``, SLVT
   ``OA33x2_ASAP7_75t_L``    119 ``OR3x1`` and ``OA31x2``, LVT
   ======================= ===== ======================================

None has an allowed cell of the same function, so every one was split:
265 instances removed, 530 added, none resized (``runs/eco/counts.txt``).
Each group takes 0.65 um more of its row than the gate it replaces, and
cell area rose from 27,119 to 27,164 um2.

The start layout under the new RC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scaled rules raise the extracted capacitance of the start layout's
nets from 154.4 pF to 165.6 pF in all (+7.3%). Timing still met every
target, so nothing had to be repaired before the banned cells were
replaced. Sign-off's own figures fell by 6 ps of setup, and hold moved by
less than 1 ps.

::

   start layout, signoff --only slack,electrical, scaled rules
   pass setup/func/SS: 0.059605 ns, g_pipe[0].u_pipe.g_key[0].u_key.u_macro/rd_out[51] to ...g_context[0].u_context.u_macro/addr_in[5]
   pass hold/func/FF: 0.001574 ns, desc_data[944] to g_slot[3].u_slot.port_data[176]$_DFF_P_/D
   PASS  electrical   13 of 13 items passed

The flow's own timing of the same layout, with the same rules, reads
+50.0 ps of setup at the slow corner and +5.2 ps of hold at the fast one,
in both modes (``runs/eco/flow_timing.txt``). Its setup figure fell by
14 ps, against 6 ps in sign-off, and lies 10 ps under sign-off's, where
the two were 2 ps apart before the kit update.

What failed and how it was fixed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first run stopped at the fill with ``DPL-0050 No fillers found for
SLVTN``. The fill had named LVT fill and decap cells only, and the rows
beside SLVT cells need SLVT ones. The ECO now fills with both flavours,
as the original flow does.

The floorplan check could not be run on a routed layout. It read the
signal layers through a shape list that a routed wire does not have here,
and once that was mended it failed ``scan_chains`` on the signed-off
layout as well as on the ECO's, since the chain trace stopped at the
inverter pairs that timing repair had put on scan links. The check now
reads each wire through the wire decoder and follows inverters as it
follows buffers. Both routed layouts then pass all 16 items, and the
faulty floorplan of ``make check-floorplan-bad`` still fails on its three
faults.

A trial with a hold margin of 8 ps, to run the repair rounds that this
layout did not need, moved one unchanged ``OA222x2``. The hold repair had
shifted it to make room for its own cells. It also added about 2,900 hold
cells in every round, most of them at endpoints that met the margin
already, and a second and third round ran only because a new cell broke a
slew limit. The ECO now locks every cell of the start database through
the repairs as well as the legalization, and runs only the repairs that a
check asks for. With that
the trial added 2,884 hold cells in one round, met +10.0 ps of hold at the
fast corner and moved nothing. A second trial planted two ``NAND2xp33``,
an ``INVxp33``, an ``AOI33xp33`` and an ``OAI33xp33`` in a copy of the
database. The first three were resized to ``NAND2x1`` and ``INVx1``, and
the last two split into ``NOR2x1`` and ``NAND2x1`` groups. Neither trial
layout was signed off.

After the ECO
~~~~~~~~~~~~~

The replaced gates cost the worst setup path 10 ps in the flow's timing.
That path now runs through one of the split gates (``_110017_``, 38 ps in
``AND3x1`` and 30 ps in ``AO31x2``). No check failed after the
replacement, so no repair round ran. The legalizer placed the farthest new
cell 6.6 um from the gate it replaces, and 1,538 nets were routed again,
with no router violation.

.. table:: Start layout and ECO layout under the new RC

   ================================ ============== ============== ==============
   figure                           sign-off 4     start, new RC  ECO, new RC
   ================================ ============== ============== ==============
   setup, func, SS (sign-off)       +65.6 ps       +59.6 ps       +51.5 ps
   hold, FF, both modes (sign-off)  +0.8 ps        +1.6 ps        +1.5 ps
   setup, shift, SS (sign-off)      +4.85 ns       +4.85 ns       +4.85 ns
   setup, func, SS (flow)           +63.8 ps       +50.0 ps       +39.3 ps
   hold, func, FF (flow)            +4.6 ps        +5.2 ps        +5.3 ps
   slew and capacitance violations  0              0              0
   worst slew, SS                   not kept       271 of 320 ps  271 of 320 ps
   banned instances                 265            265            0
   cell area (flow)                 27,119 um2     27,119 um2     27,164 um2
   wire length (sign-off)           not kept       not kept       816,890 um
   router violations, DRC           0, 0           not run        0, 0
   ================================ ============== ============== ==============

The sign-off 4 column is the fourth sign-off's record, and its flow
figures are those of the fourth route. The ECO layout passed ``slack``
(36 of 36) and ``electrical`` (13 of 13), ``frozen`` with no change of
pins, pin order, outline or clock tree, ``routing`` (6 of 6, no open,
short or rule violation) and ``drc`` (no marker outside the rules that
stock blocks break, 99,509 markers in those, on 90 of the die's 450
windows). The run of the last three took 17 minutes. Sign-off measured
530 cells added, 265 removed, none resized or moved, and 1,741 nets
rerouted. The ECO's own count of 1,538 nets covers only the nets whose
pins changed, so the router also moved wires of some of their neighbours. ``make banned-check`` found no banned instance among
the 97,383 of the ECO's netlist, and the same script failed on
``tests/cases/banned_one.v``. ``make eco-check-place`` passed all 16
items, and the macros' DEF lines of the start and ECO layouts, compared
by hand, are the same.

::

   PASS  slack        36 of 36 items passed, 315 s
   PASS  electrical   13 of 13 items passed, 314 s
   PASS  frozen       4 of 4 items passed, 229 s
   PASS  routing      6 of 6 items passed, 643 s
   PASS  drc          3 of 3 items passed, 1001 s
   figures: cells_added=530 cells_removed=265 cells_resized=0 cells_moved=0 nets_rerouted=1741

The ECO stage took 23 s of wall time on six threads from the routed
database through its detailed route, fill and lists, and the final report
and GDS merge 21 s more, so ``make eco`` took 53 s in all. A second run
gave the same DEF. The first run of the sign-off checks judged an earlier
ECO layout, routed with the platform's global routing settings before the
project's own were committed. It gave the same slack, 1,742 rerouted nets
and 816,880 um of wire, and the figures above are those of the layout that
the committed scripts write.

Not run or unchecked
~~~~~~~~~~~~~~~~~~~~

The whole sign-off of the ECO build was not run. Its equivalence, RTL,
gate simulation, power, drop, clock, constraint, placement, grid and LVS
checks have not judged this layout. The groups that replace the banned
gates are equivalent by their Boolean functions, which no run here has
proved. The DRC deck sampled a fifth of the die's windows. CI's new steps
were run by hand with the same make targets, not in CI, and the ECO
build's hand-off views were not written.
