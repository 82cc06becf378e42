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

source [file join [file dirname [info script]] congestion_util.tcl]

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
