# outline frozen at RTL freeze, from the first synthesis at two pipelines (flow/size.tcl, make outline):
# cells 12,636 um2, scan swap 1,633 um2, taps 210 um2 and macros 11,236 um2 fill 61.9% of this core
export CORE_AREA = 1.080 1.080 290.520 144.720
export DIE_AREA = 0 0 291.600 145.800
