# Writes every failing setup or hold endpoint of a database, with its worst
# path's start and end, at one corner: one session a corner, as sign-off times.
set platform $::env(PLATFORM_DIR)
set corner $::env(PATH_CORNER)
set process [dict get {slow SS fast FF} $corner]

source $platform/liberty_suppressions.tcl
suppress_message STA 1212

# LIBRARIES
foreach vt {R L SL} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] kind version
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_${process}_nldm_$version
  }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
read_db $::env(PATH_DB)
read_spef $::env(PATH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]

# FAILING ENDPOINTS
set out [open $::env(PATH_TABLE) w]
puts $out "check\tslack_ps\tstart\tend\tstart_clock\tend_clock"
foreach {check side} {setup max hold min} {
  set paths [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
  foreach path $paths {
    set start [get_full_name [sta::get_property $path startpoint]]
    set end [get_full_name [sta::get_property $path endpoint]]
    set slack [expr {[$path slack] * 1e12}]
    set from [get_name [sta::get_property $path startpoint_clock]]
    set to [get_name [sta::get_property $path endpoint_clock]]
    puts $out [format "%s\t%.1f\t%s\t%s\t%s\t%s" $check $slack $start $end $from $to]
  }
}
close $out

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
