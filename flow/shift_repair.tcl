source $::env(PROJECT_DIR)/flow/open.tcl

# The tester's budgets count from the tree's mean arrival, so the shift
# constraints are read on the built tree.
set ::clock_tree_built 1
open_stage 8_cts shift
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc hold_summary {label} {
  set lines {}
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
    lappend lines [format "%-14s %-5s hold WNS %7.1f ps  failing endpoints %d" $label $corner $worst [llength $paths]]
  }
  puts [join $lines \n]
  return [join $lines \n]
}

# SHIFT HOLD
# The functional repair sees the resets only as asynchronous inputs with no
# hold check. In shift they are scan_clk inputs with no minimum delay, and
# reach the reset synchronizers' clear pins ahead of the tree, so removal
# needs delay at those pins. The functional reset paths have over 600 ps of
# recovery slack to give.
set summary [hold_summary "shift"]
repair_timing -hold -hold_margin 5
detailed_placement
estimate_parasitics -placement
append summary \n [hold_summary "shift repair"]

check_placement -verbose
write_db $results/8_shift.odb

file mkdir $build/reports
set report [open $build/reports/shift_timing.rpt w]
puts $report $summary
close $report
