Simulation and equivalence checks
=================================

Three checks cover what the sign-off command leaves to the project: a
four-state simulation of the RTL after reset, a shift simulation through
every scan chain of the layout, and an equivalence proof of the last
netlist of the flow against the RTL. Further checks judge the layout,
the kit copy of the kit update and the hand-off constraints. Each is a
make target that exits non-zero when its check fails or cannot run (a
missing input, a crash or a time-out). The failing cases are make targets
as well, and pass only when the check rejects their input. The tools behind the targets are listed in
``tools/README.rst``. Results go to ``build/checks/``.

.. table:: Targets

   ==================== ============================================ ===============================
   target               checks                                       inputs
   ==================== ============================================ ===============================
   ``xcheck``           no unknown control output after reset        RTL, ``tb/xcheck_tb.sv``
   ``xcheck-bad``       the same run rejects an RTL copy             ``tests/cases/xcheck_unreset.patch``
   ``scan-shift``       every chain shifts with its stitched length  last layout database
   ``scan-shift-bad``   the same run rejects swapped chain links     ``tests/cases/swap_scan_links.py``
   ``equivalence``      last netlist equal to the RTL in function    last layout database, synthesis stages
   ``bench-four-state`` every bench run passes in four states        RTL, ``tb/``, the run list
                        from unknown memory data                     of the design description
   ``checks``           the three checks above
   ==================== ============================================ ===============================

The last layout database is the latest of ``6_final.odb``, ``5_route.odb``
and ``4_cts.odb`` of the flow that exists, else ``3_place.odb``. ``LAST_DATABASE`` on the make command line
points the gate-level checks at another database. Its netlist is written
to ``build/checks/`` by ``scripts/write_netlist.tcl``. Every simulation
and proof uses at most four threads (``CHECK_THREADS``). ``make
eco-netlist-checks`` runs the scan shift and the equivalence on the routed
database of the ECO build, with their results in ``build/flow/checks_eco``.

Four-state simulation
---------------------

``tb/xcheck_tb.sv`` runs ``kasai_exa`` from an unknown state in the
simulator's four-state mode, with the behavioural memory and clock gate
models of ``tb/models/``, whose read data is unknown after a write or an
idle cycle. Both clocks run at their function periods with an arbitrary
phase between them. The resets are applied at the shortest lengths that
the interface specification allows (section "Clocks and resets"):

#. both resets together for 8 ``ts_clk`` cycles (power-up), then traffic,
#. ``core_rst_n`` alone for 16 ``core_clk`` cycles with traffic in flight,
   then traffic,
#. ``ts_rst_n`` alone for 4 ``ts_clk`` cycles with traffic in flight, then
   traffic.

The traffic is a few hundred cycles of commands, XFER_RDY, data,
responses and ABTS on every slot, exchanges left open for aging with a
threshold of 3 ticks, IUs that match no exchange, and configuration
packets, with ``desc_valid`` and ``ev_ready`` dropped at random and
``desc_data`` unknown while no descriptor waits.

From the third ``core_clk`` edge after ``core_rst_n`` first falls, every
falling edge of ``core_clk`` checks that ``desc_ready`` and ``ev_valid``
are known and that ``ev_data`` of each valid record is known. While the
core domain is in reset (from the third edge with the pin low) both
handshake outputs must also be low. The run fails on any such sample, and
also when no descriptor is accepted or no record sent.

Scan shift
----------

``tb/scan_shift_tb.sv`` simulates the stitched netlist with the kit's cell
models, without timing. The platform carries models of the RVT cells only,
so ``scripts/cell_models.py`` writes the same modules under the names of
every Vt flavour that the netlist holds. The memories use the models of
``tb/models/``.

``scan_mode`` and ``scan_en`` are held high, both resets inactive, and
both clocks run at 10 ns in phase. Each chain gets its own random pattern
on ``scan_in``, so that a link into another chain shows even between
chains of equal length. The expected length of each chain follows the
stitching rule: the scan flops of the netlist shared evenly over the 16
chains, the first chains one flop longer. The lockup latch of chain 0
adds no cycle. Every scan flop drives the next one from QN, so a chain of
odd length returns the complement of its input. From the shift at which a
chain is full, every bit at ``scan_out`` is compared with the bit shifted
in that many cycles earlier, for 256 more shifts after the longest chain
fills. A scan flop left out of the chains, a chain of the wrong length, a
broken or crossed link and an unknown output all fail the run.

Equivalence
-----------

``tools/equivalence/run.sh`` proves the netlist of the last layout equal
to the RTL in function mode. The reference is written from the RTL files
of ``design.json`` with ``scan_out`` removed, and a copy of the netlist
loses the same output (``scripts/remove_output.py``), because the scan
outputs exist only in the layout. ``scan_en`` is held at 0. ``scan_mode``
stays free, because the RTL uses it in the reset path as the netlist does.
Both clocks are listed. The glitch and crossing rule is off, since the
design has two asynchronous clocks. Registers are matched by function, and
the stages that synthesis writes to ``build/synth/stages`` guide the
search. The slow-corner libraries of every Vt flavour in the netlist and
the two memory views are read, and the memories are compared at their
pins. The proof has a budget of 30 minutes.

Before it starts, the script refuses inputs that cannot belong together:
a synthesized netlist that differs from the flow's copy of it, a netlist
database of the flow older than the synthesized netlist, and an RTL file
newer than the synthesis or the layout.

The design file and the stages are parameters (``EQUIV_DESIGN`` and
``EQUIV_HINTS``). ``make eco2-netlist-checks`` proves the functional ECO's
netlist against the patched RTL of ``eco/design.json``, guided by the
stages of the patched copy's own synthesis, and only its layout must be
newer than that RTL. Its failing case, ``make eco2-equivalence-bad``,
turns the gate that drives version bit 9 of a copy of that netlist from an
OR into an AND (``tests/cases/flip_gate.py``), and passes only if
the proof runs to its end without proving the copy equal. It takes up to
the proof's budget, so ``make signoff`` leaves it out.

Layout, kit and hand-off checks
-------------------------------

The other checks of the project judge files that the sign-off command
does not read, or judge them by a rule of the project. Each has a failing
case that passes only when the check rejects it. The two reports below
them check nothing and feed the run records.

.. table:: Further checks and their failing cases

   ======================= ============================================ ==========================================
   target                  fails on                                     failing case
   ======================= ============================================ ==========================================
   ``check-place``         a fault of the floorplan, macro or scan      ``check-floorplan-bad``: a macro turned,
                           rules of the physical design chapter         a cell in a channel, two pins swapped
   ``vt-mix``              SLVT above 25% of the cells                  ``vt-mix-bad``: three SLVT cells in four
   ``clock-tree``          a port register over 30 ps from the mean,    ``clock-tree-bad``: a limit of 5 ps
                           a clock pin over the slew limit
   ``fast-clock-tree``     the faults of ``clock-tree`` on the fast     ``fast-clock-tree-bad``: a target 20 ps
                           layout, and a mean ``core_clk`` insertion    after the functional ECO build's mean,
                           more than 5 ps from the functional ECO       at SS in function mode
                           build's at the same mode and corner
   ``fast-lef-compare``    a difference between the fast build's        ``fast-lef-compare-bad``: ``core_rst_n``
                           hand-off abstract and the functional ECO     moved by 0.144 um along its edge
                           build's in a macro statement, a pin's        (``tests/cases/lef_pin_moved.py``)
                           direction, use or shapes, or an obstruction
   ``flow-gates``          a flow figure outside its gate, in function  ``flow-gates-bad``: a fault of every kind,
                           and shift mode; also ``eco-``, ``eco2-``,    and a shift-mode hold miss alone
                           ``eco3-``, ``fast-``, ``fast-eco-`` and
                           ``quad-pipe-flow-gates``
   ``banned-check``        an instance of a banned cell in the ECO's    ``banned-check-bad``: one ``AO33x2`` in
                           netlist, or an empty list or netlist         ``tests/cases/banned_one.v``
   ``eco2-banned-check``   the same on the functional ECO's netlist,    as above
                           and on its two gate patches before the
                           stage (``eco2-gates-banned-check``)
   ``kit-update``          a capacitance of the kit copy off its        ``kit-update-bad``: the installed kit
                           ratio by more than one part in a million,    compared with itself
                           any other figure changed, a missing table
   ``handoff-sdc-check``   a hand-off SDC that sources a file, uses a   ``handoff-sdc-check-bad``:
                           command outside SDC, a variable or a         ``tests/cases/handoff_unresolved.sdc``,
                           computed value, names nothing, or draws a    one fault of each kind, each named
                           timer error or warning
   ``worst-paths``         report only: the ten worst setup paths at
                           SS and hold paths at FF of the routed layout
   ``congestion-map``      report only: usage and capacity of every
                           gcell and layer after global routing
   ======================= ============================================ ==========================================

The release 1.5 hand-off adds ``handoff-liberty-arcs``, which fails on a
synchronous input without setup and hold arcs in either corner's view;
its failing case ``handoff-liberty-arcs-bad`` requires the function view
alone to fail on ``scan_en``. ``eco3-interleaved-ways-miss`` holds the
grouped interleaved case's input A at its listed figures (0.647750
descriptors a cycle, 16 cycles) and passes only while that run fails, so
a change to the miss is seen.

The kit and banned-cell checks are described in the chapter Kit update and
ECO, the hand-off SDC check in the integration notes (section Hand-off
views), and the others in the physical design chapter. The hand-off SDC
check's failing case needs only a netlist of the block, so CI runs it on
the synthesized netlist. CI also runs the kit update with its failing case
and the banned-cell check's failing case, then the ECO and the
banned-cell check on the ECO's netlist, and then the functional ECO's
bench on the patched copy, the banned-cell check of its gate patches, and
its stage with the banned-cell check on its netlist. ``make
eco2-signoff-scripts`` runs the floorplan and scan check, the banned-cell
check, the Vt mix, the clock tree, the scan shift and the equivalence on
the functional ECO's layout.

The fast build of release 1.2 has scripts of its own, which ``make
fast-signoff-scripts`` runs on its routed layout:

- the floorplan and scan check (``fast-check-place``),
- the banned-cell check on its final netlist (``fast-banned-check``),
- the Vt mix (``fast-vt-mix``),
- the clock tree with the insertion target, at three corners in both modes,
  and its failing case (``fast-clock-tree``, ``fast-clock-tree-bad``),
- the four-state run of the patched RTL (``fast-xcheck``),
- the scan shift and the proof of its netlist against the patched RTL of
  ``eco/design.json``, guided by the stages of its own synthesis
  (``fast-netlist-checks``).

The insertion target is the mean of the functional ECO build's own clock
tree logs at the same mode and corner, which ``make eco2-clock-tree``
writes when they are missing. A run in which no ``core_clk`` mean is
measured fails. The LEF comparison reads both abstracts whole, fails on a
statement that it cannot read, and names every difference. ``make
handoff HANDOFF_VARIANT=fast`` runs it and its failing case after writing
the views, and writes the functional ECO build's abstract first where it
is missing. ``make signoff`` writes no hand-off view, so it leaves both
out. CI synthesizes and places the fast build (``make fast-place``),
holds the placed design to the floorplan and scan targets (``make
fast-check-placed``) and runs the early sign-off on the placed DEF (``make
fast-signoff-early``). It then routes the build to its final layout and
runs the flow gates, the banned-cell check and the Vt mix on it (``make
fast-finish fast-flow-gates fast-banned-check fast-vt-mix``), and the
scan shift and the proof of its netlist (``make fast-netlist-checks``).
The fast build's sign-off and clock tree run in ``make signoff``.

The two builds of release 1.5 have the same scripts, which ``make
eco3-signoff-scripts`` and ``make fast-eco-signoff-scripts`` run: the
floorplan and scan check, the banned-cell check, the Vt mix, the clock
tree (with the insertion target on the fast build's), the four-state run
of the corrected RTL (``eco3-xcheck``), the scan shift, and the proof of
each netlist. The proof compares register by register with the corrected
copy's synthesis at the build's period (``EQUIV_REGISTERS=paired``), after
the scan lockup latch is made a buffer in the netlist's copy, and the
script requires synthesis's own proof of that netlist against the RTL in
its log. Its failing cases, ``make eco3-equivalence-bad`` and ``make
fast-eco-equivalence-bad``, give the gate that drives one mask output of
pipeline 0 its dual function and pass only on a difference (exit 1); an
undecided proof fails them. Both take seconds, so ``make signoff`` runs
them with the other scripts.

Results
-------

The runs of the table below used the RTL of the lookup pipeline change
that keeps the late way choice off the placed critical paths, synthesized
with two pipelines (79,137 cells, 22,395 registers).

.. table:: Runs

   ==================== ============================================ ============================================ ========
   target               input                                        result                                       time
   ==================== ============================================ ============================================ ========
   ``xcheck``           RTL, seeds 1 to 5                            pass: 1,380 descriptors, 235 or 236 records  1 s
   ``xcheck-bad``       merger without the reset of ``hold_read``    rejected: unknown ``ev_valid`` from cycle 61 1 s
   ``scan-shift``       placed netlist                               pass: 11 chains of 1,400, 5 of 1,399         5 s
   ``scan-shift``       routed netlist, before the finish stage      pass                                         7 s
   ``scan-shift-bad``   clock-tree netlist, two links swapped        rejected: 379 mismatches on chains 6 and 10  7 s
   ``equivalence``      synthesized netlist                          proved                                       100 s
   ``equivalence``      placed netlist, laid out from this synthesis proved                                       21 s
   ``equivalence``      clock-tree netlist                           difference at two memory clock pins          110 s
   ==================== ============================================ ============================================ ========

The netlists of the scan runs and of the last equivalence run came from
a layout of an earlier synthesis, which the scan chains do not depend on.
The placed netlist of the proof was laid out separately from the current
synthesis, and ``LAST_DATABASE`` or ``FLOW_WORK`` on the command line
pointed the targets at each of these databases.

In the ``xcheck-bad`` case the read pointer of the merger's holding stage
powers up unknown and stays so, because it only toggles, so the event
outputs turn unknown as soon as the holding stage is used. The power-up
length was also shortened on the command line (``POWER_UP_TS_CYCLES``): 4
``ts_clk`` cycles (about 17 ``core_clk`` cycles) still passed, and 2
cycles (about 9, under the core reset's minimum of 16) left unknown bits
in the first records, which the check rejected.

The clock-tree netlist differed from the RTL at the clock pins of the two
command memories of pipeline 1, which the clock tree step had connected to
a buffer fed from the gated clock of a context cache word. A proof of the
routed netlist against the placed one of the same layout, with registers
paired by name, was run by hand to separate this from the older synthesis
(5 s), and named these two pins as the only points that differ. The
clock tree hook takes a memory's clock from the nearest leaf buffer whose
root is the same clock port, and it follows that root through clock
gates, so a gated leaf can be chosen.

A placed netlist of the main flow build failed the proof because it had been
laid out from an earlier synthesis. The flow's netlist database was not
rebuilt when the synthesized netlist changed, which the check now reports
before it starts.

The fifth whole sign-off (sign-off 5, at ``1c81a44``) ran the checks of
this chapter on the routed layout of the present RTL. The four-state check
passed with 1,380 descriptors accepted and 236 records, the scan shift
passed on all 16 chains of 1,401 or 1,402 flops, and the final netlist was
proved equal to the RTL. The floorplan and scan check passed 16 of 16
items, the Vt mix held 1.51% SLVT, and the clock tree and the flow gates
passed. Each failing case was rejected.

On the ECO layout of sign-off 5, ``make banned-check`` found no banned
instance among 99,358. ``make banned-check-bad`` listed the one ``AO33x2``
and failed, and ``make kit-update-bad`` failed on 16 capacitance figures
of the installed kit. The scan shift of the ECO build's netlist passed on
all 16 chains, and the netlist was proved equal to the RTL. ``make
eco-check-place`` first failed ``scan_enable`` with 17,929 of 22,507
enables reached, because its trace stopped at the hold delay cells on the
``scan_en`` tree. With the trace carried through delay cells and inverter
pairs, the ECO build's scripts were run again and the check passed all 16
items, with every enable reached and none inverted.

Sign-off 5 did not run ``xcheck-bad``, ``scan-shift-bad`` or
``bench-four-state``, which ``make signoff`` does not include.

Four-pipeline derivative
------------------------

The four-pipeline derivative has two levels: the top ``kasai_exa`` of
configuration ``kasai_exa_quad``, and the lookup pipeline ``exa_pipe``,
hardened once and placed four times as ``g_pipe[0..3].u_pipe``. The
sign-off command judges each level alone and times the top through the
block's Liberty view, so the checks of this section join the levels. Their
targets are in ``flow/quad_checks.mk``, and their results go to
``build/flow/checks_quad/``.

Each check reads the last layout of each level, which is the newest of
``6_final.odb``, ``5_route.odb``, ``4_cts.odb`` and ``3_place.odb`` in
``build/flow/results/asap7/exa_pipe/quad`` and
``build/flow/results/asap7/kasai_exa/quad``. The newest file is taken
rather than the latest stage, because a stage that is run again leaves
the later stages' files of the run before. The netlist of that database
is written to ``pipe/`` or ``top/`` of the results folder.
``QUAD_PIPE_GATES`` and ``QUAD_TOP_GATES`` on the make command line point
the checks at other netlists. A level without a layout fails every check
that reads it.

.. table:: Checks of the four-pipeline derivative

   ========================== ============================================= ============================================
   target                     fails on                                      failing case
   ========================== ============================================= ============================================
   ``quad-flat-timing``       negative slack of the levels timed flat:      ``quad-flat-timing-bad``: ``core_clk`` at
                              setup at SS, hold at SS, TT and FF, both      606 ps (``tests/cases/quad_clock_tight.sdc``)
                              modes
   ``quad-vt-mix``            SLVT above 25% of the instances of the top    ``quad-vt-mix-bad``: three SLVT cells in
                              and the four copies together                  four as the block beside twelve LVT cells
                                                                            (``tests/cases/quad_vt_mix_top.v``); one
                                                                            copy must pass and four must fail
   ``quad-banned-check``      a cell that the kit update bans, in either    ``quad-banned-check-bad``: one ``AO33x2``
                              level's netlist                               as the block (``tests/cases/banned_one.v``)
   ``quad-check-floorplan``   an outline other than 2:1, other than four    ``quad-check-floorplan-bad``: the top's die
                              fixed copies, utilization over all levels     8% larger each way
                              more than 1.5 points off 62%, a block no      (``tests/cases/quad_die_grown.py``)
                              denser than the whole
   ``quad-check-place``       the same on the last DEFs, with the
                              utilization reported only
   ``quad-scan-shift``        a chain that does not shift, that misses      ``quad-scan-shift-bad``: two links of the
                              its chain of its block, or a scan flop        top swapped (``tests/cases/swap_scan_links.py``)
                              left off the chains
   ``quad-equivalence-pipe``  ``exa_pipe`` not proved equal to its RTL      ``quad-equivalence-pipe-bad``: one AND gate
                                                                            made an OR (``tests/cases/quad_flip_gate.py``)
   ``quad-equivalence-top``   ``kasai_exa`` not proved equal to its RTL,    ``quad-equivalence-top-bad``: as above
                              the block compared at its pins
   ``quad-xcheck``            an unknown control output after reset in      ``quad-xcheck-bad``:
                              the derivative's RTL                          ``tests/cases/xcheck_unreset.patch``
   ``quad-pipe-bench``        a record or statistic of the block that its   ``quad-pipe-bench-bad``: the restart bit
                              port model does not expect, a rate or         comparing one epoch bit
                              window check, a watchdog                      (``tests/cases/pipe_bench_restart.patch``)
   ``quad-queue-latency``     a record later than the latency bound         ``quad-queue-latency-bad``: the queue rule
                              behind takeovers back to back or behind a     counting every command at E6
                              held command, on the derivative and the       (``tests/cases/quad_queue_rule_e6.patch``),
                              release 1.1 copy                              and a held bound of 17
   ``quad-handoff``           a hand-off SDC that does not stand alone, a   ``quad-handoff-pin-order-bad``: two south
                              pin order other than release 1.1's, a         pins swapped in a copy of the abstract;
                              Liberty view whose clock to output does       ``quad-handoff-liberty-check-bad``: the SS
                              not fall from SS to TT to FF                  view standing as the FF view;
                                                                            ``quad-handoff-sdc-check-bad``
   ========================== ============================================= ============================================

``make quad-signoff-scripts`` runs the checks of both levels from
``quad-flat-timing`` to ``quad-xcheck`` and their failing cases, each even
where another has failed, and names those that failed; ``make
quad-pipe-signoff-scripts`` runs the block's views check and proof once
its views stand. ``make signoff`` runs both after the sign-off runs of
their levels, and ``make quad-handoff`` with its failing cases after the
top's.

Flat timing
~~~~~~~~~~~

``scripts/flat_timing.tcl`` reads the netlists of both levels, links the
top with its four copies of the block, and reads the parasitics of each
level: the top's SPEF, and the block's SPEF once for each copy under its
instance path. One session holds one mode and one corner. Setup and hold
are checked at SS, and hold at TT and FF, in mode ``func`` and in mode
``shift``, with ``constraints/kasai_exa_quad_func.sdc`` or
``kasai_exa_quad_shift.sdc``. The block's ``exa_pipe_common.sdc`` is read
after them, because the top's constraints leave the derates of the SRAMs
to the block's view. Every Vt flavour of the kit copy is read at the
session's corner.

.. table:: Inputs of the flat timing

   ============ ================================================== ===================================================
   level        netlist                                            parasitics at SS (TT and FF alike)
   ============ ================================================== ===================================================
   top          ``build/signoff/kasai_exa_quad/layout/final.v``    ``build/signoff/kasai_exa_quad/parasitics/SS.spef``
   top, before  ``build/flow/results/asap7/kasai_exa/quad/``       ``6_final.spef`` of the same folder, at every
   sign-off     ``6_final.v``                                      corner
   ``exa_pipe`` ``build/quad/views/exa_pipe.v``                    ``build/quad/views/exa_pipe_SS.spef``
   ============ ================================================== ===================================================

The top's files are those of its last sign-off run (``QUAD_TOP_SIGNOFF``
names another run folder). Until it has one, they are its flow's final
netlist and SPEF, whose one extraction with the kit copy's rules serves
every corner on this kit, as it does for the block's views.
The timer only warns about a SPEF name that matches nothing, and its
annotation report leaves out the nets inside the copies. The first plainly
named net of each SPEF must therefore carry wire capacitance in the top
and in every copy, or the run fails.

Each check prints one line, in ps::

   FLAT func SS setup wns=99.3 tns=0.0 endpoints=0

``wns`` is the worst slack, ``tns`` the sum of the negative slacks and
``endpoints`` the number of failing endpoints. ``PATH`` lines follow with
the three worst paths of the design, the three worst through a pin of a
copy (across the boundary) and the three worst inside one copy, and
``MODE_CORNER.rpt`` holds them with the worst path of each group in full.
A negative slack, a missing input and a copy that is not linked to the
block's netlist each fail the run.

Until both levels are routed, the target times the netlists of the last
layouts instead, without parasitics, and each run says in a ``NOTE`` line
that it is an estimate. The clocks run through the trees' cells where both
levels have passed the clock tree stage, and are ideal before. Hold is
then reported and not judged, since without wires it can be off either way.

Note that the port budgets of the top's constraints count from the mean
clock arrival over the registers of both levels in a flat run, where the
top's sign-off counts its own registers only.

Vt mix, banned cells and floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/vt_mix`` sums several netlists, each as often as the
``--copies`` before it gives: the block's four times and the top's once.
The banned-cell check runs on each level's netlist in turn.

``scripts/quad_floorplan`` reads the top's DEF and the block's. The top's
own placement counts each copy as one macro and reads far above 62%, so
the utilization counts every copy with the cells, taps and SRAMs of the
block's DEF, and the top's own cells and taps, over the top's core. The
core is the die less 1.08 um on each side (``QUAD_CORE_MARGIN_UM``), and
the block's core likewise (``QUAD_PIPE_CORE_MARGIN_UM``). Filler and
decap cells do not count. At the floorplan the utilization must lie within
1.5 points of 62%, and on the last layout it is reported. Each copy must
also be denser than the whole, which leaves the top's band its room.

Scan shift
~~~~~~~~~~

``scripts/quad_scan_shift_tb.sv`` simulates the top's netlist with the
block's netlist linked into its four copies, with the kit's cell models
and the memory models of ``tb/models/``, as the released scan shift does.
Both clocks run at 10 ns in phase with ``scan_mode`` and ``scan_en`` high.

The block's chains are stitched in the block and the top's segments
around them at the top, so the chain lengths follow both layouts. The
bench measures them instead of expecting them. Each chain gets its own
random pattern, and a quarter period before each rising edge the bench
samples ``scan_in``, ``scan_out`` and the scan pins of every copy. For
each chain it finds the delay, in flops, and the polarity at which
``scan_out`` repeats ``scan_in`` over the last 256 samples, and the same
for ``scan_in[i]`` and ``scan_out[i]`` of block ``b`` on chain ``4b + i``.
The search reaches twice the length of a balanced chain. The run fails
where:

- a chain's output repeats no delay of its input,
- chain ``4b + i`` does not pass chain ``i`` of block ``b``, in at its
  ``scan_in`` and out at its ``scan_out``,
- the chains do not hold exactly the scan flops of the top and of four
  copies, or the chains of a copy not exactly the block's.

Equivalence
~~~~~~~~~~~

Each level is proved against the derivative's patched RTL by
``tools/equivalence/run.sh``, guided by the stages of that level's own
synthesis, with the same refusals of inputs that do not belong together
as the released proof. ``exa_pipe`` is proved alone against the RTL files
of ``quad/exa_pipe.json`` with its one clock ``clk``, ``scan_en`` held at
0 and ``scan_out`` taken off both sides. ``kasai_exa`` is proved against
those of ``quad/design.json`` with ``NUM_PIPES`` 4, both clocks, and
``exa_pipe`` kept as a box in the reference, so that the four copies are
compared at their pins. The failing cases turn the first two-input AND
gate of a copy of each netlist into an OR, and pass when the proof ends
with a difference (exit 1) or without an answer (exit 2).

Four-state run
~~~~~~~~~~~~~~

``make quad-xcheck`` is the released four-state run on the RTL files of
``quad/design.json``, and ``make quad-xcheck-bad`` takes the reset of the
merger's ``hold_read`` out of a copy of them.

Results of the derivative's checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make quad-signoff-scripts`` last ran on the routed layouts of both
levels from the patched RTL, in 134 s. The top's final netlist and SPEF
were copied aside with the block's views as the top's flow wrote them,
because that flow was being run again, and the make command line pointed
the targets at the copies. The top had no sign-off run yet, so the flat
timing read the top's flow SPEF. Every check passed but the banned-cell
check of the top, and every failing case was rejected.

.. table:: Last run of the derivative's checks, both levels routed

   =============================== ================================================== ======
   target                          result                                             time
   =============================== ================================================== ======
   ``quad-check-floorplan``        pass: 61.6% over all levels (6,499 um2 of the top, 1 s
                                   4,993 um2 of cells and 5,618 um2 of SRAMs in each
                                   copy, over 79,409 um2), 86.3% with each copy as
                                   one macro, blocks at 71.0%
   ``quad-check-floorplan-bad``    rejected: 52.8%                                    1 s
   ``quad-check-place``            pass on the routed DEFs: 67.1% over all levels,    1 s
                                   89.0% with each copy as one macro, blocks at 74.6%
   ``quad-banned-check``           rejected: 2,785 ``INVxp33_ASAP7_75t_L`` among the  1 s
                                   top's 111,165 instances, none among the block's
                                   58,132
   ``quad-banned-check-bad``       rejected                                           1 s
   ``quad-vt-mix``                 pass: 6.49% SLVT of 199,285 cells (4 x 35,266 and  2 s
                                   58,221)
   ``quad-vt-mix-bad``             one copy passes at 18.75%, four are rejected at    1 s
                                   42.86%
   ``quad-flat-timing``            pass at all six runs, each SPEF annotated in the   42 s
                                   top and in every copy
   ``quad-flat-timing-bad``        rejected: -283.5 ps on 16,814 endpoints            7 s
   ``quad-scan-shift``             pass: 16 chains of 2,492 to 2,494 flops, each      3 s
                                   with 1,790 or 1,791 in its block chain, 39,893
                                   flops in all and 7,162 in each copy
   ``quad-scan-shift-bad``         rejected: chains 6 and 10 broken, 34,907 flops on  3 s
                                   the chains
   ``quad-equivalence-pipe``       proved                                             5 s
   ``quad-equivalence-pipe-bad``   rejected: not equivalent (exit 1)                  19 s
   ``quad-equivalence-top``        proved, the four copies compared at their pins     8 s
   ``quad-equivalence-top-bad``    rejected: not equivalent (exit 1)                  38 s
   ``quad-xcheck``                 pass: 1,380 descriptors, 232 records               1 s
   ``quad-xcheck-bad``             rejected: 1,870 unknown control outputs            1 s
   =============================== ================================================== ======

.. table:: Flat timing of the routed levels (ps)

   ========= ====== ======= ============= ============= ===============================================
   mode      corner check   worst         worst across  worst path
                            inside a copy the boundary
   ========= ====== ======= ============= ============= ===============================================
   ``func``  SS     setup   +42.7         +19.5         ``g_pipe[3].u_pipe/request_ready`` to
                                                        ``g_slot[1].u_slot.entry[2][90]``, +19.5
   ``func``  SS     hold    +24.7         +77.1         ``ev_ready`` to ``u_merge.ev_data[144]``, +17.0
   ``func``  TT     hold    +15.3         +53.6         a scan link of ``u_merge``, +10.8
   ``func``  FF     hold    +8.5          +28.1         ``u_merge.ev_data[140]`` to its port, +0.1
   ``shift`` SS     setup   +9,133.7      +5,362.8      into the lockup latch, +4,903.4
   ``shift`` SS     hold    +24.7         +77.1         as in ``func``, +17.0
   ``shift`` TT     hold    +15.3         +53.6         as in ``func``, +10.8
   ``shift`` FF     hold    +8.5          +28.1         as in ``func``, +0.1
   ========= ====== ======= ============= ============= ===============================================

The worst setup path of the design crosses the boundary from the ready
register of pipeline 3 to a slot register of slot 1. The worst hold inside
a copy is a scan link of the context cache at FF.

The earlier layouts of both levels showed the faults below.

.. table:: Faults found on earlier layouts

   ===================================== ============================================ =====================================
   layout                                fault                                        cause
   ===================================== ============================================ =====================================
   block, trial on the unpatched RTL     1,891 banned ``INVxp33`` cells               the kit update's list reached the
                                                                                      flow as one word; the block flow now
                                                                                      passes one name a word
   top, clock tree stage                 1,289 banned ``INVxp33`` cells, and 2,785    the same, still in the top's flow
                                         in the routed layout
   top, clock tree stage                 flat estimate -179.1 ps in ``func`` at SS    up to twelve hold cells (about 960
                                         on 37 endpoints, all at scan inputs of the   ps) on scan links such as
                                         merger's FIFO registers                      ``u_merge.transport_record[119]``
                                                                                      to ``u_merge.g_fifo[3].g_entry[6]``
                                                                                      ``.word[77]``
   top placed from the unpatched         ``pipe_id`` of every copy driven by          the top's synthesis was older than
   synthesis, block patched              nothing, flat timing stopped                 the patch
   ===================================== ============================================ =====================================

Function mode times the scan inputs because the kit's scan flop carries a
setup check from ``SI`` without a condition on ``SE``, beside those that
have one. In the routed top of the last run no scan input fails. The top's proof was first run on a synthesis of the patched top
in a scratch folder, with that netlist standing for the layout, while the
top's layout still came from the synthesis before the patch.

The top's sign-off parasitics did not exist when these runs were made,
so the flat timing has not yet read them.
