define_corners slow fast
foreach corner {slow fast} {
  foreach liberty $::env(HANDOFF_LIBERTY_$corner) {
    read_liberty -corner $corner $liberty
  }
}
read_db $::env(HANDOFF_DATABASE)
source $::env(HANDOFF_KIT)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HANDOFF_DIR)/kasai_exa_$corner.spef
}

# the port budgets count from the register nearest the mean clock arrival at both corners
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SOURCE_SDC)
set written $::env(HANDOFF_SDC).written
write_sdc $written

# the driving cell is named without its library, so that the file reads at either corner
set channel [open $written]
set text [regsub -all -line {^(set_driving_cell) -library \S+} [read $channel] {\1}]
close $channel
set channel [open $::env(HANDOFF_SDC) w]
puts $channel "# kasai_exa, mode $::env(HANDOFF_MODE), written by flow/handoff_sdc.tcl from [file tail $::env(HANDOFF_SOURCE_SDC)]"
puts $channel "# on $::env(HANDOFF_DATABASE)"
puts -nonewline $channel $text
close $channel
file delete $written
