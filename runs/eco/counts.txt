# instances of the ECO on sign-off 5's database by cell, written by flow/eco.tcl as eco_counts.txt; the lists stay in the build
added AND3x1_ASAP7_75t_L 189
added AND3x1_ASAP7_75t_SL 5
added AO31x2_ASAP7_75t_L 189
added AO31x2_ASAP7_75t_SL 5
added OA31x2_ASAP7_75t_L 263
added OA31x2_ASAP7_75t_SL 1
added OR3x1_ASAP7_75t_L 263
added OR3x1_ASAP7_75t_SL 1
removed AO33x2_ASAP7_75t_L 189
removed AO33x2_ASAP7_75t_SL 5
removed OA33x2_ASAP7_75t_L 263
removed OA33x2_ASAP7_75t_SL 1
