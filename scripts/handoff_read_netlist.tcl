source $::env(PROJECT_DIR)/scripts/handoff_open.tcl
read_lefs

# NETLIST
set netlist $::env(HANDOFF_NETLIST)
read_verilog $netlist
read_strictly {} link_design huron_bge
set block [ord::get_db_block]
puts "[file tail $netlist]: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# PARASITICS
set spef $::env(HANDOFF_SPEF)
read_strictly {} read_spef $spef

# The tree's dummy loads and unused macro outputs drive no net with a load,
# so they have no parasitics. Any other unannotated driver fails.
set log [read_strictly {} report_parasitic_annotation -report_unannotated]
set loaded 0
set floating 0
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $log] {
  set net [get_nets -of_objects [get_pins $name]]
  if {$net ne "NULL" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    puts "unannotated: $name"
    incr loaded
  } else {
    incr floating
  }
}
if {$loaded} {
  utl::error FLW 71 "[file tail $spef]: $loaded drivers with a load are unannotated"
}
puts "[file tail $spef]: every driver with a load annotated, $floating without a load"

# CONSTRAINTS
read_strictly {} read_sdc $::env(HANDOFF_SDC)
report_worst_slack -max
report_worst_slack -min
