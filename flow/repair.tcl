source $::env(PROJECT_DIR)/flow/open.tcl
open_stage 6_detail_place

set block [ord::get_db_block]
estimate_parasitics -placement

# TIE CELLS
# Synthesis drives each constant from one tie cell. In route_r3 the constant
# 1 reached 272 pins across the die (macro write masks, synchronizer set
# pins) from one TIEHI at 2.0 ns of slew. Each load gets a tie cell of its
# own beside it.
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# buffer_ports passes over inputs held by case analysis.
foreach port {test_mode scan_en} {
  insert_buffer -net [get_nets $port] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name ${port}_buffer
}

# DESIGN RULES
# Routed nets came out up to 22% above their placement estimate, and six nets
# of route_r2 (three buffer trees of 53 to 98 loads and three flop outputs
# across the landing block) ended over the 320 ps slew limit. The repair
# keeps a quarter of the limit in hand.
repair_design -slew_margin 25 -cap_margin 10

# LANDING WAKE
# Placement times the clocks as ideal, so the land gate's enable shows about
# +180 ps and would get no repair, although it closes at the gate's early
# clock pin after the tree. Here the path from flit_rsp_valid to the gate is
# held to 118 ps after its 420 ps input delay, with the uncertainty (30 ps),
# the gate's setup (about 52 ps) and the repair's 50 ps margin on top, which
# is about 50 ps inside what the tree leaves it, a target that the repair
# can miss (RSZ-0062). The bound lives only in this stage and in no sign-off
# constraint, and the path has a group of its own in the report.
set_max_delay 670 -from [get_ports flit_rsp_valid] -to [get_pins u_icg_land.u_cell/ENA]
group_path -name land_wake -to [get_pins u_icg_land.u_cell/ENA]

# SETUP
# Release 2.0 lost about 50 ps between this stage and sign-off, and paths
# that the repair leaves alone move by 40 to 50 ps between placements, so
# every path is repaired to a 50 ps margin here.
estimate_parasitics -placement
repair_timing -setup -setup_margin 50 -repair_tns 100
detailed_placement

# Legalizing the repair moves cells by up to a few microns, which the worst
# paths feel, so a second round follows on legal positions.
estimate_parasitics -placement
repair_timing -setup -setup_margin 50 -repair_tns 100
detailed_placement

check_placement -verbose
estimate_parasitics -placement

write_db $results/7_repair.odb

# REPORTS
set report [open $build/reports/repair_timing.rpt w]

# A search frees the paths of the one before it, so each result is used at once.
foreach group {core_clk cfg_clk tile_clk land_wake} {
  set wns [get_property [lindex [find_timing_paths -path_delay max -path_group $group] 0] slack]
  set tns 0.0
  set count 0
  foreach path [find_timing_paths -path_delay max -path_group $group -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr count
  }
  puts $report [format "%-10s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $group $wns $tns $count]
}

# Endpoints within 50 ps by the units at either end, which is what the RTL
# owners act on.
proc unit {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[string first / $name] < 0} {
    return [regsub {\[.*} $name {}]
  }
  return huron_bge
}

set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 50] {
  set key "[unit [get_property $path startpoint]] -> [unit [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $units $key]} {
    dict set units $key [list 0 $slack 0.0]
  }
  lassign [dict get $units $key] count worst total
  dict set units $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + min($slack, 0.0)}]]
}
puts $report "\nendpoints within 50 ps, by units"
foreach entry [lsort -real -index {1 1} [lmap key [dict keys $units] {list $key [dict get $units $key]}]] {
  lassign $entry key values
  lassign $values count worst total
  puts $report [format "  %-36s %6d  worst %8.1f  TNS %10.1f" $key $count $worst $total]
}

# Threshold voltage mix, which the SLVT limit counts over standard cells.
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
puts $report "\ncells $cells"
dict for {flavour count} $flavours {
  puts $report [format "  %-3s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $report

report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  > $build/reports/repair_paths.rpt
puts [read [open $build/reports/repair_timing.rpt]]
