# every flop becomes its scan twin (SDFH for DFFHQN, SDFL for DFFLQN), under the same name
# and on the same nets; SI and SE stay open until the chains are stitched after placement
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavour]} {
    if {[regexp {^DFF} [$master getName]]} {
      error "[$inst getName] is a [$master getName], which has no scan twin"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName]"
  }

  # swapMaster refuses masters with other pins, so the flop is made anew
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  incr swapped
}
puts "scan swap: $swapped flops"
