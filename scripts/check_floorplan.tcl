# floorplan, pin, macro, layer and scan checks on a floorplanned or placed DEF
set root $::env(PROJECT_ROOT)
set platform $::env(PLATFORM_DIR)
set stage $::env(CHECK_STAGE)
source $root/flow/pin_order.tcl
source $root/flow/scan_util.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

# flow settings, as config.mk gives them
set settings {}
set channel [open $root/flow/config.mk]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
set failures 0
set passes 0
proc result {name ok detail} {
  upvar #0 failures failures passes passes
  if {$ok} {
    puts "PASS $name: $detail"
    incr passes
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# the core as drawn, since cut rows shrink the database's own core box
set margin $::env(CORE_MARGIN_UM)
set core_left $margin
set core_bottom $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]

# outline
set ratio [expr {$die_width / $die_height}]
result outline [expr {abs($ratio - 2.0) < 0.02}] [format "%.2f x %.2f um, ratio %.3f" $die_width $die_height $ratio]

# utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set row_cells 0.0
set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match SDF* [$master getName]]} {
    lappend flops $inst
  } elseif {[string match DFF* [$master getName]]} {
    lappend plain_flops $inst
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
set free [expr {100.0 * (1.0 - $cell_area / $row_area)}]
if {$stage eq "floorplan"} {
  result utilization [expr {abs($utilization - 62.0) <= 1.5}] [format "%.1f%% of the core (target 62%%)" $utilization]
} else {
  result utilization 1 [format "%.1f%% of the core after placement" $utilization]
}
result free_rows [expr {$free >= 8.0}] [format "%.1f%% of the row area is free (at least 8%%)" $free]

# macros: count, north band, pipeline order, orientation
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set expected [expr {6 * $::env(NUM_PIPES)}]
result macro_count [expr {[llength $macros] == $expected}] "[llength $macros] macros, $expected expected"

set band {}
set bad_orient {}
set outside_band {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED COVER}} {
    lappend bad_orient "$name is $status"
  }
  if {[$inst getOrient] ni {MX R180}} {
    lappend bad_orient "$name [$inst getOrient]"
  }
  # the macros stand on the M4 tracks, up to a pitch below the core's top edge, and the lower
  # macro of a stack is a further 0.192 um down
  set below_top [expr {$core_top - [um [$box yMax]]}]
  if {($below_top > -0.001 && $below_top < 0.1) || abs($below_top - 42.192) < 0.1} {
    lappend band $inst
  } else {
    lappend outside_band $name
  }
}
result macro_orientation [expr {![llength $bad_orient]}] \
  [expr {[llength $bad_orient] ? [join $bad_orient ", "] : "every macro fixed, mirrored top to bottom"}]
result macro_band [expr {[llength $band] >= $expected - 4}] \
  "[llength $band] in the north band[expr {[llength $outside_band] ? ", beside their logic: [join $outside_band {, }]" : ""}]"

# pins face a channel or open rows, never another macro or the die edge
proc pin_side {inst} {
  expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}
}
set columns [lsort -real -index 0 [lmap inst $band {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box xMax]] $inst
}]]
set blocked {}
foreach entry $columns {
  lassign $entry left right inst
  set side [pin_side $inst]
  set room [expr {$side eq "west" ? $left - $core_left : $core_right - $right}]
  foreach other $columns {
    lassign $other other_left other_right
    if {$side eq "west" && $other_right <= $left + 0.01} {
      set room [expr {min($room, $left - $other_right)}]
    }
    if {$side eq "east" && $other_left >= $right - 0.01} {
      set room [expr {min($room, $other_left - $right)}]
    }
  }
  if {$room < $::env(MIN_CHANNEL_UM) - 0.01} {
    lappend blocked [format "%s (%s, %.1f um)" [$inst getName] $side $room]
  }
}
result macro_pins_face_channels [expr {![llength $blocked]}] \
  [expr {[llength $blocked] ? "pins without a channel: [join $blocked {, }]" : "every pin edge faces a channel"}]

# pipelines west to east
set order_ok 1
set previous -1
foreach entry $columns {
  set name [[lindex $entry 2] getName]
  regexp {pipe[A-Za-z_]*\\?\[(\d+)\\?\]} $name -> pipe
  if {$pipe < $previous} {
    set order_ok 0
  }
  set previous $pipe
}
result macro_pipeline_order $order_ok "macro groups run west to east by pipeline"

# channels: hard blockage, no cells, no rows
set gaps {}
set reach ""
foreach entry $columns {
  lassign $entry left right
  if {$reach ne "" && $left > $reach + 0.01} {
    lappend gaps [list $reach $left]
  }
  if {$reach eq "" || $right > $reach} {
    set reach $right
  }
}
set band_bottom [expr {$core_top - 84.0}]
set channel_faults {}
foreach gap $gaps {
  lassign $gap left right
  if {$right - $left < $::env(MIN_CHANNEL_UM) - 0.01} {
    lappend channel_faults [format "%.2f um at x %.1f" [expr {$right - $left}] $left]
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [um [$box xMin]] <= $left + 0.01 && [um [$box xMax]] >= $right - 0.01 \
        && [um [$box yMin]] <= $band_bottom && [um [$box yMax]] >= $core_top - 0.01} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend channel_faults [format "no hard blockage at x %.1f" $left]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    if {[um [$box xMax]] > $left && [um [$box xMin]] < $right && [um [$box yMax]] > $band_bottom} {
      lappend channel_faults "[$inst getName] in the channel at x [format %.1f $left]"
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMax]] > $left && [um [$box xMin]] < $right && [um [$box yMax]] > $band_bottom} {
      lappend channel_faults "row [$row getName] in the channel at x [format %.1f $left]"
    }
  }
}
result channels [expr {[llength $gaps] && ![llength $channel_faults]}] \
  [expr {[llength $channel_faults] ? [join [lrange $channel_faults 0 9] ", "] : "[llength $gaps] channels, blocked and empty"}]

# every row holds a tap
set tapless {}
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach span [dict get $taps [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    lappend tapless [$row getName]
  }
}
result row_taps [expr {![llength $tapless]}] \
  [expr {[llength $tapless] ? "[llength $tapless] rows without a tap, such as [lindex $tapless 0]" : "[llength [$block getRows]] rows, each with a tap"}]

# pin sides and the south order
set west_faults {}
set south {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set placed 1
      set x [um [$box xMin]]
      set y [um [$box yMin]]
      set layer [[$box getTechLayer] getName]
    }
  }
  if {!$placed} {
    lappend west_faults "$name unplaced"
    continue
  }
  if {[regexp {^(desc|ev)_} $name]} {
    if {$y > 0.01} {
      lappend west_faults "$name not on the south edge"
    }
    lappend south [list $x $name]
  } elseif {$x > 0.01} {
    lappend west_faults "$name not on the west edge"
  }
  if {[scan $layer M%d level] != 1 || $level > 7} {
    lappend west_faults "$name on $layer"
  }
}
result pin_sides [expr {![llength $west_faults]}] \
  [expr {[llength $west_faults] ? [join [lrange $west_faults 0 9] ", "] : "interface pins south, clocks, resets and scan west, all on M1 to M7"}]

set table [lmap entry [south_pin_order $root/doc/interface.rst] {
  lassign $entry port bit
  [pin_terminal $block $port $bit] getName
}]
set placed_order [lmap entry [lsort -real -index 0 $south] { lindex $entry 1 }]
set mismatch ""
for {set index 0} {$index < max([llength $table], [llength $placed_order])} {incr index} {
  if {[lindex $table $index] ne [lindex $placed_order $index]} {
    set mismatch "position $index holds [lindex $placed_order $index], the table gives [lindex $table $index]"
    break
  }
}
result south_order [expr {$mismatch eq ""}] \
  [expr {$mismatch eq "" ? "[llength $table] pins in the interface order" : $mismatch}]

# routing layers: signals up to M7, M8 and M9 for supplies only
set layer_faults {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    lappend layer_faults "$name unset"
  }
}
if {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  lappend layer_faults "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER]"
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [scan [$layer getName] M%d level] == 1 && $level > 7} {
      lappend layer_faults "[$net getName] on M$level"
      break
    }
  }
}
result routing_layers [expr {![llength $layer_faults]}] \
  [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 9] ", "] : "signals limited to M7"}]

# scan: every flop swapped, chains stitched and balanced
result scan_flops [expr {![llength $plain_flops] && [llength $flops]}] \
  "[llength $flops] scan flops, [llength $plain_flops] without scan"

proc net_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  return $loads
}

# the next element of a chain: an SI pin, a lockup latch, or a scan output port, through buffers
# and the inverter pairs that timing repair puts on a routed layout
proc chain_next {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
        lappend found $port
      }
    }
    foreach pin [net_loads $net] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      set term [[$pin getMTerm] getName]
      if {$term eq "SI" || ([string match DLL* $master] && $term eq "D")} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $found
}

if {$stage eq "floorplan"} {
  puts "NOTE scan_chains: not judged at the floorplan, where the chains are not yet stitched"
} else {
  set domain {}
  foreach inst $flops {
    dict set domain $inst [clock_port $inst]
  }
  set chain_faults {}
  set lengths {}
  set seen {}
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set next [chain_next [$port getNet]]
    set count 0
    set last ""
    set latches 0
    while {1} {
      if {[llength $next] != 1} {
        lappend chain_faults "chain $chain branches or stops after $count flops"
        break
      }
      set element [lindex $next 0]
      if {[string match *BTerm* $element]} {
        if {[$element getName] ne "scan_out\[$chain\]"} {
          lappend chain_faults "chain $chain ends at [$element getName]"
        }
        break
      }
      if {[dict exists $seen $element]} {
        lappend chain_faults "chain $chain meets [$element getName] twice"
        break
      }
      dict set seen $element 1
      if {[string match DLL* [[$element getMaster] getName]]} {
        incr latches
        set next [chain_next [[$element findITerm Q] getNet]]
        continue
      }
      incr count
      set last $element
      set next [chain_next [[$element findITerm QN] getNet]]
    }
    lappend lengths $count
    if {$last ne "" && [first_stage $last $domain]} {
      lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
    if {$chain == 0 && $latches != 1} {
      lappend chain_faults "chain 0 has $latches lockup latches"
    }
  }
  set covered [expr {[dict size $seen] - 1}]
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend chain_faults "lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
  }
  if {$covered != [llength $flops]} {
    lappend chain_faults "$covered of [llength $flops] scan flops on the chains"
  }
  result scan_chains [expr {![llength $chain_faults]}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 9] ", "] : "$::env(SCAN_CHAINS) chains of [join [lsort -unique -integer $lengths] { or }] flops"}]

  # scan enable reaches every SE pin through buffers, delay cells and inverter pairs, never
  # inverted; the fanout bound holds where placement built the tree, since hold repair on a
  # routed layout moves loads between leaves and sign-off judges their slew and load
  set reached 0
  set inverted 0
  set fanout 0
  set routed 0
  set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net parity
    if {[$net getWire] ne "NULL"} {
      set routed 1
    }
    set loads [net_loads $net]
    set fanout [expr {max($fanout, [llength $loads])}]
    foreach pin $loads {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[[$pin getMTerm] getName] eq "SE"} {
        incr reached
        incr inverted $parity
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] $parity]
      } elseif {[regexp {^INV} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
      }
    }
  }
  set enables 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SE] ne "NULL"} {
      incr enables
    }
  }
  result scan_enable [expr {$reached == $enables && !$inverted && ($routed || $fanout <= 64)}] \
    "$reached of $enables scan and clock-gate enables on the scan_en tree, $inverted inverted, largest fanout $fanout"
}

puts "$passes passed, $failures failed"
if {$failures} {
  exit 1
}
