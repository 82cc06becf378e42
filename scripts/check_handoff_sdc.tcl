# netlist and one corner's cells
foreach liberty $::env(CHECK_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)

# SDC 2.1, with Tcl's list, which writers use for collections
set queries {
  all_clocks all_inputs all_outputs all_registers
  get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports
}
set constraints {
  current_design current_instance create_clock create_generated_clock create_voltage_area group_path sdc_version
  set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
  set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_drive
  set_driving_cell set_false_path set_fanout_load set_hierarchy_separator set_ideal_latency
  set_ideal_network set_ideal_transition set_input_delay set_input_transition
  set_level_shifter_strategy set_level_shifter_threshold set_load set_logic_dc set_logic_one
  set_logic_zero set_max_area set_max_capacitance set_max_delay set_max_dynamic_power
  set_max_fanout set_max_leakage_power set_max_time_borrow set_max_transition
  set_min_capacitance set_min_delay set_min_porosity set_multicycle_path
  set_operating_conditions set_output_delay set_port_fanout_number set_propagated_clock
  set_resistance set_sense set_timing_derate set_units set_voltage
  set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
  set_wire_load_selection_group
}
set readers {source read_sdc package load open exec}

set faults {}
proc fault {rule detail} {
  global faults line
  dict lappend faults $rule "line $line: $detail"
}

# each pattern of a query must match on its own, so that one good name hides no bad one
proc query {command args} {
  set flags {}
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -of_objects - -filter - -hsc {
        lappend flags $word [lindex $args [incr i]]
      }
      -hierarchical - -hier - -regexp - -nocase - -quiet {
        lappend flags $word
      }
      default {
        lappend patterns {*}$word
      }
    }
  }
  if {[string match all_* $command]} {
    return [$command {*}$args]
  }
  if {[llength $patterns] == 0 && [llength [$command -quiet {*}$flags]] == 0} {
    fault objects "$command $args matches nothing"
    set ::unmatched 1
  }
  foreach pattern $patterns {
    if {[llength [$command -quiet {*}$flags $pattern]] == 0} {
      fault objects "$command $pattern matches nothing"
      set ::unmatched 1
    }
  }
  return [$command -quiet {*}$flags {*}$patterns]
}

# the command goes to the timer, which must take it without an error or a warning
proc constraint {command args} {
  if {$::unmatched} {
    return
  }
  # the timer reads its caller's frame as a list, so the call must be one
  set call [linsert $args 0 $command]
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $call} message]
  set output [sta::redirect_string_end]
  if {$failed} {
    fault reader "$command: [regsub {^Error \d+: \S+ line \d+, } $message {}]"
  }
  foreach warning [regexp -all -inline -line {^Warning.*$} $output] {
    fault reader "$command: $warning"
  }
}

set interpreter [interp create -safe]
foreach command [$interpreter eval {info commands}] {
  $interpreter hide $command
}
$interpreter alias list list
foreach command $queries {
  $interpreter alias $command query $command
}
foreach command $constraints {
  $interpreter alias $command constraint $command
}

# commands one at a time, so that every fault is found
set tcl_commands [interp eval [set plain [interp create]] {info commands}]
interp delete $plain
set commands 0
foreach sdc $::env(CHECK_SDC) {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set command ""
  set number 0
  foreach text_line [split $text "\n"] {
    incr number
    if {$command eq ""} {
      set line "$number of [file tail $sdc]"
    }
    append command $text_line "\n"
    if {![info complete $command]} {
      continue
    }
    set body [string trim $command]
    set command ""
    if {$body eq "" || [string index $body 0] eq "#"} {
      continue
    }
    incr commands
    set unmatched 0
    if {[catch {$interpreter eval $body} message]} {
      if {[regexp {invalid command name "([^"]*)"} $message -> name]} {
        if {$name in $readers} {
          fault sources "$name, in [string range $body 0 79]"
        } elseif {$name in $tcl_commands} {
          fault values "Tcl command $name, in [string range $body 0 79]"
        } else {
          fault procedures "$name is no SDC command, in [string range $body 0 79]"
        }
      } elseif {[string match "can't read*" $message]} {
        fault values "$message, in [string range $body 0 79]"
      } else {
        fault reader $message
      }
    }
  }
  if {$command ne ""} {
    set line "$number of [file tail $sdc]"
    fault reader "the file ends inside a command"
  }
}

foreach rule {sources procedures values objects reader} {
  if {![dict exists $faults $rule]} {
    puts "PASS $rule: $commands commands"
    continue
  }
  set found [dict get $faults $rule]
  puts "FAIL $rule: [llength $found] in $commands commands"
  foreach detail [lrange $found 0 9] {
    puts "  $detail"
  }
}
if {[dict size $faults]} {
  exit 1
}
