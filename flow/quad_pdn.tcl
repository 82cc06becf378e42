# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the M9 straps keep the same places over every block: a VDD and a VSS strap in each sixth of a
# bump pitch, counted from the west block's origin, so that a 16 um pad lands on three of each
# net (one strap a pad read 2.09% of static drop on VDD from the bumps to the blocks' pins)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set block_left ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "exa_pipe"} {
    set x [expr {double([[$inst getBBox] xMin]) / $dbu}]
    if {$block_left eq "" || $x < $block_left} {
      set block_left $x
    }
  }
}
set strap_pitch [expr {$::env(BUMP_PITCH_UM) / 6.0}]
set strap_width 1.6
set strap_offset [expr {fmod($block_left - $core_left + $strap_pitch / 4.0 - $strap_width / 2.0, $strap_pitch)}]

# the band's straps on M5 to M8 stop short of the blocks, which own M8 and leave M6 and M7 to the
# top's signals; under a block's edge an M5 strap would take the track of the pin above it, and
# the router then reaches that pin from M6 and M7 among its neighbours' wires. pdngen keeps out of
# routing obstructions, which flow/quad_pdn_post.tcl removes again.
set tech [[ord::get_db] getTech]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "exa_pipe"} {
    continue
  }
  set box [$inst getBBox]
  foreach layer {M5 M6 M7 M8} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
  }
}

# band grid: M1/M2 rails, M5/M6 straps, M7 ties up to M8 and M9; M9 runs on over the blocks
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(QUAD_M6_STRAP_PITCH) -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 17.28 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 8.64 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2.0 - $strap_width}] \
  -pitch $strap_pitch -offset $strap_offset

# via pitches keep the V6 and V8 cut spacing of the deck
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# blocks: their M8 supply pins join the M9 straps above them
define_pdn_grid -name pipe -macro -cells exa_pipe -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid pipe -layers {M8 M9} -cut_pitch 0.114
