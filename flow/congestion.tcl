# trial global route of the placed design, for the congestion map and the routing overflow
read_db $::env(CONGESTION_DATABASE)
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(CONGESTION_REPORT)
