# nets through the overflowing gcells of a routed or globally routed database, each traced back
# through buffers and inverters to its source and forward to its sinks, one line a net and gcell
read_db $::env(CONGESTION_DATABASE)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$::env(CONGESTION_DATABASE) has no global route"
}
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set grid_x [concat [$grid getGridX] [[$block getDieArea] xMax]]
set grid_y [concat [$grid getGridY] [[$block getDieArea] yMax]]

# overflowing gcells by layer
set hot {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} {
    continue
  }
  for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
      if {[$grid getUsage $layer $i $j] > [$grid getCapacity $layer $i $j]} {
        lappend hot [list [$layer getName] [lindex $grid_x $i] [lindex $grid_y $j] \
          [lindex $grid_x [expr {$i + 1}]] [lindex $grid_y [expr {$j + 1}]]]
      }
    }
  }
}
puts "hot gcells: [llength $hot]"

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc source_of {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return "port:[$bterm getName]"
      }
      return "none"
    }
    set inst [$driver getInst]
    if {![is_repeater $inst] || [input_net $inst] eq "NULL"} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [input_net $inst]
  }
  return "deep"
}
proc sinks_of {net depth} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] && $depth < 20} {
      foreach iterm2 [$inst getITerms] {
        if {[$iterm2 isOutputSignal] && [$iterm2 getNet] ne "NULL"} {
          lappend result {*}[sinks_of [$iterm2 getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend result "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend result "port:[$bterm getName]"
  }
  return $result
}

set out [open $::env(CONGESTION_NETS) w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set guides [$net getGuides]
  if {![llength $guides]} {
    continue
  }
  set hits {}
  foreach guide $guides {
    set box [$guide getBox]
    set name [[$guide getLayer] getName]
    foreach cell $hot {
      lassign $cell layer x0 y0 x1 y1
      if {$layer eq $name && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend hits [format "%s@%.1f,%.1f" $layer [expr {double($x0) / $micron}] [expr {double($y0) / $micron}]]
      }
    }
  }
  if {[llength $hits]} {
    set sinks [lsort -unique [sinks_of $net 0]]
    puts $out [join [list [$net getName] [source_of $net] [llength $sinks] [join [lrange $sinks 0 5] " "] [join [lsort -unique $hits] " "]] "\t"]
  }
}
close $out
