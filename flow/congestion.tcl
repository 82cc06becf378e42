# a placed database gets a trial global route with the layer settings that the floorplan stored in it,
# and one that the flow has routed already (5_1_grt.odb and later) is mapped as its route left it
read_db $::env(CONGESTION_DATABASE)
set block [ord::get_db_block]

if {[$block getGCellGrid] eq "NULL"} {
  global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(CONGESTION_REPORT)
}

# usage against the adjusted capacity of every gcell on every routing layer
set grid [$block getGCellGrid]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set grid_x [concat [$grid getGridX] [[$block getDieArea] xMax]]
set grid_y [concat [$grid getGridY] [[$block getDieArea] yMax]]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set map_file [expr {[info exists ::env(CONGESTION_MAP)] ? $::env(CONGESTION_MAP) : "[file rootname $::env(CONGESTION_REPORT)].csv"}]
set map [open $map_file w]
puts $map "layer,x0,y0,x1,y1,capacity,usage"
set overflow {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
    continue
  }
  set name [$layer getName]
  dict set overflow $name 0
  for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
      set usage [$grid getUsage $layer $i $j]
      set capacity [$grid getCapacity $layer $i $j]
      if {$usage > $capacity} {
        dict incr overflow $name [expr {int($usage - $capacity)}]
      }
      puts $map [format "%s,%.3f,%.3f,%.3f,%.3f,%g,%g" $name \
        [expr {[lindex $grid_x $i] / double($micron)}] [expr {[lindex $grid_y $j] / double($micron)}] \
        [expr {[lindex $grid_x [expr {$i + 1}]] / double($micron)}] [expr {[lindex $grid_y [expr {$j + 1}]] / double($micron)}] \
        $capacity $usage]
    }
  }
}
close $map
puts "overflow by layer, tracks: $overflow"
