# three faults in a good floorplan: a macro turned back to R0, a cell in a channel,
# and the first two south pins swapped
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macros [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} \
  [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
set first [lindex $macros 0]
set x [[$first getBBox] xMin]
set y [[$first getBBox] yMin]
$first setPlacementStatus PLACED
$first setOrient R0
$first setLocation $x $y

set right [[$first getBBox] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [expr {$right + 2 * $dbu}] [expr {[[$first getBBox] yMin] + 10 * $dbu}]
    $inst setPlacementStatus PLACED
    break
  }
}

proc pin_x {port} {
  [[lindex [$port getBPins] 0] getBBox] xMin
}
set south [lsort -command {apply {{a b} { expr {[pin_x $a] - [pin_x $b]} }}} \
  [lmap port [$block getBTerms] { expr {[regexp {^desc_} [$port getName]] ? $port : [continue]} }]]
set one [lindex [[lindex $south 0] getBPins] 0]
set two [lindex [[lindex $south 1] getBPins] 0]
set one_box [lindex [$one getBoxes] 0]
set two_box [lindex [$two getBoxes] 0]
set one_layer [$one_box getTechLayer]
set one_rect [list [$one_box xMin] [$one_box yMin] [$one_box xMax] [$one_box yMax]]
set two_rect [list [$two_box xMin] [$two_box yMin] [$two_box xMax] [$two_box yMax]]
odb::dbBox_destroy $one_box
odb::dbBox_destroy $two_box
odb::dbBox_create $one $one_layer {*}$two_rect
odb::dbBox_create $two $one_layer {*}$one_rect
