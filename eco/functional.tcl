source $::env(PROJECT_DIR)/flow/open.tcl
package require json

open_stage 10_release
free_scan_enable
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports $build/logs
set_routing_layers -signal M2-M7 -clock M4-M7
foreach corner {slow fast} {
  read_spef -corner $corner $results/10_release.spef
}
read_budgets

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# BOUNDARY
# Registers and macros are found by their names without the cell type that
# synthesis appends. An input port joins the patch behind its port buffer.
set patch [json::json2dict [read [open $::env(ECO_PATCH)]]]
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string first "\$" $name] > 0} {
    dict lappend registers [lindex [split $name "\$"] 0] $inst
  } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
    dict lappend registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    utl::error FLW 70 "register $name is not in the released database exactly once"
  }
  return [lindex [dict get $::registers $name] 0]
}

set released_nets {}
foreach net [$block getNets] {
  dict set released_nets [string map {\\ {}} [$net getName]] $net
}

set new_nets {}
proc patch_net {reference} {
  if {[dict exists $reference existing]} {
    set name [dict get $reference existing]
    if {![dict exists $::released_nets $name]} {
      utl::error FLW 78 "released net $name is not in the database"
    }
    return [dict get $::released_nets $name]
  }
  if {[dict exists $reference net]} {
    set name [dict get $reference net]
    if {![dict exists $::new_nets $name]} {
      dict set ::new_nets $name [odb::dbNet_create $::block $name]
    }
    return [dict get $::new_nets $name]
  }
  if {[dict exists $reference inst]} {
    set iterm [[register [dict get $reference inst]] findITerm [dict get $reference pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 71 "no net on [dict get $reference inst]/[dict get $reference pin]"
    }
    return [$iterm getNet]
  }
  if {[dict exists $reference port]} {
    set net [[$::block findBTerm [dict get $reference port]] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match "BUF*" [[[lindex $loads 0] getMaster] getName]]} {
      return [[[lindex $loads 0] findITerm Y] getNet]
    }
    return $net
  }
  utl::error FLW 72 "unhandled patch reference $reference"
}

# GATES
set added {}
foreach gate [dict get $patch gates] {
  set master [[ord::get_db] findMaster [dict get $gate master]]
  set inst [odb::dbInst_create $block $master [dict get $gate name]]
  dict for {pin reference} [dict get $gate pins] {
    set net [patch_net $reference]
    if {[catch {[$inst findITerm $pin] connect $net} message]} {
      utl::error FLW 76 "[dict get $gate name]/$pin to $reference ($net): $message"
    }
  }
  lappend added $inst
}

# TARGET REGISTERS
# Each target's D pin leaves its released cone for the new logic. The gates
# of the old cones that are left without loads are removed, with the nets that
# only they drove; the nets that lose a load to them are routed again.
set touched {}
foreach target [dict get $patch targets] {
  set iterm [[register [dict get $target inst]] findITerm [dict get $target pin]]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [patch_net [dict get $target connect]]
}

set dead {}
set queue [dict keys $touched]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  set live 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![dict exists $dead [[$iterm getInst] getName]]} {
      set live 1
    }
  }
  if {$live || $driver eq "NULL" || [[$driver getMaster] isSequential]
      || [[$driver getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  dict set dead [$driver getName] 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [[$iterm getNet] getName]
    }
  }
}
set removed {}
foreach name [dict keys $dead] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $dead] {
  set inst [$block findInst $name]
  lappend removed [list $name [[$inst getMaster] getName]]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset released_nets [string map {\\ {}} $name]
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
puts "ECO: [llength $added] gates added, [llength [dict get $patch targets]] registers moved to them,\
  [llength $removed] gates of the released cones removed"

# PLACEMENT
# Each copied gate starts at the mean of the pins that it connects, existing
# cells first, and the mean is repeated so that chains of copied gates spread
# between their ends.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set point {}
foreach inst $added {
  dict set point [$inst getName] {}
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $point [$other_inst getName]]} {
          set xy [dict get $point [$other_inst getName]]
          if {$xy eq ""} {
            continue
          }
        } else {
          set xy [pin_point $other]
        }
        lappend xs [lindex $xy 0]
        lappend ys [lindex $xy 1]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      dict set point [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}

set core [$block getCoreArea]
foreach inst $added {
  lassign [dict get $point [$inst getName]] x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# SITES
# Each new cell takes the free sites nearest its start that fillers hold, and
# only the fillers under it are removed. No other cell moves. The sites left
# over at a run's end are filled again at the finish.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set rows $y [list $row [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lassign [$inst getLocation] x y
    dict lappend row_fillers $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
dict for {y fillers} $row_fillers {
  dict set row_fillers $y [lsort -integer -index 0 $fillers]
}

proc free_runs {y} {
  set runs {}
  set start -1
  set end -1
  foreach filler [dict get $::row_fillers $y] {
    lassign $filler x width
    if {$x != $end} {
      if {$start >= 0} {
        lappend runs [list $start $end]
      }
      set start $x
    }
    set end [expr {$x + $width}]
  }
  if {$start >= 0} {
    lappend runs [list $start $end]
  }
  return $runs
}

proc place_on_fillers {insts} {
  foreach inst $insts {
    lassign [$inst getLocation] target_x target_y
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost 1e18
    dict for {y row} $::rows {
      set dy [expr {abs($y - $target_y)}]
      if {$dy > 30 * $::row_height || $dy >= $best_cost || ![dict exists $::row_fillers $y]} {
        continue
      }
      set site [lindex $row 1]
      foreach run [free_runs $y] {
        lassign $run start end
        if {$end - $start < $width} {
          continue
        }
        set x [expr {min(max($target_x, $start), $end - $width)}]
        set x [expr {$start + (($x - $start) / $site) * $site}]
        set cost [expr {abs($x - $target_x) + $dy}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $x $y]
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 77 "no free sites for [$inst getName]"
    }
    lassign $best x y
    set kept {}
    foreach filler [dict get $::row_fillers $y] {
      lassign $filler filler_x filler_width filler_inst
      if {$filler_x < $x + $width && $filler_x + $filler_width > $x} {
        lappend ::removed [list [$filler_inst getName] [[$filler_inst getMaster] getName]]
        odb::dbInst_destroy $filler_inst
        incr ::fillers_removed
      } else {
        lappend kept $filler
      }
    }
    dict set ::row_fillers $y $kept
    $inst setOrient [[lindex [dict get $::rows $y] 0] getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

set fillers_removed 0
place_on_fillers $added
puts "ECO: $fillers_removed fillers removed under the copied gates"

set placed {}
foreach inst $added {
  dict set placed [$inst getName] [[$inst getMaster] getName]
}

# LOADS ON RELEASED NETS
# A released net that feeds four or more added gates feeds them through a
# buffer of its own. Its released driver may not be resized, and would
# otherwise slow every released path through it (one read pointer decode
# took 41 loads).
set patch_loads {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && ![$net isSpecial]
        && [dict exists $released_nets [string map {\\ {}} [$net getName]]]} {
      dict lappend patch_loads [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set isolated 0
dict for {name pins} $patch_loads {
  if {[llength $pins] < 4} {
    continue
  }
  insert_buffer -load_pins [lmap pin $pins {sta::find_pin $pin}] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name eco_isolate -net_name eco_isolate_net
  incr isolated
}
puts "ECO: $isolated released nets feed the added gates through a buffer"

# Cells that the repair added or resized get sites of their own.
proc repair_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] || [[$inst getMaster] isFiller]} {
      continue
    }
    if {![dict exists $::placed $name] || [dict get $::placed $name] ne [[$inst getMaster] getName]} {
      lappend cells $inst
      dict set ::placed $name [[$inst getMaster] getName]
    }
  }
  return $cells
}


# REPAIR ON THE CHANGED CONES
# The copied gates are timed on placement estimates, the rest on the released
# extraction. Every released cell and net is kept as it is, so that sizing
# and buffering act on the added gates and their nets only.
estimate_parasitics -placement
suppress_message STA 1648
foreach corner {slow fast} {
  read_spef -corner $corner $results/10_release.spef
}
read_budgets
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch] && ![[$inst getMaster] isFiller]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
set kept_nets {}
foreach net [dict values $released_nets] {
  if {![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 3 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
foreach inst $kept {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# HOLD
# The resizer buffers a hold miss at its driver, which is a released cell
# here. Each copied register input under 5 ps instead gets delay buffers in
# front of its own pin, about 8 ps each at the fast corner, where its setup
# slack allows 25 ps a buffer.
set hold_buffers 0
set hold_short {}
foreach target [dict get $patch targets] {
  set inst [register [dict get $target inst]]
  set pin [sta::find_pin "[string map {\\ {}} [$inst getName]]/[dict get $target pin]"]
  set hold 1e9
  foreach path [find_timing_paths -to $pin -path_delay min -corner fast] {
    set hold [expr {min($hold, [get_property $path slack])}]
  }
  if {$hold >= 5.0} {
    continue
  }
  set count [expr {int(ceil((5.0 - $hold) / 8.0))}]
  set setup 1e9
  foreach path [find_timing_paths -to $pin -path_delay max -corner slow] {
    set setup [expr {min($setup, [get_property $path slack])}]
  }
  if {$setup < 25.0 * $count} {
    lappend hold_short [format "%s hold %.1f ps, setup %.1f ps" [get_full_name $pin] $hold $setup]
    continue
  }
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -load_pins [list $pin] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name eco_hold -net_name eco_hold_net
  }
  incr hold_buffers $count
}
puts "ECO: $hold_buffers hold buffers; [llength $hold_short] register inputs left short: [join $hold_short {, }]"
set repair_cells [repair_cells]
place_on_fillers $repair_cells
puts "ECO: [llength $repair_cells] repair cells placed, $fillers_removed fillers removed in all"

report_checks -path_delay max -corner slow -group_path_count 5 -format end > $build/reports/eco_placed_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $build/reports/eco_placed_hold.rpt
write_db $results/10_eco_placed.odb
if {[info exists ::env(ECO_STOP)]} {
  exit
}

# WIRES OF CHANGED NETS
set nets {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set routed_file [open $build/reports/eco_nets.txt w]
puts $routed_file [join [lsort [dict keys $nets]] \n]
close $routed_file
puts "ECO: $changed released cells resized or moved, [dict size $nets] nets to route"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# DETAILED ROUTE
# A pin beside a new cell can lose its access point on a net that the ECO did
# not touch (DRT-1231). That net's wires are removed too and the route starts
# again, up to five times.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 20 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $log]
  if {$attempt >= 5 || $pins eq ""} {
    utl::error FLW 73 "ECO route failed: $message"
  }
  foreach {match inst_name pin_name} $pins {
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: route attempt $attempt stopped at $inst_name/$pin_name, wires of [$net getName] removed"
  }
}
if {![design_is_routed]} {
  utl::error FLW 74 "unrouted nets remain after the ECO route"
}
set markers 0
foreach line [split [read [open $build/reports/eco_drc.rpt]] \n] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
puts "ECO: detailed route ended with $markers markers"
if {$markers} {
  utl::error FLW 75 "$markers router markers after the ECO route"
}
check_placement -verbose

set removed_file [open $build/reports/eco_removed.txt w]
foreach cell [lsort -index 0 $removed] {
  puts $removed_file [join $cell \t]
}
close $removed_file
write_db $results/10_eco.odb
