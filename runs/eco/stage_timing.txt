# the ECO stage's own timing on sign-off 5's database under the scaled RC, written by flow/eco.tcl as eco_timing.rpt (flow extraction, both corners in one session)
TIMING start      slow  setup    56.3 ps     0 failing   hold    17.1 ps     0 failing
TIMING start      fast  setup   228.1 ps     0 failing   hold     5.2 ps     0 failing
TIMING start      limits slew 0 capacitance 0 fanout 0 violations
BANNED AO33x2_ASAP7_75t_L 189
BANNED OA33x2_ASAP7_75t_L 263
BANNED AO33x2_ASAP7_75t_SL 5
BANNED OA33x2_ASAP7_75t_SL 1
TIMING replaced   slow  setup    25.5 ps     0 failing   hold    17.0 ps     0 failing
TIMING replaced   fast  setup   223.5 ps     0 failing   hold     5.1 ps     0 failing
TIMING replaced   limits slew 0 capacitance 0 fanout 0 violations
