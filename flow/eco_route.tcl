# One detailed-route session of an ECO round (flow/eco.tcl), on the database
# that the round wrote after its incremental global route. A session that the
# router stops on a pin without access (DRT-1231) lists that pin's net and
# ends with status 3; the round then starts a new session, which removes the
# wires of every listed net before it routes. A session whose route ends
# judges the result, writes the round's database, extracts and times it, and
# leaves the marker line and the timing lines in ECO_ROUTE_RESULT.
source $::env(PROJECT_DIR)/flow/open.tcl
source $::env(PROJECT_DIR)/flow/eco_common.tcl

set tag $::env(ECO_TAG)
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set base_drc $::env(ECO_BASE_DRC)
set pin_access_list $::env(ECO_PIN_ACCESS)
set route_result $::env(ECO_ROUTE_RESULT)

open_stage ${eco_out}_unrouted
free_scan_enable
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

set cleared {}
if {[file exists $pin_access_list]} {
  set in [open $pin_access_list]
  while {[gets $in line] >= 0} {
    lassign $line inst_name pin_name net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 9 "$pin_access_list: no net $net_name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend cleared $net_name
  }
  close $in
}
puts "ECO route: wires of [llength $cleared] nets removed for pin access before this session"

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $build/reports/${tag}_drc.rpt -droute_end_iter 20 -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $log]
  if {$pins eq ""} {
    utl::error FLW 10 "ECO route failed: $message"
  }
  set out [open $pin_access_list a]
  foreach {match inst_name pin_name} $pins {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      utl::error FLW 11 "ECO route stopped at $inst_name/$pin_name, which the database does not hold"
    }
    set net [[$inst findITerm $pin_name] getNet]
    puts $out [list $inst_name $pin_name [$net getName]]
    puts "ECO route: stopped at $inst_name/$pin_name (net [$net getName])"
  }
  close $out
  exit 3
}
if {![design_is_routed]} {
  utl::error FLW 12 "unrouted nets remain after the ECO route"
}

# An ECO route that leaves more markers than the routed database had is worse
# than none. The routed database then goes on unrepaired, and the report says
# so.
set route_markers [count_markers $build/reports/$base_drc.rpt]
set markers [count_markers $build/reports/${tag}_drc.rpt]
set marker_line "ECO: route ended with $markers markers (routed database: $route_markers),\
  [llength $cleared] untouched nets cleared for pin access"
set summary {}
if {$markers > $route_markers} {
  append marker_line "; rejected, the routed database goes on unrepaired"
  write_db $results/${eco_out}_rejected.odb
  file copy -force $build/reports/${tag}_drc.rpt $build/reports/${tag}_drc_rejected.rpt
  file copy -force $build/reports/$base_drc.rpt $build/reports/${tag}_drc.rpt
  file copy -force $results/$eco_in.odb $results/$eco_out.odb
  file copy -force $results/$eco_in.spef $results/$eco_out.spef
} else {
  check_placement -verbose

  # The router's patches are dropped by extraction, so the database is
  # written first.
  write_db $results/$eco_out.odb

  # TIMING AFTER THE ECO
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/$eco_out.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $results/$eco_out.spef
  }

  # The budgets' reference registers are chosen while the SDC is read, so it
  # is read once the extraction is in, as sign-off reads it. Read on
  # estimates, a register 26 ps late was chosen and the report was 19.5 ps
  # pessimistic in route_r12.
  read_budgets
  set summary [slack_summary "after ECO"]
}
set out [open $route_result w]
puts $out $marker_line
if {$summary ne ""} {
  puts $out $summary
}
close $out
