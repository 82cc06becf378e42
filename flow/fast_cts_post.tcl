# root delay: cells between the clock port and the tree's root buffer, so that the mean insertion
# matches release 1.1's and the chip can take this build without rebalancing its clock
set block [ord::get_db_block]
set port_net [[$block findBTerm core_clk] getNet]
set sinks [$port_net getITerms]
if {[llength $sinks] != 1} {
  error "root delay: core_clk drives [llength $sinks] pins, where the tree has one root buffer"
}
set root [lindex $sinks 0]
set root_inst [$root getInst]
set root_box [$root_inst getBBox]

$root disconnect
set stage 0
set drive_net $port_net
foreach cell $::env(CLOCK_ROOT_DELAY_CELLS) {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkdelay_${stage}_core_clk]
  set net [odb::dbNet_create $block clkdelay_net_${stage}_core_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $drive_net
  [$inst findITerm Y] connect $net
  $inst setLocation [$root_box xMin] [$root_box yMin]
  $inst setPlacementStatus PLACED
  set drive_net $net
  incr stage
}
$root connect $drive_net
puts "root delay: $stage cells ($::env(CLOCK_ROOT_DELAY_CELLS)) ahead of [$root_inst getName]"

source $::env(FLOW_DIR_PROJECT)/cts_post.tcl
