read_db $::env(HANDOFF_DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/kasai_exa.lef

# fill, decap and tap cells have no function, so the netlist leaves them out
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/kasai_exa.v
