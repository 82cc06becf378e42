set corner $::env(HANDOFF_CORNER)
foreach liberty $::env(HANDOFF_LIBERTY_$corner) {
  read_liberty $liberty
}
read_db $::env(HANDOFF_DATABASE)

# the chip times its own drivers, so the model comes from constraints without the ports' driving
# cell, which write_timing_model would otherwise add to every arc
read_sdc $::env(HANDOFF_MODEL_SDC)
source $::env(HANDOFF_KIT)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name kasai_exa_$corner $::env(HANDOFF_DIR)/kasai_exa_$corner.lib

# port timing with the neighbours' drivers, as the block is signed off
read_sdc $::env(HANDOFF_DRIVER_SDC)
set report [open $::env(HANDOFF_REPORT) w]
puts $report "kasai_exa port timing, corner $corner, mode func, ps"
puts $report "database $::env(HANDOFF_DATABASE)\n"
puts $report [format "%-24s %-6s %8s  %s" interface check slack path]

proc worst {label check args} {
  set slack ""
  set path ""
  foreach end [find_timing_paths {*}$args -path_delay [dict get {setup max hold min} $check] -group_path_count 1] {
    if {$slack eq "" || [get_property $end slack] < $slack} {
      set slack [get_property $end slack]
      set path "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
    }
  }
  if {$slack eq ""} {
    set slack untimed
  } else {
    set slack [format %.1f $slack]
  }
  puts $::report [format "%-24s %-6s %8s  %s" $label $check $slack $path]
}

foreach check {setup hold} {
  worst "descriptor in" $check -from [get_ports {desc_valid[*] desc_data[*]}]
  worst "descriptor ready out" $check -to [get_ports {desc_ready[*]}]
  worst "event out" $check -to [get_ports {ev_valid[*] ev_data[*]}]
  worst "event ready in" $check -from [get_ports ev_ready]
}
worst "resets" setup -from [get_ports {core_rst_n ts_rst_n}]
worst "scan in" setup -from [get_ports {scan_in[*]}]
worst "scan out" setup -to [get_ports {scan_out[*]}]

# clock insertion at the register and macro clock pins
with_output_to_variable latency {report_clock_latency -digits 1}
puts $report "\n$latency"
close $report
