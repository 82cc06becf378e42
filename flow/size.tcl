set netlist $::env(SIZE_NETLIST)
set output $::env(SIZE_OUTPUT)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(SIZE_LEFS) {
  read_lef $lef
}
read_verilog $netlist
link_design kasai_exa

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# cell, macro and scan areas
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavour]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    incr flops
  }
}

# taps: one every 25 um in each row, and one at each row end
set site_height 0.27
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

# whole rows, and a die of exactly twice its height with a margin for the pins
set rows [expr {2 * round($height / $site_height / 2.0)}]
set height [expr {$rows * $site_height}]
set die_height [expr {$height + 2 * $margin}]
set width [expr {round((2 * $die_height - 2 * $margin) / 0.054) * 0.054}]
set die_width [expr {$width + 2 * $margin}]
set final [expr {($cell_area + $scan_area + $tap_total + $macro_area) / ($width * $height)}]

set channel [open $output w]
puts $channel "# outline from [file tail $netlist]"
puts $channel [format "# cells %.0f um2, scan swap %.0f um2 (%d flops), taps %.0f um2, macros %.0f um2" \
  $cell_area $scan_area $flops $tap_total $macro_area]
puts $channel [format "# core %.3f x %.3f um, %d rows, utilization %.1f%%" $width $height $rows [expr {100 * $final}]]
puts $channel [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
puts $channel [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
close $channel
puts "wrote $output"
