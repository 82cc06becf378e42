set platform $::env(KIT_PLATFORM)
set results $::env(ECO_RESULTS)
file mkdir $results
source $::env(PROJECT_ROOT)/flow/eco_util.tcl
set timing_report [open $results/eco_timing.rpt w]
read_corners $platform

read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(ECO_FASTROUTE)

# barred cells: the flow's own and the kit update's
set channel [open $platform/banned_cells.txt]
set banned [split [string trim [read $channel]] "\n"]
close $channel
set_dont_use [concat $::env(DONT_USE_CELLS) $banned]

proc extract {name} {
  upvar #0 platform platform results results
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/$name.spef
  read_spef $results/$name.spef
}

# each instance's master and place, and each net's pins with their cells' masters and places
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

proc legalize {} {
  detailed_placement
  check_placement
}

# wires of every net whose pins changed go, and the router takes them again
proc reroute {nets_before} {
  set nets_after [net_pins]
  set changed 0
  dict for {name pins} $nets_after {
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
  detailed_route -output_drc $::env(ECO_RESULTS)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}

remove_fillers
set start [instances]

# every cell of the start database is locked, so that the repairs neither size nor move it
# to make way for their own cells, and the legalizer moves only the new ones
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
extract eco_start
report_stage start $timing_report $results/eco_paths_start.rpt

# banned instances: a cell of the same function where the flow may use one, else a group
# that the table gives, with the later of the two input triples kept on the direct side
set groups {
  AO33 {AO31x2 {A1 A1 A2 A2 A3 A3 B inner Y Y} AND3x1 {A B1 B B2 C B3 Y inner}}
  OA33 {OA31x2 {A1 A1 A2 A2 A3 A3 B1 inner Y Y} OR3x1 {A B1 B B2 C B3 Y inner}}
  AOI33 {NOR2x1 {A inner B outer Y Y} AND3x1 {A A1 B A2 C A3 Y inner} AND3x1 {A B1 B B2 C B3 Y outer}}
  OAI33 {NAND2x1 {A inner B outer Y Y} OR3x1 {A A1 B A2 C A3 Y inner} OR3x1 {A B1 B B2 C B3 Y outer}}
}
sta::make_equiv_cells [get_libs *]
set nets_before [net_pins]
global_route -start_incremental
set found {}
set resized 0
set split 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $banned} {
    continue
  }
  dict incr found $master
  set name [$inst getName]
  regexp {^([A-Z0-9]+?)(xp\d+|x\d+(?:p\d+)?f?)(_ASAP7_75t_[A-Z]+)$} $master -> function drive flavour

  set choices {}
  foreach cell [sta::find_equiv_cells [lindex [get_lib_cells $master] 0]] {
    set cell_name [get_name $cell]
    if {![get_property $cell dont_use] && [string match *$flavour $cell_name]} {
      lappend choices [list $cell_name [get_property $cell area]]
    }
  }
  if {[llength $choices]} {
    set choice [lindex [lsort -real -index 1 $choices] 0 0]
    replace_cell $name $choice
    $inst setPlacementStatus PLACED
    puts "ECO: $name $master resized to $choice"
    incr resized
    continue
  }

  if {![dict exists $groups $function]} {
    error "ECO: $name is a banned $master, with neither an allowed cell of its function nor a group in the table"
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  if {$function in {AO33 OA33}} {
    set slack_a [tcl::mathfunc::min {*}[lmap pin {A1 A2 A3} {get_property [get_pins $name/$pin] slack_max}]]
    set slack_b [tcl::mathfunc::min {*}[lmap pin {B1 B2 B3} {get_property [get_pins $name/$pin] slack_max}]]
    if {$slack_b < $slack_a} {
      set pins [dict create A1 [dict get $pins B1] A2 [dict get $pins B2] A3 [dict get $pins B3] \
        B1 [dict get $pins A1] B2 [dict get $pins A2] B3 [dict get $pins A3] Y [dict get $pins Y]]
    }
  }
  foreach net_tag {inner outer} {
    dict set pins $net_tag [odb::dbNet_create $block ${name}_eco_$net_tag]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  set index 0
  foreach {cell connections} [dict get $groups $function] {
    set part [odb::dbInst_create $block [[ord::get_db] findMaster $cell$flavour] ${name}_eco$index]
    foreach {pin net_tag} $connections {
      [$part findITerm $pin] connect [dict get $pins $net_tag]
    }
    $part setOrient $orient
    $part setLocation {*}$location
    $part setPlacementStatus PLACED
    incr index
  }
  foreach net_tag {inner outer} {
    set net [dict get $pins $net_tag]
    if {[$net getITermCount] == 0} {
      odb::dbNet_destroy $net
    }
  }
  incr split
}
global_connect
dict for {master count} $found {
  puts $timing_report "BANNED $master $count"
}
puts "ECO: [tcl::mathop::+ 0 {*}[dict values $found]] banned instances, $resized resized, $split split into groups"

legalize
reroute $nets_before
extract eco_replaced
report_stage replaced $timing_report $results/eco_paths_replaced.rpt

# repair under the new RC, up to three rounds, each legalized and routed as above
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
proc repairs_needed {hold_margin} {
  set needed {}
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    lappend needed design
  }
  foreach {check delay margin} [list setup max 0 hold min $hold_margin] {
    foreach corner {slow fast} {
      if {[sta::worst_slack_scene [sta::find_scene $corner] $delay] < $margin * 1e-12 && $check ni $needed} {
        lappend needed $check
      }
    }
  }
  return $needed
}

# only the repairs that some check asks for, since every call of the hold repair also pads
# endpoints that meet the margin narrowly
for {set round 1} {$round <= 3} {incr round} {
  set needed [repairs_needed $::env(ECO_HOLD_MARGIN)]
  if {![llength $needed]} {
    break
  }
  puts "ECO: round $round repairs [join $needed {, }]"
  set nets_before [net_pins]
  global_route -start_incremental
  if {"design" in $needed} {
    repair_design
  }
  if {"setup" in $needed} {
    repair_timing -setup -skip_last_gasp
  }
  if {"hold" in $needed} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  }
  legalize
  reroute $nets_before
  extract eco_round$round
  report_stage round$round $timing_report $results/eco_paths_round$round.rpt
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
  set lists_$kind [open $results/eco_$kind.txt w]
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
    puts $lists_resized "$name [lindex [dict get $start $name] 0] $master"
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
set channel [open $results/eco_counts.txt w]
foreach key [lsort [dict keys $counts]] {
  puts $channel "$key [dict get $counts $key]"
}
close $channel

write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
close $timing_report
if {$moved} {
  error "ECO: $moved cells that were not changed have moved, listed in $results/eco_moved.txt"
}
set needed [repairs_needed 0]
if {[llength $needed]} {
  error "ECO: [join $needed {, }] still fail after three rounds of repair"
}
