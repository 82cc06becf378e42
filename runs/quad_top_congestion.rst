Four-pipeline top: global-route congestion by cause
====================================================

The top's first global route left 11,990 tracks of overflow on the
netlist of the first pass. The figures below are on the netlist
synthesized from the present RTL, in which the blocks' scan pins are
wired to the top's scan ports. On that netlist the flow as it stood left
7,042 tracks. Each run took floorplan, placement, clock tree and global
route in a build folder of its own, four threads pinned, with the
block's views of 23:02. Overflow is the global router's sum over gcell
edges of the tracks above the adjusted capacity, at its first route
after the clock tree. The router ends that route once every such edge
still has free tracks inside the share kept for detailed routing, so
none of these figures is a short of tracks.

Congestion map
--------------

The global router's congestion report and the per-gcell map of
``make quad-top-congestion`` (``flow/congestion.tcl``) were read by
region and by net. Each net in an overflowing gcell was traced back
through buffers to its source and forward to its sinks, which names the
units that the synthesized netlist leaves unnamed.

The first route of the baseline::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              429059        243023           56.64%             2 /  0 / 939
   M4              450902        304305           67.49%             3 /  0 / 3286
   M6             1585274        313434           19.77%             3 /  0 / 556
   M7             1442217        127218            8.82%             0 /  6 / 2255
   Total          4908213       1266499           25.80%             8 /  8 / 7042

Of the 7,042 tracks, 2,261 were vertical, nearly all on M7 in a strip
1 um high along the blocks' south edges, and the rest were horizontal in
the band. The band's horizontal layers stood at 89 to 90% of their adjusted
capacity and its vertical ones at 60 to 65%, while M6 and M7 over the
blocks were about a third used.

Causes
------

Pin rows. ``flow/quad_grt_pre.tcl`` cut the capacity of M6 and M7 by 90%
over a strip twice the pin depth at the south edge of each block. Every
wire from the band to M6 over a block crosses that strip on M7, so the
cut itself made the M7 overflow (2,255 tracks, at most 6 on an edge).
It had been added against the router's shorts at the pin rows, which
the pin access record shows it never moved (130 and 129 violations);
the run-time copy of the abstract cured them. With the cut gone the
detailed router still leaves no violation.

Band cut. Between x = 100 and 300 um between 1,300 and 1,550 nets cross
every vertical line through the band. The age thresholds give 256 of
them everywhere, the crossbar's requests to the pipelines east of it
about 410 in the west half, and the merger's own wiring 370 to 400 in
the east half. Nets of 30 um or more take 311 mm of horizontal wire in
the band against about 615 mm of adjusted horizontal track length there
(M2, M4 and M6 over 400 um): crossbar requests 83 mm, thresholds 54 mm,
merger 40 mm, descriptor inputs to the slot stages 30 mm, the slot
stages' own chains 18 mm, records 16 mm, clock 11 mm, time 10 mm.

Slot stages. The slot stages sit between 15 and 158 um beside the
crossbar, while their descriptor pins run from 4 to 318 um. The
descriptor chains of slots 2 and 3 run up to 150 um west through the
band, and with the crossbar's outputs they make the hot spot between 90
and 130 um, under pipeline 1's request pins.

Merger. The placer lays the FIFOs out by bit: the eight entries of one
bit of a source lie within 1.4 um (median), so the read multiplexers are
short, but each entry spreads over 165 um. The transport registers'
fan-out into the entries, and the 40 gated clocks with their trees, run
the length of the merger. With the crossbar's requests to pipeline 3
and pipeline 2's threshold and record pins they make the hot spot
between 230 and 300 um.

Density. At a target of 0.65 the placer's result moved a great deal
with its seed (4,662 and 6,310 tracks), which is the mark of a band
packed to the limit of its horizontal tracks.

Attempts
--------

Attempt 1 drops the pin-row cut. Attempt 2 adds a placement density
target of 0.58. Ideas judged at global route within attempt 2 and left
out are listed after the table. No third attempt was made in the files
of this change (see Open).

.. table:: First global route by attempt (placed timing at SS, ideal clocks; stage end after the flow's repairs)

   ============================ ========= ============ ============== ==============
   item                         baseline  attempt 1    attempt 2      final layout
   ============================ ========= ============ ============== ==============
   overflow, tracks             7,042     4,662        3,378          3,170
   max per edge, H / V          8 / 8     7 / 3        6 / 3          6 / 2
   M2 / M4 / M6 / M7            939 /     863 /        622 /          584 /
                                3,286 /   3,375 /      2,408 /        2,242 /
                                556 /     339 / 83     278 / 68       261 / 82
                                2,255
   wire, m                      0.835     0.835        0.829          0.831
   overflow at stage end        9,221     6,677        5,185          3,784
   placed, into_pipes ps        +19.8     (same place) +24.7          +25.7
   placed, core_clk ps          +33.6     (same place) +60.0          +58.5
   stage end worst setup ps     -421.9    -424.8       +34.5          +16.5
   ============================ ========= ============ ============== ==============

The final layout is attempt 2's settings run from the floorplan with
the scan stitching and shift constraints as they stood at 03:54 (the
latter now bound the core_clk to ts_clk hop through chain 0's lockup
latch, which was the -422 ps path of the first two columns). With the
placer's second seed the first route left 6,310 tracks at 0.65 and
3,646 at 0.58.

Placed timing by group (``make quad-top-place-timing``, final layout)::

   group              slack ps  failing  worst startpoint
   descriptor_in         196.3        0  desc_valid[3]
   ready_out             168.0        0  g_slot[3].u_slot.desc_ready$_DFF_P_/QN
   event_out             241.7        0  u_merge.ev_valid[0]$_DFFE_PP_/QN
   event_ready           104.8        0  ev_ready
   into_pipes             25.7        0  u_steer.g_pipe[3].last[1]$_DFFE_PP_/QN
   out_of_pipes           87.2        0  g_pipe[3].u_pipe/request_ready
   core_clk               58.5        0  u_merge.has_one[0]$_DFF_P_/QN

The same groups timed on global-route parasitics of a fresh route of the
repaired netlist read 20 to 40 ps worse on ``into_pipes`` than the
flow's own stage report (final layout -22.6 ps, 13 ends, from
``g_slot[1].u_slot.entry[0][208]``); the flow's repair at global route
closes those paths (+16.5 ps), so the table keeps the flow's figure.

.. table:: Ideas judged at global route and left out

   =================================== ============ ============ ====================
   idea (on attempt 1)                 first route  stage end    stage end setup
   =================================== ============ ============ ====================
   timing-driven placement off         4,838        7,248        -59.1 ps
   density 0.55                        3,624        4,687        -25.7 ps
   clock on M5 to M7 (with 0.58)       3,324        5,361        +46.6 ps
   stronger routability inflation      5,461        18,579       -79.0 ps
   =================================== ============ ============ ====================

Final layout
------------

Detailed routing ended with no violation in its first call. The flow's
final report reads +66.8 ps setup at SS (TNS 0) and +12.2 ps hold at FF
with no hold violation. Sign-off's slack, clocks, electrical and routing
checks on it (``--only slack,clocks,electrical,routing``) passed:
function mode +68.5 ps setup at SS and +12.1 ps hold at FF, shift mode
+852 ps and +12.1 ps, port registers within 7.2 ps of their mean arrival
at SS (869 registers), 0.714 m of signal wire::

   PASS  clocks       13 of 13 items passed, 1259 s
   figures: wire_length_um=7.1443e+05 period_ns=0.909 setup_slack_ns=0.068513 hold_slack_ns=0.012066 The clock branch to the blocks and its delay cells are
unchanged (block clock pins at 230.2 to 231.2 ps at SS in the tree's
estimate).

Pictures: ``quad_top_congestion_before.png`` (baseline, end of the global
route stage) and ``quad_top_congestion_after.png`` (this layout) draw
each gcell by its fullest layer (``make quad-top-congestion-image``);
the README's picture of the top now shows the crossbar's request
multiplexers in the crossbar's colour.

Open
----

The first route still leaves 3,170 tracks, two orders above the released
builds, and the cause is the band's horizontal capacity against the
long wiring that the RTL and the pin plan put through it. In wire
terms the overflow is about 1.8 mm of 831 mm. The levers left lie
outside the files of this change:

- The router's per-net layers for the broadcast buses (thresholds, time,
  epoch, aging position; 1,180 nets after buffering) on M6 and M7, which
  needs a hook under tools/. On attempt 2's placement the first route
  fell from 3,378 to 2,863 tracks, and the stage end stayed at 5,373,
  because the band's own M6 takes those nets too.
- The thresholds as a narrow write bus into each block, the plan's own
  option, which takes 256 wires out of every cut (54 mm of band wire).
  The RTL is frozen.
- The band's M6 straps (0.288 um pairs at 4.32 um) take about 16% of M6
  in the band. A third attempt ran them at 8.64 um, on the same netlist
  and settings but the scan stitching as committed before the shift
  constraints changed: the global route stage ended at 3,513 tracks
  against 3,784 (M4 1,986, M2 831, M6 740, M7 119 at its first route),
  which lies inside the 4,662 to 6,310 spread of two placer seeds, so the
  denser straps were kept.

Not run or not judged: power, IR, DRC and LVS on the merged GDS, flat
timing of both levels and equivalence of the final netlist. The pin
access record still says that the pin-row cut cost nothing; it cost the
M7 overflow above.

Release 1.4: the threshold write bus and three attempts
=======================================================

The figures below are on the netlists synthesized from the release 1.4
RTL, in which the eight age thresholds reach each block as a write bus
(link, value and strobe) into a copy of its own. Each trial ran
floorplan, placement, clock tree and global route with
``make quad-top-trial`` (four threads, the same netlist and block views,
a flow variant of its own); the placer's seed was set by
``GLOBAL_PLACEMENT_ARGS=-random_seed N``, seed 1 being the flow's
default. Overflow is summed from the stage's log by
``scripts/grt_overflow.py``: the first route after the clock tree, and
the last incremental route of the stage after the flow's repairs. The
band cut count is ``make quad-top-congestion-cut`` on the stage's
guides.

Two sets of block views were used. The attempts ran on the first
routed block of release 1.4 (views of 09:46). The final layouts followed
two later changes: the block's views gained the scan pins' arcs, and both
levels' flows repair the hold of ``scan_en`` from constraints that time
it, which moved the block's placement and with it the top's. The final
top is the flow's default seed on the final views; sign-off 9 built the
same layout from a clean checkout.

Before and after
----------------

Release 1.3 is the final layout of sign-off 8 (commit ``0e024c1``),
release 1.4 the final layout of sign-off 9.

.. table:: The top's global route, release 1.3 and release 1.4

   ============================== ====================== ======================
   item                           release 1.3            release 1.4
   ============================== ====================== ======================
   overflow at the first route    3,082                  1,899
   by layer M2 / M4 / M6 / M7     555 / 2,217 / 216 / 94 441 / 1,011 / 436 / 8
   max per edge, H / V            6 / 2                  7 / 4
   overflow at the stage's end    4,826                  1,405
   wire at the first route, mm    833.1                  708.1
   band cut at x = 120 um, nets   1,408                  1,258
   band cut at x = 200 um, nets   1,279                  1,002
   band cut at x = 280 um, nets   1,052                  912
   thresholds in those cuts       163 / 213 / 160        42 / 31 / 17
   detailed routing               clean at first call    clean at first call
   ============================== ====================== ======================

Placed timing at SS by group (``make quad-top-place-timing``, ideal
clocks, before the flow's repairs), slack in ps::

   group            release 1.3   release 1.4
   descriptor_in          195.6         247.0
   ready_out              169.1         188.0
   event_out              241.7         153.5
   event_ready            103.8         120.7
   into_pipes             -64.1         -53.8
   out_of_pipes            85.3         132.0
   core_clk                59.1          63.7
   ts_clk                2090.5        2024.5

The failing ends into the pipes are placed estimates from
``scan_in[12]`` in both releases, which the flow's repairs close.
Pictures: ``quad_top_congestion_release13.png`` and
``quad_top_congestion_release14.png`` draw each gcell by its fullest
layer at the end of the global route stage.

Attempts
--------

.. table:: First route / stage end, tracks, by placer seed

   =============================================== ============= ============= ============= =============
   attempt                                         seed 1        seed 2        seed 3        seed 4
   =============================================== ============= ============= ============= =============
   1: threshold write bus, first block views       401 / 359     1,110 / 742   1,437 / 1,082 1,282 / 838
   1: the same, final block views (the release)    1,899 / 1,405 1,222 / 1,198 1,555 / 1,087
   2a: nets to and from block pins of 30 um or     1,082 / 498   1,371 / 716
   more on M6 and M7 (2,188 nets)
   2b: broadcasts into the blocks (time, epoch,    1,082 / 498   1,371 / 716
   aging, threshold bus) of 60 um or more
   (262 to 284 nets)
   2c: records and statistics of 60 um or more     993 / 643     1,442 / 627
   (144 to 194 nets)
   3: the band's M6 straps at 8.64 um, not 4.32    917 / 691     1,017 / 702   1,963 / 1,247
   =============================================== ============= ============= ============= =============

Attempts 2 and 3 ran on the first block views. Attempt 2 gives nets
their layers by the router's per-net layers (``flow/quad_grt_pre.tcl``,
the procedure in ``tools/``). 2a and 2b gave the same figures to the
track: on one placement, a route in a session of its own read 1,037
tracks with no per-net layer set and 348 with one net or 160 nets given
M6 and M7, so at this fill the route moves with any change of the
router's state and the layers themselves moved little. Attempt 3 frees
about a tenth of the band's M6; its spread over three seeds lies within
the release's own. Neither was kept.

Ideas not run, from the map and the cut count:

- The merger's entries grouped by source. At x = 280 um each source's
  record crosses once a bit (transport registers to entries 157 nets,
  records to transport registers 79, on the first views). With a
  source's entries together, both records that a FIFO offers to the pair
  selection (2 x 128 bits a source) cross to the output registers by the
  ``ev_data`` pins, which doubles those nets in the cut.
- The crossbar's outputs placed by their pipeline. The requests to
  pipeline 3 cross x = 280 um once (117 to 124 nets); an output
  multiplexer by its pipeline's pins takes all four slots' requests
  (4 x 206 bits) across the same cut.
- A taller band from shorter blocks. The block's rows are 75% full at
  placement (5,191 of 6,947 um2 outside the macros); 7.56 um less height,
  about 470 more tracks in the band, would take it past 83%.

Result
------

The target of at most 100 tracks at the first route and at the stage's
end, with none over 2 on an edge, is not met after three attempts. The
thresholds left the band's cuts (160 to 213 nets down to 17 to 42), the
cuts lost 130 to 280 nets and the wire 125 mm, and the release's top
reads 1,899 tracks at the first route and 1,405 at the stage's end
(at most 7 on an edge), against 3,082 and 4,826 in release 1.3, with
detailed routing clean at its first call. Over the seven seeds and view
sets of the release's netlist it reads 401 to 1,899 and 359 to 1,405:
the figure moves more with the placer's seed than with any attempt. The
cause is the band's M4 and M2 between x = 240 and 320 um, where the
merger's FIFOs laid out by bit, its pair selection towards the
``ev_data`` pins, the crossbar's requests to pipelines 2 and 3 and the
records of pipelines 0 to 2 meet.

The block's own first route and stage end read 276 and 251 tracks in
release 1.3 (sign-off 8) and 243 and 500 in release 1.4 (sign-off 9); on
the first views of 1.4 they read 348 / 365, 317 / 476 and 398 / 526 at
seeds 1 to 3. The first route is no worse than release 1.3's, the stage
end is. Its overflow lies at the lower edge of the macro row and in the
mouths of the macro channels, where the SRAM pins are, not at the
threshold copy by the block's pins.
