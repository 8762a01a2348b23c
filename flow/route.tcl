source $::env(PROJECT_DIR)/flow/open.tcl
open_stage 8_shift
free_scan_enable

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

file mkdir $build/reports
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# M1 holds the rails and the cell pins, so signals start on M2. Clocks keep
# to M4 and above.
set_routing_layers -signal M2-M7 -clock M4-M7

# The SRAMs block M1 to M4, so the west-east buses cross the landing block on
# M6, its only horizontal layer above them. With M5 to M7 derated by a
# quarter, as M2 to M4 are, 41 edges at the macro faces stayed over capacity.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.0

global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion.rpt -verbose

# TIMING REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
read_budgets
set summary [slack_summary "global route"]

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

estimate_parasitics -global_routing
append summary \n [slack_summary "global route repair"]
write_db $results/9_global_route.odb

# DETAILED ROUTE
# The markers fall to about 15 by the eighth iteration and then only move
# about: 30 further iterations took 70 minutes and left 10. The route stops
# after the tenth.
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 10 -verbose 1

# ANTENNAS
# The ASAP7 technology LEF carries no antenna rules, so this check has
# nothing to measure and reports no violation.
check_antennas -report_file $build/reports/antenna.rpt

if {![design_is_routed]} {
  utl::error FLW 50 "unrouted nets remain after detailed route"
}

# The router's patches are dropped by extraction, so the database is
# written first.
write_db $results/9_route.odb

# TIMING ON EXTRACTED PARASITICS
# The ECO stage reads these parasitics, since extracting in its own session
# would drop the patches of the database it writes.
# Extraction fills the database, not the timer, so the SPEF is read back.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/9_route.spef
read_spef $results/9_route.spef
append summary \n [slack_summary "detailed route"]

set report [open $build/reports/route_timing.rpt w]
puts $report $summary
close $report
