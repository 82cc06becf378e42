Physical design
===============

The block is laid out flat with OpenROAD-flow-scripts on ASAP7. The project
gives the flow its constraints, its settings (``flow/config.mk``) and hooks
for the outline, macro row, pins, power grid and scan. Each hook finds its
objects by query on master names, ports and hierarchy, so a change of
``NUM_PIPES`` or of an instance name inside a pipeline needs no edit. The
kit-update ECO, which takes the routed database of this flow to the
updated kit, is described in the chapter Kit update and ECO. The tools
that run each step are listed in ``tools/README.rst``.

Constraints
-----------

The constraints are written in ps and fF, the units of the ASAP7 Liberty
files, one file for each mode. Both files share the on-chip variation
settings.

.. table:: Clocks

   ========= ============= ============= ======================================
   clock     ``func``      ``shift``     relation
   ========= ============= ============= ======================================
   core_clk  909 ps        10,000 ps     port ``core_clk``
   ts_clk    4,000 ps      10,000 ps     asynchronous in ``func``, in phase in
                                         ``shift``
   ========= ============= ============= ======================================

Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks. Cell
and net delays are derated by 5% early and late. The SRAM views are
typical only, so their delays carry 10% instead (the 218 ps clock to
output becomes 240 ps) and their setup and hold requirements are raised by
10% (50 ps becomes 55 ps).

In ``func`` the port budgets of the interface are counted from the mean
clock arrival at the port registers, through the sign-off command's SDC
procedure ``at_mean_arrival``. Before the clock tree exists the procedure gives the plain
clock, so the same file serves synthesis, placement and sign-off.

.. table:: Port budgets in ``func``

   ============================= ========= ======== ==================================
   ports                         direction budget   time left to the register
   ============================= ========= ======== ==================================
   ``desc_valid``, ``desc_data`` input     364 ps   909 - 364 - 27 = 518 ps
   ``desc_ready``                output    364 ps   518 ps
   ``ev_valid``, ``ev_data``     output    455 ps   909 - 455 - 27 = 427 ps
   ``ev_ready``                  input     455 ps   427 ps, into the hold enable
   ============================= ========= ======== ==================================

Every input budget has a ``-min`` of 0, so the port registers keep their
hold checks.

The exceptions are few, and each carries its reason in the file.

- ``ts_clk`` to ``core_clk``: the only paths are the 64 Gray bits of the
  time base and its run status, each into a two-flop synchronizer. They are
  bounded by ``set_max_delay -ignore_clock_latency`` of one core period, which
  also bounds the skew between the Gray bits far below the 4 ns of
  ``ts_clk``, and have no hold check. No clock group or full false path is
  used, so any new crossing shows as a timing failure.
- ``core_rst_n`` and ``ts_rst_n`` are asynchronous at the pins and are
  bounded to one core period in ``func``. In ``shift`` the tester holds them
  inactive, and case analysis at 1 keeps the scan bypass of the reset
  synchronizers from carrying them to every register.
- ``scan_in`` and ``scan_out`` are static in ``func`` and are bounded to one
  core period.
- In ``shift`` the specification gives no port budget. Every data pin gets
  4 ns (40% of the shift period) from the mean clock arrival and a ``-min``
  of 0, ``scan_in[0]`` against ``ts_clk`` and the rest against ``core_clk``,
  and the sign-off configuration states the same budget for the mode.
- ``scan_mode`` and ``scan_en`` are held at 0 in ``func`` and at 1 in
  ``shift`` by case analysis.
- In ``shift`` the crossings from ``ts_clk`` into the first stages of the
  synchronizers have no hold check, because those flops capture their scan
  input in the mode. The clocks are in phase there, and the ``ts_clk`` tree
  is about 200 ps shorter than the ``core_clk`` tree, so the check would ask
  for hold cells on paths that carry no data. The scan path from the
  ``ts_clk`` flops through the lockup latch stays timed.

The slew of every clock path is limited to 60 ps, the specification's
limit at the clock pins, at every corner, so the tree is built to meet it
at the slow corner.

Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_L`` and
every output carries 3 fF. The sign-off configuration names the same driver
and load, since the specification gives neither. No multicycle path is
used.

Outline
-------

The outline is sized from the synthesized netlist by ``flow/size.tcl`` at
62% utilization, counting standard cells, the growth of every flop into its
scan twin, taps and macros over the core. The core is a 2:1 rectangle with
its long side south, snapped to whole rows (0.27 um) and to the placement
grid, with a 1.08 um margin for the pins.

.. table:: Outline at the first synthesis, ``NUM_PIPES`` = 2

   ======================== =====================================
   item                     value
   ======================== =====================================
   synthesized cells        76,482, of them 22,395 flops
   standard cell area       12,303 um2
   scan growth              1,633 um2
   taps and end caps        207 um2 (estimate)
   macros                   12, 11,236 um2
   core                     287.28 x 142.56 um (528 rows)
   die                      289.44 x 144.72 um
   utilization              62.0% estimated, 61.7% as placed
   die at RTL freeze        291.60 x 145.80 um, 61.9%, ``flow/outline.mk``
   ======================== =====================================

The same RTL gave 108,824 cells at three pipelines and 139,246 at four.
The first placement at two pipelines holds 87,184 instances, taps, end
caps and macros included, and three pipelines would hold about 117,000,
so two pipelines come nearest 80,000.

About 45% of the row area is free after placement, far more than the 8%
kept for the kit-update ECO, because the macro band takes a large share of
the core while the utilization counts the macros. The floorplan check
measures it.

Macro placement
---------------

The macros stand in one row along the north edge of the core, flush with
it, 84 um tall. Each pipeline takes a group of six, and the groups run west
to east in pipeline order. Within a group the columns are, from west to
east: the two exchange key ways stacked (pins east), a channel, context way
0 (pins west) and context way 1 (pins east) back to back, a channel, and the
two command ways stacked (pins west). The fakeram pins lie on the west edge
on M4, with the clock, enable and address pins at the top, so every macro is
also mirrored top to bottom (``MX`` or ``R180``) to bring them nearer to the
logic below. Neighbouring groups abut where no pins face each other.

Each macro is placed with ``place_macro``, which moves it by less than one
track pitch (0.048 um) so that its M4 pins lie on the M4 tracks. At a plain
grid point the mirrored macros had none of their 2,180 pins on a track,
and global routing stopped. A macro moved past the core's top edge goes one
pitch down. The two macros of a stack stand 0.192 um (four M4 tracks)
apart, since the router could not reach a pin at the top edge of the lower
macro beside the upper one.

Each group is four columns of 16.72 um and two channels of 7 um, 80.9 um
in all. Two pipelines take 161.8 um of the 287.3 um core, and four would
take 323.5 um. The width left over is placed as follows:

- 28 um or more: the row is centred, so each end keeps rows of at least
  14 um. This is the case at two pipelines.
- 14 to 28 um: the row is flush with the west edge.
- Less than 14 um: the rest is shared out among the channels.
- Less than the row: the command stacks of the first and last pipelines
  leave the row and stand at the west and east edges of the core, below
  the band, beside their own logic.

The channels carry routing only. Each has a hard placement blockage over
the band and its halo, starting on a row boundary, and rows are cut 2 um
around every macro, with any row piece under 14 um dropped, since such a
piece would get no tap.

Pins
----

``flow/pins.tcl`` reads the table "South edge pin order" of the interface
specification and places its 1,291 pins west to east on M5, evenly spread
over the south edge with 4 um kept free at each corner. The clocks, resets
and the 34 scan pins are placed on M4 at 1 um spacing on the west edge,
centred on the logic below the macro band, with ``ts_clk`` and its reset
nearest the time base.

Power grid
----------

.. table:: Power grid

   ======== ============ ================ ========= ===========================
   layer    direction    width            pitch     purpose
   ======== ============ ================ ========= ===========================
   M1, M2   horizontal   0.018 um         0.54 um   rails on every row
   M5       vertical     0.12 um          2.16 um   straps, also over macros
   M6       horizontal   0.288 um         4.32 um   straps
   M7       vertical     0.544 um         17.28 um  ties from M6 to M8
   M8       horizontal   1.6 um           8.64 um   mesh
   M9       vertical     1.6 um           8.64 um   mesh and block pins
   ======== ============ ================ ========= ===========================

Over each macro, M5 straps cross its M4 supply pins and are tied into the
M6 straps, which the M7 ties carry up to the M8 and M9 mesh. The via
pitches between M6 and M7 and between M8 and M9 are widened to meet the
cut spacing of the rule deck. Signals use M2 to M7 and clocks M4 to M7, so
M8 and M9 carry supplies only.

The block is fed from the chip's bump array. Bumps of each rail stand on a
35 um grid over the whole block, the VSS grid offset by half a pitch from
the VDD grid, and each bump is entered as points on the M9 straps of its
net under its 16 um pad. ``flow/bumps.tcl`` writes these points to
``power_sources.toml`` in the flow's results, where the sign-off
configuration reads them as its power sources.

Placement
---------

Global placement is timing driven at a target density of 0.75. The outline
is sized for 62% over the whole core, but the macro band holds most of the
macro area, so the rows are only about 55% full. At a density of 0.62 the
placer spread the logic over all of them, and the placed worst slack fell
to -131 ps against -17 ps at 0.75 with the same netlist. Ports get LVT
buffers (``BUFx3_ASAP7_75t_L``).

Scan
----

After the floorplan every flop is replaced by its scan twin under the same
name and on the same nets (``DFFHQNx*`` by ``SDFHx*``). ``DFFHQx4``, which
has no scan twin, is barred in synthesis. After global placement the
flops are stitched by location into 16 chains whose lengths differ by at
most one flop:

- The ``ts_clk`` flops form the head of chain 0, sorted west to east, and
  the ``core_clk`` flops follow them. A lockup latch (``DLLx1``) on
  ``ts_clk`` is placed at the link where the chain passes from a
  ``ts_clk`` flop to a ``core_clk`` flop. The latch used to follow the last
  ``ts_clk`` flop of the unsorted list. With the cleanup RTL that flop was
  not the last of the sorted ones, so the last ``ts_clk`` flop of the
  chain fed a ``core_clk`` flop directly and missed shift hold by 226 ps
  at SS.
- The ``core_clk`` flops are split into horizontal bands, one for each
  chain, and each chain runs east through the lower half of its band and
  back west through the upper half, so that it starts and ends near the
  scan pins.
- No chain ends on a synchronizer's first stage, recognised as a flop
  whose data comes from a reset pin or from a flop of the other clock.
- ``scan_en`` reaches every scan flop and clock gate through a two-level
  buffer tree built by location, with at most 32 loads on each buffer.

Since ``SDFH`` has only an inverted output, every chain inverts from flop
to flop. The clock gates take ``scan_en`` on their test enable in the RTL.
The floorplan check counts the lockup latches of chain 0 but not their
place in the chain, so a latch in the wrong place shows only as a shift
hold failure in sign-off.

Clock tree
----------

Both clocks enter from the west edge. The tree is built of LVT buffers
(``BUFx4`` to ``BUFx16f``, ``BUFx24`` at the root) without inverters, with
a skew limit of 25 ps and leaf clusters of at most 30 pins within 20 um.
Clock wires are estimated on M5 (19 ohm/um), in place of the platform's
mixed value, which is nearly three times as resistive. The settings are in
``flow/layout.mk`` and the steps in ``flow/cts_pre.tcl`` and
``flow/cts_post.tcl``:

#. The SRAM clock pins are disconnected, so that the tree builder does not
   put the macros on a tree of their own, far ahead of the registers.
#. The clock gates, instantiated as ``ICGx1`` in the RTL, are sized to
   ``ICGx4``. At ``ICGx1`` and ``ICGx3`` the branch behind a gate broke the
   60 ps clock slew limit at the slow corner.
#. The tree is built.
#. Each SRAM clock pin gets a ``BUFx12`` of its own in the row below the
   macro band, fed from the input of the nearest leaf buffer of its clock.
   A stacked macro's clock pin lies up to 53 um from that buffer, and on a
   register leaf that wire delayed the leaf's own flops enough to fail
   hold on their scan paths.
#. The function constraints are read again with the tree marked as built,
   so that the port budgets count from the mean arrival of the registers.
#. Setup and hold are repaired at both corners. The kit's hold cells
   (``HB1xp67`` to ``HB4xp67``), barred elsewhere with the other
   fractional drives, are allowed for this repair only.

Timing repair runs at the slow and fast corners, with both corners'
Liberty and the SRAM views in each. The SRAM views are typical only, and
the constraints derate them. The SRAM inputs need 55 ps of hold, and the
repair keeps a hold margin of 3 ps at every endpoint.

.. table:: Clock tree of sign-off 5's routed layout, original build, function mode, slow corner

   ================================ =======================================
   item                             value
   ================================ =======================================
   ``core_clk`` registers           22,293
   insertion delay                  331.5 to 348.9 ps, mean 339.5 ps
   skew at the registers            17.4 ps
   port registers                   865, the farthest 6.3 ps from the mean
   SRAM clock pins                  +4.6 to +23.8 ps from the mean
   worst clock path slew            56.9 ps (limit 60 ps)
   ``ts_clk`` registers             133, 184.5 to 189.3 ps
   ================================ =======================================

In the ECO build of the same run the skew is 18.6 ps, the farthest port
register lies 6.6 ps from the mean and the worst clock path slew is
58.8 ps. The stacked macros farthest from the rows are clocked up to
23.8 ps after the mean, which the repair takes into account on their
paths. Only leaves of the plain tree feed the SRAM buffers. A leaf behind a clock gate had
been taken for four macros of the second pipeline in one run, which
stopped their clocks with the gate's enable, and the netlist failed every
bench run there.

Routing and finish
------------------

Signals are routed on M2 to M7 and clocks on M4 to M7. M1 carries the
cells' pins and rails, and M8 and M9 the supply mesh only. Global routing
repairs setup and hold once more on its own wire estimates, then detailed
routing runs to no violation. ASAP7 has no antenna rules, so the antenna
repair finds nothing. Fill cells take every free site of the rows. The
final database is written as DEF for sign-off, and KLayout merges the DEF
with the cells' GDS.

Global routing leaves 25% of the tracks of each layer to detailed
routing, the platform's share, but only 15% of M6 (``flow/fastroute.tcl``).
Over the macro band M6 is the only horizontal layer and has no pins to
reach, and at 25% the wires that cross the outer stacks from the rows
beside the band overflowed it (``runs/congestion.rst``). The floorplan
stores these shares in the database, so the trial route of ``make
congestion`` uses them too.

Scan inputs get a port buffer and two hold cells (``HB4xp67`` and
``HB3xp67``) beside the first flop of their chain. The tester's scan data changes at the mean clock
arrival, and the flow repairs hold in ``func`` only, where the scan inputs
have no hold check.

Vt policy
---------

Synthesis of the builds at 1.1 GHz maps to LVT cells only, and that of
the fast build to LVT and SLVT cells. The layout flow also reads the SLVT
libraries, and its timing repair swaps a cell to SLVT only on a path that
fails with LVT. Taps, ties and fill are LVT. ``scripts/vt_mix`` counts the
cells of a DEF or netlist by flavour, taps and fill aside, and fails if
SLVT exceeds 25% of them.

Checks
------

``scripts/check_floorplan.tcl`` holds the placed design and the flow's
settings to the targets above, and ends with a count of passed and failed
items.

.. table:: Floorplan and scan check

   ========================== ===============================================
   item                       rule
   ========================== ===============================================
   outline                    die width over height within 1% of 2
   utilization                62% +- 1.5 points at the floorplan
   free_rows                  at least 8% of the row area free
   macro_count                six macros for each pipeline
   macro_orientation          every macro fixed, ``MX`` or ``R180``
   macro_band                 all but the moved command stacks in the band
   macro_pins_face_channels   at least 7 um of free space beside every pin edge
   macro_pipeline_order       groups west to east by pipeline
   channels                   7 um or more, hard blockage, no row and no cell
   row_taps                   a tap in every row
   pin_sides                  data pins south, the others west, on M1 to M7
   south_order                the order of the interface table
   routing_layers             ``MAX_ROUTING_LAYER`` M7, no signal wire above it
   scan_flops                 no flop without scan
   scan_chains                16 chains from ``scan_in`` to ``scan_out``,
                              balanced within one flop, one lockup latch in
                              chain 0, no end on a synchronizer's first stage
   scan_enable                every scan enable reached from ``scan_en``
                              through buffers, delay cells and inverter
                              pairs, never inverted, and at most 64 loads a
                              net where placement built the tree
   ========================== ===============================================

The chain items are judged after placement only. The same check runs on
a routed DEF, as ``make eco-check-place`` runs it on the ECO's layout, and
there it follows each scan link through the buffers and inverter pairs
that timing repair adds. ``make check-floorplan-bad`` applies
``tests/cases/floorplan_faults.tcl`` (a macro turned to ``R0``, a cell
moved into a channel and two south pins swapped) and succeeds only if the
check fails on all three. ``make check-place-bad`` applies
``tests/cases/scan_enable_faults.tcl`` to the placed design (one scan
enable behind an inverter, another tied off) and succeeds only if
``scan_enable`` fails with one enable unreached and one inverted.

``scripts/clock_tree.tcl`` measures the clock tree of the routed layout
from its DEF and SPEF, one mode and one corner a session (``make
clock-tree``, both modes at the slow, typical and fast corners). For each
clock it gives the insertion delay and the skew at the registers, midway
between the early and late arrival, and the offset of each SRAM clock pin
from the mean. It fails where a register of a port path lies more than
30 ps from the mean arrival, and, where the constraints limit the slew of
clock paths, where any pin of the tree (buffers, gates and clock pins) is
over that limit. In ``shift`` the timer passes no clock edge through a
clock gate whose test enable is held at 1, so the 8,740 registers behind
the gates are not measured in that mode; sign-off times them. ``make
clock-tree-bad`` adds
``tests/cases/clock_slew_tight.sdc`` (a 5 ps limit) and succeeds only if
the check fails on it.

Reports and pictures
--------------------

``make image`` draws the last layout of the build with its standard cells
coloured by unit and its macros labelled by table, way and pipeline
(``scripts/layout_image.py``). Registers, macros and gates keep their
hierarchical names in the flat netlist, and the logic that synthesis
leaves unnamed takes the unit of most of its neighbours. Clock, scan
enable and scan data nets, and nets of more than 24 pins, are left out of
that count, since they join unrelated logic.

Two more targets report on the routed layout. They stand in
``flow/layout.mk``, so the flow's own makefile runs them, with the same
variables as the project's make passes to it (``DESIGN_CONFIG``,
``WORK_HOME``, ``FLOORPLAN_SIZE_MK``, ``PROJECT_ROOT``, and the layout
tool of ``tools/tools.mk`` as ``OPENROAD_EXE``).

- ``congestion-map`` writes the usage and capacity of every gcell and
  routing layer after global routing (``flow/congestion.tcl`` on
  ``5_1_grt.odb``) to ``congestion_map.csv`` in the reports, and draws
  them over the layout. On a placed database the same script first runs a
  trial global route, as ``make congestion`` does.
- ``worst-paths`` writes the ten worst setup paths at the slow corner and
  the ten worst hold paths at the fast corner, function mode, as
  reStructuredText tables for the run records (``scripts/worst_paths.tcl``
  on ``6_final.def`` and ``6_final.spef``). Each corner has a session of
  its own, since with both loaded the fast corner gets slow delays.

Flow gates
----------

``make flow-gates`` reads the last database of the flow
(``flow/gate_report.tcl``) and holds its figures to the gates in
``scripts/flow_gates``. The timing is that of the function mode and of the
shift mode, each at the slow and fast corners, on extracted wires once the
design is routed. Each mode is timed in a session of its own, since one
session holds the constraints of one mode, and both add to one report. A
build's shift mode is the one that its sign-off times, so the release 1.5
builds are judged with ``scan_en`` timed.

Every build that CI routes passes the gates: the original build
(``flow-gates``), the kit-update, functional ECO and release 1.5 stages
(``eco-flow-gates``, ``eco2-flow-gates``, ``eco3-flow-gates``,
``fast-eco-flow-gates``), the fast build (``fast-flow-gates``) and the
derivative's block (``quad-pipe-flow-gates``). The derivative's top is
only placed in CI.

.. table:: Flow gates

   ======================= ====================================================
   gate                    fails on
   ======================= ====================================================
   unconstrained endpoints an output port or register input with no check
   unmatched constraints   a query of the constraints that finds nothing
   illegal macros          a macro not fixed, outside the core or overlapping
   placement               a fault of the legal placement check
   supplies                a supply pin on no net, or a grid in pieces
   unrouted nets           a signal net of two or more pins without wire
   router violations       any marker in the router's report
   setup, hold             negative slack in either mode at either corner,
                           unless ``signoff/pending`` lists the item
                           (``kasai_exa:slack:setup/func/slow``,
                           ``kasai_exa_eco3:slack:hold/shift/fast`` and so on),
                           or a mode's figures missing from the report
   ======================= ====================================================

``make flow-gates-bad`` runs the gates on ``tests/cases/flow_gates_bad.rpt``,
which has a fault of every kind and no shift-mode figures, and on
``tests/cases/flow_gates_shift_bad.rpt``, whose only fault is a shift-mode
hold miss at the fast corner, and succeeds only if both fail, the second
on that miss alone.
``make ci-flow`` runs the flow from a clean build folder through detailed
routing.

Fast build
----------

The fast build of release 1.2 is the release 1.1 function laid out at
833 ps. It runs the same flow in a variant of its own (``FLOW_VARIANT=fast``,
``flow/fast.mk``), from the synthesis of the patched copy. Its settings,
``flow/fast_config.mk``, include ``flow/config.mk``, so the outline, the
macro placement, the pins, the power grid, the scan, the placement density,
the clock tree settings, the routing layers and every hook are those of the
original build. Three things differ:

- Synthesis reads the patched RTL of ``eco/design.json`` with
  ``constraints/kasai_exa_fast_func.sdc`` and maps to the LVT and SLVT
  libraries (``FAST_SYNTH_VT``), with the kit update's banned cells added to
  the barred ones. Its results are in ``build/fast/synth``.
- Every stage reads the kit's run-time copy of the platform, with the
  banned cells on the don't-use list and the scaled wire capacitance, and
  the fast function constraints (``SDC_FILE``). The shift constraints are
  the original ones.
- After the tree is built, ``flow/fast_cts_post.tcl`` puts the cells of
  ``CLOCK_ROOT_DELAY_CELLS`` (two ``BUFx6f_ASAP7_75t_L``) between the
  ``core_clk`` port and the root buffer of the tree, at the root buffer's
  place, and then runs the original post-tree hook. The hook stops if the
  port drives more than one pin. The delay brings the mean insertion back
  to release 1.1's (the plan, section Speed grade), and the repair after
  the tree times it with the rest of the clock path.

.. table:: Make targets of the fast build

   ================================== ===============================================================
   target                             what it does
   ================================== ===============================================================
   ``fast-synth``                     synthesis of the patched copy at 833 ps
   ``fast-floorplan``, ``fast-place`` floorplan and placement, each also written as DEF
   ``fast-place-timing``              placed timing at SS with the kit's wire values, and the failing
                                      endpoints by unit (``build/fast/place_timing.rpt`` and
                                      ``place_timing.rpt.units``)
   ``fast-cts``                       clock tree with the root delay, and its repair
   ``fast-route``                     global and detailed routing
   ``fast-finish``                    the final database with its DEF and GDS
   ``fast-flow-gates``                the flow gates on the final database, with the pending items
                                      of ``kasai_exa_fast``
   ``fast-signoff-early``             the early sign-off run on the placed DEF
   ================================== ===============================================================

``make fast-synth fast-place fast-finish`` builds the layout, and each
stage starts again when one of its inputs changes. Each flow variant keeps
stamps of its own stages, so that a trial variant cannot hide a changed
hook from the fast build. ``make handoff HANDOFF_VARIANT=fast`` writes the
fast build's views with its own function constraints and the kit copy's
extraction rules.

Sign-off
--------

``make signoff`` signs off all four builds from a clean build folder. It
synthesizes and lays out the original build to GDS, runs the kit-update
ECO on that routed database and the functional ECO on the kit-update
build's, and builds the fast build from its own synthesis. The sign-off
command then judges each layout in both modes at every corner with its own
configuration, the fast build first, and each run is followed by the
project's scripts of that build (``make fast-signoff-scripts``,
``signoff-scripts``, ``eco-signoff-scripts`` and ``eco2-signoff-scripts``).
Each of the eight writes its log and exit status to ``build/signoff``, and
the target fails if any of them fails. ``SIGNOFF_ARGS=--record`` renews the
recorded figures of the runs. The table below gives the scripts of the two
builds of release 1.0, and the checks chapter those of the later builds.

.. table:: Project scripts of each build

   ============================= ================================ ==================================
   check                         original build                   ECO build
   ============================= ================================ ==================================
   floorplan and scan            ``check-place``,                 ``eco-check-place``
                                 ``check-floorplan-bad``
   Vt mix                        ``vt-mix``, ``vt-mix-bad``       ``eco-vt-mix``
   clock tree                    ``clock-tree``,                  ``eco-clock-tree``
                                 ``clock-tree-bad``
   flow gates                    ``flow-gates``,
                                 ``flow-gates-bad``
   four-state reset              ``xcheck``
   scan shift, equivalence       ``scan-shift``, ``equivalence``  ``eco-netlist-checks``
   banned cells                                                   ``banned-check``,
                                                                  ``banned-check-bad``
   kit copy ratios                                                ``kit-update-bad``
   ============================= ================================ ==================================

Sign-off 5, at ``1c81a44``, ended with 29 checks passed and none failed on
each build, and the original build's scripts passed. The ECO build's
scripts passed but for ``eco-check-place``, which failed ``scan_enable``
because its trace of ``scan_en`` stopped at the hold delay cells that
timing repair had put on the tree. With the trace carried through delay
cells and inverter pairs, the ECO build's scripts were run again on the
same layout and all passed, the floorplan and scan check with 16 of 16
items. Make kept the clock tree results of the first run, which had
passed.

Every sign-off configuration includes ``signoff/kasai_exa.common.toml``,
which holds the ports' driver and load, the shift budgets of the scan pins,
the memories, the crossings, the scan insertion, the allowed items and the
goals that hold the die to the frozen outline. Every build is therefore
judged by the same settings. The three builds at 1.1 GHz take their modes
from ``signoff/kasai_exa.modes.toml``, and ``signoff/kasai_exa_fast.toml``
names the fast function mode with the same shift mode. Each configuration
adds its own locked limits and files, and the ECO's adds the kit copy's
extraction rules and the frozen items of the chapter Kit update and ECO
(section ECO sign-off). The fast build's configuration extracts every
corner with the kit copy's rules, freezes the pins, pin order and outline
of the kit-update layout but not its clock tree, and takes its power from
the workload run at 0.833 ns.

``make handoff`` writes the views for the chip top of the newest build
whose routed database exists, the functional ECO build's, else the
kit-update build's, else the original build's, into
``build/handoff/VARIANT``. ``HANDOFF_VARIANT`` (``base``, ``eco``, ``eco2``
or ``fast``) chooses one. The views are GDS, abstract LEF, netlist, SPEF, the
constraints, and a Liberty model for each corner, written in a session of
its own from constraints without the ports' driving cell. Before it
finishes, the hand-off SDC check reads each mode's SDC alone against the
hand-off netlist at both corners, and must reject
``tests/cases/handoff_unresolved.sdc``. The integration notes give the
views and the check's rules (section Hand-off views).
