# Kasai-EXA

Kasai-EXA is the NVMe-over-Fibre-Channel exchange analyzer block of a SAN
probe ASIC. It takes one 256-bit descriptor per FCP frame from the link
framers of eight 64GFC links on four descriptor slots, tracks every
exchange and command in hashed tables held in SRAM, and sends completion,
lost, aborted, conflict, overflow and configuration records to the capture
writer, two 128-bit records per cycle. It is SystemVerilog RTL with two
lookup pipelines and 12 SRAM macros, implemented on ASAP7 at 1.1 GHz with
OpenROAD-flow-scripts and the project's own Tcl hooks, carried through the
kit update by ECO, changed by a functional ECO on the updated kit, and
built again at 1.2 GHz as a drop-in speed grade.

Release 1.5 is in work: the takeover correction taken into both
two-pipeline builds by ECO on their routed databases, as the builds
`kasai_exa_eco3` (on the functional ECO build, 1.1 GHz) and
`kasai_exa_fast_eco` (on the fast build, 1.2 GHz), with BLOCK_INFO
version 3 and `scan_en` timed in shift (section Release 1.5). The layouts
of commit `9f10bfd` passed whole development runs, SIGNOFF PASS with 29
and 30 checks, whose figures are the committed record, and then
`--release` runs on the same layouts against that record, SIGNOFF PASS
with 30 and 31 checks. The clean `make signoff` of all eight
configurations (sign-off 10) has not run, so release 1.4 is the last one
signed off, and the head builds it unchanged. Frame-interleaved traffic whose turn
order groups the exchanges of one context way misses 15/16 and the
latency bound in every build, a listed miss (section Closed and open).

The last signed-off release is 1.4, the four-pipeline derivative respun for
routability: the release 1.1 function at four lookup pipelines, 24 SRAM
macros and 3.75 descriptors a cycle on the updated kit at 1.1 GHz, with
the lookup pipeline hardened once as the block `exa_pipe` and placed four
times under the top `kasai_exa` (configuration `kasai_exa_quad`), in
release 1.3's outline, pins and pin order. Against release 1.3 the eight
age thresholds reach each block as a write bus into a copy of its own
(the only RTL change), and the timing views of both levels carry setup
and hold for every synchronous input, the scan pins included.

Sign-off 9 is one `make signoff SIGNOFF_ARGS=--record QUAD_RELEASE=1`
from a clean checkout of commit `acc2d9d`, which built all six
configurations in two lanes side by side
([runs/signoff_9.rst](runs/signoff_9.rst)). The block `exa_pipe` ended
SIGNOFF PASS with 27 checks and its release run SIGNOFF PASS with 28; the
top ended SIGNOFF PASS with 29 checks and its release run SIGNOFF PASS
with 30 checks, every figure within the record.
The four released builds ended SIGNOFF PASS (the fast build with 29
checks, the other three with 28 each), with sign-off 8's
figures and byte-identical netlists, and the project's scripts and the
hand-off checks passed on every layout. `make signoff` ended with
status 0 after 220 minutes. Release 1.4 is
commit `acc2d9d`; the commits after it change documents, records, CI and
verification collateral (the survivor proofs), none the RTL, the
constraints or the layout steps. The top's global route is still above
its target (section Four-pipeline derivative).

## Releases

Each release is named by its commit; tags, where they exist, do not
travel with every copy of the repository.

| release | commit | what it is |
|---|---|---|
| 1.0 | `d4f6d7b` | the original and kit-update builds |
| 1.1 | `d161b95` | the functional ECO build |
| 1.2 | `b442fdb` | the fast build at 1.2 GHz |
| 1.3 | `0a33238` (built and signed off at `0e024c1`) | the four-pipeline derivative |
| 1.4 | `acc2d9d` | the derivative respun for routability, with timing views that time every synchronous input |
| 1.5 | not yet: its clean `make signoff` (sign-off 10) has not run | the takeover correction in both two-pipeline builds by ECO |

An earlier release builds from its commit in a checkout of its own, for
release 1.3 `git worktree add ../kasai-exa-1.3 0a33238`, then
`make signoff` there. Sign-off 8 built it from `0e024c1`; the commits up
to `0a33238` changed documents, records, CI, directed benches and the
hand-off's handling of a clean build folder, none of its RTL,
constraints or layout steps. The head builds release 1.4 in the same six configurations,
and `make signoff` still builds the four released builds, whose netlists
and figures stay those of sign-off 8.

![layout](runs/layout_quad_top.png)

The picture is the derivative's routed top (`make quad-top-image`), with
its cells coloured by unit (the crossbar's request multiplexers in the
crossbar's colour) and the four blocks as their outlines. The released
builds' pictures are in [runs/](runs/README.rst).

## Builds

| build | release | what it is | sign-off configuration |
|---|---|---|---|
| original | 1.0 | the frozen RTL, synthesized, placed and routed | `signoff/kasai_exa.toml` |
| kit update | 1.0 | the original layout taken to the updated kit by ECO: banned cells split, every corner extracted with the scaled wire capacitance | `signoff/kasai_exa_eco.toml` |
| functional ECO | 1.1 | the kit-update layout with gate patches on named registers: a replacing command may take its own old command entry's way, and BLOCK_INFO reports version 2 | `signoff/kasai_exa_eco2.toml` |
| fast | 1.2 | the release 1.1 function synthesized at 833 ps on the updated kit and laid out anew in the 1.1 outline, with the 1.1 pins, pin order and macros and a clock tree held to the 1.1 insertion | `signoff/kasai_exa_fast.toml` |
| takeover ECO | 1.5 | the functional ECO layout with the takeover correction as gates (the flag taken at the release 1.1 patch's address XOR, the mask behind its valid mask), BLOCK_INFO version 3, and `scan_en` timed in shift with its hold repaired | `signoff/kasai_exa_eco3.toml` |
| fast takeover ECO | 1.5 | the fast layout with the same correction as gates (the flag's cone synthesized alone behind tap buffers), BLOCK_INFO version 3, and `scan_en` timed in shift with its hold repaired | `signoff/kasai_exa_fast_eco.toml` |
| four-pipeline block | 1.4 (1.3 before) | the lookup pipeline of the derivative hardened once, with its six macros, four scan chains and views at SS, TT and FF | `signoff/exa_pipe.toml` |
| four-pipeline top | 1.4 (1.3 before) | the derivative's top with the slot stages, crossbar, aging scanner, merger, configuration and time base, and four copies of the block, in an outline of its own with the release 1.1 pins | `signoff/kasai_exa_quad.toml` |

The functional ECO's RTL and testbench are the frozen ones with
`eco/r51.patch` applied to a copy, named by `eco/design.json`
([doc/eco.rst](doc/eco.rst), section Functional ECO). The derivative's
RTL is that copy with `quad/pipes.patch` applied after it, named by
`quad/design.json` and, for the block, `quad/exa_pipe.json`.

## Targets and results

Every figure of the released builds is sign-off 7's, which sign-offs 8
and 9 repeated to the last digit; the original, kit-update and functional ECO
figures also equal sign-off 6's. The derivative's are in its own section
below. Figures come from the sign-off command unless the run
column names a project script. The three builds on the updated kit are
judged with every corner extracted under the kit update's scaled wire
capacitance.

| target | specification | original | kit update | functional ECO | fast | run |
|---|---|---|---|---|---|---|
| core_clk setup at SS, 5% OCV, 27 ps uncertainty | slack >= 0 at 0.909 ns, and at 0.833 ns in the fast build | +67.1 ps | +53.0 ps | +12.5 ps | +23.5 ps | sign-off |
| hold at SS, TT and FF, both modes, 8 ps uncertainty | slack >= 0 | +4.4 ps at FF | +4.6 ps at FF | +4.6 ps at FF | +1.9 ps at FF | sign-off |
| scan shift, 16 chains | 100 MHz | +4.84 ns; no mismatch | +4.83 ns; no mismatch | +4.83 ns; no mismatch | +4.90 ns; no mismatch | sign-off, `make scan-shift` |
| throughput, sustained workload | 2 x 15/16 = 1.875 | 1.875 | same RTL | 1.875 | 1.875 | bench `test=workload` |
| throughput, frame-interleaved, lowest pipeline, exchanges served in opening order | 15/16 = 0.9375 | 0.9375 | same RTL | 0.9375 | 0.9375 | bench `test=interleaved` |
| throughput, frame-interleaved, ways grouped | 15/16 = 0.9375, latency at most 13 cycles | missed: 0.648, 16 cycles (input A) | same RTL | missed: 0.648, 16 cycles (input A) | missed: 0.648, 16 cycles (input A) on the release 1.1 RTL, not run on its own copy | `make interleaved-ways eco2-interleaved-ways` |
| latency, accept to record | at most 13 cycles while `ev_ready` is high, no other record or other slot's descriptor for the pipeline waits, no earlier descriptor of the slot waits for another pipeline and the pipeline has a record credit free | 12 | same RTL | 12 | 12 | bench `test=latency` |
| replacing command whose old entry fills its set | tracked (release 1.1 on) | overflows (a stated limitation) | same RTL | tracked | tracked | bench `test=cleanup` |
| SLVT share of instances | at most 25% | 1.51% | 1.51% | 2.67% | 3.06% | `make vt-mix` and its build variants |
| static IR drop per rail | at most 3%, with 4.0 and 6.5 mW per macro (4.4 and 7.1 mW in the fast build) | 2.32% at 138.4 mW | 2.32% at 139.0 mW | 2.32% at 139.6 mW | 2.54% at 151.8 mW | sign-off (estimate: macro power from the specification's figures) |
| placed cells, utilization | at most 160,000 | 98,900, 65.8% | 99,358, 66.0% | 100,712, 66.4% | 99,668, 66.1% | sign-off |
| outline and pins | 2:1, long side south, 42,515 um2 | 291.60 x 145.80 um | unchanged (frozen check) | unchanged (frozen check) | unchanged (frozen check) | sign-off |
| clock tree | frozen in the ECO builds; in the fast build, mean core_clk insertion within 5 ps of release 1.1's | built | unchanged (frozen check) | unchanged (frozen check) | built anew: +3.0 ps at SS, -0.8 ps at FF | sign-off, `make fast-clock-tree` |
| hand-off abstract of the fast build | the release 1.1 LEF | n/a | n/a | n/a | the same | `make handoff HANDOFF_VARIANT=fast` |
| DRC, LVS, routing | no error beyond a stock block's | passed | passed | passed | passed | sign-off |
| equivalence | proven | with the frozen RTL | with the frozen RTL | with the patched RTL | with the patched RTL | sign-off, `make equivalence` and its build variants |
| banned cells after the kit update | none | n/a | none | none | none | `make banned-check` and its build variants |
| mutants, all and control | sign-off's bars | 30 of 30, 17 of 20 | same RTL | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | sign-off |
| coverage, lines and branches | sign-off's bars | 100%, 99.7% | same RTL | 100%, 99.7% | 100%, 99.7% | sign-off |

Paths through the SRAMs are estimates, because the memories have
typical-only timing views.

## Closed and open

Closed in release 1.5, by development runs (the clean `make signoff`
has not run):

* A command one place behind a takeover in place, on the new exchange
  key, is tracked with a conflict on the exchange table in both
  two-pipeline builds of release 1.5: the sign-off bench of the corrected
  copy carries all 896 cases in one of its twelve runs and passes, and
  its failing run on the release 1.1 copy fails on 138 of them (design
  review U1). The pipeline model takes the correction and ends in
  counterexample 5 without it.
* Both builds are ECOs on the routed databases of releases 1.1 and 1.2,
  each with the flag of the stage ahead rebuilt from named objects (U2),
  proved register by register against the corrected copy's synthesis,
  with a flipped mask gate ending in a difference (U3). BLOCK_INFO reads
  version 3, and the interface specification's build table gives every
  build's NUM_PIPES, version and rules (U5).
* `scan_en` is timed in shift in both release 1.5 builds, from its pin
  with the scan pins' 4 ns budget, into every SE pin and clock gate test
  enable (design review V2). Each stage repairs its hold with one buffer
  on a `scan_en` branch, from constraints that give it 5 ps of margin,
  and the hand-off views carry its setup and hold, with an arc check that
  fails on the function view alone. Both builds' development and release
  runs pass, with shift hold +4.6 and +1.9 ps at FF
  ([runs/scan_enable.rst](runs/scan_enable.rst)).
* The flow gates time the shift mode as well as the function mode, at
  both corners, and CI holds every build it routes to them: the original,
  kit-update, functional ECO, fast and both release 1.5 layouts and the
  derivative's block. The gate ECO builds are timed as their stages time
  them, on sign-off's parasitics of the start layout. A report whose only
  fault is a shift-mode hold miss fails (`make flow-gates-bad`, V3).
* Stamps that two make lanes renew at once no longer race, and `make
  quad-source` no longer prints "cat: always".

Closed in release 1.2:

* The fast build meets 833 ps at SS with +23.5 ps of setup and holds at
  every corner (+1.9 ps at FF), by implementation alone. Synthesis maps to
  LVT and SLVT, and the flow's repair closes the rest, so the RTL and the
  patch are release 1.1's and the update loop keeps its stages (design
  review S1, [runs/fast.rst](runs/fast.rst)).
* It is a drop-in for release 1.1: the frozen check holds the kit-update
  layout's pins, pin order and outline, the floorplan check holds the
  macros, the hand-off abstract is the same as release 1.1's, the scan
  chains keep their lengths, and two buffers at the clock root bring the
  new tree's mean insertion within 3 ps of release 1.1's at every mode and
  corner (S2). The integration notes give its port slack, Liberty clock
  paths, power and IR drop beside release 1.1's.
* The fast constraints take the clock and every one-period bound from one
  period, and the longest `set_max_delay` is 0.833 ns.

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

* Release 1.5 is not signed off: its clean `make signoff` of all eight
  configurations in three lanes (sign-off 10, design review U4) must start
  at the opening of a session and end within 5 hours, and has not run.
  The lanes' memory with three whole runs side by side is not measured;
  two development runs side by side with five cores each, with a layout
  stage and proofs beside them, took up to 38.3 GB of the machine's
  47 GB, so `make signoff` first checks that memory and swap reach 20 GB
  for each whole run at once (`SIGNOFF_SLOTS`, 3 by default): the machine
  needs a swap file for three, or runs two at a time with seven cores
  each (`SIGNOFF_SLOTS=2`). With `scan_en` timed, each release 1.5 whole
  run took about 120 minutes with seven cores beside the other and a CI
  dry run, against about 60 before, and their release runs 100 and 110
  minutes side by side alone, most of it in the single-threaded audits of
  both modes at SS; the 5-hour bound of `make signoff` with these runs is
  not measured.
* A command that follows a takeover in place, on the new exchange key and
  one or two cycles behind, overflows in releases 1.1 and 1.2 as released
  where the specification asks for a conflict on the exchange table.
  `make takeover-follow` still fails 138 of its 896 cases on the release
  1.1 copy, which is frozen; the derivative and the release 1.5 builds
  correct it.
* `scan_en` stays untimed in releases 1.0 to 1.2 as released: their
  shift constraints hold it by case analysis and their Liberty has no arc
  on it. Timed from its pin it misses hold by up to 15.1 ps at SS in the
  kit-update and functional ECO builds and 1.0 ps at FF in the fast
  build, so with these builds the tester must move it no sooner than
  1 ns after a rising edge of the shift clocks (integration notes,
  section Scan access).
* The interface specification's latency bounds behind held commands (up
  to 37 cycles in a held run, two cycles more for a descriptor behind it,
  six more behind a live aging check of the set) are derived from the
  RTL; no bench runs those cases, and that a run's 19 and 21 cycles
  absorb one aging or cleanup slot is counted for its first four commands
  only.
* The workload traffic of the testbench frees a set's count when it
  generates a response, not when the pipeline processes it, so with two
  slots on one pipeline another slot's command can overtake that response
  at the crossbar and overflow in the design but not in the model. No
  recorded run has met it; a failure of that shape is a limit of the
  bench (verification chapter, section Testbench).
* The failing case of the release 1.1 proof (`make eco2-equivalence-bad`)
  still counts an undecided proof as the difference it asks for, as
  released; the release 1.5 failing cases require a difference.
* Frame-interleaved traffic misses 15/16 a pipeline and the 13-cycle
  latency in every build, released and in work, when its turn order groups
  the exchanges of one context way. Each context way is a single-port
  macro behind the 16-word write-back cache. A way that is read in every
  cycle cannot take the write-backs of its dirty words, and the cache
  admission rule then stops the pipeline. In the directed bench at commit
  `2e80fc3`, 64 exchanges served even openings first and then odd (input
  A) give 0.647750 descriptors a cycle and completions 16 cycles after
  their accept, and random keys (input B, three seeds) give 0.822867 to
  0.926333 (the derivative 0.860933 on seed 1). Runs of one way's
  exchanges fall below 15/16 from runs of 12 (0.937256), to 0.886230 at
  16, 0.645996 at 32 and 0.522949 at 128. Served in opening order, the
  same exchanges give 0.9375 and 13 cycles. A run of n misses on one way
  is bound to min(15/16, n/(2n - W)) with W = 16 cache words, whatever
  the write-back policy, so 15/16 for every turn order needs a two-port
  context macro for each way or a cache of about 239 words a pipeline.
  Three attempts on the release 1.5 copy (a write-back in each idle way,
  the way from a key parity, and caches of 32 and 64 words) did not reach
  15/16 for every turn order (run record Frame-interleaved throughput with
  the context ways grouped). CI keeps the control and the listed miss
  (`make eco3-interleaved-ways-control eco3-interleaved-ways-miss`).
* The stall that kept four pipelines short of 3.75 (a command into a full
  set held behind a response or ABTS of that set in flight, and bursts of
  records that use up a pipeline's credits) exists in the released
  function too. At two pipelines it costs nothing: the workload gives
  1.875 on seeds 1 to 12, and the allocation and cleanup runs show the
  held cycles.
* The fast build's global route leaves 63 tracks of overflow, 12 above the
  original build's, mostly on M4 over the logic of pipeline 1. Detailed
  routing ends clean, and no fix was tried ([runs/fast.rst](runs/fast.rst)).
* The fast build's hold margin at FF is +1.9 ps, the thinnest of the four
  builds, with the flow's 3 ps hold margin unchanged.
* The fast build's `ts_clk` tree is about 95 ps shorter than release
  1.1's. No chip budget counts from `ts_clk` in function mode, so it is
  left as built (integration notes, section Release 1.2).
* The testbench runs the fast build's function at the design file's
  909 ps period. Only the power workload runs at 833 ps, because the
  bench is cycle-based and the design file of the release 1.1 function is
  shared.

* A command held by the full-set rule waits for the older descriptor to
  retire, up to five cycles (R70), and after three takeovers back to back
  a record waits for the command table's write port (14 cycles). Both are
  now latency exceptions of the specification with their bounds, timed on
  the release 1.1 copy by the derivative's directed bench (held command
  18 cycles, one behind it 19; 14 cycles at three takeovers), in a bench
  of the derivative rather than the locked one.
* The failing case of the functional ECO's proof (a flipped gate) was not
  passed, but the proof ended undecided after 817 s instead of naming the
  difference ([runs/eco2.rst](runs/eco2.rst)).
* Three control mutants survive in release 1.0 (17 of 20, against 18 of 20
  asked at sign-off 4). The verification chapter works each through.
* Global routing still leaves 51 tracks of overflow in the original build.
  Detailed routing ends clean (runs/congestion.rst).
* The ECO stage repeats about 30 lines of the 1.0 stage (lists of
  changes), because the 1.0 scripts stay byte for byte as released.
* The frame-interleaved bench repeats the directed benches' edge monitor,
  slot queue and wait helpers instead of sharing them through the top
  harness, and the shift view's hand-off session repeats the first ten
  lines of the function view's.
* Memory timing, macro power and IR drop are estimates, because the
  memories have typical-only views.

## Release 1.5

Release 1.5 takes the derivative's correction of the command behind a
takeover into both two-pipeline builds. The corrected RTL is the release
1.1 copy with `eco/takeover.patch` applied after `eco/r51.patch`, named
by `eco/design3.json`: the update stage masks the valid bit of the way
that the command directly ahead has just taken over in place, and
BLOCK_INFO reads version 3. Each build is an ECO on its own routed
database under the updated kit, with pins, pin order, outline, macros,
power grid and clock tree frozen. The flag of the stage ahead is no
named net in either layout, so the functional ECO stage takes it at the
XOR that drives the release 1.1 patch's named address output, and the
fast stage synthesizes its cone alone behind tap buffers
([doc/eco.rst](doc/eco.rst), section Release 1.5;
[runs/takeover_eco.rst](runs/takeover_eco.rst)).

Both builds also time `scan_en` in shift, from its pin with the scan
pins' budget, into every SE pin and clock gate test enable. Each stage
repairs its hold from constraints that give it 5 ps of margin, on missed
ends only, which took one buffer on a `scan_en` branch in each build, and
the hand-off views carry its setup and hold
([runs/scan_enable.rst](runs/scan_enable.rst)).

| target | specification | `kasai_exa_eco3` (1.1 GHz) | `kasai_exa_fast_eco` (1.2 GHz) | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 29 checks; release run PASS, 30 checks | PASS, 30 checks; release run PASS, 31 checks | development and release runs |
| core_clk setup at SS | slack >= 0 at 0.909 and 0.833 ns | +7.1 ps (release 1.1: +12.5) | +11.5 ps (release 1.2: +23.5) | sign-off |
| hold at SS, TT and FF, both modes | slack >= 0 | +4.6 ps at FF in both modes | +1.9 ps at FF in both modes (release 1.2: +1.9) | sign-off |
| `scan_en` in shift | setup and hold timed | timed; worst shift hold +12.6, +6.9 and +4.6 ps at SS, TT and FF, worst shift setup +4,675 ps | timed; worst shift hold +17.7, +10.2 and +1.9 ps, worst shift setup +4,903 ps | sign-off, `make eco3-flow-gates fast-eco-flow-gates` |
| command one place behind a takeover in place | tracked, conflict on the exchange table | 896 of 896 cases pass | the same RTL | bench run `test=allocation,takeover`, `make eco3-takeover-follow` |
| throughput, interleaved, latency | 1.875, 0.9375, at most 13 | 1.875 on seeds 1 to 12, 0.9375 and 12 in opening order; missed with the ways grouped: 0.648 and 16 (input A) | the same RTL | bench, `make eco3-workload-seeds eco3-interleaved-ways` |
| BLOCK_INFO | version 3 with NUM_PIPES 2 | 0x00000302 | the same | bench, proofs |
| equivalence | the ECO netlist equal to the corrected RTL | proved register by register with its synthesis; a flipped mask gate gives a difference | the same | sign-off, `make eco3-netlist-checks fast-eco-netlist-checks` and their `-bad` cases |
| ECO cells | recorded | 122 added (12 of the patch, 1 hold buffer), none resized or removed | 329 added (178 of the patch, 1 hold buffer), 73 resized in place, none removed | sign-off goals |
| frozen | pins, pin order, outline, clock tree | unchanged | unchanged | sign-off |
| hand-off views | release 1.1's abstract; arcs on every synchronous input | the same abstract; 622 inputs with setup and hold at both corners | the same | `make handoff HANDOFF_VARIANT=eco3`, `fast_eco` |
| static IR drop, power | at most 3% | 2.32% at 139.7 mW | 2.54% at 151.9 mW | sign-off (estimates) |
| SLVT share | at most 25% | 2.78% | 3.23% | `make eco3-vt-mix fast-eco-vt-mix` |
| mutants, all and control; coverage | sign-off's bars | 30 of 30, 17 of 20; 100%, 99.74% | the same | sign-off |

The figures come from whole development runs with `--record` on the
layouts that commit `9f10bfd` builds ([runs/scan_enable/](runs/scan_enable)),
which wrote the rows of `runs/signoff.csv` that the release runs compare
against; the netlists of a CI dry run in a fresh clone of that commit are
byte-identical to those the runs judged. The release runs on the same
layouts then passed with every figure equal to the record, the
simulator's run time aside. The clean `make signoff` of all eight
configurations (sign-off 10, design review U4) has not run.

## Four-pipeline derivative

The derivative's RTL is the release 1.1 copy with `quad/pipes.patch`
applied after `eco/r51.patch`. The patch registers every block input,
moves the aging pulse one cycle earlier, lets a command into a full set
enter without waiting behind a response, returns record credits at the
pop, adds the block's scan ports, corrects a command that follows a
takeover, arms each module's assertions at its first reset and wires the
blocks' scan segments at the top. Release 1.4 changes one thing in it:
the eight 32-bit age thresholds reach each block as a write bus (link,
value and strobe, 36 wires) into a copy of its own, loaded one edge after
the configuration unit's register, where the block's input register took
them in release 1.3; the unit keeps the readable registers. No stage is
added on accept to record, request to ready or record to credit. The
outline is fixed in `flow/quad_outline.mk`: a die of 401.760 x 200.880 um
(80,706 um2) with blocks of 95.04 x 163.08 um. The plan's sections
Four-pipeline derivative and Release 1.4 and design review rows Q1 to
Q9, D1 to D4 and T1 to T6 give the design.

| target | specification | `exa_pipe` | top `kasai_exa_quad` | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 27 checks; release run SIGNOFF PASS, 28 checks | PASS, 29 checks; release run SIGNOFF PASS, 30 checks | sign-off 9 |
| core_clk setup at SS, 909 ps | slack >= 0 | +33.9 ps | +57.5 ps | sign-off |
| hold at SS, TT and FF, both modes | slack >= 0 | +7.9 ps at FF in function, +1.7 ps at FF in shift | +8.6 ps at FF, both modes | sign-off |
| flat timing of both levels, both modes | slack >= 0 | in the top's figures | +39.4 ps setup at SS, +8.4 ps hold at FF; shift +3,145.8 ps setup, +8.4 ps hold | `make quad-flat-timing` |
| port registers' spread | within 30 ps of their mean | 20.2 ps | 18.5 ps | sign-off |
| descriptor inputs' port slack | >= 0 | n/a | +91.5 ps setup at SS (release 1.3: +20.2 ps), +19.8 ps hold at FF (23.4 ps) | hand-off Liberty sessions |
| throughput, workload, seeds 1 to 12 | 3.75 | 0.9375 a cycle at the block's ports | 3.75 on every seed | benches |
| interleaved, lowest pipeline; latency | 0.9375; at most 13 cycles, with the stated exceptions | tested at the top | 0.9375 in opening order; 12; the takeover and held-command exceptions asserted; missed with the ways grouped: 0.648 and 16 cycles (input A) | locked bench at the top, `make quad-queue-latency quad-interleaved-ways` |
| threshold write bus | each compare uses release 1.3's threshold | n/a | equal to release 1.3 in all 24,693 cycles compared | `make quad-threshold-bus` |
| static IR drop per rail at TT | 1.0% in the block, 2.0% at the top, 3% in all | 0.52% VDD, 0.47% VSS | 0.56% VDD, 0.69% VSS; sums 1.08% and 1.16% | sign-off |
| power, workload | none stated | 62.7 mW | 266.7 mW with the four copies | sign-off |
| SLVT over all levels | at most 25% | counted with the top | 4.68% of 198,110 cells | `make quad-vt-mix` |
| banned cells | none | none | none | `make quad-banned-check` |
| scan shift, 16 chains through the blocks' 4 | 100 MHz, no mismatch | +5.36 ns setup | +3.14 ns setup; 39,929 flops, no fault | sign-off, `make quad-scan-shift` |
| timing views | setup and hold on every synchronous input | SS, TT, FF; scan pins merged from the shift views | the same | `make quad-pipe-view-checks`, `make quad-handoff` |
| equivalence with the patched RTL | proven | proven | proven | sign-off, `make quad-equivalence-pipe quad-equivalence-top` |
| mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 with its own bench alone | 27 of 30, 17 of 20 | sign-off |
| coverage, lines and branches | 90% | 99.75%, 99.66% | 99.83%, 99.30% | sign-off |
| DRC, LVS, routing | no error beyond a stock block's | passed; global route 243 tracks at the first route, 500 at the stage's end (release 1.3: 276 and 251) | passed; 1,899 tracks at the first route, 1,405 at the stage's end (release 1.3: 3,082 and 4,826); target 100 | sign-off, `runs/quad_top_congestion.rst` |
| outline | 80,705 to 80,706 um2 | 95.04 x 163.08 um | 80,706 um2 | sign-off goals |
| hand-off views | LEF, Liberty at SS, TT and FF, GDS with the blocks, netlists of both levels | views of the block | written, pin order equal to release 1.1's, every arc present | `make quad-handoff` |

Paths through the SRAMs and the power figures are estimates, because the
memories have typical-only views. The figures come from sign-off 9
([runs/signoff_9.rst](runs/signoff_9.rst)): one `make signoff
SIGNOFF_ARGS=--record QUAD_RELEASE=1` from a clean checkout of commit
`acc2d9d`, and the hand-off sessions and scripts in the same folder;
the threshold bus bench and the congestion trials are named in their
records.

Closed in the derivative in release 1.4:

* The thresholds travel as a write bus; a bench of the release 1.3 and
  1.4 tops side by side on one stimulus finds every record and every
  block's thresholds equal in every cycle, for writes at each of the 16
  offsets to every pipeline's aging window, back to back, to different
  links and across a core reset, and fails on a copy that loads one edge
  late. The locked testbench passes unchanged (3.75 on seeds 1 to 12,
  0.9375 interleaved in opening order, latency 12).
* The timing views of both levels carry setup and hold on every
  synchronous input: `scan_en` is timed in shift at the scan clock, each
  corner's view takes the scan pins' arcs from a shift view written in a
  session of its own, and the top's sign-off times the block's scan pins
  in both modes. A script fails on any synchronous input without both
  arcs; the resets are listed as asynchronous inputs with their bound.
  Both levels' layouts repair the hold of `scan_en` from constraints that
  time it.
* Both levels pass every sign-off check in one clean `make signoff`
  with the four released builds.
* Mutant survivors of sign-off 8: the block's 109 (the pairing check's
  way compare) is killed by the block's own bench, whose takeover case
  now keeps the old exchange's set; the top's 26 by a new top case;
  the block's 14 and 96 (95 in another numbering) proved equal to the
  design at their units' ports (`make quad-survivor-proofs`).
* The releases are named by commit (section Releases).

Open in the derivative:

* The top's global route leaves 1,899 tracks of overflow at its first
  route and 1,405 at the stage's end, against the target of 100 (release
  1.3: 3,082 and 4,826); detailed routing is clean at its first call. The
  thresholds left the band, but the figure moves from 401 to 1,899 with
  the placer's seed and the block's views alone; three attempts are
  recorded and the cause is the band's M4 and M2 between x = 240 and
  320 um, where the merger, its pair selection to the `ev_data` pins, the
  crossbar's requests to pipelines 2 and 3 and the records of pipelines 0
  to 2 meet ([runs/quad_top_congestion.rst](runs/quad_top_congestion.rst)).
  The block's stage-end figure (500) is above release 1.3's (251); its
  first route is below (243 against 276).
* Mutant survivors in sign-off 9: the top's 6 and 9 are the mutations
  at the sites that the cases of `make quad-mutant-cases` caught in
  release 1.3, and its 26 is the one that the new case `ready_phase`
  fails on as a patch (`make quad-mutant-cases-bad`); its 91 (a
  threshold copy's link compare in pipeline 3) made `make
  quad-threshold-bus` fail at cycle 113 on a copy with that change in
  every block (run by hand, not a make target). These runs were not
  repeated on sign-off 9's mutated netlist, and neither bench is in a
  sign-off configuration, so sign-off's figure stays 27 of 30. The
  block's 0 and the top's 110 (which way a command takes when both ways
  are free) have neither a proof nor a killing case. The survivor proofs
  cover units at their ports, with facts about the block read from its
  RTL, not proved.
* The survivor proofs, the fix of one verification table and their CI
  step came after the commit that sign-off 9 built; they change no RTL,
  constraint or layout step.
* The block carries no spare cells, so a change to it is an ECO with base
  layers (integration notes, section Release 1.4).
* `make quad-last-way-bad` and `make takeover-follow` read the release
  1.1 copy through the functional ECO's design file, which names
  `build/eco2/source`, so they work only in the project's own build
  folder.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing |
| `make synth floorplan place cts route finish` | synthesis and the original build's layout |
| `make eco` | the kit update and the ECO on the original build's routed database |
| `make eco2-synth eco2` | the patched copy's synthesis and the functional ECO on the kit-update build's routed database |
| `make fast-synth fast-place fast-finish` | the fast build's synthesis and layout (`make fast-place-timing` times the placement) |
| `make eco3-synth eco3 fast-eco-synth fast-eco` | release 1.5: the corrected copy's synthesis at 909 and 833 ps and the takeover ECO on the functional ECO and fast layouts |
| `make eco3-signoff-scripts fast-eco-signoff-scripts` | the project's checks on both release 1.5 layouts, with the register-by-register proofs and their failing cases |
| `make eco3-bench eco3-takeover-follow eco3-takeover-bench-bad eco3-workload-seeds` | the twelve sign-off runs of the corrected copy on the simulator, the takeover case on it, the takeover run on the release 1.1 copy, which must fail on 138 of 896, and the workload on seeds 1 to 12 |
| `make flow-gates eco-flow-gates eco2-flow-gates eco3-flow-gates fast-flow-gates fast-eco-flow-gates quad-pipe-flow-gates` | each routed layout's figures in function and shift mode at both corners against the flow gates and the pending list (`flow-gates-bad`: a fault of every kind, and a shift-mode hold miss alone) |
| `make interleaved-ways eco2-interleaved-ways eco3-interleaved-ways quad-interleaved-ways` | frame-interleaved traffic with the context ways grouped on each RTL copy, a listed miss that fails today; `eco3-interleaved-ways-control` (opening order) passes, `eco3-interleaved-ways-miss` holds input A at its listed figures, and `eco3-interleaved-ways-attempt WAYS_ATTEMPT=patch` runs an attempt at a mend |
| `make signoff` | all eight configurations from a clean build folder in three lanes side by side (the released builds, then the release 1.5 builds, and the derivative's block and top), the sign-off command and the project's own scripts on each layout, the derivative's hand-off views, and the release runs of both release 1.5 builds in the lane that frees first (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `QUAD_RELEASE=1` adds the derivative's release runs) |
| `make handoff` | the hand-off views of the functional ECO build (`HANDOFF_VARIANT=base`, `eco`, `fast`, `eco3` or `fast_eco` for the others; the fast and release 1.5 views are compared with release 1.1's abstract) |
| `make image eco2-image fast-image eco3-image fast-eco-image worst-paths congestion-map` | the layout pictures, the worst paths and the congestion map |
| `make model` | the two Murphi models (outside CI; needs the Debian package `rumur`) |
| `make quad-synth quad-pipe-finish quad-pipe-views` | the derivative's synthesis of both levels, and the block to GDS with its abstract and Liberty views |
| `make quad-pipe-signoff quad-top-finish quad-top-signoff` | the block's whole sign-off run, the derivative's top to GDS on the block's views, and its whole sign-off run |
| `make quad-handoff` | the derivative's hand-off views and their checks (SDC, pin order against release 1.1's abstract, Liberty corners) |
| `make quad-pipe-bench quad-queue-latency` | the block's own bench at its ports, and the latency cases behind takeovers and held commands |
| `make quad-top-image quad-top-congestion-image` | the derivative's top picture and its global router congestion map |
| `make quad-signoff-scripts quad-pipe-signoff-scripts` | the project's checks across both levels: flat timing, Vt mix, banned cells, floorplan, scan shift, equivalence and the four-state run; and the block's views check and proof |
| `make quad-last-way quad-takeover-follow takeover-follow` | the directed cases at four pipelines, and the takeover case on release 1.1, which fails there as a listed miss |
| `make quad-threshold-bus` | the release 1.3 and 1.4 tops side by side on one stimulus, records and every block's thresholds compared each cycle (`-bad`: a copy that loads one edge late) |
| `make quad-survivor-proofs` | the proofs of the block's mutant survivors 14 and 96 at their units' ports (`-bad`: observable changes end with a counterexample) |
| `make quad-top-trial TRIAL=name QUAD_TRIAL_ENV="..."` and `quad-pipe-trial` | a layout idea to global route in a flow variant of its own, with its overflow summed from the log |
| `make quad-top-congestion-nets quad-top-congestion-cut` | the nets through the top's overflowing gcells, and the band's cut count by cause |

CI runs the functional ECO through its bench, its gate patches' banned-cell
check and the ECO stage with the banned-cell check on its netlist. Its
proofs and its sign-off run in `make signoff`. CI takes the fast build
through synthesis, placement with its floorplan check and early sign-off,
routing with the flow gates, the banned-cell check and the Vt mix, and the
scan shift and proof of its netlist. Its sign-off, its clock tree with the
insertion target and its four-state run are left to `make signoff`, and
its hand-off comparison to `make handoff HANDOFF_VARIANT=fast`.

CI runs release 1.5 in a lane of its own once the functional ECO's layout
stands: the corrected copy's twelve runs under the sign-off command, the
takeover case on it and the takeover run on the release 1.1 copy (which
must fail on 138 of 896), the frame-interleaved control and listed miss,
both builds' gate patches through the banned-cell check, and the takeover
stage on the functional ECO layout with the banned-cell check on its
netlist and the flow gates. The fast build's takeover stage follows its
layout in the released steps. Their proofs, project scripts, sign-off and
hand-off are left to `make signoff` and `make handoff`. The flow gates
time the function and shift modes at both corners on every layout that
CI routes: the original build, the kit-update, functional ECO and both
takeover stages, the fast build and the derivative's block.
A dry run of the whole CI (`.ci/run`) in a fresh clone of commit
`9f10bfd` with an empty HOME passed all 48 steps, in all three lanes, in
5,612 s (94 min) beside the two development runs of release 1.5. Its
original, kit-update, functional ECO, fast and release 1.5 netlists are
byte-identical to those in the project's build folder that those runs and
the project's scripts judged. The commits after `9f10bfd` change the
hand-off rules, which CI does not run (`make handoff` ran for both release
1.5 builds), records and documents.

CI runs the derivative in a second lane beside these steps: the top's
bench and the block's own bench with its failing case, the directed and
latency cases with theirs, synthesis of both levels, the block to GDS
with its views and their checks, its early sign-off, the top's placement,
the floorplan check over all levels and the top's early sign-off. The
derivative's routing, whole sign-off runs, flat timing and hand-off are
left to `make signoff`. A dry run of the whole CI (`.ci/run`) in a fresh
clone of commit `62fec2d` with an empty HOME passed all 35 steps, both
lanes, in 1,885 s (31 min); the lane's later changes (the scan stitching
and shift constraints, the hand-off's pin-order input) came after it. Release 1.4 adds to the derivative's lane the threshold bus bench and
its failing copy, the survivor proofs and their failing cases, and the
congestion scripts' failing cases. A dry run of the whole CI (`.ci/run`) in a fresh clone of commit
`0015c1b` with an empty HOME passed all 37 steps, both lanes, in
2,490 s (41.5 min), beside sign-off 9's released lane on the same
machine; the commits after it change documents, records and a test patch.

The tools that the project needs are the sign-off command `signoff`,
OpenROAD-flow-scripts with OpenROAD and KLayout, Yosys, Verilator, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). Only a sign-off run that ends in
SIGNOFF PASS signs a build off.

The documents are in [doc/](doc/index.rst): the plan, the interface
specification, the chapters on each part, the kit update and both ECOs,
the design review and the integration notes. Run records are in
[runs/](runs/README.rst).
