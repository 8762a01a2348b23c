source $::env(PROJECT_DIR)/flow/open.tcl
open_stage 7_scan
free_scan_enable

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc loads {net} {
  if {$net eq "NULL"} {
    return {}
  }
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# insert_buffer appends a number to the names it is given, so the new
# instance is looked up from what it returns. The net takes a name of its
# own, since a Verilog netlist cannot hold a wire and a cell of one name.
proc buffer {net load_iterms cell point name} {
  set loads [lmap iterm $load_iterms {sta_pin $iterm}]
  set inst [insert_buffer -net [sta::find_net [$net getName]] -load_pins $loads -buffer_cell $cell \
    -location $point -buffer_name $name -net_name ${name}_net]
  return [sta::sta_to_db_inst $inst]
}

# CLOCK WIRE ESTIMATE
# open_stage estimates clock wires as M5 (19 ohm/um). The aim below allows
# for the error that this estimate showed against the routed tree.

# ROOT MUXES AND GATES
# The root muxes come from synthesis as weak RVT AO21 cells, and the gates as
# ICGx2. Both sit on the clock path and take LVT, at a drive that suits the
# trunk and the zone drivers below each gate.
foreach clock {core_clk cfg_clk tile_clk} {
  set mux($clock) [[lindex [[[$block findBTerm $clock] getNet] getITerms] 0] getInst]
  $mux($clock) swapMaster [$db findMaster AO21x2_ASAP7_75t_L]
}
foreach region {req tag land spad} {
  set gate($region) [$block findInst u_icg_$region.u_cell]
  $gate($region) swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
}

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well apart from
# the registers. Their clock pins are taken off here and joined to their
# region's tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [string match *clk [[$iterm getMTerm] getName]]} {
      lappend macro_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# ZONES
# The landing block fills the middle of the core. A region's registers lie on
# several sides of it, and a single tree across it detours round the macros,
# so each region gets one driver a side and a tree of its own there.
set landing_boxes {}
foreach inst [$block getInsts] {
  if {[string match u_landing.*u_macro [$inst getName]]} {
    set box [$inst getBBox]
    lappend landing_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set halo 2.0
set landing_west [expr {[tcl::mathfunc::min {*}[lmap box $landing_boxes {lindex $box 0}]] - $halo}]
set landing_south [expr {[tcl::mathfunc::min {*}[lmap box $landing_boxes {lindex $box 1}]] - $halo}]
set landing_east [expr {[tcl::mathfunc::max {*}[lmap box $landing_boxes {lindex $box 2}]] + $halo}]
set landing_north [expr {[tcl::mathfunc::max {*}[lmap box $landing_boxes {lindex $box 3}]] + $halo}]

set landing_middle [expr {($landing_south + $landing_north) / 2}]

# The columns west and east of the landing block are split at its middle, so
# that no zone tree spans the full height of the core.
proc zone {iterm} {
  lassign [$iterm getAvgXY] found x y
  set x [um $x]
  set y [um $y]
  set half [expr {$y > $::landing_middle ? "north" : "south"}]
  if {$x < $::landing_west} {
    return ${half}west
  }
  if {$x > $::landing_east} {
    return ${half}east
  }
  if {$y > $::landing_north} {
    return north
  }
  if {$y < $::landing_south} {
    return south
  }
  return channel
}

proc zone_drivers {net sinks point prefix} {
  set groups {}
  foreach iterm $sinks {
    dict lappend groups [zone $iterm] $iterm
  }
  set nets {}
  dict for {zone members} $groups {
    set driver [buffer $net $members BUFx24_ASAP7_75t_L $point ${prefix}_$zone]
    lappend nets [[output_net $driver] getName]
  }
  return $nets
}

# The hub sits in the middle of the channel between the landing rows. The
# zone drivers of the ungated branch, cfg_clk and tile_clk stand there, where
# every branch can leave on M5 over the macros.
set channel_south [tcl::mathfunc::max {*}[lmap box $landing_boxes {
  expr {[lindex $box 3] < ($landing_south + $landing_north) / 2 ? [lindex $box 3] : [continue]}
}]]
set channel_north [tcl::mathfunc::min {*}[lmap box $landing_boxes {
  expr {[lindex $box 1] > ($landing_south + $landing_north) / 2 ? [lindex $box 1] : [continue]}
}]]
set hub [list [expr {($landing_west + $landing_east) / 2}] [expr {($channel_south + $channel_north) / 2}]]
puts [format "clock hub at %.1f %.1f" {*}$hub]

# The tag and spad regions have flops on both sides of the landing block,
# the tag pool and part of the aligner in the far south-west, and the root
# mux sits on the south edge. Their gates move to the hub, which shortens the
# way from the root through each gate to its farthest zone.
foreach {region offset} {tag 1.5 spad -1.5} {
  $gate($region) setPlacementStatus PLACED
  $gate($region) setLocation [expr {round([lindex $hub 0] * $dbu)}] [expr {round(([lindex $hub 1] + $offset) * $dbu)}]
}

# Each zone driver is kept where it is put here. The tree builder moves the
# driver of a net to the middle of its sinks, which would leave the gate to
# drive the long wire.
set zone_clock {}
set zone_point {}

# CORE_CLK TRUNK
set free [output_net $mux(core_clk)]
set ungated_sinks [lmap iterm [loads $free] {
  expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
}]
set ungated_nets [zone_drivers $free $ungated_sinks $hub core_clk_ungated]
foreach net $ungated_nets {
  dict set zone_clock $net core_clk
  dict set zone_point $net $hub
}

foreach region {req tag land spad} {
  set gated [output_net $gate($region)]
  foreach net [zone_drivers $gated [loads $gated] [location $gate($region)] clk_${region}_zone] {
    dict set zone_clock $net core_clk
    dict set zone_point $net [location $gate($region)]
  }
}

# One root buffer a branch beside the mux, each driving its own wire.
lassign [location $mux(core_clk)] mux_x mux_y
set root_point [list $mux_x [expr {$mux_y + 1.0}]]
foreach region {req tag land spad} {
  buffer $free [list [$gate($region) findITerm CLK]] BUFx24_ASAP7_75t_L $root_point core_clk_root_$region
}
set ungated_drivers [lmap net $ungated_nets {[[$block findNet $net] getFirstOutput] getInst}]
buffer $free [lmap inst $ungated_drivers {$inst findITerm A}] BUFx24_ASAP7_75t_L $root_point core_clk_root_ungated

# CFG_CLK AND TILE_CLK TRUNKS
foreach clock {cfg_clk tile_clk} {
  set root [output_net $mux($clock)]
  foreach net [zone_drivers $root [loads $root] $hub ${clock}_zone] {
    dict set zone_clock $net $clock
    dict set zone_point $net $hub
  }
  lassign [location $mux($clock)] mux_x mux_y
  buffer $root [loads $root] BUFx24_ASAP7_75t_L [list $mux_x [expr {$mux_y + 1.0}]] ${clock}_root
}

# ZONE TREES
clock_tree_synthesis -clk_nets [dict keys $zone_clock] \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_levels 2 -sink_clustering_size 30 -sink_clustering_max_diameter 50

# A zone of a few sinks gets no tree, so its driver goes beside them. Left at
# the hub, one drove a single flop 100 um away at 98 ps of slew.
dict for {net point} $zone_point {
  set driver [[[$block findNet $net] getFirstOutput] getInst]
  set sinks [loads [$block findNet $net]]
  set treeless [expr {[llength [lsearch -all -glob [lmap iterm $sinks {[[$iterm getInst] getMaster] getName}] BUF*]] == 0}]
  if {$treeless && [llength $sinks] < 4} {
    set point [list \
      [expr {[tcl::mathop::+ {*}[lmap iterm $sinks {lindex [location [$iterm getInst]] 0}]] / [llength $sinks]}] \
      [expr {[tcl::mathop::+ {*}[lmap iterm $sinks {lindex [location [$iterm getInst]] 1}]] / [llength $sinks]}]]
    dict set zone_point $net $point
  }
  lassign $point x y
  $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

# The tree builder starts each tree with a root buffer of its own, which
# repeats the zone driver. Taking it out saves a stage on every branch. A
# zone of a few sinks gets no tree and has none.
foreach net [dict keys $zone_point] {
  set root [$block findInst clkbuf_0_$net]
  if {$root eq "NULL"} {
    continue
  }
  set below [output_net $root]
  foreach iterm [loads $below] {
    $iterm connect [$block findNet $net]
  }
  odb::dbInst_destroy $root
  odb::dbNet_destroy $below
}


# MACRO CLOCK BUFFERS
# Each macro clock pin (25 fF) gets a buffer of its own beside it, fed from
# the net that feeds the nearest leaf buffer of its region. It is then one
# stage from that net, as the registers on that leaf are.
# A zone too small for a tree has its driver as its only buffer, one stage
# below the gate, and offers no leaf.
proc leaf_buffers {net} {
  set leaves {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [output_net $inst] eq "NULL"} {
      continue
    }
    set below [leaf_buffers [output_net $inst]]
    if {[llength $below]} {
      lappend leaves {*}$below
    } elseif {![dict exists $::zone_point [[output_net $inst] getName]]} {
      lappend leaves $inst
    }
  }
  return $leaves
}

set macro_feeds {}
foreach {iterm net} $macro_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_x [um $pin_x]
  set pin_y [um $pin_y]
  set nearest ""
  set best 1e9
  foreach leaf [leaf_buffers $net] {
    lassign [location $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set feed [input_net $nearest]
  $iterm connect $feed
  lappend macro_feeds $iterm $feed [list $pin_x $pin_y]
}

# Connections made in odb leave the estimate stale, which insert_buffer
# refuses (EST-0104) until it is made again.
estimate_parasitics -placement

foreach {iterm feed point} $macro_feeds {
  set macro [string map {. _} [[$iterm getInst] getName]]
  buffer $feed [list $iterm] BUFx12_ASAP7_75t_L $point clock_${macro}_[[$iterm getMTerm] getName]
}

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ROUTED OFFSET OF THE ESTIMATE
# On route_r3's extracted clock nets the sinks of each zone arrived at a
# steady offset from this stage's estimate on the finished tree (within a
# zone the offset's standard deviation was under 4 ps), from 39 ps early on
# the request region's north zone, whose trunk is longest, to 4 ps late on
# zones built of pads at the hub. With one offset for every zone, the lowest
# routed sinks came 34 ps under the estimate and missed the window's lower
# edge. The balance and floor below therefore aim the predicted routed
# arrival, the estimate's mid arrival plus its zone's offset, at the window.
# Offsets are slow-corner mid arrivals, routed minus estimate, in ps, by zone
# driver. A zone that route_r3 did not have takes its region's mean.
set routed_offset {
  cfg_clk_zone_north 2.5 cfg_clk_zone_northeast -3.2
  clk_land_zone_channel -7.1 clk_land_zone_northeast -16.4 clk_land_zone_northwest -9.2
  clk_land_zone_southwest -16.3
  clk_req_zone_north -39.1 clk_req_zone_northwest -26.9
  clk_spad_zone_channel -2.7 clk_spad_zone_northeast -11.0 clk_spad_zone_northwest -2.9
  clk_spad_zone_south -8.6 clk_spad_zone_southeast -14.1 clk_spad_zone_southwest -10.8
  clk_tag_zone_north -3.1 clk_tag_zone_northeast -12.1 clk_tag_zone_northwest -4.9
  clk_tag_zone_southwest -4.2
  core_clk_ungated_north 2.9 core_clk_ungated_northeast 3.3 core_clk_ungated_northwest -4.3
  tile_clk_zone_north 0.8 tile_clk_zone_northeast 4.5 tile_clk_zone_northwest -0.7
}

proc zone_offset {net} {
  regsub {_net[0-9]+$} $net {} key
  if {[dict exists $::routed_offset $key]} {
    return [dict get $::routed_offset $key]
  }
  regsub {_[a-z]+$} $key {} region
  set offsets [dict values [dict filter $::routed_offset key ${region}_*]]
  set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  puts [format "zone %s: no offset from route_r3, region mean %.1f ps" $key $offset]
  dict set ::routed_offset $key $offset
  return $offset
}

# The sinks are timed at the slow corner's late arrival, which carries the
# 1.05 derate of cells and nets; the window counts the mid arrival.
proc predicted {iterm offset} {
  return [expr {[get_property [sta_pin $iterm] arrival_max_rise] / 1.05 + $offset}]
}

proc sinks_below {net} {
  set sinks {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend sinks {*}[sinks_below [output_net $inst]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Predicted routed minimum, mean and maximum of a zone's sinks, macros
# included.
proc zone_spread {net} {
  set offset [zone_offset $net]
  set times [lmap iterm [sinks_below [$::block findNet $net]] {predicted $iterm $offset}]
  return [list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]]
}

proc zone_table {label} {
  set lines {}
  dict for {net clock} $::zone_clock {
    lassign [zone_spread $net] low mean high
    lappend lines [format "%-14s %-8s %-34s offset %6.1f  predicted min %6.1f mean %6.1f max %6.1f ps" \
      $label $clock $net [zone_offset $net] $low $mean $high]
  }
  puts [join $lines \n]
  return [join $lines \n]
}

# BALANCE
# Each zone is padded with delay buffers ahead of its driver. Its predicted
# mean is aimed at the window's middle, 315 ps, but no further than keeps its
# predicted latest sink 10 ps under the upper edge and its earliest, where
# that allows, 10 ps over the lower edge. cfg_clk is balanced with core_clk,
# since paths between them are timed. tile_clk is brought to the same aim,
# because in shift scan_clk drives all three trees, and the completion FIFO's
# synchronizer then missed hold by 138 ps behind a tile tree 130 ps shorter
# than the core tree. A pad adds about 25 ps to the mid arrival. The first
# round rounds down and the second to the nearest pad, short of the upper
# limit.
set window_low 280.0
set window_high 350.0
set window_mid [expr {($window_low + $window_high) / 2}]
set edge_margin 10.0
set pad_delay 25.0

proc zone_shift {net} {
  lassign [zone_spread $net] low mean high
  set up [expr {$::window_high - $::edge_margin - $high}]
  set wanted [expr {min($::window_mid - $mean, $up)}]
  return [list [expr {max($wanted, min($::window_low + $::edge_margin - $low, $up))}] $up]
}

set balance_log [zone_table "before balance"]
for {set round 1} {$round <= 2} {incr round} {
  dict for {net clock} $zone_clock {
    lassign [zone_shift $net] shift up
    if {$round == 1} {
      set pads [expr {max(0, int(floor($shift / $pad_delay)))}]
    } else {
      set pads [expr {max(0, min(int(floor($shift / $pad_delay + 0.5)), int(floor($up / $pad_delay))))}]
    }
    puts [format "round %d  %-34s shift %6.1f ps  pads %d" $round $net $shift $pads]
    set driver [[[$block findNet $net] getFirstOutput] getInst]
    for {set i 0} {$i < $pads} {incr i} {
      buffer [input_net $driver] [list [$driver findITerm A]] BUFx4_ASAP7_75t_L [location $driver] clock_pad
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# FLOOR
# The tree builder hangs a few sinks on buffers high in their tree, and those
# arrive well ahead of their zone. Each core_clk or cfg_clk sink, macros
# included, predicted under 290 ps gets pads of its own in front of its
# clock pin, up to at least 290 ps.
set floor [expr {$window_low + $edge_margin}]
set floor_pads 0
dict for {net clock} $zone_clock {
  if {$clock eq "tile_clk"} {
    continue
  }
  set offset [zone_offset $net]
  foreach iterm [sinks_below [$block findNet $net]] {
    set time [predicted $iterm $offset]
    set pads [expr {int(ceil(($floor - $time) / $pad_delay))}]
    for {set i 0} {$i < $pads} {incr i} {
      buffer [$iterm getNet] [list $iterm] BUFx4_ASAP7_75t_L [location [$iterm getInst]] clock_floor
      incr floor_pads
    }
  }
}
puts "floor pads $floor_pads"
detailed_placement
estimate_parasitics -placement
append balance_log \n [zone_table "after floor"]

write_db $results/8_cts_tree.odb

# TIMING REPAIR
# The port budgets follow the tree from here on.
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

read_budgets
estimate_parasitics -placement
set summary [slack_summary "after tree"]

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement

check_placement -verbose
estimate_parasitics -placement
write_db $results/8_cts.odb

# REPORTS
append summary \n [slack_summary "after tree repair"]
append summary \n $balance_log \n [zone_table "after repair"]
file mkdir $build/reports
set report [open $build/reports/cts_timing.rpt w]
puts $report $summary
close $report
report_design_area
