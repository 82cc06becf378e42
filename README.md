# Kasai-EXA

Kasai-EXA is the NVMe-over-Fibre-Channel exchange analyzer block of a SAN
probe ASIC. It takes one 256-bit descriptor per FCP frame from the link
framers of eight 64GFC links on four descriptor slots, tracks every
exchange and command in hashed tables held in SRAM, and sends completion,
lost, aborted, conflict, overflow and configuration records to the capture
writer, two 128-bit records per cycle. It is SystemVerilog RTL with two
lookup pipelines and 12 SRAM macros, implemented on ASAP7 at 1.1 GHz with
OpenROAD-flow-scripts and the project's own Tcl hooks, carried through the
kit update by ECO, and changed by a functional ECO on the updated kit.

This is release 1.1, the commit tagged `v1.1`. It adds the functional ECO
build to the two builds of release 1.0 (tag `v1.0`, commit `d4f6d7b`),
which stay as they were. All three builds are signed off: each ended
SIGNOFF PASS in sign-off 6, one `make signoff` from a clean checkout at
commit `c78e6c9`, and the project's own scripts passed on each layout
([runs/signoff_6.rst](runs/signoff_6.rst)). The release run of the
functional ECO build that followed (`signoff run --release`) ended SIGNOFF
PASS with 29 checks, every figure within the record.
Commits after `c78e6c9` change documents, records, the layout picture's
script and target, and a script for the records. None changes the RTL,
the patch, the constraints or the flow.

![layout](runs/layout_eco2.png)

The picture is the routed functional ECO build of sign-off 6, with the
standard cells coloured by unit, the cells that the ECO added in black,
and the macros labelled by table, way and pipeline.

## Builds

| build | release | what it is | sign-off configuration |
|---|---|---|---|
| original | 1.0 | the frozen RTL, synthesized, placed and routed | `signoff/kasai_exa.toml` |
| kit update | 1.0 | the original layout taken to the updated kit by ECO: banned cells split, every corner extracted with the scaled wire capacitance | `signoff/kasai_exa_eco.toml` |
| functional ECO | 1.1 | the kit-update layout with gate patches on named registers: a replacing command may take its own old command entry's way, and BLOCK_INFO reports version 2 | `signoff/kasai_exa_eco2.toml` |

The functional ECO's RTL and testbench are the frozen ones with
`eco/r51.patch` applied to a copy, named by `eco/design.json`
([doc/eco.rst](doc/eco.rst), section Functional ECO).

## Targets and results

Every figure is sign-off 6's, from the sign-off command unless the run
column names a project script. The two ECO builds are judged with every
corner extracted under the kit update's scaled wire capacitance.

| target | specification | original | kit update | functional ECO | run |
|---|---|---|---|---|---|
| core_clk setup at SS, 5% OCV, 27 ps uncertainty | 0.909 ns, slack >= 0 | +67.1 ps | +53.0 ps | +12.5 ps | sign-off 6 |
| hold at SS, TT and FF, both modes, 8 ps uncertainty | slack >= 0 | +4.4 ps at FF | +4.6 ps at FF | +4.6 ps at FF | sign-off 6 |
| scan shift, 16 chains | 100 MHz | +4.84 ns; no mismatch | +4.83 ns; no mismatch | +4.83 ns; no mismatch | sign-off 6, `make scan-shift` |
| throughput, sustained workload | 2 x 15/16 = 1.875 | 1.875 | same RTL | 1.875 | bench `test=workload` |
| throughput, frame-interleaved, lowest pipeline | 15/16 = 0.9375 | 0.9375 | same RTL | 0.9375 | bench `test=interleaved` |
| latency, accept to record | at most 13 cycles | 12 | same RTL | 12 | bench `test=latency` |
| replacing command whose old entry fills its set | tracked (release 1.1) | overflows (a stated limitation) | same RTL | tracked | bench `test=cleanup` |
| SLVT share of instances | at most 25% | 1.51% | 1.51% | 2.67% | `make vt-mix` |
| static IR drop per rail, 4.0 and 6.5 mW per macro | at most 3% | 2.32% at 138.4 mW | 2.32% at 139.0 mW | 2.32% at 139.6 mW | sign-off 6 (estimate: macro power from the specification's figures) |
| placed cells, utilization | at most 160,000 | 98,900, 65.8% | 99,358, 66.0% | 100,712, 66.4% | sign-off 6 |
| outline, pins, clock tree | 2:1, long side south, 42,515 um2 | 291.60 x 145.80 um | unchanged (frozen check) | unchanged (frozen check) | sign-off 6 |
| DRC, LVS, routing | no error beyond a stock block's | passed | passed | passed | sign-off 6 |
| equivalence | proven | with the frozen RTL | with the frozen RTL | with the patched RTL | sign-off 6, `make equivalence`, `make eco2-netlist-checks` |
| banned cells after the kit update | none | n/a | none | none | `make banned-check`, `make eco2-banned-check` |
| mutants, all and control | sign-off's bars | 30 of 30, 17 of 20 | same RTL | 30 of 30, 17 of 20 | sign-off 6 |
| coverage, lines and branches | sign-off's bars | 100%, 99.7% | same RTL | 100%, 99.7% | sign-off 6 |

Paths through the SRAMs are estimates, because the memories have
typical-only timing views.

## Closed and open

Closed in release 1.1:

* A replacing command whose matched exchange's own old entry fills its
  command set is tracked in the functional ECO build (design review R51,
  R59 to R70). The rule has no exception: two commands of one exchange
  key back to back are covered through a flipped bit of the stage-ahead
  correction's address (R64). The directed cases of the cleanup run fail
  on the frozen RTL and pass on the patched one, and the pipeline model
  passes with the change and ends in the counterexample without it.
* The change is an ECO on the routed kit-update database under the updated
  kit: two gate patches on named registers, no new register, the start
  cells locked except 13 that the repair resized where they stood, and the
  pins, outline and clock tree frozen. The ECO netlist is proved equal to
  the patched RTL, and the kit-update netlist stays proved equal to the
  frozen RTL.
* BLOCK_INFO reports version 2 in release 1.1, so software can tell the
  rules apart.
* The ECO stage's timing now agrees with sign-off: the 1.0 stage read
  27.5 ps tighter because the router's extractor reads 10% more wire
  capacitance and its timer delays gates whose inputs share a net. The
  new stage reads sign-off's own parasitics of its start layout and turns
  that timing off (+52.9 ps against +53.0 ps on the kit-update layout).
* The reference model's latency-exception window is the specification's:
  134 cycles from the queue push. Every run passes on the frozen RTL with
  it, so the change is in `tb/`.
* `make handoff` writes the functional ECO build's views by default.

Open, and listed where they are explained:

* A command held by the full-set rule waits for the older descriptor to
  retire, up to five cycles, so its record can take 17 cycles (R70). The
  specification states this exception now, but no run times it, in either
  release.
* The failing case of the functional ECO's proof (a flipped gate) was not
  passed, but the proof ended undecided after 817 s instead of naming the
  difference ([runs/eco2.rst](runs/eco2.rst)).
* Three control mutants survive in release 1.0 (17 of 20, against 18 of 20
  asked at sign-off 4). The verification chapter works each through.
* Global routing still leaves 51 tracks of overflow in the original build.
  Detailed routing ends clean (runs/congestion.rst).
* The ECO stage repeats about 30 lines of the 1.0 stage (lists of
  changes), because the 1.0 scripts stay byte for byte as released.
* Memory timing, macro power and IR drop are estimates, because the
  memories have typical-only views.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing |
| `make synth floorplan place cts route finish` | synthesis and the original build's layout |
| `make eco` | the kit update and the ECO on the original build's routed database |
| `make eco2-synth eco2` | the patched copy's synthesis and the functional ECO on the kit-update build's routed database |
| `make signoff` | all three builds from a clean build folder, the sign-off command on each, and the project's own scripts on each layout |
| `make handoff` | the hand-off views of the functional ECO build (`HANDOFF_VARIANT=base` or `eco` for the others) |
| `make image eco2-image worst-paths congestion-map` | the layout pictures, the worst paths and the congestion map |
| `make model` | the two Murphi models (outside CI; needs the Debian package `rumur`) |

CI runs the functional ECO through its bench, its gate patches' banned-cell
check and the ECO stage with the banned-cell check on its netlist. Its
proofs and its sign-off run in `make signoff`.

The tools that the project needs are the sign-off command `signoff`,
OpenROAD-flow-scripts with OpenROAD and KLayout, Yosys, Verilator, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). Only a sign-off run that ends in
SIGNOFF PASS signs a build off.

The documents are in [doc/](doc/index.rst): the plan, the interface
specification, the chapters on each part, the kit update and both ECOs,
the design review and the integration notes. Run records are in
[runs/](runs/README.rst).
