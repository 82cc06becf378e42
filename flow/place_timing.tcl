# placed timing at the slow corner in function mode: worst slack, failing endpoints and the worst paths
set platform $::env(PLATFORM_DIR)
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*] \
    [glob $platform/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(TIMING_DATABASE)
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report

# failing endpoints by unit, with the worst slack of each
set units {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set name [get_full_name [$end pin]]
  set unit [join [lrange [split [regsub {\$.*} $name ""] .] 0 end-1] .]
  set start [get_full_name [get_property $end startpoint]]
  set slack [expr {[$end slack] * 1e12}]
  if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 1]} {
    dict set units $unit [list [expr {[dict exists $units $unit] ? [lindex [dict get $units $unit] 0] + 1 : 1}] $slack $start]
  } else {
    dict set units $unit [lreplace [dict get $units $unit] 0 0 [expr {[lindex [dict get $units $unit] 0] + 1}]]
  }
}
set channel [open $::env(TIMING_REPORT).units w]
foreach {unit entry} [lsort -stride 2 -index {1 1} -real $units] {
  lassign $entry count slack start
  puts $channel [format "%-60s %6d %8.1f  %s" $unit $count $slack $start]
}
close $channel
