set platform $::env(KIT_PLATFORM)
set results $::env(GATE_ECO_RESULTS)
set stage_name $::env(GATE_ECO_NAME)
file mkdir $results
source $::env(PROJECT_ROOT)/flow/eco_util.tcl
source $::env(PROJECT_ROOT)/flow/eco_signoff_timing.tcl
set timing_report [open $results/${stage_name}_timing.rpt w]
set corners {slow fast}

# timing as sign-off reads it: its own parasitics of the start layout, the router's extraction of
# the changed nets over them once they are routed
read_signoff_design $platform $corners $::env(GATE_ECO_DATABASE)
set block [ord::get_db_block]
set start_parasitics $::env(GATE_ECO_START_PARASITICS)
read_signoff_parasitics $start_parasitics $corners
read_signoff_constraints $::env(GATE_ECO_SDC)
set_wire_rc -clock -layer M5
source $::env(GATE_ECO_FASTROUTE)

proc report_timing_line {stage} {
  global timing_report results stage_name
  report_stage $stage $timing_report $results/${stage_name}_paths_$stage.rpt
}

set channel [open $platform/banned_cells.txt]
set banned [split [string trim [read $channel]] "\n"]
close $channel
set_dont_use [concat $::env(DONT_USE_CELLS) $banned]


proc instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}

proc net_pins {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# the only flop of a register bit, as synthesis named it
set ::register_flops {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set dollar [string first "\$" $name]
  if {$dollar > 0} {
    dict lappend ::register_flops [string range $name 0 [expr {$dollar - 1}]] $inst
  }
}

proc register_flop {name} {
  if {![dict exists $::register_flops $name] || [llength [dict get $::register_flops $name]] != 1} {
    error "ECO: register $name has no single flop"
  }
  set inst [lindex [dict get $::register_flops $name] 0]
  if {[$inst findITerm QN] eq "NULL"} {
    error "ECO: flop of $name has no QN pin"
  }
  return $inst
}

proc flop_net {name pin} {
  set net [[[register_flop $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: $name/$pin is not connected"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the flag that an XOR of the start layout puts on a register: the XOR drives the named net, and its
# other input is the one that does not lead back to the register's output through buffers
proc flag_net {net_name register} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "ECO: no net $net_name"
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match XOR2* [[[$driver getInst] getMaster] getName]]} {
    error "ECO: $net_name is not driven by an XOR"
  }
  set xor [$driver getInst]
  set register_net [flop_net $register QN]
  set flags {}
  foreach iterm [$xor getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set traced [$iterm getNet]
    set path {}
    while {$traced ne $register_net} {
      set source [net_driver $traced]
      if {$source eq "NULL" || ![regexp {^(BUF|HB)} [[[$source getInst] getMaster] getName]]} {
        break
      }
      lappend path [[$source getInst] getName]
      set traced [[[$source getInst] findITerm A] getNet]
    }
    if {$traced eq $register_net} {
      puts "ECO: [$xor getName] reads $register through [llength $path] buffers"
    } else {
      lappend flags [$iterm getNet]
    }
  }
  if {[llength $flags] != 1} {
    error "ECO: [llength $flags] inputs of [$xor getName] don't come from $register"
  }
  set flag [lindex $flags 0]
  puts "ECO: flag [$flag getName] found at [$xor getName] ([[$xor getMaster] getName]), which drives $net_name"
  return $flag
}

# the pins that named registers reached in the layout before the last ECO, from GATE_ECO_LOADS
set ::start_loads {}
if {[info exists ::env(GATE_ECO_LOADS)]} {
  set channel [open $::env(GATE_ECO_LOADS)]
  foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line register name pin
    dict lappend ::start_loads $register [list $name $pin]
  }
  close $channel
}

proc start_load {register} {
  if {![dict exists $::start_loads $register] || [llength [dict get $::start_loads $register]] != 1} {
    error "ECO: $register has no single load in GATE_ECO_LOADS"
  }
  lassign [lindex [dict get $::start_loads $register] 0] name pin
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "ECO: $register's load $name/$pin is not in the layout"
  }
  return [$inst findITerm $pin]
}

remove_fillers
set start [instances]
set nets_before [net_pins]

# every cell of the start database is locked, so that only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
report_timing_line start

# each new cell goes to the mean of the pins that it joins, new cells included, starting from the
# mean of the old pins, so that cells with only new nets don't stay at the origin
proc pin_mean {inst added use_new} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || (!$use_new && $owner in $added)} {
        continue
      }
      lassign [$owner getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

proc place_patch {cells added} {
  set anchors {}
  foreach inst $cells {
    set place [pin_mean $inst $added 0]
    if {[llength $place]} {
      lappend anchors $place
    }
  }
  set anchor_x [expr {int([tcl::mathop::+ {*}[lmap a $anchors {lindex $a 0}]] / [llength $anchors])}]
  set anchor_y [expr {int([tcl::mathop::+ {*}[lmap a $anchors {lindex $a 1}]] / [llength $anchors])}]
  foreach inst $cells {
    $inst setLocation $anchor_x $anchor_y
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $cells {
      set place [pin_mean $inst $added 1]
      if {[llength $place]} {
        $inst setLocation {*}$place
      }
    }
  }
}

# gate patches: cells on the registers' inverted outputs, each placed where its pins are
global_route -start_incremental
set added {}
foreach patch $::env(GATE_ECO_PATCHES) {
  source $patch
  set first [llength $added]
  foreach cell $patch_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
      error "ECO: can't make $name of $master"
    }
    foreach {pin reference} $pins {
      lassign $reference kind target flipped
      switch $kind {
        new {
          set net [$block findNet $target]
          if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $target]
          }
        }
        qn {
          set net [flop_net $target QN]
        }
        d {
          set net [flop_net $target D]
        }
        flag {
          set net [flag_net $target $flipped]
        }
        load {
          set load [start_load $target]
          set net [$load getNet]
          puts "ECO: $target reached [[$load getInst] getName]/[[$load getMTerm] getName] before the last ECO,\
            which reads [$net getName] now"
        }
      }
      [$inst findITerm $pin] connect $net
    }
    lappend added $inst
  }

  # the new outputs take over the register's loads, or feed its D pin
  foreach output $patch_outputs {
    lassign $output net_name action register
    set net [$block findNet $net_name]
    set flop [register_flop $register]
    if {$action eq "d"} {
      set iterm [$flop findITerm D]
      $iterm disconnect
      $iterm connect $net
      continue
    }
    if {$action eq "load"} {
      set iterm [start_load $register]
      $iterm disconnect
      $iterm connect $net
      puts "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] now reads $net_name"
      continue
    }
    set moved 0
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $flop || [[$iterm getMTerm] getName] eq "SI" || $inst in $added || ![$iterm isInputSignal]} {
        continue
      }
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
    puts "ECO: $register now reaches $moved loads through $net_name"
  }
  place_patch [lrange $added $first end] $added
}

foreach inst $added {
  $inst setPlacementStatus PLACED
}
global_connect
puts "ECO: [llength $added] gate patch cells"
detailed_placement
check_placement

# a repair from placement estimates, which read every net of the design, not only the patch's, and
# so buffer nets of the start layout that sign-off's parasitics time as met; with
# GATE_ECO_PLACED_REPAIR=0 the patch goes to the router as placed, and the rounds below repair it
# under sign-off's parasitics
if {$::env(GATE_ECO_PLACED_REPAIR)} {
  estimate_parasitics -placement
  report_timing_line placed
  repair_design
  repair_timing -setup -skip_last_gasp -skip_cell_moves -setup_margin $::env(GATE_ECO_SETUP_MARGIN)
  detailed_placement
  check_placement
  estimate_parasitics -placement
  report_timing_line repaired
}

proc reroute {nets_before} {
  set changed 0
  dict for {name pins} [net_pins] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} {
      continue
    }
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  puts "ECO: $changed nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(GATE_ECO_RESULTS)/$::env(GATE_ECO_NAME)_route_drc.rpt -droute_end_iter 64 -verbose 1
}

# nets whose pins changed since the start, which sign-off's extraction does not hold
proc changed_nets {nets_before} {
  set changed {}
  dict for {name pins} [net_pins] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

proc routed_timing {stage nets_start} {
  global platform start_parasitics corners results stage_name
  read_routed_parasitics $platform/rcx_patterns.rules $start_parasitics $corners [changed_nets $nets_start] $results/${stage_name}_$stage.spef
  report_timing_line $stage
}

set nets_start $nets_before
reroute $nets_before
routed_timing routed $nets_start

# repair rounds under sign-off's timing, each legalized and routed as above
proc repairs_needed {} {
  set needed {}
  foreach {check delay} {setup max hold min} {
    foreach corner {slow fast} {
      if {[sta::worst_slack_scene [sta::find_scene $corner] $delay] < 0 && $check ni $needed} {
        lappend needed $check
      }
    }
  }
  return $needed
}

for {set round 1} {$round <= $::env(GATE_ECO_ROUNDS)} {incr round} {
  set needed [repairs_needed]
  if {![llength $needed]} {
    break
  }
  puts "ECO: round $round repairs [join $needed {, }]"
  set sized {}
  set nets_before [net_pins]
  global_route -start_incremental
  if {"setup" in $needed} {
    repair_timing -setup -skip_last_gasp -skip_cell_moves -setup_margin $::env(GATE_ECO_SETUP_MARGIN)

    # the gates of the start layout on paths that still miss may change size where they stand;
    # the lists record each one
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path points] {
        if {[catch {get_full_name [get_cells -of_objects [get_property $point pin]]} name]} {
          continue
        }
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] eq "CORE"
            && ![[$inst getMaster] isSequential] && ![dict exists $sized $inst]} {
          $inst setPlacementStatus PLACED
          lappend sized $inst [[$inst getMaster] getName]
        }
      }
    }
    puts "ECO: [dict size $sized] gates of the start layout free to change size"
    if {[dict size $sized]} {
      repair_timing -setup -skip_last_gasp -skip_placing_again -sequence "size,vt_swap" -setup_margin $::env(GATE_ECO_SETUP_MARGIN)
    }

    # those that kept their size are locked again, so that only the resized ones may move
    dict for {inst master} $sized {
      if {[[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  if {"hold" in $needed} {
    repair_timing -hold -hold_margin $::env(GATE_ECO_HOLD_MARGIN) {*}[expr {[info exists ::env(GATE_ECO_HOLD_ARGS)] ? $::env(GATE_ECO_HOLD_ARGS) : ""}]
  }
  detailed_placement
  check_placement
  dict for {inst master} $sized {
    $inst setPlacementStatus LOCKED
  }
  reroute $nets_before
  routed_timing round$round $nets_start
}

# fill, supplies and the lists of changes
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement {FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_SL}
global_connect
set final [instances]
foreach kind {added removed resized moved} {
  set lists_$kind [open $results/${stage_name}_$kind.txt w]
}
set counts {}
set moved 0
dict for {name entry} $final {
  set master [lindex $entry 0]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    continue
  }
  if {![dict exists $start $name]} {
    puts $lists_added "$name $master"
    dict incr counts "added $master"
  } elseif {[lindex [dict get $start $name] 0] ne $master} {
    set place [expr {[lrange [dict get $start $name] 1 end] eq [lrange $entry 1 end] ? "in place" : "moved by the legalizer"}]
    puts $lists_resized "$name [lindex [dict get $start $name] 0] $master $place"
    dict incr counts "resized [lindex [dict get $start $name] 0] $master"
  } elseif {[dict get $start $name] ne $entry} {
    puts $lists_moved "$name $master"
    dict incr counts "moved $master"
    incr moved
  }
}
dict for {name entry} $start {
  if {![dict exists $final $name]} {
    puts $lists_removed "$name [lindex $entry 0]"
    dict incr counts "removed [lindex $entry 0]"
  }
}
foreach kind {added removed resized moved} {
  close [set lists_$kind]
}
set channel [open $results/${stage_name}_counts.txt w]
foreach key [lsort [dict keys $counts]] {
  puts $channel "$key [dict get $counts $key]"
}
close $channel

write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
close $timing_report
if {$moved} {
  error "ECO: $moved cells that were not changed have moved, listed in $results/${stage_name}_moved.txt"
}
set needed [repairs_needed]
if {[llength $needed]} {
  error "ECO: [join $needed {, }] still fail after $::env(GATE_ECO_ROUNDS) rounds of repair"
}
