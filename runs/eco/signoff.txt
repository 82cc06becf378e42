start layout under the new RC: signoff run signoff/kasai_exa_eco.toml --only slack,electrical -D eco=<copy of the fourth sign-off's results>
PASS  electrical   13 of 13 items passed, 342 s
        pass slew/func/SS: 0 pins over; worst hold9505/Y 0.2712 ns (at most 0.32)
        pass capacitance/func/SS: 0 pins over; worst hold9505/Y 14.5 fF (at most 23.04)
        pass slew/func/FF: 0 pins over; worst g_pipe[1].u_pipe.u_cache.g_word[6].data_q[17]$_DFF_P_/SE 0.1938 ns (at most 0.32)
        pass capacitance/func/FF: 0 pins over; worst hold9505/Y 14.5 fF (at most 23.04)
PASS  slack        36 of 36 items passed, 344 s
        pass setup/func/SS: 0.059605 ns (at least 0), g_pipe[0].u_pipe.g_key[0].u_key.u_macro/rd_out[51] to g_pipe[0].u_pipe.g_context[0].u_context.u_macro/addr_in[5]
        pass output_setup/func/SS: 0.19868 ns (at least 0), u_merge.ev_data[239]$_DFFE_PP_/QN to ev_data[239]
        pass hold/func/SS: 0.01249 ns (at least 0), desc_data[944] to g_slot[3].u_slot.port_data[176]$_DFF_P_/D
        pass output_hold/func/SS: 0.096258 ns (at least 0), u_merge.ev_data[203]$_DFFE_PP_/QN to ev_data[203]
        pass setup/func/FF: 0.24184 ns (at least 0), ev_ready to u_merge.ev_data[198]$_DFFE_PP_/D
        pass output_setup/func/FF: 0.31526 ns (at least 0), u_merge.ev_data[239]$_DFFE_PP_/QN to ev_data[239]
        pass hold/func/FF: 0.001574 ns (at least 0), desc_data[944] to g_slot[3].u_slot.port_data[176]$_DFF_P_/D
        pass output_hold/func/FF: 0.049943 ns (at least 0), u_merge.ev_data[203]$_DFFE_PP_/QN to ev_data[203]
        pass setup/shift/SS: 4.8487 ns (at least 0), scan_lockup/Q to u_timebase.running$_DFF_P_/SI
        pass output_setup/shift/SS: 5.6796 ns (at least 0), g_slot[2].u_slot.desc_ready$_DFF_P_/QN to desc_ready[2]
        pass hold/shift/SS: 0.01249 ns (at least 0), desc_data[944] to g_slot[3].u_slot.port_data[176]$_DFF_P_/D
        pass output_hold/shift/SS: 0.091276 ns (at least 0), g_pipe[0].u_pipe.s4[85]$_DFF_P_/QN to scan_out[10]
        pass setup/shift/FF: 4.8984 ns (at least 0), scan_lockup/Q to u_timebase.running$_DFF_P_/SI
        pass output_setup/shift/FF: 5.8238 ns (at least 0), g_slot[3].u_slot.desc_ready$_DFF_P_/QN to desc_ready[3]
        pass hold/shift/FF: 0.001574 ns (at least 0), desc_data[944] to g_slot[3].u_slot.port_data[176]$_DFF_P_/D
        pass output_hold/shift/FF: 0.041968 ns (at least 0), g_pipe[0].u_pipe.s4[85]$_DFF_P_/QN to scan_out[10]
SIGNOFF PARTIAL kasai_exa_eco (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

ECO layout: signoff run signoff/kasai_exa_eco.toml --only slack,electrical
PASS  electrical   13 of 13 items passed, 314 s
        pass slew/func/SS: 0 pins over; worst hold9505/Y 0.2712 ns (at most 0.32)
        pass capacitance/func/SS: 0 pins over; worst hold9505/Y 14.5 fF (at most 23.04)
        pass slew/func/FF: 0 pins over; worst g_pipe[1].u_pipe.u_cache.g_word[6].data_q[17]$_DFF_P_/SE 0.1938 ns (at most 0.32)
        pass capacitance/func/FF: 0 pins over; worst hold9505/Y 14.5 fF (at most 23.04)
PASS  slack        36 of 36 items passed, 315 s
        pass setup/func/SS: 0.051462 ns (at least 0), g_pipe[0].u_pipe.g_key[0].u_key.u_macro/rd_out[62] to g_pipe[0].u_pipe.g_context[0].u_context.u_macro/addr_in[5]
        pass output_setup/func/SS: 0.19955 ns (at least 0), u_merge.ev_data[239]$_DFFE_PP_/QN to ev_data[239]
        pass hold/func/SS: 0.011528 ns (at least 0), desc_data[944] to g_slot[3].u_slot.port_data[176]$_DFF_P_/D
        pass output_hold/func/SS: 0.097029 ns (at least 0), u_merge.ev_data[203]$_DFFE_PP_/QN to ev_data[203]
        pass setup/func/FF: 0.2418 ns (at least 0), ev_ready to u_merge.ev_data[198]$_DFFE_PP_/D
        pass output_setup/func/FF: 0.31527 ns (at least 0), u_merge.ev_data[239]$_DFFE_PP_/QN to ev_data[239]
        pass hold/func/FF: 0.001534 ns (at least 0), desc_data[944] to g_slot[3].u_slot.port_data[176]$_DFF_P_/D
        pass output_hold/func/FF: 0.049904 ns (at least 0), u_merge.ev_data[203]$_DFFE_PP_/QN to ev_data[203]
        pass setup/shift/SS: 4.8497 ns (at least 0), scan_lockup/Q to u_timebase.running$_DFF_P_/SI
        pass output_setup/shift/SS: 5.6803 ns (at least 0), g_slot[2].u_slot.desc_ready$_DFF_P_/QN to desc_ready[2]
        pass hold/shift/SS: 0.011528 ns (at least 0), desc_data[944] to g_slot[3].u_slot.port_data[176]$_DFF_P_/D
        pass output_hold/shift/SS: 0.092161 ns (at least 0), g_pipe[0].u_pipe.s4[85]$_DFF_P_/QN to scan_out[10]
        pass setup/shift/FF: 4.8991 ns (at least 0), scan_lockup/Q to u_timebase.running$_DFF_P_/SI
        pass output_setup/shift/FF: 5.8238 ns (at least 0), g_slot[3].u_slot.desc_ready$_DFF_P_/QN to desc_ready[3]
        pass hold/shift/FF: 0.001534 ns (at least 0), desc_data[944] to g_slot[3].u_slot.port_data[176]$_DFF_P_/D
        pass output_hold/shift/FF: 0.041984 ns (at least 0), g_pipe[0].u_pipe.s4[85]$_DFF_P_/QN to scan_out[10]
figures: setup_slack_func_SS_ns=0.051462 hold_slack_func_SS_ns=0.011528 setup_slack_func_TT_ns=0.19108 hold_slack_func_TT_ns=0.006327 setup_slack_func_FF_ns=0.2418 hold_slack_func_FF_ns=0.001534 setup_slack_shift_SS_ns=4.8497 hold_slack_shift_SS_ns=0.011528 setup_slack_shift_TT_ns=4.882 hold_slack_shift_TT_ns=0.006327 setup_slack_shift_FF_ns=4.8991 hold_slack_shift_FF_ns=0.001534 period_ns=0.909 period_core_clk_ns=0.909 period_ts_clk_ns=4 setup_slack_ns=0.051462 hold_slack_ns=0.001534
SIGNOFF PARTIAL kasai_exa_eco (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

ECO layout: signoff run signoff/kasai_exa_eco.toml --only frozen,routing,drc
PASS  frozen       4 of 4 items passed, 229 s
        pass pins: 0 changes
        pass pin_order: 0 changes
        pass outline: 0 changes
        pass clock_tree: 0 changes
PASS  routing      6 of 6 items passed, 643 s
        pass inside: 0 signal nets have a wire or pin wholly outside the die
        pass opens: 0 of 99835 signal nets open
        pass rules: 0 violations
        pass shorts: 0 shorts
        pass top_layer: 0 nets above M7
        pass top_supply_layer: 0 nets above M9
        note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
PASS  drc          3 of 3 items passed, 1001 s
        pass gds/wires: 0 wires, vias or pins of the database are missing from the GDS
        pass gds/cells: 0 cells differ between the GDS and the database
        pass deck: ran 258 rules; markers in OUT/drc/violations.txt
        note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
        note: the deck ran on 90 of the die's 450 windows; --seed draws others
        note: 99509 markers lie in 15 rules that stock blocks break too, and are not judged
figures: cells_added=530 cells_removed=265 cells_resized=0 cells_moved=0 nets_rerouted=1741 wire_length_um=8.1689e+05 vias=1.1457e+06 wire_length_M1_um=0 wire_length_M2_um=1.0822e+05 wire_length_M3_um=1.8747e+05 wire_length_M4_um=1.7769e+05 wire_length_M5_um=1.2843e+05 wire_length_M6_um=1.5809e+05 wire_length_M7_um=56984 wire_length_M8_um=0 wire_length_M9_um=0 wire_length_Pad_um=0 router_violations=0 drc_violations=0 drc_stock_markers=99509
SIGNOFF PARTIAL kasai_exa_eco (not signed off): 3 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
