# every pin on the south edge, facing the top's crossbar and merger: the crossbar's ports from the
# west, then clock, reset and scan, then the merger's ports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]

set crossbar {request_valid request request_ready pipe_id age_window_start age_position now time_running epoch age_threshold_write age_threshold_link age_threshold_value}
set global {scan_in scan_en clk reset scan_out}
set merger {record_valid record credit_return statistic_valid statistic}

# the bits of each port in ascending order; a port that the netlist lacks gives none
proc port_bits {block port} {
  set bits {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {$name eq $port} {
      lappend bits [list 0 $name]
    } elseif {[regexp "^${port}\\\[(\\d+)\\\]\$" $name -> bit]} {
      lappend bits [list $bit $name]
    }
  }
  lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }
}

set south {}
foreach port [concat $crossbar $global $merger] {
  lappend south {*}[port_bits $block $port]
}

# evenly spread on M5 tracks, at least two tracks apart
set corner 2.0
set track_pitch 0.048
set track_offset 0.012
set pitch [expr {($die_width - 2 * $corner) / ([llength $south] - 1)}]
if {$pitch < 2 * $track_pitch} {
  error "south edge pitch $pitch um is too fine for [llength $south] pins"
}

# the top reaches a pin only by a via from M6, since the abstract closes M4 under it: a pin of
# 0.5 um is crossed by seven M6 tracks, and the block's own net joins it inside that length
set pin_width 0.024
set pin_depth 0.5

set index 0
foreach name $south {
  set x [expr {$corner + $index * $pitch}]
  set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
  incr index
}
puts [format "south edge: %d pins at %.3f um pitch" [llength $south] $pitch]

set ports [llength [$block getBTerms]]
if {[llength $south] != $ports} {
  error "[llength $south] pins placed of $ports ports"
}
