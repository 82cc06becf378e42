set corner $::env(VIEW_CORNER)
foreach liberty $::env(VIEW_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(VIEW_DATABASE)
source $::env(KIT_PLATFORM)/setRC.tcl
read_spef $::env(VIEW_SPEF)

# the top times its own drivers, so the model comes from constraints without the ports' driving
# cell, which write_timing_model would otherwise add to every arc
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name exa_pipe_$corner $::env(VIEW_LIB)

# clock insertion at the register and macro clock pins, for the top's tree, once a corner
if {![info exists ::env(VIEW_REPORT)]} {
  exit
}
set registers {}
set macros {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend macros $arrival
  } else {
    lappend registers $arrival
  }
}
set report [open $::env(VIEW_REPORT) w]
puts $report "exa_pipe clock insertion from the clk pin, corner $corner, ps"
foreach {label values} [list registers $registers macros $macros] {
  puts $report [format "%-10s %5d pins  min %6.1f  mean %6.1f  max %6.1f" $label [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
close $report
