Takeover correction by ECO (release 1.5)
========================================

Both stages ran in the project's build folder on the functional ECO and
fast layouts that sign-off 9 built byte for byte, with sign-off's own
extraction of each start layout (``--only parasitics``, about 5 minutes
each). At ``a75d34a`` both were run again and gave the same DEF and
netlist byte for byte. The lines below come from those runs
(``runs/takeover_eco/``).

Functional ECO build (``eco3``)
-------------------------------

The query found the flag of each pipeline at the XOR that drives the
release 1.1 patch's named output, and the pins that the command valid
registers reached in the kit-update layout:

.. code-block:: none

   ECO: eco2_own0_419 reads g_pipe[0].u_pipe.s6_command_address[0] through 1 buffers
   ECO: flag eco2_own0_208 found at eco2_own0_419 (XOR2x1_ASAP7_75t_SL), which drives eco2_own0_command_address_masked_n_0
   ECO: g_pipe[0].u_pipe.s6_command_valid[1] reached _086728_/A before the last ECO, which reads net19940 now
   ECO: _086728_/A now reads eco3_takeover0_command_valid_masked_n_1

Two placements of the mask were routed. Ahead of the release 1.1 mask,
on the registers' own loads, the flag passed through three more gates
before the decision, and the routed
layout missed setup by 92.8 ps on 618 endpoints. Behind it, on the
inverter that each register drove before release 1.1, the routed layout
missed by 3.9 ps on 5 endpoints, and one repair round with new cells
alone closed it.

.. table:: Stage timing, ps (``eco3_stage_timing.txt``)

   ============= ================= ========= ==================================
   step          SS setup          FF hold   cells
   ============= ================= ========= ==================================
   start         +12.4             +4.6      functional ECO layout
   routed        -3.9, 5 failing   +4.6      12 patch cells, 37 nets routed again
   round 1       +6.0              +4.6      109 buffers and inverters, none
                                             of the start cells resized
   sign-off      +7.0              +4.6      development run, SIGNOFF PASS
   ============= ================= ========= ==================================

The stage added 121 cells (``eco3_counts.txt``): the mask (two AO21 and
one inverter in each pipeline), the version patch (six cells) and 109
repair buffers and inverters. It removed and resized none, and moved no
start cell.

Fast build (``fast_eco``)
-------------------------

The fast layout has no net of the flag, so the patch carries its cone,
synthesized alone at 833 ps with 173 ps for the cone (``eco/gates_fast.sdc``).
Three forms were routed.

.. table:: Forms of the fast build's patch, stage timing at SS

   ============================================= =============== ============================
   form                                          first routing   result
   ============================================= =============== ============================
   cone with 293 ps, repair from placement       +10.1 ps, after +10.1 ps with 928 repair
   estimates before routing (the release 1.1                     cells, mostly on start nets
   stage)                                        that repair     that met timing
   the same cone, rounds under sign-off's        -140.1 ps, 680  -36.6 ps after two rounds
   parasitics alone
   cone with 173 ps and tap buffers, rounds      -103.7 ps, 444  +10.0 ps after two rounds
   ============================================= =============== ============================

In the second form the cone's pins loaded ``s7_written_command_way``
with 12 loads and 14.7 fF, so its output took 134 ps, and the cone was
nine gates deep. The kept form puts one tap buffer between each register
and the cone's pins where several of them read it (36 taps), and the
cone is mapped for speed.

.. table:: Stage timing, ps (``fast_eco_stage_timing.txt``)

   ============= =================== ========= ==================================
   step          SS setup            FF hold   cells
   ============= =================== ========= ==================================
   start         +23.5               +1.9      fast layout
   routed        -103.7, 444 failing +1.9      178 patch cells, 325 nets routed again
   round 1       -28.0, 398 failing  +1.9      759 start gates freed to resize
   round 2       +10.0               +1.9      buffers only
   sign-off      +11.4               +1.7      development run, SIGNOFF PASS
   ============= =================== ========= ==================================

The stage added 437 cells (``fast_eco_counts.txt``): 178 of the patch
(two cones of 68 cells, 36 tap buffers and the six cells of the version
patch) and 259
repair buffers and inverters. It resized 73 start cells where they stood
(``fast_eco_resized.txt``) and removed and moved none. Sign-off's hold at
FF reads +1.7 ps against the fast build's +1.9 ps; the stage's own timing
reads +1.9 ps.

Sign-off
--------

Both development runs were whole runs with ``--record`` on these layouts
(``runs/release15_dev/``), and wrote the rows of ``runs/signoff.csv`` that
the release runs compare against.

.. code-block:: none

   SIGNOFF PASS kasai_exa_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kasai_exa_fast_eco: 30 passed; not applicable: antenna, levels, faults, record

Mutants and coverage on the corrected copy equal release 1.1's: 30 of 30
and 17 of 20 in control, with the same three control survivors (98 and
107 in the command map's victim compare, 102 in ``set_may_free``), which
the verification chapter works through; lines 100% and branches 99.74%.
The twelve runs took 7.0 s and 6.8 s in the simulator of the sign-off
command.

The release runs (``--release``) on the same layouts, after the rows were
committed, passed with every figure equal to the development runs' but
the simulator's run time:

.. code-block:: none

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kasai_exa_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kasai_exa_fast_eco: 31 passed; not applicable: antenna, levels, faults

A first pair of release runs ran beside a dry run of the CI and ran the
machine out of memory (47.5 GB used): the fast build's run was killed
(exit 137), and the other was stopped to free memory. Each was run again with four
cores, the two side by side, up to 39.5 GB.

Not run here: the clean ``make signoff`` of all eight configurations.
