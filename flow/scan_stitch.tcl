# scan chains stitched by location after global placement
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
source $::env(FLOW_DIR_PROJECT)/scan_util.tcl

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

# scan flops and their clocks
set flops {}
set domain {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} {
    if {$edge ne "H"} {
      error "[$inst getName] is clocked on the falling edge, which the chains do not take"
    }
    lappend flops $inst
    dict set domain $inst [clock_port $inst]
  }
}

set ts_flops {}
set core_flops {}
foreach inst $flops {
  switch [dict get $domain $inst] {
    ts_clk { lappend ts_flops $inst }
    core_clk { lappend core_flops $inst }
    default { error "[$inst getName] is clocked by neither core_clk nor ts_clk" }
  }
}

# balanced lengths; chain 0 takes the ts_clk flops first
set total [llength $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
}
if {[llength $ts_flops] > [lindex $lengths 0]} {
  error "[llength $ts_flops] ts_clk flops do not fit one chain"
}

# core flops in horizontal bands from south to north, each chain running east in the
# lower half of its band and back west in the upper half, so that it starts and ends near the west pins
set by_height [lsort -command {apply {{a b} {
  expr {[lindex [center $a] 1] - [lindex [center $b] 1]}
}}} $core_flops]
set by_x {apply {{a b} { expr {[lindex [center $a] 0] - [lindex [center $b] 0]} }}}
set order {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [lindex $lengths $chain]
  if {$chain == 0} {
    set count [expr {$count - [llength $ts_flops]}]
  }
  set band [lrange $by_height $start [expr {$start + $count - 1}]]
  set start [expr {$start + $count}]
  set half [expr {[llength $band] / 2}]
  set out [lsort -command $by_x [lrange $band 0 [expr {$half - 1}]]]
  set back [lreverse [lsort -command $by_x [lrange $band $half end]]]
  set members [concat $out $back]
  if {$chain == 0} {
    set members [concat [lsort -command $by_x $ts_flops] $members]
  }

  # no chain ends on a synchronizer's first stage
  for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
    if {![first_stage [lindex $members $last] $domain]} {
      break
    }
  }
  if {$last < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  lappend order $members
}

proc output_net {inst pin} {
  set block [ord::get_db_block]
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_${pin}_scan"]
    $term connect $net
  }
  return $net
}

proc add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# stitch
set ts_clock_net [[[lindex $ts_flops end] findITerm CLK] getNet]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $order $chain]

  # the scan input gets a port buffer and two hold cells beside the first flop, because the
  # tester's input changes at the mean clock arrival and the flow repairs hold in function only;
  # one HB2xp67 left shift hold 9 ps short at the fast corner
  lassign [center [lindex $members 0]] x y
  set net [port_net "scan_in\[$chain\]"]
  set stage 0
  foreach master {BUFx3_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L} {
    set cell [add_cell $master "scan_in_delay_${chain}_$stage" $x $y]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_in_net_${chain}_$stage"]
    [$cell findITerm Y] connect $net
    $cell setDoNotTouch 1
    incr stage
  }
  foreach inst $members next [lrange $members 1 end] {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]

    # the lockup latch holds the last ts_clk bit through the high phase of ts_clk; it goes
    # where the chain's clock changes, since the ts_clk flops are ordered by position
    if {$next ne "" && [dict get $domain $inst] eq "ts_clk" && [dict get $domain $next] eq "core_clk"} {
      lassign [center $inst] x y
      set latch [add_cell DLLx1_ASAP7_75t_L scan_lockup $x $y]
      [$latch findITerm CLK] connect $ts_clock_net
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block scan_lockup_q]
      [$latch findITerm Q] connect $net
    }
  }

  # the scan output replaces the port's tie
  set port_net [port_net "scan_out\[$chain\]"]
  foreach pin [$port_net getITerms] {
    if {[$pin isOutputSignal]} {
      set tie [$pin getInst]
      $pin disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        set used 0
        foreach other [$tie getITerms] {
          if {[$other getNet] ne "NULL" && [$other isOutputSignal]} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
    }
  }
  lassign [center [lindex $members end]] x y
  set buffer [add_cell BUFx2_ASAP7_75t_L "scan_out_buffer_$chain" $x $y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  puts "scan chain $chain: [llength $members] flops"
}

# every scan and clock-gate enable leaves the buffers that placement put on scan_en
set enable [port_net scan_en]
set sinks {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {$pin ne "NULL"} {
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    lappend sinks $pin
  }
}
set old {}
set nets [list $enable]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend old $inst
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
foreach inst [lreverse $old] {
  set net [[$inst findITerm Y] getNet]
  set loads [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
  if {![llength $loads] && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# scan_en to every enable through a two-level tree by location; nets and cells are named apart,
# since a netlist reader refuses a net with the name of a cell
set tile [expr {25 * $dbu}]
set leaves {}
foreach pin $sinks {
  lassign [center [$pin getInst]] x y
  dict lappend leaves "[expr {$x / $tile}] [expr {$y / $tile}]" $pin
}
set groups {}
set leaf_count 0
dict for {key pins} $leaves {
  for {set first 0} {$first < [llength $pins]} {incr first 32} {
    set share [lrange $pins $first [expr {$first + 31}]]
    set xs [lmap pin $share { lindex [center [$pin getInst]] 0 }]
    set ys [lmap pin $share { lindex [center [$pin getInst]] 1 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set buffer [add_cell BUFx4_ASAP7_75t_L "scan_en_leaf_$leaf_count" $x $y]
    set net [odb::dbNet_create $block "scan_en_leaf_net_$leaf_count"]
    [$buffer findITerm Y] connect $net
    foreach pin $share {
      $pin connect $net
    }
    dict lappend groups "[expr {$x / (2 * $tile)}] [expr {$y / (2 * $tile)}]" $buffer
    incr leaf_count
  }
}
set branch_count 0
dict for {key all} $groups {
  for {set first 0} {$first < [llength $all]} {incr first 32} {
  set buffers [lrange $all $first [expr {$first + 31}]]
  set xs [lmap inst $buffers { lindex [center $inst] 0 }]
  set ys [lmap inst $buffers { lindex [center $inst] 1 }]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set branch [add_cell BUFx8_ASAP7_75t_L "scan_en_branch_$branch_count" $x $y]
  set net [odb::dbNet_create $block "scan_en_branch_net_$branch_count"]
  [$branch findITerm Y] connect $net
  [$branch findITerm A] connect $enable
  foreach buffer $buffers {
    [$buffer findITerm A] connect $net
  }
  incr branch_count
  }
}
puts "scan enable: $leaf_count leaf and $branch_count branch buffers"
