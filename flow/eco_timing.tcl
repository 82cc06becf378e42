set platform $::env(KIT_PLATFORM)
source $::env(PROJECT_ROOT)/flow/eco_util.tcl
read_corners $platform
read_db $::env(TIMING_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# the layout's own parasitics where it has them, else extracted with the scaled rules
set spef $::env(TIMING_SPEF)
if {![file exists $spef]} {
  set spef $::env(TIMING_REPORT).spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

set report [open $::env(TIMING_REPORT) w]
report_stage $::env(TIMING_STAGE) $report $::env(TIMING_REPORT).paths
close $report
