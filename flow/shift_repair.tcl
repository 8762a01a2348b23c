source $::env(PROJECT_DIR)/flow/open.tcl

# The tester's budgets count from the tree's mean arrival, so the shift
# constraints are read on the built tree.
set ::clock_tree_built 1
open_stage 8_cts shift
shift_clock_gates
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

# RESET AND SYNCHRONIZER GUARD
# In route_r3 the routed shift hold missed by up to 68 ps at two kinds of
# pin: the reset synchronizers' clear pins and the synchronizers' first
# stages, clocked late on the cfg_clk and tile_clk zones. (The second kind
# was then untimed in this view; see shift_clock_gates.) Their functional paths are held only by the 800 ps reset
# and crossing bounds, so each such pin gets delay buffers in front of it up
# to 100 ps of shift hold slack. The buffers are kept from later repair.
set block [ord::get_db_block]
set guard 100.0
set buffer_delay 15.0
set guarded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_rst_*.release_chain*} $name]} {
    set pin_name RESETN
  } elseif {[string match {*u_sync_*.capture*} $name]} {
    set pin_name D
  } else {
    continue
  }
  set pin [sta::find_pin "[string map {\\ {}} $name]/$pin_name"]
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
  set slack 1e9
  foreach corner {slow fast} {
    foreach path [find_timing_paths -to $pin -path_delay min -corner $corner] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
  }
  if {$slack >= $guard} {
    continue
  }
  set count [expr {int(ceil(($guard - $slack) / $buffer_delay))}]
  set iterm [$inst findITerm $pin_name]
  for {set i 0} {$i < $count} {incr i} {
    set new [insert_buffer -net [sta::find_net [[$iterm getNet] getName]] -load_pins [list $pin] \
      -buffer_cell BUFx2_ASAP7_75t_L -buffer_name shift_guard -net_name shift_guard_net]
    [sta::sta_to_db_inst $new] setDoNotTouch 1
  }
  lappend guarded [format "%s/%s %.1f ps, %d buffers" $name $pin_name $slack $count]
}
puts "shift guard on [llength $guarded] pins"
puts [join $guarded \n]
detailed_placement
estimate_parasitics -placement
append summary \n [hold_summary "shift guard"]

check_placement -verbose
write_db $results/8_shift.odb

file mkdir $build/reports
set report [open $build/reports/shift_timing.rpt w]
puts $report $summary
close $report
