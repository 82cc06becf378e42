# libraries of both corners, each flavour that the flow reads and the SRAM views
proc read_corners {platform} {
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach flavour {LVT SLVT} {
      foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${tag}_nldm_2*.lib*]] {
        read_liberty -corner $corner $lib
      }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  }
}

proc failing {corner delay} {
  llength [find_timing_paths -corner $corner -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
}

# worst slack and failing endpoints at each corner, limit violations, and the worst paths
proc report_stage {stage report paths} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set line [format "TIMING %-10s %-5s setup %7.1f ps %5d failing   hold %7.1f ps %5d failing" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [failing $corner max] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [failing $corner min]]
    puts $line
    puts $report $line
  }
  set line [format "TIMING %-10s limits slew %d capacitance %d fanout %d violations" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  puts $line
  puts $report $line
  flush $report
  report_checks -path_delay max -corner slow -group_path_count 5 -format end > $paths
  report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $paths
  report_checks -path_delay max -corner slow -fields {slew cap fanout} >> $paths
  report_checks -path_delay min -corner fast -fields {slew cap fanout} >> $paths
}
