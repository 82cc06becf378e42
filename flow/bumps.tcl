# every supply shape and pin, macros included, joins its grid
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "the $net grid is not connected"
  }
}

# bump feed points for the static drop analysis: VDD and VSS bumps each on a square grid,
# the VSS grid offset by half a pitch, and every bump entered as points on the M9 straps
# of its net under its pad
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set pitch $::env(BUMP_PITCH_UM)
set pad $::env(BUMP_PAD_UM)

proc m9_straps {net_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  return $straps
}

set lines {}
foreach {net offset} [list VDD 0.0 VSS [expr {$pitch / 2.0}]] {
  set straps [m9_straps $net]
  set points {}
  set bumps 0
  for {set y [expr {$pitch / 4.0 + $offset}]} {$y < $height} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$pitch / 4.0 + $offset}]} {$x < $width} {set x [expr {$x + $pitch}]} {
      set found 0
      foreach strap $straps {
        lassign $strap left bottom right top
        set middle [expr {($left + $right) / 2.0}]
        set along [expr {min(max($y, $bottom + 0.8), $top - 0.8)}]
        if {abs($middle - $x) <= $pad / 2.0 && abs($along - $y) <= $pad / 2.0} {
          lappend points [format {["M9", %.3f, %.3f]} $middle $along]
          set found 1
        }
      }
      if {!$found} {
        error [format "no %s strap under the bump at %.1f %.1f" $net $x $y]
      }
      incr bumps
    }
  }
  puts "$net: $bumps bumps, [llength $points] feed points"
  lappend lines "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}

set channel [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $channel "\[power\]"
puts $channel [join $lines "\n"]
close $channel
