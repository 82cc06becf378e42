# scan chains stitched by location after global placement: top chain 4b + i enters chain i of
# block b from its scan_in port, as the RTL wires it, and runs from that block's scan_out through a
# segment of top registers to its own scan_out port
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

# the blocks west to east, and the length of each of their chains
set pipes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "exa_pipe"} {
    regexp {g_pipe\\?\[(\d+)\\?\]} [$inst getName] -> pipe
    dict set pipes $pipe $inst
  }
}
set pipe_order [lsort -integer [dict keys $pipes]]
set block_chains [expr {$chains / [llength $pipe_order]}]
set block_lengths [expr {[info exists ::env(QUAD_BLOCK_CHAIN_LENGTHS)] ? $::env(QUAD_BLOCK_CHAIN_LENGTHS) : ""}]
if {![llength $block_lengths]} {
  set block_lengths [lrepeat $block_chains 0]
}
if {[llength $block_lengths] != $block_chains} {
  error "[llength $block_lengths] block chain lengths given for $block_chains chains a block"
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

# segment lengths: every chain reaches the same length with its block's chain, as far as the
# top's registers allow
set total [expr {[llength $flops] + [llength $pipe_order] * [tcl::mathop::+ {*}$block_lengths]}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set share [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  lappend lengths [expr {max(0, $share - [lindex $block_lengths [expr {$chain % $block_chains}]])}]
}
set excess [expr {[tcl::mathop::+ {*}$lengths] - [llength $flops]}]
for {set chain [expr {$chains - 1}]} {$excess != 0} {set chain [expr {($chain + $chains - 1) % $chains}]} {
  set step [expr {$excess > 0 ? -1 : 1}]
  if {[lindex $lengths $chain] + $step >= 0} {
    lset lengths $chain [expr {[lindex $lengths $chain] + $step}]
    incr excess $step
  }
}
if {[llength $ts_flops] > [lindex $lengths 0]} {
  error "[llength $ts_flops] ts_clk flops do not fit the segment of chain 0"
}

# a synchronizer's first stage must drive its second stage alone, so neither the end of a chain, at
# the port buffer, nor the flop ahead of the lockup latch is one
proc settle_tail {members chain} {
  upvar domain domain
  for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
    if {![first_stage [lindex $members $last] $domain]} {
      break
    }
  }
  if {$last < 0 && [llength $members]} {
    error "chain $chain holds only synchronizer first stages"
  }
  if {$last < 0} {
    return $members
  }
  return [concat [lreplace $members $last $last] [list [lindex $members $last]]]
}

# segments in slices from west to east, so that the chains of block b take the registers nearest
# it; each slice starts under its block and runs south in strips of four rows, alternately west and
# east. Chain 0 ends on the ts_clk flops, west of its slice by the time base.
set strip [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set by_x [lsort -command {apply {{a b} { expr {[lindex [center $a] 0] - [lindex [center $b] 0]} }}} $core_flops]
set order {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [lindex $lengths $chain]
  if {$chain == 0} {
    set count [expr {$count - [llength $ts_flops]}]
  }
  set slice [lrange $by_x $start [expr {$start + $count - 1}]]
  set start [expr {$start + $count}]
  set rows {}
  foreach inst $slice {
    dict lappend rows [expr {[lindex [center $inst] 1] / $strip}] $inst
  }
  set members {}
  set east 1
  foreach row [lsort -integer [dict keys $rows]] {
    set run [lsort -command {apply {{a b} { expr {[lindex [center $a] 0] - [lindex [center $b] 0]} }}} [dict get $rows $row]]
    lappend members {*}[expr {$east ? $run : [lreverse $run]}]
    set east [expr {!$east}]
  }
  set members [settle_tail [lreverse $members] $chain]
  if {$chain == 0} {
    lappend members {*}[lreverse [lsort -command {apply {{a b} { expr {[lindex [center $a] 0] - [lindex [center $b] 0]} }}} $ts_flops]]
    set members [settle_tail $members $chain]
  }
  lappend order $members
}

# the port that a block pin's net reaches through port buffers alone, backward from an input pin or
# forward from an output pin
proc port_through_buffers {net direction} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    if {$direction eq "back"} {
      set driver [driver_of $net]
      if {$driver eq "" || [string match *BTerm* $driver]} {
        return ""
      }
      set inst [$driver getInst]
    } else {
      set loads [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
      if {[llength $loads] != 1} {
        return ""
      }
      set inst [[lindex $loads 0] getInst]
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm [expr {$direction eq "back" ? "A" : "Y"}]] getNet]
  }
  return ""
}

# stitch
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $order $chain]
  set pipe [dict get $pipes [lindex $pipe_order [expr {$chain / $block_chains}]]]
  set block_chain [expr {$chain % $block_chains}]
  set block_in [$pipe findITerm "scan_in\[$block_chain\]"]
  set block_out [$pipe findITerm "scan_out\[$block_chain\]"]
  if {$block_in eq "NULL" || $block_out eq "NULL"} {
    error "[$pipe getName] has no scan chain $block_chain"
  }

  # the RTL drives the block's scan input from the chain's port, and the block has its own port
  # buffer and hold cells beside its first flop, so the top adds no hold cells
  set net [$block_in getNet]
  if {[port_through_buffers $net back] ne "scan_in\[$chain\]"} {
    error "[$pipe getName]/scan_in\[$block_chain\] is not driven by scan_in\[$chain\]"
  }

  # the wire crosses the band to a block up to 370 um from the west edge, and the function mode
  # bounds the static scan input to one core period up to the block's first flop, its hold cells
  # included. The port buffer goes back to the port, which placement had pulled towards the block,
  # and fixed buffers every 60 um along the band keep the wire from a chain of small repair buffers.
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set from_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set from_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set driver [driver_of $net]
  if {![string match *BTerm* $driver]} {
    [$driver getInst] setLocation $from_x $from_y
  }
  lassign [$block_in getAvgXY] found to_x to_y
  set run [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set stages [expr {$run / (60 * $dbu)}]
  if {$stages > 0} {
    $block_in disconnect
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set along [expr {$run * $stage / ($stages + 1)}]
      set step [expr {min($along, abs($to_x - $from_x))}]
      set x [expr {$from_x + ($to_x > $from_x ? $step : -$step)}]
      set rise [expr {$along - $step}]
      set y [expr {$from_y + ($to_y > $from_y ? $rise : -$rise)}]
      set buffer [add_cell BUFx4_ASAP7_75t_L "scan_in_buffer_${chain}_$stage" $x $y]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_in_net_${chain}_$stage"]
      [$buffer findITerm Y] connect $net
      $buffer setDoNotTouch 1
    }
    $block_in connect $net
  }

  # the segment goes between the block's scan output and the net to the port
  set port_side [$block_out getNet]
  if {[port_through_buffers $port_side forward] ne "scan_out\[$chain\]"} {
    error "[$pipe getName]/scan_out\[$block_chain\] does not reach scan_out\[$chain\]"
  }
  if {![llength $members]} {
    puts "scan chain $chain: chain $block_chain of [$pipe getName] alone"
    continue
  }
  $block_out disconnect
  set net [odb::dbNet_create $block "scan_block_out_$chain"]
  $block_out connect $net
  foreach inst $members previous [concat [list ""] [lrange $members 0 end-1]] {
    # the lockup latch holds the last core_clk bit through the high phase of core_clk, where the
    # chain's clock changes
    if {$previous ne "" && [dict get $domain $previous] eq "core_clk" && [dict get $domain $inst] eq "ts_clk"} {
      lassign [center $previous] x y
      set latch [add_cell DLLx1_ASAP7_75t_L scan_lockup $x $y]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block scan_lockup_q]
      [$latch findITerm Q] connect $net
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }
  lassign [center [lindex $members end]] x y
  set buffer [add_cell BUFx2_ASAP7_75t_L "scan_out_buffer_$chain" $x $y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_side
  puts "scan chain $chain: chain $block_chain of [$pipe getName], then [llength $members] top flops"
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
# since a netlist reader refuses a net with the name of a cell. A leaf drives 24 enables at most:
# at 32 behind a BUFx4, as the released chains have it, the top's enables reached 333 ps of slew
# against the kit's 320, since the timing repair leaves a net that case analysis holds alone.
set tile [expr {25 * $dbu}]
set leaves {}
foreach pin $sinks {
  lassign [center [$pin getInst]] x y
  dict lappend leaves "[expr {$x / $tile}] [expr {$y / $tile}]" $pin
}
set groups {}
set leaf_count 0
dict for {key pins} $leaves {
  for {set first 0} {$first < [llength $pins]} {incr first 24} {
    set share [lrange $pins $first [expr {$first + 23}]]
    set xs [lmap pin $share { lindex [center [$pin getInst]] 0 }]
    set ys [lmap pin $share { lindex [center [$pin getInst]] 1 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set buffer [add_cell BUFx8_ASAP7_75t_L "scan_en_leaf_$leaf_count" $x $y]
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
    set branch [add_cell BUFx12_ASAP7_75t_L "scan_en_branch_$branch_count" $x $y]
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
