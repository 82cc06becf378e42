Written by ``make worst-paths`` (``scripts/worst_paths.tcl``) on the routed original build of sign-off 5, one corner per session, with the flow's SPEF.

.. table:: Worst setup paths, func mode at SS

   =================================================  ==========================================================  ==========  ===========  =======  ==========
   start                                              end                                                         slack (ps)  logic depth  buffers  SRAM
   =================================================  ==========================================================  ==========  ===========  =======  ==========
   u_config.g_link[5].stale_increment[0]/QN           u_config.g_link[5].stale_value[31]/D                        63.6        16           1        no
   g_pipe[1].u_pipe.s5[88]/QN                         g_pipe[1].u_pipe.s6_pointer_equal/D                         65.6        13           5        no
   u_config.g_link[3].stale_increment[0]/QN           u_config.g_link[3].stale_value[31]/D                        68.3        17           1        no
   g_pipe[0].u_pipe.s6_same_index[0]/QN               g_pipe[0].u_pipe.s7_effect[141]/D                           69.1        23           4        no
   g_pipe[0].u_pipe.s6_same_index[0]/QN               g_pipe[0].u_pipe.s7_effect[126]/D                           70.1        23           3        no
   g_pipe[0].u_pipe.g_key[0].u_key.u_macro/rd_out[2]  g_pipe[0].u_pipe.g_context[0].u_context.u_macro/addr_in[7]  71.1        9            3        from, into
   g_pipe[0].u_pipe.head_request[71]/QN               g_pipe[0].u_pipe.g_key[1].u_key.u_macro/we_in               71.7        11           5        into
   g_pipe[0].u_pipe.s7[144]/QN                        g_pipe[0].u_pipe.u_cache.g_word[14].u_gate.u_icg/ENA        71.8        11           3        no
   ev_ready                                           u_merge.hold_count[1]/D                                     72.7        5            4        no
   g_pipe[0].u_pipe.u_cache.g_word[5].way_q/QN        g_pipe[0].u_pipe.g_context[1].u_context.u_macro/wd_in[0]    73.4        9            7        into
   =================================================  ==========================================================  ==========  ===========  =======  ==========

.. table:: Worst hold paths, func mode at FF

   =========================================  =========================================  ==========  ===========  =======  ====
   start                                      end                                        slack (ps)  logic depth  buffers  SRAM
   =========================================  =========================================  ==========  ===========  =======  ====
   g_pipe[0].u_pipe.record[26]/QN             g_pipe[0].u_pipe.record[86]/SI             4.9         0            0        no
   u_merge.g_hold[1].held[72]/QN              u_merge.g_fifo[2].g_entry[0].word[69]/SI   5.6         0            0        no
   g_slot[3].u_slot.entry[1][169]/QN          g_pipe[0].u_pipe.skid_request[24]/SI       5.8         0            0        no
   g_slot[3].u_slot.entry[1][195]/QN          g_slot[3].u_slot.entry[1][171]/SI          5.9         0            0        no
   u_merge.g_fifo[2].g_entry[1].word[126]/QN  u_merge.g_fifo[2].g_entry[2].word[126]/SI  6.0         0            0        no
   u_merge.g_fifo[2].g_entry[1].word[40]/QN   u_merge.g_fifo[2].g_entry[6].word[40]/SI   6.0         0            0        no
   u_config.record[69]/QN                     u_merge.g_fifo[2].g_entry[6].word[42]/SI   6.1         0            0        no
   g_slot[3].u_slot.entry[1][183]/QN          g_slot[3].u_slot.entry[2][195]/SI          6.1         0            0        no
   u_merge.transport_record[331]/QN           u_merge.g_fifo[2].g_entry[6].word[50]/SI   6.2         0            0        no
   u_merge.ev_data[22]/QN                     u_merge.ev_data[28]/SI                     6.4         0            0        no
   =========================================  =========================================  ==========  ===========  =======  ====

