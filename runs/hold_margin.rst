Worst paths and the hold margin
===============================

The tables below were written by ``scripts/worst_paths.tcl`` (``36017c2``)
on the routed layout of sign-off 4 (``b414649``): ``6_final.def`` with the
flow's ``6_final.spef``, function mode, one corner a session, in
OpenROAD's timer. The flow's ``worst-paths`` target runs the same script.
Logic depth counts the cells on the data path that are neither buffers,
inverters nor hold cells. The SRAM column tells whether the path starts
from an SRAM read or ends at an SRAM input. Every figure through an SRAM
is an estimate, since the SRAM views are typical only.

.. table:: Worst setup paths, func mode at SS

   ==================================================  ==========================================================  ==========  ===========  =======  ==========
   start                                               end                                                         slack (ps)  logic depth  buffers  SRAM
   ==================================================  ==========================================================  ==========  ===========  =======  ==========
   g_pipe[0].u_pipe.g_key[0].u_key.u_macro/rd_out[8]   g_pipe[0].u_pipe.g_context[0].u_context.u_macro/addr_in[5]  63.9        10           3        from, into
   g_pipe[1].u_pipe.s7[146]/QN                         g_pipe[1].u_pipe.u_cache.g_word[11].u_gate.u_icg/ENA        65.1        11           4        no
   g_pipe[1].u_pipe.g_key[1].u_key.u_macro/rd_out[22]  g_pipe[1].u_pipe.s4_cache_word[88]/D                        65.3        12           4        from
   g_pipe[1].u_pipe.g_key[1].u_key.u_macro/rd_out[22]  g_pipe[1].u_pipe.s4_cache_word[116]/D                       66.1        12           4        from
   g_pipe[0].u_pipe.u_cache.g_word[0].way_q/QN         g_pipe[0].u_pipe.g_context[0].u_context.u_macro/wd_in[85]   67.5        6            4        into
   g_pipe[1].u_pipe.g_key[1].u_key.u_macro/rd_out[22]  g_pipe[1].u_pipe.s4_cache_word[76]/D                        67.9        11           4        from
   g_pipe[0].u_pipe.u_cache.g_word[0].way_q/QN         g_pipe[0].u_pipe.g_context[0].u_context.u_macro/wd_in[16]   68.0        6            5        into
   g_pipe[1].u_pipe.g_key[1].u_key.u_macro/rd_out[22]  g_pipe[1].u_pipe.s4_cache_word[31]/D                        68.2        11           4        from
   g_pipe[0].u_pipe.g_key[0].u_key.u_macro/rd_out[8]   g_pipe[0].u_pipe.g_context[0].u_context.u_macro/addr_in[6]  68.6        10           2        from, into
   g_pipe[0].u_pipe.s7[143]/QN                         g_pipe[0].u_pipe.u_cache.g_word[11].u_gate.u_icg/ENA        69.7        9            6        no
   ==================================================  ==========================================================  ==========  ===========  =======  ==========

.. table:: Worst hold paths, func mode at FF

   =========================================  ========================================  ==========  ===========  =======  ====
   start                                      end                                       slack (ps)  logic depth  buffers  SRAM
   =========================================  ========================================  ==========  ===========  =======  ====
   desc_data[944]                             g_slot[3].u_slot.port_data[176]/D         -3.0        0            2        no
   desc_data[904]                             g_slot[3].u_slot.port_data[136]/D         0.6         0            1        no
   desc_data[908]                             g_slot[3].u_slot.port_data[140]/D         2.9         0            1        no
   desc_data[937]                             g_slot[3].u_slot.port_data[169]/D         5.3         0            1        no
   g_slot[1].u_slot.entry[2][176]/QN          g_slot[1].u_slot.entry[2][168]/SI         5.4         0            0        no
   g_pipe[0].u_pipe.s4[86]/QN                 g_pipe[0].u_pipe.s3[89]/SI                6.0         0            0        no
   u_merge.ev_data[71]/QN                     u_merge.ev_data[104]/SI                   6.2         0            0        no
   desc_data[910]                             g_slot[3].u_slot.port_data[142]/D         6.2         0            1        no
   u_merge.ev_data[82]/QN                     u_merge.ev_data[233]/SI                   6.4         0            0        no
   u_merge.g_fifo[1].g_entry[4].word[105]/QN  u_merge.g_fifo[0].g_entry[1].word[25]/SI  6.4         0            0        no
   =========================================  ========================================  ==========  ===========  =======  ====

What limits them
----------------

Every setup path of the table lies in the lookup loop of a pipeline: the
key ways' read data through the key compare into the context way's
address or the cache words, the cache way register into the context way's
write data, and the last stage into the clock gates of the context cache.
They are set by logic and by the SRAM clocks, not by routing detours. The
worst one spends 240 ps in the key way (its clock to output with the 10%
derate), about 335 ps in ten logic cells, 88 ps in three buffers and 35 ps
in wires. Its key way's clock arrives at 380 ps, 76 ps after that of the
context way that captures the path (303 ps). Both clock paths pass nine
buffers, but the key way's has 24 ps more wire, 19 ps of it from its SRAM
clock buffer up the channel to the clock pin of the upper macro of the
stack, and a slow ``BUFx4`` stage, and it carries the late derate against
the early one of the capture (pessimism removal on the common part returns
11 ps). Two of the three buffers on the data path are hold cells (54 ps)
that the hold requirement of the SRAM address pin (55 ps) put there.

The worst hold paths are the descriptor inputs into the port registers of
slot 3, with one input buffer and at most one hold cell, and scan links
from a flop's ``QN`` to the next ``SI`` with no cell between. The port
budget's ``-min`` of 0 counts from the mean clock arrival, and the port
registers of slot 3 sit on a branch that arrives about 20 ps after the
register that stands for that mean (209 ps against 183 to 192 ps at FF,
derates included).

One path in several timers
--------------------------

.. table:: Hold slack of ``desc_data[944]`` to ``g_slot[3].u_slot.port_data[176]/D`` at FF

   ================================================== =========================== ========
   timer                                              wires                       slack
   ================================================== =========================== ========
   sign-off                                           its own extraction          +0.8 ps
   OpenROAD, fast corner alone                        the flow's SPEF             -3.0 ps
   the flow's timer, fast corner alone                the flow's SPEF             +5.4 ps
   the flow's final report, both corners loaded       the flow's SPEF             -2.0 ps
   the flow's timer, fast corner alone                global-route estimates      +20.8 ps
   the flow's report at global routing, both corners  global-route estimates      +6.5 ps or more
   ================================================== =========================== ========

The timers differ in the register that each takes for the mean clock
arrival of the port budget (sign-off ``u_merge.g_hold[0].held[238]`` at
186.5 ps, OpenROAD ``g_pipe[1].u_pipe.record[16]`` at 183.4 ps, the flow's
timer with the fast corner alone ``u_merge.g_fifo[2].g_entry[2].word[118]``
at 191.8 ps), and in the model of the port's driver (port net and input
buffer 11.9 and 14.4 ps in OpenROAD, 5.3 and 21.0 ps in the flow's timer).
With both corners in one session the flow's timer reads the path 2.8 ps
worse than sign-off.

The flow's last hold repair runs at global routing, with both corners
loaded, on estimated wires, where the path reads at least +6.5 ps (its
report lists no worse endpoint than a scan link at +6.5 ps). The path
falls to its sign-off value only on extracted wires, after the last
repair.

The kit update
--------------

To see what the kit update does to hold, the routed database of sign-off
4 was extracted twice by the layout tool (``extract_parasitics``), with
the platform's rules and with those of the kit copy that ``make
kit-update`` writes (wire capacitance 1.10 times on M1 to M3 and 1.06
times on M4 to M7). Each SPEF was timed by ``scripts/worst_paths.tcl`` at
FF, and the first gives the table above exactly.

.. table:: Hold slack at FF with the installed kit's wire capacitance and the kit update's

   =====================================  =============  ==========
   endpoint                               installed kit  kit update
   =====================================  =============  ==========
   ``g_slot[3].u_slot.port_data[176]/D``  -3.0 ps        -2.4 ps
   ``g_slot[3].u_slot.port_data[136]/D``  +0.6 ps        +2.3 ps
   ``g_slot[3].u_slot.port_data[140]/D``  +2.9 ps        +4.6 ps
   ``g_slot[1].u_slot.entry[2][168]/SI``  +5.4 ps        +5.2 ps
   ``g_pipe[0].u_pipe.s3[89]/SI``         +6.0 ps        +6.2 ps
   ``u_merge.ev_data[104]/SI``            +6.2 ps        +6.1 ps
   ``u_merge.ev_data[233]/SI``            +6.4 ps        +6.3 ps
   =====================================  =============  ==========

The port paths gain up to 1.7 ps, because their data paths, the long nets
from the south-edge pins included, slow down while the clocks of the
capture register and of the reference register move together. The scan
links move by 0.2 ps at most. In the flow's timer with the fast corner
alone, on global-route estimates with the layer RC scaled the same way,
the 200 worst endpoints moved by -0.4 to +0.5 ps, and the clock arrival at
the worst port register by +4.0 ps.

In OpenROAD's timer, 113 endpoints are under 8 ps at FF: 6 port registers,
106 scan links and one SRAM input. In the flow's timer, 104 are under 8 ps
and none under 5 ps.

Conclusion
----------

``HOLD_SLACK_MARGIN`` need not rise for the kit update. The larger wire
capacitance moves the worst hold endpoints by -0.2 to +1.7 ps, mostly in
their favour.

The ECO repairs hold on extracted wires, with both corners loaded in one
session, as the flow's final report times them. In that view the worst
port path reads -2.0 ps today, so the ECO's repair pads it at any margin,
and sign-off, which read that path 2.8 ps better, should then read it
above the margin. A larger margin there would only pad more scan links (104
endpoints are under 8 ps in the flow's timer with the fast corner alone),
for no gain at sign-off.

The thin +0.8 ps of the clean build is not a matter of margin either. Its
last repair sees the port paths on global-route estimates, at +6.5 ps or
more, so any margin up to that value leaves them alone. What would close
it is a hold repair after detailed routing on extracted wires, as the ECO
runs one, or a hold cell on each descriptor input at the port, as the
scan inputs have.

Not run for this record: the ECO itself, and sign-off's timing with the
kit update's extraction, which the ECO's sign-off configuration gives.
