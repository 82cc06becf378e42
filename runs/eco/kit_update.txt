LVT    32 cells banned: 30 of drive xp33 and AO33x2_ASAP7_75t_L, OA33x2_ASAP7_75t_L
RVT    32 cells banned: 30 of drive xp33 and AO33x2_ASAP7_75t_R, OA33x2_ASAP7_75t_R
SLVT   32 cells banned: 30 of drive xp33 and AO33x2_ASAP7_75t_SL, OA33x2_ASAP7_75t_SL
96 cells banned in all, listed in build/kit/asap7/banned_cells.txt
layer RC, capacitance in fF/um
PASS M1            1e-10 ->      1.1e-10  x1.1000 (required x1.1000)
PASS M2         0.184542 ->     0.202996  x1.1000 (required x1.1000)
PASS M3         0.153955 ->      0.16935  x1.1000 (required x1.1000)
PASS M4         0.189434 ->       0.2008  x1.0600 (required x1.0600)
PASS M5         0.171593 ->     0.181889  x1.0600 (required x1.0600)
PASS M6         0.176146 ->     0.186715  x1.0600 (required x1.0600)
PASS M7          0.14703 ->     0.155852  x1.0600 (required x1.0600)
PASS signal     0.173323 ->     0.186033  x1.0733 (required x1.0733)
PASS clock      0.144549 ->     0.153222  x1.0600 (required x1.0600)
extraction rules, sum of the coupling and fringe entries of each layer's tables, in the rules' units
PASS M1       0.00667167 ->   0.00733883  x1.1000 (required x1.1000)
PASS M2        0.0138619 ->    0.0152481  x1.1000 (required x1.1000)
PASS M3         0.015575 ->    0.0171325  x1.1000 (required x1.1000)
PASS M4         0.020224 ->    0.0214374  x1.0600 (required x1.0600)
PASS M5        0.0207129 ->    0.0219557  x1.0600 (required x1.0600)
PASS M6        0.0224003 ->    0.0237443  x1.0600 (required x1.0600)
PASS M7        0.0196337 ->    0.0208117  x1.0600 (required x1.0600)
PASS M8        0.0136684 ->    0.0136684  x1.0000 (required x1.0000)
PASS M9        0.0131701 ->    0.0131701  x1.0000 (required x1.0000)
PASS kit update: build/kit/asap7
