# Kasai-EXA

Kasai-EXA is the NVMe-over-Fibre-Channel exchange analyzer block of a SAN
probe ASIC. It takes one 256-bit descriptor per FCP frame from the link
framers of eight 64GFC links on four descriptor slots, tracks every
exchange and command in hashed tables held in SRAM, and sends completion,
lost, aborted, conflict, overflow and configuration records to the capture
writer, two 128-bit records per cycle. It is SystemVerilog RTL with two
lookup pipelines and 12 SRAM macros, implemented on ASAP7 at 1.1 GHz with
OpenROAD-flow-scripts and the project's own Tcl hooks, and carried through
the kit update by ECO.

This is release 1.0, the commit tagged `v1.0`. Both builds are signed off:
the original build and the ECO build each ended SIGNOFF PASS in sign-off 5,
one `make signoff` from a clean build folder at commit `1c81a44`, and the
release runs that followed (`signoff run --release`, one a configuration)
ended SIGNOFF PASS as well, with every figure within the record
([runs/signoff_5.rst](runs/signoff_5.rst)). Commits after `1c81a44` change
documents, records, CI and the project's floorplan check with its new
failing case. None changes the RTL, the constraints or the flow.

![layout](runs/layout.png)

The picture is the routed original build of sign-off 5, with the standard
cells coloured by unit and the macros labelled by table, way and pipeline.

## Targets and results

Every figure is sign-off 5's, from the sign-off command unless the run
column names a project script. The ECO build is judged with every corner
extracted under the kit update's scaled wire capacitance.

| target | specification | original build | ECO build | run |
|---|---|---|---|---|
| core_clk setup at SS, 5% OCV, 27 ps uncertainty | 0.909 ns, slack >= 0 | +67.1 ps | +53.0 ps | sign-off 5 |
| hold at SS, TT and FF, both modes, 8 ps uncertainty | slack >= 0 | +4.4 ps at FF | +4.6 ps at FF | sign-off 5 |
| scan shift, 16 chains | 100 MHz | +4.84 ns; 22,425 flops shift without a mismatch | +4.83 ns; no mismatch | sign-off 5, `make scan-shift` |
| port budgets, desc_* and ev_* | 364 ps and 455 ps from the mean clock arrival | met; port registers within 6.3 ps of the mean | met; within 6.6 ps | sign-off 5, `make clock-tree` |
| throughput, sustained workload | 2 x 15/16 = 1.875 | 1.875 | same RTL | bench `test=workload` |
| throughput, frame-interleaved, lowest pipeline | 15/16 = 0.9375 | 0.9375, on fresh sets and after history | same RTL | bench `test=interleaved` |
| latency, accept to record | at most 13 cycles | 12 | same RTL | bench `test=latency` |
| SLVT share of instances | at most 25% | 1.51% of 98,900 | 1.51% of 99,358 | `make vt-mix` |
| static IR drop per rail, 4.0 and 6.5 mW per macro | at most 3% | 2.32% at 138.4 mW | 2.32% at 139.0 mW | sign-off 5 (estimate: macro power from the specification's figures) |
| outline | 2:1, long side south, 42,515 um2 | 291.60 x 145.80 um | unchanged (frozen check) | sign-off 5 |
| routing layers | signals up to M7, M8 and M9 for power | met | met | sign-off 5 |
| DRC, LVS, routing | no error beyond a stock block's | 0, 7 of 7, 0 violations | 0, 7 of 7, 0 violations | sign-off 5 |
| equivalence with the RTL | proven | proven | proven | sign-off 5, `make equivalence` |
| banned cells after the kit update | none | n/a | none; 458 gates split into 916 cells | sign-off 5, `make banned-check` |
| mutants, all and control | sign-off's bars | 30 of 30, 17 of 20 | same RTL | sign-off 5 |
| coverage, lines and branches | sign-off's bars | 100%, 99.7% | same RTL | sign-off 5 |

Paths through the SRAMs are estimates, because the memories have
typical-only timing views.

## Closed and open

Closed in this release:

* Both builds pass sign-off at the specification's limits, and the
  project's own scripts pass on both layouts.
* A command that replaces or removes an exchange now also removes the old
  exchange's command entry (design review R18, R45 to R57). The directed
  cleanup run fails on the earlier RTL and passes now.
* New exchanges alternate between the context ways whatever the sets held
  before (R58), so frame-interleaved traffic holds 15/16 per pipeline after
  a history of opened and closed exchanges.
* The kit update is applied by script to a run-time copy of the kit, and
  the ECO takes the signed-off database to it with the floorplan, pins,
  macros and clock tree unchanged.
* `make handoff` writes every view of the ECO build: GDS, abstract LEF,
  Liberty at the slow and fast corners (a session each), the netlist, SPEF
  for each corner and a standalone SDC for each mode.

Open, and listed where they are explained:

* Three control mutants survive (17 of 20, against 18 of 20 at sign-off 4,
  with a new draw after the RTL change). Two change which command way an
  entry takes, and one a term that cannot change a value. The verification
  chapter works each case through.
* Global routing still leaves 51 tracks of overflow, over the outer macro
  stacks and in the configuration block. Detailed routing ends clean
  (runs/congestion.rst).
* A replacing command whose own old entry fills its command set still
  overflows, a limitation of the interface specification.
* The reference model allows the 20-cycle latency exception after
  replacements within 141 cycles of the accept edge, where the
  specification states 134 cycles from the queue push. The two are not
  reconciled in the model.
* Memory timing, macro power and IR drop are estimates, because the
  memories have typical-only views.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing |
| `make synth floorplan place cts route finish` | synthesis and the original build's layout |
| `make eco` | the kit update and the ECO on the original build's routed database |
| `make signoff` | both builds from a clean build folder, the sign-off command on each, and the project's own scripts on each layout |
| `make handoff` | the hand-off views of the ECO build (`HANDOFF_VARIANT=base` for the original build's) |
| `make image worst-paths congestion-map` | the layout picture, the worst paths and the congestion map |
| `make model` | the two Murphi models (outside CI; needs the Debian package `rumur`) |

The tools that the project needs are the sign-off command `signoff`,
OpenROAD-flow-scripts with OpenROAD and KLayout, Verilator, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). Only a sign-off run that ends in
SIGNOFF PASS signs a build off.

The documents are in [doc/](doc/index.rst): the plan, the interface
specification, the chapters on each part, the kit update and ECO, the
design review and the integration notes. Run records are in
[runs/](runs/README.rst).
