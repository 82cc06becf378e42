# Kasai-EXA

Kasai-EXA is the NVMe-over-Fibre-Channel exchange analyzer block of a SAN
probe ASIC. It takes one 256-bit descriptor per FCP frame from the link
framers of eight 64GFC links on four descriptor slots, tracks every
exchange and command in hashed tables held in SRAM, and sends completion,
lost, aborted, conflict, overflow and configuration records to the capture
writer, two 128-bit records per cycle. It is SystemVerilog RTL, implemented
on ASAP7 at 1.1 GHz with OpenROAD-flow-scripts and the project's own Tcl
hooks.

![layout](runs/layout.png)

## Targets and results

The figures come from the runs named in the last column. Sign-off 4 rebuilt
the block from a clean build folder at commit `b414649`; the records are
under [runs/](runs/).

| target | specification | measured | run |
|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 0.909 ns, slack >= 0 | +65.6 ps (paths through the SRAMs are estimates: typical-only views) | sign-off 4 |
| hold at SS, TT and FF, both modes, 8 ps uncertainty | slack >= 0 | +0.8 ps, worst at FF (36 of 36 slack items pass) | sign-off 4 |
| scan shift, 16 chains | 100 MHz | setup slack +4.85 ns; 16 chains of 1,399 or 1,400 flops shift without a mismatch | sign-off 4, `make scan-shift` |
| port budgets, desc_* and ev_* | 364 ps and 455 ps from the mean clock arrival | met; port registers within 9.6 ps of the mean arrival | sign-off 4, `make clock-tree` |
| throughput, sustained workload | NUM_PIPES x 15/16 (3.75 at four pipelines) | 1.875 at two pipelines (open: see below) | bench `test=workload` |
| latency, accept to record | at most 13 cycles | 12 | bench `test=latency` |
| SLVT share of instances | at most 25% | 2.0% of 97,118 cells | `make vt-mix` on sign-off 4's layout |
| static IR drop per rail, 4.0 and 6.5 mW per macro | at most 3% | 2.32% worst rail at 137.6 mW (estimate: macro power from the specification's figures) | sign-off 4 |
| outline | 2:1, long side south, 62% at start | 291.60 x 145.80 um, 61.9% at the floorplan | first floorplan, frozen |
| signal layers | M1 to M7, M8 and M9 power | met | sign-off 4 (routing), floorplan check |
| DRC and LVS | no error beyond a stock block's | DRC clean, LVS 7 of 7 | sign-off 4 |

## Closed and open

The block is not signed off: the last sign-off run (sign-off 4, from a
clean build at RTL freeze) ended in SIGNOFF OPEN, with 28 checks passed
and one item open, the throughput goal below. Timing in both modes at
every corner, equivalence, gate simulation, mutants (27 of 30, 18 of 20),
coverage, power, IR drop, routing, DRC and LVS all pass, as do the
project's own checks. What stays open is listed in
[signoff/pending](signoff/pending) and in the run records:

* Throughput: the specification's goal of 3.75 descriptors per cycle is
  that of four pipelines. Four synthesize to 139,246 cells, more than one
  sign-off level fits on this machine, and two come nearest the planned
  80,000 instances, so the block has two pipelines and 12 macros and
  reaches 1.875, which is the bar at that size.
* A replaced exchange's command entry stays valid until its command key
  is reused (interface specification, Limitations).
* The kit-update ECO has not been started.

The RTL is frozen at `d44321b`, and the outline is fixed in
`flow/outline.mk` and held by two goals of the sign-off configuration.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing |
| `make synth floorplan place` | synthesis and layout to placement |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make model` | the two Murphi models (outside CI; needs the Debian package `rumur`) |

The tools that the project needs are the sign-off command `signoff`,
OpenROAD-flow-scripts with OpenROAD and KLayout, Verilator, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). Only a sign-off run that ends in
SIGNOFF PASS at every level signs the block off.

The documents are in [doc/](doc/index.rst): the plan, the interface
specification, the chapters on each part, the design review and the
integration notes.
