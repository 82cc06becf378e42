# macro row along the north edge: per pipeline, west to east,
# key0 over key1 (pins east), channel, ctx0 (pins west), ctx1 (pins east), channel, cmd0 over cmd1 (pins west)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set channel $::env(MACRO_CHANNEL_UM)
set min_row $::env(MIN_ROW_UM)
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# find the macros by master and hierarchy
set macros {}
set pipes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {pipe[A-Za-z_]*\\?\[(\d+)\\?\]} $name -> pipe] && ![regexp {pipe[A-Za-z_]*(\d+)} $name -> pipe]} {
    error "macro $name belongs to no pipeline"
  }
  switch -regexp -- "$master $name" {
    {^fakeram_256x128 } { set table ctx }
    {^fakeram_256x64 .*(key|exchange)} { set table key }
    {^fakeram_256x64 .*(cmd|command)} { set table cmd }
    default { error "macro $name ($master) is no key, context or command way" }
  }
  dict lappend macros $pipe,$table $inst
  lappend pipes $pipe
}
set pipes [lsort -integer -unique $pipes]
foreach pipe $pipes {
  foreach table {key ctx cmd} {
    set ways [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $macros $pipe,$table]]
    if {[llength $ways] != 2} {
      error "pipeline $pipe has [llength $ways] $table ways"
    }
    dict set macros $pipe,$table $ways
  }
}

# the row, or the row without the end pipelines' command stacks if it does not fit
set column 16.72
set band 84.0
set columns [expr {4 * [llength $pipes]}]
set channels [expr {2 * [llength $pipes]}]
set core_width [expr {$core_right - $core_left}]
set outside {}
if {$columns * $column + $channels * $channel > $core_width} {
  set outside [list [lindex $pipes 0] [lindex $pipes end]]
  incr columns -2
}
set row [expr {$columns * $column + $channels * $channel}]
if {$row > $core_width} {
  error [format "macro row of %.1f um does not fit the core width of %.1f um" $row $core_width]
}
set spare [expr {$core_width - $row}]
if {$spare >= 2 * $min_row} {
  set x [expr {$core_left + $spare / 2.0}]
} elseif {$spare >= $min_row} {
  set x $core_left
} else {
  set channel [expr {$channel + $spare / $channels}]
  set x $core_left
}
puts [format "macro row: %.1f um of %.1f, channels %.2f um, %s" $row $core_width $channel \
  [expr {[llength $outside] ? "end command stacks beside their logic" : "all in the row"}]]

proc snap {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}
proc put {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [snap $x] [snap $y]
  $inst setPlacementStatus FIRM
}
proc channel_blockage {left right bottom top} {
  odb::dbBlockage_create [ord::get_db_block] [snap $left] [snap $bottom] [snap $right] [snap $top]
}

# every macro is mirrored top to bottom, so that its address and clock pins face the logic below
set bottom [expr {$core_top - $band}]
set middle [expr {$core_top - $band / 2.0}]
foreach pipe $pipes {
  lassign [dict get $macros $pipe,key] key0 key1
  put $key0 $x $middle R180
  put $key1 $x $bottom R180
  set x [expr {$x + $column}]
  channel_blockage $x [expr {$x + $channel}] [expr {$bottom - $halo_y}] $core_top
  set x [expr {$x + $channel}]

  lassign [dict get $macros $pipe,ctx] ctx0 ctx1
  put $ctx0 $x $bottom MX
  set x [expr {$x + $column}]
  put $ctx1 $x $bottom R180
  set x [expr {$x + $column}]
  channel_blockage $x [expr {$x + $channel}] [expr {$bottom - $halo_y}] $core_top
  set x [expr {$x + $channel}]

  lassign [dict get $macros $pipe,cmd] cmd0 cmd1
  if {$pipe ni $outside} {
    put $cmd0 $x $middle MX
    put $cmd1 $x $bottom MX
    set x [expr {$x + $column}]
  } elseif {$pipe == [lindex $pipes 0]} {
    set below [expr {$bottom - $halo_y - $min_row}]
    put $cmd0 $core_left [expr {$below - $band / 2.0}] R180
    put $cmd1 $core_left [expr {$below - $band}] R180
  } else {
    set below [expr {$bottom - $halo_y - $min_row}]
    put $cmd0 [expr {$core_right - $column}] [expr {$below - $band / 2.0}] MX
    put $cmd1 [expr {$core_right - $column}] [expr {$below - $band}] MX
  }
}
