# Procedures that the ECO round (flow/eco.tcl) and its route sessions
# (flow/eco_route.tcl) share.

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
  lappend lines [format "%-18s both  max slew violations %d  max capacitance violations %d" \
    $label [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts [join $lines \n]
  return [join $lines \n]
}

proc count_markers {report} {
  set markers 0
  set drc [open $report]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $drc
  return $markers
}
