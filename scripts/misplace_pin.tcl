read_db $::env(CHECK_DB)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# flit_rsp_valid belongs on the west edge. Put it on the east edge instead.
place_pin -pin_name flit_rsp_valid -layer M4 -pin_size {0.024 0.2} \
  -location [list [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / (2.0 * $dbu)}]] \
  -force_to_die_boundary

# flit_rsp_data[0] stays on its edge and layer, one M4 track (0.144 um) off
# its place in the pin table.
set bterm [[ord::get_db_block] findBTerm {flit_rsp_data[0]}]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set shape [list [$box getTechLayer] [$box xMin] [expr {[$box yMin] + 144}] [$box xMax] [expr {[$box yMax] + 144}]]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin {*}$shape
$bpin setPlacementStatus PLACED

write_db $::env(BROKEN_DB)
