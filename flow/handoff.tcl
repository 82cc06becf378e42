# timing view of the routed block at one corner, and its abstract LEF, for the chip top
set platform $::env(PLATFORM_DIR)
set tag [dict get {slow SS typical TT fast FF} $::env(HANDOFF_CORNER)]
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(HANDOFF_DATABASE)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name kasai_exa_$::env(HANDOFF_CORNER) $::env(HANDOFF_DIR)/kasai_exa_$::env(HANDOFF_CORNER).lib
if {$::env(HANDOFF_CORNER) eq "slow"} {
  write_abstract_lef $::env(HANDOFF_DIR)/kasai_exa.lef
}
