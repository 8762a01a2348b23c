source $::env(PROJECT_DIR)/scripts/handoff_open.tcl

read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_strictly {} read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(HANDOFF_LIB)]} {
  # OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
  # test_mode does in shift to open the four regional gates. Every register
  # behind a gate, the scan chains' ends among them, would drop out of the
  # model. The gates' SE pins are held at 0 for the model instead, so the
  # clock is timed through the open gate as in functional operation.
  set gates [get_cells -filter "ref_name =~ ICG*"]
  set_case_analysis 0 [get_pins -of_objects $gates -filter "direction == input && name == SE"]

  set name [file rootname [file tail $::env(HANDOFF_LIB)]]
  write_timing_model -library_name $name -cell_name huron_bge $::env(HANDOFF_LIB)
}
if {[info exists ::env(HANDOFF_SDC_OUT)]} {
  write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
}
