TIMING start      slow  setup    50.1 ps     0 failing   hold    14.8 ps     0 failing
TIMING start      fast  setup   234.1 ps     0 failing   hold     5.3 ps     0 failing
TIMING start      limits slew 0 capacitance 0 fanout 0 violations
BANNED AO33x2_ASAP7_75t_L 143
BANNED OA33x2_ASAP7_75t_L 119
BANNED AO33x2_ASAP7_75t_SL 3
TIMING replaced   slow  setup    39.7 ps     0 failing   hold    14.7 ps     0 failing
TIMING replaced   fast  setup   234.1 ps     0 failing   hold     5.3 ps     0 failing
TIMING replaced   limits slew 0 capacitance 0 fanout 0 violations
TIMING start/func slow  setup    50.0 ps     0 failing   hold    14.8 ps     0 failing
TIMING start/func fast  setup   234.0 ps     0 failing   hold     5.2 ps     0 failing
TIMING start/func limits slew 0 capacitance 0 fanout 0 violations
TIMING eco/func   slow  setup    39.3 ps     0 failing   hold    14.7 ps     0 failing
TIMING eco/func   fast  setup   234.0 ps     0 failing   hold     5.3 ps     0 failing
TIMING eco/func   limits slew 0 capacitance 0 fanout 0 violations
TIMING start/shift slow  setup  4845.3 ps     0 failing   hold    14.8 ps     0 failing
TIMING start/shift fast  setup  4897.2 ps     0 failing   hold     5.2 ps     0 failing
TIMING start/shift limits slew 0 capacitance 0 fanout 0 violations
TIMING eco/shift  slow  setup  4846.2 ps     0 failing   hold    14.7 ps     0 failing
TIMING eco/shift  fast  setup  4897.7 ps     0 failing   hold     5.3 ps     0 failing
TIMING eco/shift  limits slew 0 capacitance 0 fanout 0 violations
