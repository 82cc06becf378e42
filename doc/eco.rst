Kit update and ECO
==================

The block was signed off on the ASAP7 kit as installed. The kit update
that followed bans some cells and raises wire capacitance. Both changes
are applied by script to a run-time copy of the platform, and the signed-off
database is taken to the new kit by an ECO stage, which has a sign-off
configuration of its own with the same limits. The floorplan, pins and
macro placement stay as they were signed off, and so do the cells that the
ECO does not change.

Kit update
----------

``make kit-update`` runs ``flow/kit_update.tcl``, which copies the
installed platform (``PLATFORM_DIR``) to ``build/kit/asap7`` (``KIT_DIR``
moves it), changes three files of the copy and adds the list of banned
cells. Nothing of the kit is kept in the repository.

The banned cells are found by name in the installed Liberty of the LVT,
RVT and SLVT libraries, at each of the SS, TT and FF corners, which must
agree. A cell is banned if its drive is ``xp33``, or if it is a
three-by-three AND-OR or OR-AND gate (``AO33``, ``OA33`` and their
inverting forms, which exist only at ``xp33``). The names go to
``banned_cells.txt`` in the copy and are added to the ``DONT_USE_CELLS`` of
its ``config.mk``. The script prints the count for each library. The
project's makefile gives the flow its own ``DONT_USE_CELLS`` on the
command line, which overrides the platform's, so a build of the original
flow on the new kit needs the copy as ``PLATFORM_DIR`` and the list added
to that variable.

.. table:: Banned cells in each Vt library

   ======= ===== =============== ==========================================
   library cells ``xp33`` drives other banned gates
   ======= ===== =============== ==========================================
   LVT     32    30              ``AO33x2``, ``OA33x2``
   RVT     32    30              ``AO33x2``, ``OA33x2``
   SLVT    32    30              ``AO33x2``, ``OA33x2``
   ======= ===== =============== ==========================================

Wire capacitance is scaled in the layer RC (``setRC.tcl``), which
placement, the clock tree builder and the repairs estimate with, and in
the extraction rules (``rcx_patterns.rules``), which the flow's final
report and sign-off extract with. Resistance is unchanged. In the rules,
the coupling and fringe capacitance of every table of a metal layer (over,
under, diagonal and over-under) is scaled by that layer's factor, and the
resistance tables are copied as they are.

.. table:: Capacitance of the layer RC, fF/um

   ========== ======== ============ ==========
   layer      factor   installed    kit copy
   ========== ======== ============ ==========
   M1         1.10     1e-10        1.1e-10
   M2         1.10     0.184542     0.202996
   M3         1.10     0.153955     0.169350
   M4         1.06     0.189434     0.200800
   M5         1.06     0.171593     0.181889
   M6         1.06     0.176146     0.186715
   M7         1.06     0.147030     0.155852
   signal     1.0733   0.173323     0.186033
   clock      1.06     0.144549     0.153222
   ========== ======== ============ ==========

The platform also gives one signal and one clock wire value with no layer.
The signal value is scaled by the mean factor over the signal layers M2 to
M7, (2 x 1.10 + 4 x 1.06) / 6 = 1.0733. Weighted by the routed wire of the
signed-off layout (36% on M2 and M3) the factor would be 1.074. The clock
value takes the factor of M4 to M7, where clocks are routed, and the flow
estimates clock wires on M5 in any case.

After writing the copy the script reads it back and compares every
capacitance figure with the installed one. It fails where a ratio is off
the required one by more than one part in a million, where any other
figure differs, or where a layer has no table. It prints each layer's
capacitance before and after, for the rules as the sum of its table
entries. ``make kit-update-bad`` runs the same comparison of the installed
platform with itself, which must fail on every layer from M1 to M7.

ECO stage
---------

``make eco`` runs ``flow/eco.tcl`` in the layout tool on the routed
database of the original build, ``$(RESULTS)/6_final.odb``
(``ECO_DATABASE``), and writes to a flow variant of its own,
``results/asap7/kasai_exa/eco`` (``ECO_VARIANT``) under the flow's work
folder (``ECO_WORK``). If the start database is missing, make builds it
first with ``make finish`` from the frozen RTL and scripts. The stage runs
on six threads, fixed so that a run repeats, and takes the following
steps.

#. Both corners' Liberty are read from the kit copy, then the database,
   the function constraints with the tree marked as built, and the scaled
   layer RC. The barred cells are the flow's own and the banned ones.
#. Fill cells are removed, every instance is recorded, and every placed
   cell is locked. The repairs then neither size nor move a cell of the
   start database, and the legalizer moves only the new ones.
#. The database is extracted with the scaled rules and timed at both
   corners. These are the figures of the original layout under the new RC.
#. Each banned instance is replaced. Where the flow may use another cell
   of the same function in the same Vt flavour, the smallest one replaces
   it in place. Otherwise the instance is removed and a group from the
   table below takes its nets. For ``AO33`` and ``OA33`` the input triple
   with the smaller setup slack stays on the direct inputs of the second
   gate, so that only the earlier triple passes the added gate.
#. The new cells are legalized. Every net whose pins, cells or cell places
   changed loses its wires and is routed again by an incremental global
   route and a detailed route. The layout is extracted and timed again.
#. Where a check still fails, up to three rounds of repair follow, each
   legalized, routed and extracted as above. A round runs only the
   repairs that a check asks for: the design repair for slew and
   capacitance, setup repair where setup fails at either corner, and hold
   repair where hold is under the flow's margin of 3 ps. The hold repair
   also pads endpoints that meet the margin narrowly, about 2,900 cells at
   a time, so it is not run where hold already holds.
#. The cells are unlocked, the rows filled with the LVT and SLVT fill and
   decap cells, and the supplies connected. The lists of changes and
   ``6_1_fill.odb`` with its constraints are written. The stage fails if a
   cell that it did not change has moved, or if setup, hold, slew or
   capacitance still fails.
#. The flow's own final report then writes ``6_final.odb``, ``.def``,
   ``.v`` and ``.spef`` with the kit copy as its platform, so the SPEF is
   extracted with the scaled rules, and KLayout merges the GDS.

.. table:: Groups that replace banned cells without an allowed equivalent

   ========= ==================================================================
   banned    group
   ========= ==================================================================
   ``AO33``  ``AND3x1`` (B1, B2, B3) into B of ``AO31x2`` (A1, A2, A3, B)
   ``OA33``  ``OR3x1`` (B1, B2, B3) into B1 of ``OA31x2`` (A1, A2, A3, B1)
   ``AOI33`` two ``AND3x1``, one for each triple, into ``NOR2x1``
   ``OAI33`` two ``OR3x1``, one for each triple, into ``NAND2x1``
   ========= ==================================================================

The groups keep the flavour of the cell they replace and are named after
it (``NAME_eco0`` for the output gate, ``NAME_eco1`` and ``NAME_eco2`` for
the gates before it). A banned cell with neither an allowed equivalent nor
a group in the table stops the stage with its name. Synthesis bars every
fractional drive, so only ``AO33x2`` and ``OA33x2`` are expected in a
netlist of this flow.

.. table:: Files of the ECO variant

   ========================= ==================================================
   file                      content
   ========================= ==================================================
   ``eco_added.txt``         each added instance and its cell
   ``eco_removed.txt``       each removed instance and its cell
   ``eco_resized.txt``       each resized instance, its old and new cell
   ``eco_moved.txt``         unchanged cells that moved, which must be empty
   ``eco_counts.txt``        the counts of the three lists by cell
   ``eco_timing.rpt``        timing of each step and the banned cells found
   ``eco_paths_STEP.rpt``    the worst paths of each step
   ``eco.log``               the log of the stage
   ``6_final.*``             database, DEF, netlist, SPEF and GDS
   ========================= ==================================================

.. table:: Make targets

   ===================== =========================================================
   target                does
   ===================== =========================================================
   ``kit-update``        builds the kit copy and checks its ratios
   ``kit-update-bad``    succeeds only if the ratio check fails on the installed kit
   ``eco``               runs the ECO stage, the final report and the GDS merge
   ``eco-timing``        times both modes at both corners on the start database
                         and on the ECO's, under the new RC
   ``banned-check``      runs ``scripts/banned_cells`` on the ECO's netlist
   ``banned-check-bad``  succeeds only if the check fails on
                         ``tests/cases/banned_one.v``, which holds one ``AO33x2``
   ``eco-check-place``   runs the floorplan and scan check on the ECO's DEF
   ===================== =========================================================

From the routed database the ECO stage took 23 s of wall time on six
threads through its detailed route, fill and lists, and the final report
and GDS merge 21 s more (run record ``runs/eco.rst``). CI runs the kit
update, its failing case and the banned-cell check's failing case, and
then the ECO and the banned-cell check on its netlist, after the other
checks. CI's flow stops after detailed routing, so there the ECO first
finishes the original build, which took about 25 s more in the fourth
sign-off's build.

.. table:: The ECO on the layout of sign-off 5, under the new RC

   ================================ ============== ============== ==============
   figure                           start, stage   ECO, stage     ECO, sign-off
   ================================ ============== ============== ==============
   banned instances                 458            0              0
   instances added, removed         n/a            916, 458       916, 458
   instances resized, moved         n/a            0, 0           0, 0
   setup, func, SS                  +56.3 ps       +25.5 ps       +53.0 ps
   hold, func, FF                   +5.2 ps        +5.1 ps        +4.6 ps
   slew and capacitance violations  0              0              0
   ================================ ============== ============== ==============

The 458 banned instances were 189 ``AO33x2`` and 263 ``OA33x2`` of the LVT
library and 5 ``AO33x2`` and 1 ``OA33x2`` of the SLVT library, each split
into a group of the table above. No check failed after the replacement, so
no repair round ran. The stage columns are the ECO stage's own timing
(``eco_timing.rpt``), and the last column is the ECO build's sign-off,
whose figures govern. The stage reads the same worst setup endpoint
(``g_pipe[0].u_pipe.s6_pointer_equal``) 27.5 ps tighter than sign-off.
Sign-off counted 2,721 nets rerouted. The gap has two causes, each
measured alone on the routed ECO database (section Timing of an ECO
stage below).

ECO sign-off
------------

``signoff/kasai_exa_eco.toml`` includes the locked limits of the ECO
build, ``signoff/kasai_exa_eco.limits.toml``, which are those of the
original build, and the same power sources. Its modes, ports, macros,
crossings and allowed items come from ``signoff/kasai_exa.common.toml``,
which the original build's configuration includes as well. Each
of its three corners (SS, TT and FF) extracts with the scaled rules of the
kit copy, so every timing, slew, capacitance, power and drop figure is
judged under the new RC.

The ``[frozen]`` table starts from the signed-off DEF of the original build
and keeps the pins, their order on each edge, the outline and the clock
tree. Placement is not kept there, because the ECO removes cells, which
that item counts. The macros' places are held instead by the floorplan
check on the ECO's DEF (``make eco-check-place``), which judges the macro
band, orientation, pipeline order and channels as it does after
placement, and the scan chains through the repair's buffers and inverter
pairs. The counts of added, removed and resized cells that sign-off
measures are recorded as goals without bounds.

In sign-off 5, at ``1c81a44``, the ECO build ended with 29 checks passed
and none failed, the frozen items with 4 of 4. Its scripts passed but for
``make eco-check-place``, which first failed ``scan_enable`` because its
trace of ``scan_en`` stopped at the hold delay cells of the tree. With the
trace carried through delay cells and inverter pairs, the scripts were run
again on the same layout and passed, the check with all 16 items. The
banned-cell check found none among 99,358 instances, SLVT was 1.51% of
them, the scan shift passed on all 16 chains, and the ECO build's netlist
was proved equal to the RTL.

The banned-cell check is the ECO build's own target and stands outside the
sign-off command: ``scripts/banned_cells`` reads the list of the kit copy
and a netlist or DEF, lists every instance of a banned cell by cell, and
fails if there is one, or if the list or the netlist is empty.

The configuration's ``[vars]`` give the ECO's results folder (``eco``), the
start DEF (``start``) and the kit copy (``kit``), so that a build in
another folder is judged with ``-D``.

Functional ECO (release 1.1)
----------------------------

Release 1.1 changes one rule of the command table (interface
specification, Builds and Command): a replacing command counts its matched
exchange's own old command entry as a free way of its set. The change is
made as an ECO on the kit-update build's routed database, under the
updated kit, and the frozen RTL, testbench and 1.0 scripts stay as they
are.

Source
~~~~~~

``eco/r51.patch`` holds the RTL and testbench change. ``make eco2-source``
applies it to a copy of ``rtl/`` and ``tb/`` in ``build/eco2/source``,
whose files take the patch's date, and ``eco/design.json`` names that copy's
RTL and bench for the sign-off command. ``make eco2-synth`` synthesizes the
copy as ``make synth`` does the frozen RTL, into ``build/eco2/synth``. That
netlist is the reference of the sign-off's proofs, and its synthesis stages
guide the project's own proof.

The RTL change is a module of its own, ``exa_own_entry``, whose inputs are
all registers of the pipeline, and two uses of its outputs in the update
stage:

.. table:: Outputs of ``exa_own_entry``

   ============= ==================================================================
   output        use at the update stage (E7)
   ============= ==================================================================
   ``own_free``  clears the registered command valid bit of the old entry's way,
                 before the hidden bits and the stage-ahead correction, for a late
                 command whose old entry comes from the history registers or the
                 context read, or from a stage ahead that did not change that way
   ``own_ahead`` flips bit 0 of the command address that the stage-ahead
                 correction and the push compare use, for a late command whose old
                 entry the stage directly ahead has just written, so that the
                 stage ahead's set bit does not reach it
   ============= ==================================================================

The old entry comes from the select that the update stage already makes for
its base context: the stage ahead, the three history registers, then the
context read. Each source has the pairing term that the base has, and the
entry counts only where it lies in the command's own set, its pairing
holds and it does not hold the command's key. A matching way still wins on
the late path. ``exa_config`` reports version 2.

Gate patches
~~~~~~~~~~~~

A netlist synthesized again from the patched RTL differs everywhere from
the kit-update build once scan, buffering, hold cells and the split gates
are in, so the change is joined to the routed database as gates. Each
patch is a small module mapped alone to the SLVT cells of the kit copy at
the slow corner, without the barred and banned cells
(``make eco2-gates``):

.. table:: Gate patches

   ============================== ===== ===============================================
   module                         cells joined to
   ============================== ===== ===============================================
   ``eco/exa_own_entry_eco.sv``   211   the inverted outputs of the registers that
                                        ``exa_own_entry`` reads, one copy a pipeline;
                                        its outputs replace the loads of
                                        ``s6_command_valid[1:0]`` and
                                        ``s6_command_address[0]``
   ``eco/exa_version_eco.sv``     9     ``held`` of the configuration unit; its outputs
                                        drive the D pins of ``record[43:42]``
   ============================== ===== ===============================================

``exa_own_entry_eco`` wraps ``exa_own_entry`` with every input inverted,
because each register of the netlist shows its value through ``QN``. The
registers behind the module's inputs come from the elaborated pipeline
(``scripts/eco_port_map.py``), named as synthesis names its flops, with a
packed field by its bit in the whole register. ``scripts/eco_gates.py``
turns each patch netlist and its port lists (``eco/*_inputs.txt``,
``eco/*_outputs.txt``) into a list of cells and connections for the stage.
A register whose output is needed by name must have exactly one flop, or
the stage stops. The new loads of a register leave its scan path as it
was, since a load on an ``SI`` pin is never moved.

Stage
~~~~~

``make eco2`` runs ``flow/gate_eco.tcl`` on ``eco/6_final.odb`` of the
kit-update build and writes the flow variant ``eco2``. The script serves
every gate ECO of the project; its environment names the stage, the start
database, the patches and the settings below, and the release 1.1 stage
runs it with its settings of that release (``GATE_ECO_PLACED_REPAIR=1``,
two rounds), which rebuild its database byte for byte. Before it, the
sign-off command extracts the start layout (``--only parasitics``, into
``build/eco2/start_signoff``), so that the stage's timing reads as
sign-off's does. The steps are:

#. Both corners, the database, sign-off's parasitics of the start layout
   and the function constraints are read, and the start is timed.
#. Fill is removed and every placed cell locked. The patches' cells are
   made and joined, and each is placed at the mean of the pins that it
   joins, new cells included, starting from the mean of its old pins. The
   legalizer then moves only the new cells.
#. The placed patch is timed from placement estimates and repaired with
   new cells only (``repair_design``, then setup repair with a margin of
   10 ps, no change of the clock tree and no cell moves), and legalized
   again.
#. Every net whose pins changed loses its wires, and an incremental global
   route and a detailed route take them again. The layout is timed with
   sign-off's parasitics and the router's extraction of the changed nets.
#. Up to two repair rounds follow where setup or hold fails. In a setup
   round the repair first works with new cells. Then the start gates on
   paths that still miss are freed to change size or Vt where they stand,
   those that did not change are locked again, and the legalizer moves
   only the resized ones. Each resized cell is listed with its place.
#. Fill, supplies, the lists of changes and ``6_1_fill.odb`` follow, and
   the flow's final report and GDS merge run with the kit copy as its
   platform. The stage fails if a start cell that it did not change has
   moved, or if setup or hold still fails.

Timing of an ECO stage
~~~~~~~~~~~~~~~~~~~~~~

The 1.0 stage timed its layout with the router's own extraction and timer,
and read setup 27.5 ps tighter than sign-off on the same layout. Two
causes were measured, each alone, on the routed kit-update database. The
router's extractor reads about 10% more wire capacitance than sign-off's
extraction with the same scaled rules (162.6 pF against 148.1 pF), which
cost 16 ps on the worst path, and the same excess was there before the
kit update. The router's timer also delays a gate whose inputs carry one
net as if they switched together, which sign-off's timer does not: 12 ps
on one ``AO32x1`` of the worst path. Unrouted nets, one corner a session,
the clock wire setting, derates and the SDC ports were ruled out, except
that the router's timer reads every port 20 to 33 ps worse, which errs to
the safe side and has over 44 ps of room at sign-off.

``flow/eco_signoff_timing.tcl`` therefore reads sign-off's own parasitics
of the start layout, overlays the router's extraction of the changed nets
once they are routed (global-route estimates while they are only placed),
reads the SDC after the parasitics, and turns the joint input timing off
with the router's own setting (``tools/pnr_timing.tcl``).

.. table:: Worst slack on the routed kit-update layout, ps

   ==================================== ======== ======= ======== =======
   method                               SS setup SS hold FF setup FF hold
   ==================================== ======== ======= ======== =======
   sign-off                             +53.0    +16.7   +225.9   +4.6
   1.0 stage (router's SPEF and timer)  +25.2    +17.0   +223.5   +5.2
   new method, sign-off's parasitics    +52.9    +16.8   +225.9   +4.6
   ==================================== ======== ======= ======== =======

With sign-off's parasitics, all but one of 45,977 register setup endpoints
at SS agreed with sign-off within 1 ps. Where the changed nets carry the
router's extraction, the figure errs to the safe side by up to 8 ps at an
endpoint. The 1.0 stage and its scripts are unchanged.

Functional ECO sign-off
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/kasai_exa_eco2.toml`` includes the locked limits of the
functional ECO build, ``signoff/kasai_exa_eco2.limits.toml``, which are the
specification's limits unchanged, and the same common file and power
sources as the other two. It names ``eco/design.json`` and the patched
copy's synthesis, so its bench, mutants, coverage and proofs judge the
patched RTL. Every corner extracts with the scaled rules of the kit copy.
The ``[frozen]`` table starts from the kit-update build's DEF and keeps the
pins, their order, the outline and the clock tree. The ECO adds no
register, so the clock tree has no exception. The counts of added, removed
and resized cells are goals without bounds.

In sign-off 6, at ``c78e6c9``, the functional ECO build ended SIGNOFF PASS
with 28 checks passed: setup +12.5 ps at SS against the stage's own
+11.6 ps, hold +4.6 ps at FF, 1,354 cells added, none removed and 13
resized, the ECO netlist proved equal to the patched copy's synthesis and
to the patched RTL, and the bench passed on the synthesized and the final
netlists. The project's scripts passed on its layout (run record
``runs/signoff_6.rst``).

Release 1.5: takeover correction
--------------------------------

Release 1.5 takes the correction of the command behind a takeover into
both two-pipeline builds (interface specification, Builds and
Limitations). The update stage masks the valid bit of the way that the
command directly ahead has just taken over in place, as it masks the
command's own old entry. Both builds are ECOs on their routed databases
under the updated kit, and the derivative and the four released builds
are not touched.

Source
~~~~~~

``eco/takeover.patch`` applies after ``eco/r51.patch``, and ``make
eco3-source`` applies both to a copy in ``build/eco3/source``, whose files
take the second patch's date. ``eco/design3.json`` names that copy for both
configurations. The RTL part is the derivative's form of the correction
and nothing more:

.. code-block:: none

   ahead_free = {s7_written_command_way, !s7_written_command_way} & {2{own_ahead}}
   command_valid_now = s6_command_valid & ~own_free & ~ahead_free & ~hidden_now

Both inputs already exist in the release 1.1 copy, so the patch adds no
register and no stage, and it needs nothing else of the derivative's patch:
``make eco3-takeover-follow`` passes all 896 cases with it alone.
``exa_config`` reports version 3. The bench part sets the model's
BLOCK_INFO answer to version 3 and adds the takeover cases to one run of
the sign-off bench (Verification, section Takeover cases in the sign-off
bench). ``make eco3-synth`` synthesizes the copy at 909 ps as ``make
eco2-synth`` does, and ``make fast-eco-synth`` as ``make fast-synth`` does,
at 833 ps with LVT and SLVT. Each netlist is the reference of its build's
proofs.

Flag of the stage ahead
~~~~~~~~~~~~~~~~~~~~~~~

``own_ahead`` is no register and no named net in either layout. In the
functional ECO layout it lives inside the release 1.1 gate patch, which
the repair partly rebuilt, and the fast build was synthesized afresh with
the flag merged into the address compare. Each stage therefore rebuilds it
from named objects, in the way that suits its layout:

.. list-table:: Where each stage takes the flag from
   :header-rows: 1
   :widths: 16 50 34

   * - build
     - flag
     - mask joined to
   * - functional ECO (``eco3``)
     - the other input of the XOR that drives the release 1.1 patch's output
       ``eco2_own<p>_command_address_masked_n_0`` beside ``s6_command_address[0]``,
       whose output reaches the XOR through one buffer
     - the pins that ``s6_command_valid[1:0]`` reached in the kit-update layout
       (one inverter each)
   * - fast (``fast_eco``)
     - a cone of ``exa_own_entry`` synthesized alone from the registers that it
       reads, behind one tap buffer for each register that several of its cells read
     - the loads of ``s6_command_valid[1:0]``

In the functional ECO layout the query follows the named output's driver,
checks that it is an XOR, traces each input back through buffers and takes
the one input that does not come from the register (``flag:`` inputs of
``scripts/eco_gates.py``). The stage's log names the XOR and the flag net
(``eco2_own0_419`` and ``eco2_own0_208`` in pipeline 0). The mask then sits
behind the release 1.1 mask, on the input pin of the inverter that the
register drove before release 1.1 (``load:`` inputs and outputs, the pins
found by ``scripts/register_loads.py`` in the kit-update netlist). Placed
ahead of the release 1.1 mask instead, on the register's own loads, the
mask put the flag three gates earlier in the decision and the routed
layout missed setup by 92.8 ps on 618 endpoints.

The fast build has no such net, so its patch carries the flag's cone. The
cone is mapped for speed (``eco/gates_fast.sdc``, 173 ps of the period),
because the mask reaches the command valid loads about 200 ps after the
registers switch. Without tap buffers, the cone's pins loaded registers
such as ``s7_written_command_way`` (12 loads, 14.7 fF, 134 ps to its
output) and the routed layout missed by 36.6 ps after two repair rounds.

Both stages also carry a version patch, ``eco/exa_version3_eco.sv``: bit
8 of the BLOCK_INFO answer ORed onto the D pin of ``record[42]`` from the
held address and opcode. Bit 9 is set already in both layouts.

Stages
~~~~~~

``make eco3`` and ``make fast-eco`` run ``flow/gate_eco.tcl`` on the
routed databases of the functional ECO and fast builds, with sign-off's
own extraction of each start layout, and write the flow variants ``eco3``
and ``fast_eco``. They differ from the release 1.1 stage in the settings below.
The repair from placement estimates is left out
(``GATE_ECO_PLACED_REPAIR=0``): it reads every net of the design, and on
the fast layout it buffered 930 nets of the start layout that sign-off's
parasitics time as met. The patch goes to the router as placed, and up to
four repair rounds (``GATE_ECO_ROUNDS``) follow under sign-off's
parasitics. Start cells stay locked except where a round frees one on a
failing path to change size in place. The stages' constraints
(``constraints/kasai_exa_takeover_flow.sdc`` and its fast twin) are the
function mode with the hold of ``scan_en`` timed from its pin at both
clocks, as the builds' shift mode times it, and 5 ps early as the stage's
margin against sign-off's extraction. The stages repair hold to zero on
missed ends alone, so the scan chains' links and the function paths that
meet hold narrowly, which no earlier stage timed in this way, stay as they
are (run record Scan enable timing in the release 1.5 builds).

.. table:: The release 1.5 stages, timing of the stage at SS and FF, ps

   ============================ ================= =================
   figure                       ``eco3``          ``fast_eco``
   ============================ ================= =================
   period                       909 ps            833 ps
   start: setup SS              +12.4             +23.5
   start: hold FF, ``scan_en``  -17.1, 17 failing -7.7, 96 failing
   5 ps early
   routed as placed: setup SS   -3.9, 5 failing   -103.7, 444 failing
   after the rounds: setup SS   +6.0 (one round)  +9.8 (two rounds)
   after the rounds: hold FF    +1.6              +1.9
   hold buffers                 1                 1
   patch cells                  12                178 (36 taps)
   cells added in all           122               329
   cells resized in place       0                 73
   cells removed or moved       0                 0
   ============================ ================= =================

Apart from the ``scan_en`` branch, the hold figures are those of the
start layout: no path of the patch is the shortest into any register. The start's worst setup path of the fast
build runs through the link counters of the configuration unit, not
through the own-entry decision; after the stage its worst path runs from
``s6_match`` to the update register ``s7_effect``.

Proofs
~~~~~~

The stages add no register, so ``make eco3-netlist-checks`` and ``make
fast-eco-netlist-checks`` prove each ECO netlist equal to its build's
synthesis of the corrected copy register by register
(``EQUIV_REGISTERS=paired``; tools/README). The synthesis log must hold
its own proof against the RTL. ``make eco3-equivalence-bad`` and ``make
fast-eco-equivalence-bad`` give one mask gate of pipeline 0 its dual
function in a copy (``tests/cases/flip_gate.py``) and pass only
when the proof ends with a difference (exit 1); no answer fails them.

