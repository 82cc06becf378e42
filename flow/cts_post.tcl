set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# the clock port behind a net, through the buffers of the tree; nothing behind a clock gate,
# whose branch stops with its enable
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# leaf nets of the register tree: a buffer driving flop clock pins
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  dict set leaves [$net getName] [list [$driver getInst] [clock_root $net]]
}

# each SRAM clock pin gets a buffer of its own, fed from the input of the nearest leaf buffer
# of its clock and placed in the row below the macro band, under the pin; the wire up to a
# stacked macro's pin is long, so the buffer is strong
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set band_bottom 1e30
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin])}]
  }
}
foreach entry $::sram_clock_pins {
  lassign $entry name root
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e30
  dict for {net leaf} $leaves {
    lassign $leaf buffer leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    set box [$buffer getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock tree: no leaf net of $root for $name"
  }

  set tag [regsub -all {[^A-Za-z0-9]+} $name _]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$tag]
  set net [odb::dbNet_create $block clknet_sram_$tag]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x [expr {$band_bottom - 4 * $micron}]
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s/clk from the input of %s, %.1f um away" $name [$best getName] [expr {$best_distance / $micron}]]
}
global_connect

# port budgets follow the tree from here on
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
detailed_placement
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
estimate_parasitics -placement

# the kit's hold cells are barred with the other fractional drives, but give far more delay
# for their area than buffers on the scan chains and the SRAM inputs
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing_helper
detailed_placement
check_placement -verbose
