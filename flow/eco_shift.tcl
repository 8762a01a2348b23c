# Lists the shift-mode hold endpoints of an ECO round's input database, for
# flow/eco.tcl. Shift is timed as the sign-off times it: shift.sdc, the
# database's extraction at both corners, and the clock gates passing every
# edge (shift_clock_gates). One line an endpoint pin: pin name and its worst
# hold slack in ps, for every endpoint under ECO_SHIFT_MARGIN.
source $::env(PROJECT_DIR)/flow/open.tcl
set ::clock_tree_built 1
open_stage $::env(ECO_IN) shift
shift_clock_gates
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $results/$::env(ECO_IN).spef
}
set margin $::env(ECO_SHIFT_MARGIN)
set worst {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
      dict set worst $pin $slack
    }
  }
}
set out [open $::env(ECO_SHIFT_LIST) w]
dict for {pin slack} $worst {
  puts $out [format "%s\t%.2f" $pin $slack]
}
close $out
puts "shift hold endpoints under $margin ps: [dict size $worst]"
