# the views of one cell, slowest corner first, each read as the timer's library of its corner
set cell $::env(CHECK_CELL)
set clock_pin $::env(CHECK_CLOCK)
set corners {}
set views {}
foreach view $::env(CHECK_VIEWS) {
  if {![regexp {^([^=]+)=(.+)$} $view -> corner file]} {
    error "CHECK_VIEWS wants CORNER=FILE words, not '$view'"
  }
  lappend corners $corner
  dict set views $corner $file
}
if {[llength $corners] < 2} {
  error "CHECK_VIEWS names [llength $corners] views; the order of corners needs two or more"
}

set faults {}
proc fault {rule detail} {
  dict lappend ::faults $rule $detail
}

# a command whose errors and warnings are faults of the view
proc quiet {rule command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set output [sta::redirect_string_end]
  if {$failed} {
    fault $rule $message
  }
  foreach warning [regexp -all -inline -line {^Warning.*$} $output] {
    fault $rule $warning
  }
  return [expr {!$failed}]
}

define_corners {*}$corners
foreach corner $corners {
  set file [dict get $views $corner]
  if {![file readable $file]} {
    fault read "$corner: no file $file"
    continue
  }
  if {[quiet read [list read_liberty -corner $corner $file]] && ![llength [get_lib_cells -quiet */$cell]]} {
    fault read "$corner: [file tail $file] holds no cell $cell"
  }
}

# one instance of the cell with nothing attached, so that each arc is read at zero input slew and
# zero load, the same point of its table at every corner
set probe [file join $::env(CHECK_WORK) liberty_probe_$cell.v]
file mkdir [file dirname $probe]
set channel [open $probe w]
puts $channel "module liberty_probe ();\n  $cell view ();\nendmodule"
close $channel
if {![dict exists $faults read]} {
  quiet read [list read_verilog $probe]
  quiet read [list link_design liberty_probe]
}
if {[dict exists $faults read]} {
  puts "FAIL read: [llength [dict get $faults read]] faults"
  foreach detail [lrange [dict get $faults read] 0 9] {
    puts "  $detail"
  }
  exit 1
}
puts "PASS read: [llength $corners] views of $cell, [join $corners {, }]"

create_clock -name clock_to_output -period 10000 [get_pins view/$clock_pin]
set outputs [get_pins -of_objects [get_cells view] -filter "direction == output"]

# latest clock to output at every output and corner; the earliest is left out, because under an
# ideal clock the timer takes the model's clock tree path off it and reads far below the arcs
set timed {}
foreach corner $corners {
  foreach end [find_timing_paths -unconstrained -to $outputs -path_delay max -corner $corner \
    -group_path_count 1000000 -endpoint_path_count 1] {
    set point [lindex [get_property $end points] end]
    dict set timed [regsub {^view/} [get_full_name [get_property $point pin]] {}] $corner [get_property $point arrival]
  }
}
if {![dict size $timed]} {
  fault arcs "no output of $cell has an arc from $clock_pin"
}
dict for {pin values} $timed {
  if {[dict size $values] != [llength $corners]} {
    fault arcs "$pin has an arc from $clock_pin at [join [dict keys $values] {, }] only"
    dict unset timed $pin
  }
}
if {[dict size $timed]} {
  foreach corner $corners {
    set values [lmap pin [dict keys $timed] {dict get $timed $pin $corner}]
    puts [format "VIEW %s: clock to output %.1f to %.1f ps at %d outputs" $corner \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [dict size $timed]]
  }
}

# every output falls from each corner to the next faster one
foreach slower [lrange $corners 0 end-1] faster [lrange $corners 1 end] {
  set against {}
  dict for {pin values} $timed {
    if {[dict get $values $faster] >= [dict get $values $slower]} {
      lappend against $pin
    }
  }
  if {[llength $against]} {
    set pin [lindex $against 0]
    fault clock_to_output [format "%s not below %s at %d of %d outputs, such as %s: %.1f ps at %s, %.1f ps at %s" \
      $faster $slower [llength $against] [dict size $timed] $pin \
      [dict get $timed $pin $faster] $faster [dict get $timed $pin $slower] $slower]
  }
}

set untimed [expr {[llength $outputs] - [dict size $timed]}]
if {$untimed} {
  puts "NOTE arcs: $untimed outputs of [llength $outputs] have no arc from $clock_pin"
}
foreach rule {arcs clock_to_output} {
  if {![dict exists $faults $rule]} {
    puts "PASS $rule"
    continue
  }
  foreach detail [lrange [dict get $faults $rule] 0 9] {
    puts "FAIL $rule: $detail"
  }
}
if {[dict size $faults]} {
  exit 1
}
