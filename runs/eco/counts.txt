# instances of the ECO by cell, written by flow/eco.tcl as eco_counts.txt; the lists stay in the build
added AND3x1_ASAP7_75t_L 143
added AND3x1_ASAP7_75t_SL 3
added AO31x2_ASAP7_75t_L 143
added AO31x2_ASAP7_75t_SL 3
added OA31x2_ASAP7_75t_L 119
added OR3x1_ASAP7_75t_L 119
removed AO33x2_ASAP7_75t_L 143
removed AO33x2_ASAP7_75t_SL 3
removed OA33x2_ASAP7_75t_L 119
total added 530, removed 265, resized 0, moved 0
