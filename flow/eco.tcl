source $::env(PROJECT_DIR)/flow/open.tcl

# ROUNDS
# The first round repairs the routed database (9_route into 9_eco). The
# second and third repeat the repair on the previous round's result (into
# 9_eco2 and 9_eco3), since each round's new cells and routes are timed on
# estimates until they are extracted, and leave a few ps of miss behind: in
# route_r4 the first round left fast hold at -4.7 ps on 11 endpoints and the
# second -1.3 ps on 2.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
lassign [dict get {1 {9_route 9_eco eco route_drc} 2 {9_eco 9_eco2 eco2 eco_drc}
  3 {9_eco2 9_eco3 eco3 eco2_drc}} $eco_round] eco_in eco_out tag base_drc
open_stage $eco_in
free_scan_enable

set block [ord::get_db_block]
file mkdir $build/reports
set_propagated_clock [all_clocks]

source $::env(PROJECT_DIR)/flow/eco_common.tcl

# TIMING ON EXTRACTED PARASITICS
# The route stage's extraction is read back for each corner. Extracting here
# would drop the router's patches from the routed database.
set_routing_layers -signal M2-M7 -clock M4-M7
foreach corner {slow fast} {
  read_spef -corner $corner $results/$eco_in.spef
}
read_budgets
set summary [slack_summary "routed"]

# THRESHOLD SWAPS
# The three flavours of a cell share every pin and routing shape and differ
# only in their implant layers, so a swap needs no new wiring. Inside the
# incremental route, though, the router removes the wires of every net on a
# swapped cell, the 100-pin loads of the enable buffers among them. The
# resizer therefore picks its swaps in a scratch run of this script, which
# stops after the setup repair and lists the cells that changed flavour in
# place. They are swapped here by odb before the router starts, and keep
# their wires and extracted parasitics.
set swap_list $build/reports/${tag}_swaps.txt

# SETUP MARGIN
# In route_r3 the ECO's view read +0.4 ps where sign-off read -0.4 ps on the
# same endpoints (tile_desc_data into the desc FIFO macros). The sizing
# repair aims 3 ps past zero to cover that difference.
set setup_margin 3

proc flavourless {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}

if {[info exists ::env(ECO_SCRATCH)]} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_buffering \
    -skip_buffer_removal -skip_gate_cloning
  set list [open $swap_list w]
  dict for {name place} $before {
    lassign $place master location
    set inst [$block findInst $name]
    set now [[$inst getMaster] getName]
    if {$now ne $master && [flavourless $now] eq [flavourless $master] && [$inst getLocation] eq $location} {
      puts $list [list $name $now]
    }
  }
  close $list
  exit
}

file mkdir $build/logs
exec env ECO_SCRATCH=1 openroad -exit -no_init -threads [thread_count] $project/flow/eco.tcl \
  > $build/logs/${tag}_scratch.log 2>@ stderr
set list [open $swap_list]
set swaps 0
while {[gets $list line] >= 0} {
  lassign $line name master
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  incr swaps
}
close $list
set swap_line "ECO: $swaps threshold swaps in place, kept wires"
puts $swap_line
append summary \n [slack_summary "after swaps"]

# REPAIR
# Each cell's master and place are kept, so that new, resized and moved cells
# can be found after the repair.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on a routed database updates the global route of every net that it
# edits, and a fresh session holds none. Without -start_incremental the
# router has no nets, and the first resized cell crashes it (null net in
# GlobalRouter::addDirtyNet). With it, each net's route is still empty, since
# the saved guides are not loaded, so rebuffering finds the driver's own gcell
# only (RSZ-0074 on net7097, 1 of 118 loads). Loading the guides first
# (grt::have_routes) leaves pins that no guide reaches (EST-0026), and the
# rebuffering then crashed in a recursion. Setup is therefore repaired by
# sizing and threshold swaps only, and hold by buffers in front of the
# failing loads. Cells that change here lose their nets' wires.
global_route -start_incremental

# CLOCK FLOOR
# The tree stage balances on a prediction from its global route, and the
# routed tree can still leave sinks under the insertion window's lower edge
# (route_r4, balanced on placement estimates: 194 core_clk and cfg_clk sinks
# under 280 ps, down to 276.7 ps). The floor stays as a guard. The clock
# report's own script gives every sink's mid arrival on the routed database
# and its extraction at the slow corner, as the report counts it. A leaf net
# with a sink under 285 ps gets delay pads in front of its driver when its
# latest sink then stays under 340 ps; otherwise each such sink gets pads in
# front of its own clock pin. A pad adds about 24 ps. A leaf driver fed by a
# net with the tree's non-default rule gets no pad (its sinks get theirs), so
# that no zone net is cut (see WIRES OF CHANGED NETS).
set clock_floor 285.0
set clock_ceiling 340.0
set clock_pad 24.0
set arrivals_file $build/reports/${tag}_clock_arrivals.txt
file delete -force $arrivals_file
catch {exec env PROJECT_DIR=$project PLATFORM_DIR=$platform CLOCK_DB=$results/$eco_in.odb \
  CLOCK_SPEF=$results/$eco_in.spef CLOCK_CORNER=slow CLOCK_ARRIVALS=$arrivals_file \
  openroad -exit -no_init -threads [thread_count] $project/scripts/clock_report.tcl \
  >& $build/logs/${tag}_clock_report.log}
set arrival {}
if {[file exists $arrivals_file]} {
  set in [open $arrivals_file]
  while {[gets $in line] >= 0} {
    lassign [split $line \t] clock pin time
    if {$clock ne "tile_clk"} {
      dict set arrival $pin $time
    }
  }
  close $in
}
if {[dict size $arrival] < 10000} {
  utl::error FLW 3 "clock floor: [dict size $arrival] sink arrivals read from $arrivals_file"
}

proc sta_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc clock_pads {iterm count} {
  lassign [[$iterm getInst] getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -net [sta::find_net [[$iterm getNet] getName]] -load_pins [list [sta::find_pin [sta_name $iterm]]] \
      -buffer_cell BUFx4_ASAP7_75t_L -location $location -buffer_name ${::tag}_clock_pad -net_name ${::tag}_clock_pad_net
  }
}

set low_sinks {}
dict for {pin time} $arrival {
  if {$time < $clock_floor} {
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
    dict lappend low_sinks [[$iterm getNet] getName] $iterm
  }
}
set leaf_nets 0
set leaf_pads 0
set sink_pads 0
set padded_sinks 0
dict for {net_name iterms} $low_sinks {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  set times {}
  set leaf 1
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set name [sta_name $load]
    if {[dict exists $arrival $name]} {
      lappend times [dict get $arrival $name]
    } else {
      set leaf 0
    }
  }
  set count [expr {int(ceil(($clock_floor - [tcl::mathfunc::min {*}$times]) / $clock_pad))}]
  if {$leaf && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
      && [[[[$driver getInst] findITerm A] getNet] getNonDefaultRule] eq "NULL"
      && [tcl::mathfunc::max {*}$times] + $count * $clock_pad <= $clock_ceiling} {
    clock_pads [[$driver getInst] findITerm A] $count
    incr leaf_nets
    incr leaf_pads $count
    incr padded_sinks [llength $times]
  } else {
    foreach iterm $iterms {
      set time [dict get $arrival [sta_name $iterm]]
      set count [expr {int(ceil(($clock_floor - $time) / $clock_pad))}]
      clock_pads $iterm $count
      incr sink_pads $count
      incr padded_sinks
    }
  }
}
# A pad ahead of a leaf driver delays every sink of its net, and each of
# them counts as padded.
set clock_line [format "ECO: clock floor padded %d clock sinks (%d under %.0f ps; %d pads ahead of %d leaf drivers,\
  %d pads at single sinks)" $padded_sinks [tcl::mathop::+ 0 {*}[lmap {net iterms} $low_sinks {llength $iterms}]] \
  $clock_floor $leaf_pads $leaf_nets $sink_pads]
puts $clock_line

# The margins are the route stage's: sign-off read three pins of route_r3
# 10 ps over the slew limit that this repair had met.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_buffering \
  -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin 5

# SHIFT HOLD
# This session times func, with scan_en free. Shift times the same paths on
# scan_clk through the same trees, and sign-off read route_r4's first round
# 1 to 9 ps short in shift at 16 endpoints (scan inputs and flit_rsp_data
# inputs into the landing flops) where func held. A session of its own times
# shift on this round's input database and lists each endpoint under 5 ps;
# each gets delay buffers in front of it, about 8 ps each at the fast
# corner, where func setup at the pin allows 25 ps a buffer.
set shift_list $build/reports/${tag}_shift_hold.txt
file delete -force $shift_list
catch {exec env ECO_IN=$eco_in ECO_SHIFT_LIST=$shift_list ECO_SHIFT_MARGIN=5.0 \
  openroad -exit -no_init -threads [thread_count] $project/flow/eco_shift.tcl \
  >& $build/logs/${tag}_shift.log}
if {![file exists $shift_list]} {
  utl::error FLW 4 "shift hold list not written; see $build/logs/${tag}_shift.log"
}
set shift_pins 0
set shift_buffers 0
set shift_skipped {}
set in [open $shift_list]
while {[gets $in line] >= 0} {
  lassign [split $line \t] pin slack
  set count [expr {int(ceil((5.0 - $slack) / 8.0))}]
  set setup 1e9
  foreach path [find_timing_paths -to [sta::find_pin $pin] -path_delay max] {
    set setup [expr {min($setup, [get_property $path slack])}]
  }
  if {$setup < 25.0 * $count} {
    lappend shift_skipped [format "%s %.1f ps (func setup %.1f ps)" $pin $slack $setup]
    continue
  }
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -load_pins [list [sta::find_pin $pin]] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name ${tag}_shift_hold -net_name ${tag}_shift_hold_net
  }
  incr shift_pins
  incr shift_buffers $count
}
close $in
set shift_line "ECO: shift hold: $shift_buffers buffers at $shift_pins pins; [llength $shift_skipped] left for want of func setup"
if {[llength $shift_skipped]} {
  append shift_line ": [join $shift_skipped {, }]"
}
puts $shift_line

# The new and changed nets are timed on the resizer's estimates until the
# route is extracted.
append summary \n [slack_summary "repair estimate"]

# LEGALIZATION
# Every unchanged cell is locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# WIRES OF CHANGED NETS
# The incremental router already removes the wires of nets that it saw
# change. Every net on a new, resized or moved cell is cleared here as well,
# so that none keeps a wire to a pin that has gone.
set added 0
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}

# The zone nets, the trunks and the macro clock feeds carry the tree's
# non-default rule (double spacing). In the first ECO of route_r4, with 327
# clock pads and 180 repair buffers beside the registers, 199 markers
# (spacing and shorts, most on M1 and M2) stayed through 20 passes, and the
# ECO was rejected. One more pass on the rejected database left 76 spacing
# markers, every one of them against one of the 29 zone and feed nets. The rule is taken off every net before the
# ECO route, so that the router may lay them again at the default spacing;
# wires that stay keep their width.
set rules_cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules_cleared
  }
}
set eco_line "ECO: $added cells added, $changed resized or moved, [dict size $nets] nets to route again\
  ($destroyed still had wires, $rules_cleared lost their non-default rule)"
puts $eco_line
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# DETAILED ROUTE
# A pin beside a resized or new cell can lose its access point, on a net that
# the repair did not touch (DRT-1231), and the router then stops. In route_r9
# the route was started again in the same session after each such stop. The
# router kept its markers and shapes from the stopped attempt: the second
# attempt began with the 885 markers of the first, the third with the 1,150
# of the second, and the third ended at 1,151 markers after 20 passes, where
# route_r7's round (no stop) had ended at 0. Each attempt therefore runs in a
# session of its own (flow/eco_route.tcl) on the database written here; the
# nets of every pin that stopped an earlier attempt lose their wires there
# before it routes. The session after a route that ends judges, writes and
# times the result, and leaves its report lines in a file.
write_db $results/${eco_out}_unrouted.odb
set pin_access_list $build/reports/${tag}_pin_access.txt
set route_result $build/reports/${tag}_route_result.txt
file delete -force $pin_access_list $route_result
set route_log $build/logs/${tag}_route.log
file delete -force $route_log
for {set attempt 1} {1} {incr attempt} {
  set status 0
  if {[catch {exec env ECO_TAG=$tag ECO_IN=$eco_in ECO_OUT=$eco_out ECO_BASE_DRC=$base_drc \
      ECO_PIN_ACCESS=$pin_access_list ECO_ROUTE_RESULT=$route_result \
      openroad -exit -no_init -threads [thread_count] $project/flow/eco_route.tcl >>& $route_log} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      set status [lindex $code 2]
    } else {
      utl::error FLW 6 "ECO route session: $message"
    }
  }
  if {$status == 0} {
    break
  }
  if {$status != 3 || $attempt >= 5} {
    utl::error FLW 7 "ECO route session $attempt ended with status $status; see $route_log"
  }
  puts "ECO: route session $attempt stopped on a pin without access; see $pin_access_list"
}
if {![file exists $route_result]} {
  utl::error FLW 8 "ECO route wrote no result; see $route_log"
}
set in [open $route_result]
set result [string trimright [read $in] \n]
close $in
set marker_line [lindex [split $result \n] 0]
foreach line [lrange [split $result \n] 1 end] {
  append summary \n $line
}
puts $result

set report [open $build/reports/${tag}_timing.rpt w]
puts $report $summary
puts $report $swap_line
puts $report $clock_line
puts $report $shift_line
puts $report $eco_line
puts $report $marker_line
close $report
