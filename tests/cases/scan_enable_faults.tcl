# two faults on the scan enable tree of a placed design: one scan flop's SE behind an inverter,
# and another's SE driven by a tie cell instead of the tree
set block [ord::get_db_block]
set flops [lmap inst [$block getInsts] { expr {[regexp {^SDF} [[$inst getMaster] getName]] ? $inst : [continue]} }]

set first [lindex $flops 0]
set se [$first findITerm SE]
set tree_net [$se getNet]
$se disconnect
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] scan_enable_fault_inverter]
$inverter setLocation {*}[$first getLocation]
$inverter setPlacementStatus PLACED
[$inverter findITerm A] connect $tree_net
set inverted_net [odb::dbNet_create $block scan_enable_fault_inverted]
[$inverter findITerm Y] connect $inverted_net
$se connect $inverted_net

set second [lindex $flops 1]
set se [$second findITerm SE]
$se disconnect
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_enable_fault_tie]
$tie setLocation {*}[$second getLocation]
$tie setPlacementStatus PLACED
set tied_net [odb::dbNet_create $block scan_enable_fault_tied]
[$tie findITerm L] connect $tied_net
$se connect $tied_net
