source $::env(PROJECT_DIR)/scripts/handoff_open.tcl
read_lefs

# The physical netlist is read against the LEF alone, since fill and tap
# cells have no timing view.
set netlist $::env(HANDOFF_NETLIST)
read_verilog $netlist
read_strictly {ORD-2011} link_design huron_bge
set block [ord::get_db_block]

set kinds {}
set unconnected 0
foreach inst [$block getInsts] {
  dict incr kinds [[$inst getMaster] getType]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  utl::error FLW 72 "[file tail $netlist]: $unconnected supply pins are unconnected"
}
foreach kind {CORE_SPACER CORE_WELLTAP} {
  if {![dict exists $kinds $kind]} {
    utl::error FLW 73 "[file tail $netlist] has no $kind cells"
  }
}
puts "[file tail $netlist]: [llength [$block getInsts]] instances, every supply pin connected"
dict for {kind count} $kinds {
  puts [format "  %-14s %7d" $kind $count]
}
