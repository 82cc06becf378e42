set corner $::env(HANDOFF_CORNER)
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(HANDOFF_DATABASE)
read_sdc $::env(HANDOFF_SDC)
source $::env(HANDOFF_KIT)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# rising arrival at every core_clk pin of the top: its own registers, and the blocks' clock pins
set registers {}
set blocks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set arrival [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  if {[get_property $cell ref_name] eq "exa_pipe"} {
    dict set blocks [get_full_name $pin] $arrival
  } else {
    dict set registers [get_full_name $cell] $arrival
  }
}
if {![dict size $registers] || [dict size $blocks] != 4} {
  error "core_clk reaches [dict size $registers] registers and [dict size $blocks] block clock pins of the top"
}

# the top's registers at each port group: the first stage behind the inputs, the last ahead of the outputs
set groups {
  "descriptor in" from {desc_valid[*] desc_data[*]}
  "descriptor ready out" to {desc_ready[*]}
  "event out" to {ev_valid[*] ev_data[*]}
  "event ready in" from {ev_ready}
}
set members {}
foreach {group direction ports} $groups {
  dict set members $group {}
  foreach end [find_timing_paths -$direction [get_ports $ports] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $end [expr {$direction eq "from" ? "endpoint" : "startpoint"}]]
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $name]} {
      dict set members $group $name 1
    }
  }
}

# a group's arrivals midway between the early and the late edge, as the project's clock tree
# figures take them, and the mean of the late edge alone
proc figures {values} {
  set late [lmap value $values {lindex $value 1}]
  set middle [lmap value $values {expr {([lindex $value 0] + [lindex $value 1]) / 2.0}}]
  list [llength $values] [tcl::mathfunc::min {*}$middle] [tcl::mathfunc::max {*}$middle] \
    [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
}

set report [open $::env(HANDOFF_REPORT) w]
puts $report "kasai_exa core_clk insertion from the core_clk pin, corner $corner, mode func, ps"
puts $report "database $::env(HANDOFF_DATABASE)\n"
puts $report [format "%-24s %6s %8s %8s %8s %10s" pins count min max mean "mean late"]
set line "%-24s %6d %8.1f %8.1f %8.1f %10.1f"
puts $report [format $line "top registers" {*}[figures [dict values $registers]]]
foreach {group direction ports} $groups {
  set names [dict keys [dict get $members $group]]
  if {![llength $names]} {
    puts $report [format "%-24s %6d" $group 0]
    continue
  }
  puts $report [format $line $group {*}[figures [lmap name $names {dict get $registers $name}]]]
}
foreach name [lsort -dictionary [dict keys $blocks]] {
  puts $report [format $line $name {*}[figures [list [dict get $blocks $name]]]]
}

# a block's own insertion, from its clock pin to its registers, comes from its views' report and
# adds to the latest arrival at its pin
if {[info exists ::env(HANDOFF_BLOCK_CLOCK)]} {
  set channel [open $::env(HANDOFF_BLOCK_CLOCK)]
  if {![regexp -line {^registers\s+(\d+) pins\s+min\s+(\S+)\s+mean\s+(\S+)\s+max\s+(\S+)} [read $channel] -> count low inside high]} {
    error "no register line in $::env(HANDOFF_BLOCK_CLOCK)"
  }
  close $channel
  set pins [lsort -real [lmap name [dict keys $blocks] {lindex [dict get $blocks $name] 1}]]
  puts $report [format "\nblock registers, late: %d a block, %.1f to %.1f ps from the block's pin (mean %.1f), so %.1f to %.1f ps from core_clk (mean %.1f to %.1f)" \
    $count $low $high $inside [expr {[lindex $pins 0] + $low}] [expr {[lindex $pins end] + $high}] \
    [expr {[lindex $pins 0] + $inside}] [expr {[lindex $pins end] + $inside}]]
}
close $report
puts "wrote $::env(HANDOFF_REPORT): [dict size $registers] registers, [dict size $blocks] block clock pins"
