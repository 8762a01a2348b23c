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

if {[failing] == 0} {
  puts "no violation, the routed database stands"
  set report [open $build/reports/eco_timing.rpt w]
  puts $report $summary
  close $report
  file copy -force $build/reports/route_drc.rpt $build/reports/eco_drc.rpt
  file copy -force $results/9_route.odb $results/9_eco.odb
  exit
}

# REPAIR
# Only new and resized cells move: every other cell is locked around the
# legalization and placed again after it.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 5

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of every net whose pins changed are removed, so that the router
# takes them again.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $touched nets rerouted"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# The full route leaves a few markers that later iterations only move about,
# so the ECO's route stops after eight.
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 8 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 80 "unrouted nets remain after the ECO route"
}
check_placement -verbose
write_db $results/9_eco.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
append summary \n [slack_summary "after ECO"]
set report [open $build/reports/eco_timing.rpt w]
puts $report $summary
close $report
