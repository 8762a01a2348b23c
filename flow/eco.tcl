source $::env(PROJECT_DIR)/flow/open.tcl
open_stage 9_route
free_scan_enable

set block [ord::get_db_block]
file mkdir $build/reports
set_propagated_clock [all_clocks]

proc slack_summary {label} {
  set lines {}
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      set worst [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $side -corner $corner] {
        get_property $path slack
      }]]
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
      }
      lappend lines [format "%-18s %-5s %-5s WNS %7.1f ps  TNS %9.1f ps  failing endpoints %d" \
        $label $corner $check $worst $total $failing]
    }
  }
  puts [join $lines \n]
  return [join $lines \n]
}

proc failing {} {
  set count 0
  foreach corner {slow fast} {
    foreach side {max min} {
      incr count [llength [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]]
    }
  }
  return $count
}

# TIMING ON EXTRACTED PARASITICS
# The route stage's extraction is read back. Extracting here would drop the
# router's patches from the database that this stage writes.
set_routing_layers -signal M2-M7 -clock M4-M7
read_spef $results/9_route.spef
read_budgets
set summary [slack_summary "routed"]

# Repair on the routed database stops in the resizer here: with an
# incremental global route it cannot rebuild a net's tree from the routed
# guides (RSZ-0074), and without one it crashes. The stage reports the
# routed timing and passes the database on, and its misses stand as they are.
set report [open $build/reports/eco_timing.rpt w]
puts $report $summary
puts $report "failing endpoints at both corners: [failing]"
close $report
file copy -force $build/reports/route_drc.rpt $build/reports/eco_drc.rpt
file copy -force $results/9_route.odb $results/9_eco.odb
