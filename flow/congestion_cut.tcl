# nets whose global-route guides cross vertical lines through the band (CUT_X, um), one line a net
# and line, with the source and sinks traced through buffers and the layers of the crossing guides
source [file join [file dirname [info script]] congestion_util.tcl]
read_db $::env(CONGESTION_DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set band_top [expr {int($::env(CUT_BAND_TOP_UM) * $micron)}]
set out [open $::env(CUT_OUT) w]
foreach cut_x $::env(CUT_X) {
  set x [expr {int($cut_x * $micron)}]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set layers {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMin] < $x && [$box xMax] > $x && [$box yMin] < $band_top} {
        lappend layers [[$guide getLayer] getName]
      }
    }
    if {[llength $layers]} {
      puts $out [join [list $cut_x [$net getName] [source_of $net] \
        [join [lrange [lsort -unique [sinks_of $net 0]] 0 3] " "] [join [lsort -unique $layers] ","]] "\t"]
    }
  }
}
close $out
