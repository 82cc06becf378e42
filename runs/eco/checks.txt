make banned-check
PASS banned_cells: 0 of 97383 instances are of the 96 banned cells

make banned-check-bad
AO33x2_ASAP7_75t_L            1  u_third
FAIL banned_cells: 1 of 3 instances are of the 96 banned cells

make eco-check-place
PASS outline: 291.60 x 145.80 um, ratio 2.000
PASS utilization: 65.3% of the core after placement
PASS free_rows: 41.6% of the row area is free (at least 8%)
PASS macro_count: 12 macros, 12 expected
PASS macro_orientation: every macro fixed, mirrored top to bottom
PASS macro_band: 12 in the north band
PASS macro_pins_face_channels: every pin edge faces a channel
PASS macro_pipeline_order: macro groups run west to east by pipeline
PASS channels: 4 channels, blocked and empty
PASS row_taps: 854 rows, each with a tap
PASS pin_sides: interface pins south, clocks, resets and scan west, all on M1 to M7
PASS south_order: 1291 pins in the interface order
PASS routing_layers: signals limited to M7
PASS scan_flops: 22395 scan flops, 0 without scan
PASS scan_chains: 16 chains of 1399 or 1400 flops
PASS scan_enable: 22477 of 22477 scan and clock-gate enables on the scan_en tree, largest fanout 32
16 passed, 0 failed

make kit-update-bad (the installed kit, unscaled), last lines
FAIL M1: 1.96493e-05 became 1.96493e-05, not x1.10
FAIL M1: 3.55326e-05 became 3.55326e-05, not x1.10
FAIL M1: 3.03438e-05 became 3.03438e-05, not x1.10
kit update: 16 capacitance figures of /opt/orfs/flow/platforms/asap7 are not scaled as required
