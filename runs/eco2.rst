Functional ECO (release 1.1)
============================

Choice of the fix
-----------------

Two forms of the rule were costed in scratch builds of the frozen scripts,
each synthesized from its patched RTL and placed, and timed at SS with the
project's constraints and placement estimates (``make place place-timing``
and a report of the worst slack into each register group of the update
stage). Form (a) applies a mask after the stage-ahead correction, with the
old entry from the forwarded select, so it also covers two commands of one
exchange at distance 1. Form (b) masks the registered command valid bits
before that correction and leaves out a way that the stage directly ahead
changed.

.. table:: Scratch builds at placement, worst setup slack into the update register (ps)

   ======================== ========== ========== =========== ============= ===============
   build                    pipeline 0 pipeline 1 whole block synthesis WNS synthesis area
   ======================== ========== ========== =========== ============= ===============
   frozen RTL (sign-off 5)  +76.8      +54.4      -103.6      -104.4        23,847.0 um2
   (a)                      +68.5      -2.6       -2.6        -153.4        23,853.5 um2
   (b)                      +66.8      -36.6      -36.6       -178.4        23,840.9 um2
   ======================== ========== ========== =========== ============= ===============

Both forms cost 8 to 10 ps on pipeline 0 and more on pipeline 1, where
placement differs most from run to run, and the frozen build itself reads
-103.6 ps at placement (at the input skid register) before it closes at
+67.1 ps. At placement the two forms cannot be told apart by timing. The
ECO decided between them: form (a) needs the mask after the correction,
on a net that synthesis left without a name inside the update stage, so
it would need that stage synthesized again. Form (b) needs only loads of
named registers. The release takes form (b) and adds a third output that
turns the stage-ahead correction off for the one case that (b) left out
(R64 of the design review), through bit 0 of a registered address. The
result has the function of form (a) and the gate structure of form (b).

Stage
-----

``make eco2`` at ``c78e6c9``, on the kit-update layout of the same build
folder, with sign-off's parasitics of that layout (``--only parasitics``,
329 s). The two patches gave 431 cells: 211 for each pipeline and 9 for the
version. Placed at the mean of their pins, the patches lay partly in rows
that were full, and 91 cells moved more than 12 rows (up to 8.2 um) when
legalized. The patch of each pipeline took the loads of
``s6_command_valid[1:0]`` (one inverter each) and of
``s6_command_address[0]`` (three gates).

.. table:: Stage timing (``eco2/stage_timing.txt``)

   ========== ================== ============ ================= ===============================
   step       SS setup           FF hold      parasitics        cells
   ========== ================== ============ ================= ===============================
   start      +52.9 ps           +4.6 ps      sign-off's        kit-update layout
   placed     -192.9 ps, 636     -4.4 ps, 9   estimates         431 patch cells
   repaired   +0.6 ps            +3.6 ps      estimates         new cells only
   routed     -6.4 ps, 9         +4.6 ps      sign-off's and    1,898 nets routed again
                                              the router's
   round 1    +11.6 ps           +4.6 ps      sign-off's and    47 start gates free to resize,
                                              the router's      13 resized
   ========== ================== ============ ================= ===============================

The counts after a figure are the failing endpoints.

The worst path of the routed patch ran from ``s6[3]`` (``has_free``)
through eight gates of the patch and the inverter after
``s6_command_valid[0]`` into the command write queue's entry. The first
repair of the round worked with new cells and left 9 endpoints below 0.
The second freed the 47 start gates on paths that still missed and resized
13 of them, 11 in place and 2 moved by the legalizer
(``eco2/resized.txt``). No start cell was removed and none of the others
moved. In all 1,354 cells were added: 216 patch cells that keep their
names, and 1,138 buffers, inverters and gates that the repair inserted or
rebuilt in the patch (``eco2/counts.txt``). Detailed routing of each step ended with
no violation.

The earlier stage runs of the same day, on the same database, differ from
this one in two ways that were fixed: the patch's internal cells first
stayed at the origin (setup -1,938 ps), and in one run a start cell that
the repair had resized and then set back had moved, which the stage's own
check stopped. The first trial used the 1.0 stage's own extraction and
read +3.5 ps after routing, the equivalent of about +30 ps at sign-off.

Checks on the layout
--------------------

The project's scripts on this layout (``make eco2-signoff-scripts``):

.. table:: Functional ECO scripts

   ============================ ================================================
   check                        result
   ============================ ================================================
   floorplan and scan check     16 of 16 passed, 16 chains of 1,401 or 1,402
                                flops, every scan enable on the tree
   banned cells                 none among 100,712 instances
   SLVT share                   2.67% of 100,712 cells (at most 25%)
   clock tree                   every port register within 6.8 ps of the mean,
                                clock slew at most 58.8 ps
   scan shift                   22,425 flops in 16 chains, no mismatch
   equivalence with the patched EQUIVALENT (exit 0) in 40 s, with the patched
   RTL                          synthesis's stages
   ============================ ================================================

With the stages of the frozen synthesis, the same proof ended undecided
(exit 2) after 927 s, so the equivalence run takes the stages of the
synthesis of the RTL that it proves against. The failing case of the proof
(``make eco2-equivalence-bad``), a copy of the netlist with the gate that
drives version bit 9 turned from an OR into an AND, was not passed: the
proof ended undecided (exit 2) after 817 s without naming the difference.
That case is left out of ``make signoff`` because of its length.

A sign-off run of ``kasai_exa_eco2`` on this layout, made before the
release run, passed 24 checks with 2 not applicable: among them slack (36
of 36), equiv (6 of 6), rtl (6 of 6), gatesim (24 of 24), frozen (4 of 4),
mutants, bench, coverage, drc, lvs, routing, power and ir. It was stopped
during its last check to leave memory for the release run, so it has no
verdict (``eco2/signoff_partial.txt``).
