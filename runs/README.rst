Runs
====

Each row is a run of the flow or of sign-off that decided something. The
records beside this file give the cause and the fix. Timing is the function
mode: WNS is the worst setup slack at the slow corner, hold the worst hold
slack at the fast corner, both in ps. A sign-off row gives sign-off's own
figures, the hold column there the worst of both modes. Overflow is that of global routing,
in tracks over the adjusted capacity (none of them short of tracks), and
DRC the router's violations. Area is that of the cells and macros at the
stage reached. A commit marked "+ trial" ran with settings that were
changed again before they were committed.

.. table:: Runs

   ===================== ============== ========== ========= ======= ========== ===== ============= ===========
   run                   stage reached  WNS        TNS       hold    overflow   DRC   area          commit
   ===================== ============== ========== ========= ======= ========== ===== ============= ===========
   synthesis, 4 pipes    synthesis      n/a        n/a       n/a     n/a        n/a   43,625 (syn)  f72c629
   synthesis, 3 pipes    synthesis      n/a        n/a       n/a     n/a        n/a   33,543 (syn)  f72c629
   synthesis, 2 pipes    synthesis      +2 (est.)  n/a       n/a     n/a        n/a   23,310 (syn)  23e6a96
   placement, 0.62       placement      -131       not kept  n/a     not kept   n/a   62% outline   b145583
   placement, 0.75       placement      -16.5      -112.1    n/a     21         n/a   62% outline   139678f
   first clock tree      clock tree     -8.5       -209.4    +9.2    n/a        n/a   66.4% core    3479d0b + trial
   own SRAM clock cells  clock tree     +1.1       0         +3.1    n/a        n/a   64.8% core    3479d0b + trial
   first route           global route   n/a        n/a       n/a     not routed n/a   n/a           3479d0b + trial
   second route          detailed route +19.0 (GR) 0         +3.0    75         4     26,976 um2    3479d0b + trial
   third route           GDS            +39.2      0         +3.9    66         0     26,949 um2    9c285a7
   sign-off 1            sign-off       met        0         -190    66         0     26,949 um2    9c285a7
   sign-off 2            sign-off       +67.9      0         -8.9    99         0     26,888 um2    45f5d8a
   fourth route          GDS            +63.8      0         +4.6    115        0     27,119 um2    21260f9
   sign-off 3            sign-off       +65.6      0         pass    115        0     27,119 um2    21260f9
   sign-off 4, recorded  sign-off       +65.6      0         +0.8    115        0     27,016 um2    b414649
   routability at 90%    detailed route +40.2 (GR) 0         n/a     188        0     27,121 um2    116c8c3 + trial
   M6 share at 15%       GDS            +70.2      0         +5.8    33         0     27,113 um2    d1ad412
   kit-update ECO        GDS            +39.3      0         +5.3    n/a        0     27,164 um2    cc25f96
   ECO sign-off, partial sign-off       +51.5      0         +1.5    n/a        0     not run       cc25f96
   blockages, two areas  global route   +60.1 (GR) 0         +6.1    34         n/a   not kept      d4a2d32 + trial
   blockages, three      detailed route +29.3 (GR) 0         +3.3    108        0     not kept      d4a2d32 + trial
   cleanup RTL, route    GDS            +41.4      0         n/a     66         0     not kept      4e2830d + trial
   cleanup RTL, slack    sign-off slack met        0         -226    66         0     not kept      4e2830d + trial
   sign-off 5, original  sign-off       +67.1      0         +4.4    51         0     27,260 um2    1c81a44
   sign-off 5, ECO       sign-off       +53.0      0         +4.6    n/a        0     27,336 um2    1c81a44
   scratch (a), 1.1 RTL  placement      -2.6       n/a       n/a     n/a        n/a   23,854 (syn)  d4f6d7b + trial
   scratch (b), 1.1 RTL  placement      -36.6      n/a       n/a     n/a        n/a   23,841 (syn)  d4f6d7b + trial
   functional ECO stage  GDS            +11.6      0         +4.6    n/a        0     27,487 um2    c78e6c9
   sign-off 6, original  sign-off       +67.1      0         +4.4    51         0     27,260 um2    c78e6c9
   sign-off 6, kit ECO   sign-off       +53.0      0         +4.6    n/a        0     27,336 um2    c78e6c9
   sign-off 6, func. ECO sign-off       +12.5      0         +4.6    n/a        0     27,487 um2    c78e6c9
   fast synthesis, LVT   synthesis      -28 (est.) n/a       n/a     n/a        n/a   24,010 (syn)  f35ea59 + trial
   fast synthesis        synthesis      +4 (est.)  n/a       n/a     n/a        n/a   23,819 (syn)  f35ea59 + trial
   fast placement        placement      -39.3      -787.2    n/a     n/a        n/a   26,367 um2    f35ea59 + trial
   fast first route      GDS            +14.4      0         n/a     53         0     27,328 um2    f35ea59 + trial
   fast first sign-off   sign-off       +20.8      0         +3.4    53         0     27,328 um2    f35ea59 + trial
   fast root delay       GDS            +13.2      0         +4.2    63         0     27,468 um2    8fe2803
   sign-off 7, original  sign-off       +67.1      0         +4.4    51         0     27,260 um2    8fe2803
   sign-off 7, kit ECO   sign-off       +53.0      0         +4.6    n/a        0     27,336 um2    8fe2803
   sign-off 7, func. ECO sign-off       +12.5      0         +4.6    n/a        0     27,487 um2    8fe2803
   sign-off 7, fast      sign-off       +23.5      0         +1.9    63         0     27,365 um2    8fe2803
   quad pipe, trial      placement      -201.7     -846.9    n/a     n/a        n/a   10,522 um2    d74d6c4 + trial
   quad pipe, placement  placement      +73.8      0         n/a     n/a        n/a   10,825 um2    876a0ad
   quad pipe sign-off 1  sign-off       +51.9      0         +8.0    321        0     11,110 um2    876a0ad
   quad pipe, 0.5 um pin GDS            +29.4      0         +8.5    276        0     11,125 um2    fbbf117
   quad pipe sign-off 2  sign-off       +31.1      0         +8.3    276        0     11,125 um2    fbbf117
   quad sign-off 1, pipe sign-off       +31.1      0         +8.3    276        0     11,125 um2    87c78c1
   quad top, regions     global route   n/a        n/a       n/a     54,847     n/a   n/a           ade40d3 + trial
   quad top, no regions  global route   +27.4 (GR) n/a       n/a     8,105      n/a   n/a           ade40d3 + trial
   quad sign-off 1, top  sign-off       +27.3      0         +8.4    11,990     0     70,828 um2    c863360
   eco3, mask ahead      routed ECO     -92.8      n/a       +4.6    n/a        n/a   not kept      7e6e949 + trial
   eco3, mask behind     GDS            +6.0       0         +4.6    n/a        0     16,263 um2    7e6e949
   eco3, development     sign-off       +7.0       0         +4.6    n/a        0     16,263 um2    7e6e949
   fast_eco, first cone  GDS            +10.1      0         +1.9    n/a        0     not kept      7e6e949 + trial
   fast_eco, rounds only routed ECO     -36.6      n/a       +1.9    n/a        n/a   not kept      7e6e949 + trial
   fast_eco, taps        GDS            +10.0      0         +1.9    n/a        0     16,186 um2    7e6e949
   fast_eco, development sign-off       +11.4      0         +1.7    n/a        0     16,186 um2    7e6e949
   eco3, scan_en, 3 ps   GDS            +5.3       0         +7.2    n/a        0     not kept      fad0add
   eco3, scan_en, padded GDS            +5.3       0         +7.2    n/a        0     not kept      fad0add + trial
   eco3, scan_en, missed GDS            +6.0       0         +1.6    n/a        0     16,263 um2    9f10bfd
   eco3, dev. run 2      sign-off       +7.1       0         +4.6    n/a        0     16,263 um2    9f10bfd
   fast_eco, scan_en 3ps GDS            +8.9       0         +4.8    n/a        0     not kept      fad0add
   fast_eco, padded      GDS            +6.4       0         +4.6    n/a        0     not kept      fad0add + trial
   fast_eco, missed      GDS            +9.8       0         +1.9    n/a        0     16,176 um2    9f10bfd
   fast_eco, dev. run 2  sign-off       +11.5      0         +1.9    n/a        0     16,176 um2    9f10bfd
   ===================== ============== ========== ========= ======= ========== ===== ============= ===========

.. table:: Records

   ========================= =================================================
   record                    runs
   ========================= =================================================
   synthesis_pipelines.rst   synthesis at four, three and two pipelines
   placement_density.rst     placement at densities of 0.62 and 0.75
   clock_tree_hold.rst       the clock trees and their hold repair
   macro_pin_access.rst      the first and second routes
   first_route.rst           the third route and its clock tree check
   signoff_1.rst             the first whole sign-off
   signoff_2.rst             the second whole sign-off, with its report
                             excerpt and failing items in ``signoff_2/``
   signoff_3.rst             the third whole sign-off and the project's
                             scripts on its layout
   signoff_4.rst             the fourth whole sign-off from a clean build
                             at RTL freeze, which wrote ``signoff.csv``;
                             excerpts in ``signoff_4/``
   eco.rst                   the kit-update ECO of sign-off 5, and the
                             first trial on the fourth sign-off's layout
                             with its partial sign-off; counts and
                             excerpts in ``eco/``
   congestion.rst            the global routing overflow of sign-off 4 and
                             its map, and the runs with the M6 share at 15%
                             and with routability aimed at 90%
   hold_margin.rst           the worst setup and hold paths of sign-off 4,
                             the worst hold path in each timer, and what
                             the kit update does to hold
   signoff_5.rst             the fifth whole sign-off, of both builds from
                             one clean build with the cleanup RTL, which
                             wrote ``signoff.csv``; excerpts, worst paths
                             and the scripts' results in ``signoff_5/``
   eco2.rst                  the functional ECO of release 1.1: the
                             costing of two forms of the fix, the stage's
                             timing, counts and checks, in ``eco2/``
   signoff_6.rst             the sixth whole sign-off, of all three builds
                             from a clean checkout, which wrote
                             ``signoff.csv``; excerpts and the scripts'
                             results in ``signoff_6/``
   fast.rst                  the fast build of release 1.2: its trial
                             synthesis and placement, its first route and
                             sign-off, and the trials of the clock root
                             delay
   signoff_7.rst             the seventh whole sign-off, of all four builds
                             from a clean checkout, which wrote
                             ``signoff.csv``; excerpts and the scripts'
                             results in ``signoff_7/``
   quad_pipe_trial.rst       the derivative's block on the unpatched RTL:
                             outline, placed timing and the grid's via stacks
   quad_pipe_signoff_1.rst   the block's first sign-off runs
   quad_pipe_signoff_2.rst   the block with pins the top can reach and the
                             credit return's budget
   quad_top_outline.rst      the derivative's outline and the band's middle
                             cut
   quad_top_placement.rst    the top's placement with and without regions
   quad_top_pin_access.rst   the top's access to the blocks' pins and the
                             pin rows
   quad_top_clock_tree.rst   the top's clock branch to the blocks
   quad_top_signoff_1.rst    the top's two whole sign-off runs
   quad_signoff_1.rst        the first whole sign-off of both levels of the
                             derivative and their flat timing; excerpts in
                             ``quad_signoff_1/``
   signoff_8.rst             eighth whole sign-off: all six configurations by
                             one ``make signoff`` from a clean checkout, in
                             two lanes, with the derivative's release runs;
                             excerpts in ``signoff_8/``
   quad_top_congestion.rst   the top's global-route overflow by cause, three
                             attempts, and the congestion maps
                             ``quad_top_congestion_before.png`` and
                             ``quad_top_congestion_after.png``; for release
                             1.4 the threshold write bus, three more
                             attempts over several seeds, the band's cut
                             count, and the maps
                             ``quad_top_congestion_release13.png`` and
                             ``quad_top_congestion_release14.png``
   signoff_9.rst             ninth whole sign-off: release 1.4, all six
                             configurations by one ``make signoff`` from a
                             clean checkout of ``acc2d9d``, with the
                             derivative's release runs; excerpts in
                             ``signoff_9/``
   takeover_eco.rst          release 1.5: the takeover correction by ECO on
                             the functional ECO and fast layouts, what each
                             query found, the forms that were routed, the
                             cells added and resized, with excerpts in
                             ``takeover_eco/`` and the development runs'
                             in ``release15_dev/``
   scan_enable.rst           release 1.5: ``scan_en`` timed in shift, what it
                             missed on the released layouts, the three
                             forms of the stages' hold repair, the
                             development runs of the kept layouts, with
                             excerpts in ``scan_enable/``; the pictures
                             ``layout_eco3.png`` and ``layout_fast_eco.png``
                             are of these layouts, the ECO's cells in black
   interleaved_ways.rst      frame-interleaved throughput with the context
                             ways grouped: the bound of single-port ways,
                             the directed case on every RTL copy and three
                             attempts at a mend, as patches in
                             ``interleaved_ways/``
   ========================= =================================================

The RTL was frozen at ``d44321b``, and changed after that only for the
cleanup of replaced command entries (design review R18 and R45 to R57)
and the toggle way choice (R58). The outline is fixed in
``flow/outline.mk`` at 291.60 x 145.80 um from the frozen RTL's synthesis.
The hold column of the cleanup RTL's slack row is the shift hold miss of
the misplaced lockup latch. The derivative's RTL was frozen at
``756e659``, and its outline is fixed in ``flow/quad_outline.mk`` at
401.760 x 200.880 um. Its overflow is the global router's sum over gcell
edges, and its area is that of the level's own cells and macros, a block
copy counting as one macro at the top.

``layout_quad_top.png`` is the routed top of the four-pipeline derivative
in its first whole sign-off, drawn by ``make quad-top-image``, and
``quad_pipe_layout.png`` its routed block with the global-route usage.
``layout_fast.png`` is the routed fast build of sign-off 7, drawn by ``make
fast-image``. ``layout_eco2.png`` is the routed functional ECO build of sign-off 6, with
the cells that the ECO added in black, drawn by ``make eco2-image``.
``layout.png`` is the routed original build of sign-off 5 with its
standard cells coloured by unit and its macros labelled, drawn by ``make
image``. ``congestion.png`` is the map of sign-off 4's global route, drawn by the
flow's ``congestion-map`` target. Both come from
``scripts/layout_image.py``.
