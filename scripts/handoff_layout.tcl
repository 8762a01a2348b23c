set directory $::env(HANDOFF_DIR)

read_db $::env(HANDOFF_DB)

# ABSTRACT
# Every layer that carries a shape, M9 included, is blocked over the whole
# block, so the parent routes around it and reaches only its pins.
write_abstract_lef -bloat_occupied_layers $directory/huron_bge.lef

# NETLISTS
# Fill and tap cells have neither logic nor a timing view, so the logical
# netlist leaves them out. The physical netlist keeps every cell and the
# supply pins, for LVS at the parent.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $directory/huron_bge.v
write_verilog -include_pwr_gnd $directory/huron_bge_physical.v
