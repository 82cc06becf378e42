set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(SIZE_LEFS) {
  read_lef $lef
}

foreach netlist $::env(SIZE_NETLISTS) {
  read_verilog $netlist
}
link_design -hier kasai_exa

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# cells of every level, with the area that the scan swap adds to each flop
set levels {}
foreach level {top pipe} {
  dict set levels $level {cells 0 area 0.0 flops 0 scan 0.0}
}
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    incr macros
    continue
  }
  set level [expr {[string match {g_pipe*} [$inst getName]] ? "pipe" : "top"}]
  dict with levels $level {
    incr cells
    set area [expr {$area + [master_area $master]}]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavour]} {
      set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
      incr flops
      set scan [expr {$scan + [master_area $twin] - [master_area $master]}]
    }
  }
}
set cell_area [expr {[dict get $levels top area] + [dict get $levels pipe area]}]
set scan_area [expr {[dict get $levels top scan] + [dict get $levels pipe scan]}]

# taps: one every 25 um in each row, and one at each row end
set site_height 0.27
set site_width 0.054
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)]]

# cells after the scan swap, taps and macros fill the target share of the core, in a 2:1 die
set utilization $::env(CORE_UTILIZATION_TARGET)
set margin $::env(CORE_MARGIN_UM)
set tap_total 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $scan_area + $tap_total + $macro_area) / $utilization}]
  set height [expr {(sqrt(4 * $margin * $margin + 8 * $core_area) - 2 * $margin) / 4}]
  set width [expr {2 * $height + 2 * $margin}]
  set rows [expr {int($height / $site_height)}]
  set tap_total [expr {$rows * ($width / 25.0 + 2) * $tap_area}]
}
set rows [expr {2 * round($height / $site_height / 2.0)}]
set height [expr {$rows * $site_height}]
set die_height [expr {$height + 2 * $margin}]
set width [expr {round((2 * $die_height - 2 * $margin) / $site_width) * $site_width}]
set die_width [expr {$width + 2 * $margin}]
set content [expr {$cell_area + $scan_area + $tap_total + $macro_area}]
set final [expr {$content / ($width * $height)}]

# the block row: copies three bump pitches apart, centred on the core on the site grid, each
# block's top edge on the core's; the block's LEF gives its size once it is written
set bump_pitch $::env(BUMP_PITCH_UM)
set block_pitch [expr {3 * $bump_pitch}]
lassign $::env(QUAD_BLOCK_PLAN_UM) block_width block_height
set block_source "planned"
if {[file exists $::env(QUAD_BLOCK_LEF)]} {
  set channel [open $::env(QUAD_BLOCK_LEF)]
  set text [read $channel]
  close $channel
  if {![regexp {MACRO\s+exa_pipe.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $text -> block_width block_height]} {
    error "no size of exa_pipe in $::env(QUAD_BLOCK_LEF)"
  }
  set block_source [file tail $::env(QUAD_BLOCK_LEF)]
}
set pipes 0
foreach copy [$block getModInsts] {
  if {[string match exa_pipe* [[$copy getMaster] getName]]} {
    incr pipes
  }
}
set row_width [expr {($pipes - 1) * $block_pitch + $block_width}]
if {$row_width > $width} {
  error [format "a row of %d blocks takes %.2f um of the core's %.2f" $pipes $row_width $width]
}
set row_left [expr {$margin + round(($width - $row_width) / 2.0 / $site_width) * $site_width}]
set edge_channel [expr {$row_left - $margin}]
set block_channel [expr {$block_pitch - $block_width}]
set block_bottom [expr {$margin + $height - $block_height}]
set band [expr {$block_bottom - $margin - $::env(MACRO_ROWS_HALO_Y)}]

# wires across the middle of the south band, east to west: requests to the east pipelines,
# records and credits of the west ones, the age thresholds and the time
set half [expr {$pipes / 2}]
proc bits {pipe patterns} {
  set count 0
  foreach pattern $patterns {
    incr count [llength [get_pins "g_pipe\\\[$pipe\\\].u_pipe/$pattern"]]
  }
  return $count
}
set crossbar 0
set records 0
for {set pipe 0} {$pipe < $pipes} {incr pipe} {
  if {$pipe >= $half} {
    incr crossbar [bits $pipe {request_valid request[*] request_ready}]
  } else {
    incr records [bits $pipe {record_valid record[*] credit_return[*]}]
  }
}
set thresholds [bits 0 {age_threshold_write age_threshold_link[*] age_threshold_value[*]}]
set time [bits 0 {now[*] time_running epoch[*]}]
set cut [expr {$crossbar + $records + $thresholds + $time}]

# horizontal tracks of the kit's grid in the band, and on M6 over the blocks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
proc tracks {layer bottom top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set count 0
  foreach y [$grid getGridY] {
    if {$y >= $bottom * $dbu && $y < $top * $dbu} {
      incr count
    }
  }
  return $count
}
set band_tracks {}
foreach layer {M2 M4 M6} {
  lappend band_tracks $layer [tracks $layer $margin [expr {$margin + $band}]]
}
set band_total [tcl::mathop::+ {*}[dict values $band_tracks]]
set over_blocks [tracks M6 $block_bottom [expr {$margin + $height}]]

set channel [open $::env(SIZE_OUTPUT) w]
puts $channel "# generated by flow/quad_size.tcl (make quad-outline) from the synthesized netlists of both levels; do not edit"
puts $channel [format "# top: %d cells, %.0f um2, scan swap %.0f um2 (%d flops)" \
  [dict get $levels top cells] [dict get $levels top area] [dict get $levels top scan] [dict get $levels top flops]]
puts $channel [format "# %d lookup pipelines: %d cells, %.0f um2, scan swap %.0f um2 (%d flops), %d macros %.0f um2" $pipes \
  [dict get $levels pipe cells] [dict get $levels pipe area] [dict get $levels pipe scan] [dict get $levels pipe flops] $macros $macro_area]
puts $channel [format "# taps %.0f um2; %.0f um2 in all fill %.1f%% of the core, %.3f x %.3f um, %d rows" \
  $tap_total $content [expr {100 * $final}] $width $height $rows]
puts $channel [format "# block row: %d blocks of %.2f x %.2f um (%s) at a pitch of %.2f um, first at x %.3f; channels %.2f um between blocks, %.2f um at the core's ends" \
  $pipes $block_width $block_height $block_source $block_pitch $row_left $block_channel $edge_channel]
puts $channel [format "# south band: %.2f um under the blocks' halo" $band]
puts $channel [format "# middle cut of the band: %d wires (crossbar %d, records %d, age thresholds %d, time %d)" \
  $cut $crossbar $records $thresholds $time]
puts $channel [format "# horizontal tracks: band M2 %d, M4 %d, M6 %d, %d in all (%.0f%% taken by the cut); M6 over the blocks %d" \
  {*}[dict values $band_tracks] $band_total [expr {100.0 * $cut / $band_total}] $over_blocks]
puts $channel "# the top routes M2 to M5 in the band, M6 east to west and M7 north to south over the blocks, and puts power on M9 there"
puts $channel [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
puts $channel [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
close $channel
puts "wrote $::env(SIZE_OUTPUT)"
