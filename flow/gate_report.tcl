# figures of the last flow stage for the flow gates, one "FIGURE name value" line each,
# with the failing endpoints and the faults behind every count. GATE_MODE=func judges the layout
# and its function-mode timing; GATE_MODE=shift adds the shift mode's constraints and timing to
# the same report, since one session holds the constraints of one mode
set platform $::env(PLATFORM_DIR)
set mode $::env(GATE_MODE)
if {$mode ni {func shift}} {
  error "GATE_MODE must be func or shift, not $mode"
}
set report [open $::env(GATE_REPORT) [expr {$mode eq "func" ? "w" : "a"}]]
proc figure {name value} {
  upvar #0 report report
  puts $report "FIGURE $name $value"
  puts "FIGURE $name $value"
}
proc detail {kind text} {
  upvar #0 report report
  puts $report "$kind $text"
}

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}
read_db $::env(GATE_DATABASE)
set block [ord::get_db_block]

# constraints: every query of the SDC that finds nothing is a constraint that matches nothing
set ::unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename $command gate_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list gate_COMMAND {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
foreach command $queries {
  rename $command ""
  rename gate_$command $command
}
figure unmatched_constraints_$mode [llength $::unmatched]
foreach query $::unmatched {
  detail UNMATCHED "$mode $query"
}

# parasitics of the routed wires, or of the global routes before detailed routing. A gate ECO's
# layout is timed as its stage timed it: sign-off's extraction of the start layout, the router's
# of the nets that the stage changed, and the timer set as sign-off's
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(GATE_START_PARASITICS)]} {
  foreach {corner tag} {slow SS fast FF} {
    read_spef -corner $corner $::env(GATE_START_PARASITICS)/$tag.spef
    read_spef -corner $corner $::env(GATE_CHANGED_PARASITICS)
  }
  source $::env(PNR_TIMING_TCL)
  figure parasitics_$mode signoff_start_and_changed_nets
} elseif {[design_is_routed]} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  figure parasitics_$mode extracted
} else {
  estimate_parasitics -placement
  figure parasitics_$mode placement
}

# setup and hold at each corner, with every failing endpoint
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set worst 0.0
    set total 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
      detail ENDPOINT "$check/$mode/$corner [get_full_name [$path pin]] [format %.1f $slack]"
    }
    if {![llength $paths]} {
      set worst 1e30
      foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
    }
    figure ${check}_wns_${mode}_$corner [format %.1f $worst]
    figure ${check}_tns_${mode}_$corner [format %.1f $total]
    figure ${check}_failing_${mode}_$corner [llength $paths]
  }
}
if {$mode eq "shift"} {
  close $report
  exit
}

# endpoints without a check: output ports and inputs of registers and macros; a path that ends
# at a gate input where case analysis stops it is no endpoint
set unconstrained 0
foreach path [find_timing_paths -unconstrained -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects [$path pin]] ref_name]]
  if {$master ne "NULL" && ![$master isSequential] && ![$master isBlock]} {
    continue
  }
  if {[get_property $path slack] > 1e20} {
    detail UNCONSTRAINED [get_full_name [$path pin]]
    incr unconstrained
  }
}
figure unconstrained_endpoints $unconstrained

# macros: fixed, inside the core and clear of each other
set macros {}
set illegal 0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  lappend macros $inst
  if {[llength $faults]} {
    detail MACRO "[$inst getName] [join $faults {, }]"
    incr illegal
  }
}
figure illegal_macros $illegal
if {[catch {check_placement} message]} {
  detail PLACEMENT $message
  figure placement_faults 1
} else {
  figure placement_faults 0
}

# supply pins of every instance on a supply net, and each supply net one connected grid
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      detail SUPPLY "[$inst getName]/[[$iterm getMTerm] getName]"
      incr open_supplies
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName]} message]} {
    detail SUPPLY "[$net getName]: $message"
    incr open_supplies
  }
}
figure unconnected_supplies $open_supplies

# signal nets without wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    detail UNROUTED [$net getName]
    incr unrouted
  }
}
figure unrouted_nets $unrouted

# the router's own violations
set violations 0
if {[info exists ::env(GATE_DRC_REPORT)] && [file exists $::env(GATE_DRC_REPORT)]} {
  set channel [open $::env(GATE_DRC_REPORT)]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $channel
  figure router_violations $violations
} else {
  figure router_violations none
}

figure instances [llength [$block getInsts]]
close $report
