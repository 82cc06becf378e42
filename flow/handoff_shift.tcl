set corner $::env(HANDOFF_CORNER)
foreach liberty $::env(HANDOFF_LIBERTY_$corner) {
  read_liberty $liberty
}
read_db $::env(HANDOFF_DATABASE)

# the shift constraints without the ports' driving cell, as for the function view
read_sdc $::env(HANDOFF_MODEL_SDC)
source $::env(HANDOFF_KIT)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name kasai_exa_$corner $::env(HANDOFF_LIB)
