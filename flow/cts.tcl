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

# A zone of more than 1,000 sinks is halved across its longer side, and each
# half again, so that no driver's tree goes deeper than the others'. In the
# first 888.9 ps trial the land region's south-west zone (1,403 sinks) came
# out at 318 to 342 ps before any pad, above the window and ahead of the
# other land zones by 40 to 100 ps.
set zone_limit 1000

proc split_zone {name members} {
  if {[llength $members] <= $::zone_limit} {
    return [list $name $members]
  }
  set points [lmap iterm $members {
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
  }]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [list {*}[split_zone ${name}a [lrange $sorted 0 [expr {$half - 1}]]] \
    {*}[split_zone ${name}b [lrange $sorted $half end]]]
}

proc zone_drivers {net sinks point prefix} {
  set zones {}
  foreach iterm $sinks {
    dict lappend zones [zone $iterm] $iterm
  }
  set groups {}
  dict for {zone members} $zones {
    set groups [dict merge $groups [split_zone $zone $members]]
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
set trunks {}
foreach region {req tag land spad} {
  set root [buffer $free [list [$gate($region) findITerm CLK]] BUFx24_ASAP7_75t_L $root_point core_clk_root_$region]
  lappend trunks [[output_net $root] getName]
}
set ungated_drivers [lmap net $ungated_nets {[[$block findNet $net] getFirstOutput] getInst}]
set root [buffer $free [lmap inst $ungated_drivers {$inst findITerm A}] BUFx24_ASAP7_75t_L $root_point core_clk_root_ungated]
lappend trunks [[output_net $root] getName]

# CFG_CLK AND TILE_CLK TRUNKS
foreach clock {cfg_clk tile_clk} {
  set root [output_net $mux($clock)]
  foreach net [zone_drivers $root [loads $root] $hub ${clock}_zone] {
    dict set zone_clock $net $clock
    dict set zone_point $net $hub
  }
  lassign [location $mux($clock)] mux_x mux_y
  set root [buffer $root [loads $root] BUFx24_ASAP7_75t_L [list $mux_x [expr {$mux_y + 1.0}]] ${clock}_root]
  lappend trunks [[output_net $root] getName]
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

# TRUNK SPACING
# The trunks leave the root muxes side by side on M5. At the default
# spacing, route_r7's ungated trunk was extracted at 17.8 fF where its global
# route estimate gave 10.5 fF, and its sinks arrived 15 to 17 ps after the
# prediction. The trunks therefore take the double spacing that the tree
# builder gives the zone nets.
set trunk_rule NULL
foreach net [dict keys $zone_point] {
  if {[[$block findNet $net] getNonDefaultRule] ne "NULL"} {
    set trunk_rule [[$block findNet $net] getNonDefaultRule]
    break
  }
}
if {$trunk_rule eq "NULL"} {
  utl::error FLW 5 "no zone net has a non-default rule for the trunks"
}
foreach net $trunks {
  [$block findNet $net] setNonDefaultRule $trunk_rule
}
puts "trunks on [$trunk_rule getName]: [join $trunks {, }]"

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

# ROUTED ARRIVAL
# The balance works on each sink's mid arrival at the slow corner, as the
# clock report counts it, on the tree as it will be routed. The design is
# routed globally with the route stage's settings, and the clock report's
# own script times a copy of it on that global route, one corner a session.
# On route_r7's tree this came within 3.3 ps of the routed and extracted
# arrival on average, where the placement estimate was off by 8.6 ps and by
# up to 43 ps on the request region's north zone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.0
file mkdir $build/logs $build/reports

proc sta_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# The guides are cleared after each copy is written, so that the repair and
# the later stages start from placement, as before.
set predict_seconds 0
proc predict {corners} {
  set start [clock seconds]
  global_route -congestion_iterations 30
  write_db $::results/8_cts_predict.odb
  grt::clear_route_guides
  foreach net [$::block getNets] {
    $net clearGuides
  }

  set sessions {}
  foreach corner $corners {
    set file $::build/reports/cts_arrivals_$corner.txt
    file delete -force $file
    set command [list env PROJECT_DIR=$::project PLATFORM_DIR=$::platform CLOCK_DB=$::results/8_cts_predict.odb \
      CLOCK_SPEF= CLOCK_CORNER=$corner CLOCK_ARRIVALS=$file \
      openroad -exit -no_init -threads 2 $::project/scripts/clock_report.tcl >& $::build/logs/cts_predict_$corner.log]
    lappend sessions $corner $file [open |$command w]
  }

  # The report exits with an error while the tree misses its window, which
  # is expected here. Only the arrivals are read.
  foreach {corner file channel} $sessions {
    catch {close $channel}
    if {![file exists $file]} {
      utl::error FLW 6 "no arrivals from the clock report at the $corner corner, see $::build/logs/cts_predict_$corner.log"
    }
    set arrivals {}
    set in [open $file]
    while {[gets $in line] >= 0} {
      lassign [split $line \t] clock pin time
      dict set arrivals $pin [list $clock $time]
    }
    close $in
    if {[dict size $arrivals] < 10000} {
      utl::error FLW 7 "[dict size $arrivals] arrivals from the clock report at the $corner corner"
    }
    set ::arrival($corner) $arrivals
  }

  estimate_parasitics -placement
  set seconds [expr {[clock seconds] - $start}]
  incr ::predict_seconds $seconds
  puts "prediction at [join $corners { and }] in $seconds s"
}

proc predicted {iterm {corner slow}} {
  set name [sta_name $iterm]
  if {![dict exists $::arrival($corner) $name]} {
    utl::error FLW 8 "no predicted arrival for $name"
  }
  return [lindex [dict get $::arrival($corner) $name] 1]
}

# The tree builder's dummy loads (clkload*) are no sinks. Nor is the write
# clock of a register file macro, which the clock report does not list, as
# the Liberty view gives it no register.
proc sinks_below {net} {
  set sinks {}
  foreach iterm [loads $net] {
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend sinks {*}[sinks_below [output_net [$iterm getInst]]]
    } elseif {[$master isBlock]} {
      if {[dict exists $::arrival(slow) [sta_name $iterm]]} {
        lappend sinks $iterm
      }
    } elseif {[$master isSequential]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Predicted minimum, mean and maximum of a zone's sinks, macros included.
proc zone_spread {net {corner slow}} {
  set times [lmap iterm [sinks_below [$::block findNet $net]] {predicted $iterm $corner}]
  return [list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times] [llength $times]]
}

proc zone_table {label} {
  set lines {}
  dict for {net clock} $::zone_clock {
    lassign [zone_spread $net] low mean high count
    lappend lines [format "%-14s %-8s %-34s sinks %5d  predicted min %6.1f mean %6.1f max %6.1f ps" \
      $label $clock $net $count $low $mean $high]
  }
  puts [join $lines \n]
  return [join $lines \n]
}

# BALANCE
# Each zone is padded with delay buffers ahead of its driver. The window is
# 280 to 350 ps, and the prediction is held 15 ps inside each edge, more
# than its error on route_r7. A zone's predicted mean is aimed at 315 ps,
# but no further than keeps its latest sink at 335 ps and its earliest,
# where that allows, at 295 ps. cfg_clk is balanced with core_clk, since
# paths between them are timed. tile_clk is brought to the same aim,
# because in shift scan_clk drives all three trees, and the completion
# FIFO's synchronizer then missed hold by 138 ps behind a tile tree 130 ps
# shorter than the core tree. A pad adds about 25 ps. The first round rounds
# down and the later ones to the nearest pad, short of the upper limit. A
# pad ahead of a zone driver also takes load off its gate, which brings the
# gate's other zones a few ps earlier, so the rounds repeat until none adds
# a pad, three at most.
set band_low 295.0
set band_high 335.0
set aim 315.0
set pad_delay 25.0

proc zone_shift {net} {
  lassign [zone_spread $net] low mean high
  set up [expr {$::band_high - $high}]
  set wanted [expr {min($::aim - $mean, $up)}]
  return [list [expr {max($wanted, min($::band_low - $low, $up))}] $up]
}

set zone_pads 0
predict slow
set balance_log [zone_table "before balance"]
for {set round 1} {$round <= 3} {incr round} {
  set added 0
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
    incr added $pads
  }
  if {$added == 0} {
    break
  }
  incr zone_pads $added
  detailed_placement
  predict slow
}
append balance_log \n [zone_table "after balance"]

# LAND GATE TRUNK
# The landing wake closes at the land gate's clock pin, which sees the edge
# about 200 ps before the region's sinks. A pad that every land zone carries
# ahead of its driver moves ahead of the gate instead, which clocks the gate
# later. The gate then drives the zone drivers without their pads, which
# brought the land zones 5 to 26 ps later in the trials, so one pad moves at
# a time, and a move that puts a land zone's latest sink over the band is
# taken back.
proc zone_pads {driver} {
  set pads {}
  set net [input_net $driver]
  while {1} {
    set pad [[$net getFirstOutput] getInst]
    if {![string match clock_pad* [$pad getName]] || [llength [loads $net]] != 1} {
      return $pads
    }
    lappend pads $pad
    set net [input_net $pad]
  }
}

proc remove_pad {pad} {
  set pad_net [output_net $pad]
  set upstream [input_net $pad]
  foreach iterm [loads $pad_net] {
    $iterm disconnect
    $iterm connect $upstream
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
}

proc land_late {} {
  set late 0
  foreach net [dict keys $::zone_clock] {
    if {[string match clk_land_zone_* $net] && [lindex [zone_spread $net] 2] > $::band_high} {
      incr late
    }
  }
  return $late
}

set land_drivers [lmap net [dict keys $zone_clock] {
  expr {[string match clk_land_zone_* $net] ? [[[$block findNet $net] getFirstOutput] getInst] : [continue]}
}]
set hoisted 0
while {[tcl::mathfunc::min {*}[lmap driver $land_drivers {llength [zone_pads $driver]}]] > 0} {
  foreach driver $land_drivers {
    remove_pad [lindex [zone_pads $driver] 0]
  }
  estimate_parasitics -placement
  set trunk_pad [buffer [[$gate(land) findITerm CLK] getNet] [list [$gate(land) findITerm CLK]] \
    BUFx4_ASAP7_75t_L [location $gate(land)] clock_land_trunk]
  detailed_placement
  predict slow
  if {[land_late]} {
    remove_pad $trunk_pad
    estimate_parasitics -placement
    foreach driver $land_drivers {
      buffer [input_net $driver] [list [$driver findITerm A]] BUFx4_ASAP7_75t_L [location $driver] clock_pad
    }
    detailed_placement
    predict slow
    break
  }
  incr hoisted
}
append balance_log \n [zone_table "after land hoist"]
puts "land gate trunk: $hoisted pads moved ahead of the gate"

# FLOOR
# The tree builder hangs a few sinks on buffers high in their tree, and those
# arrive well ahead of their zone. Each core_clk or cfg_clk sink, macros
# included, predicted under the band gets pads to bring it into it. Where
# every sink of its leaf net then stays under 330 ps, the pads go ahead of
# the leaf buffer. Otherwise each low sink gets pads in front of its own
# clock pin, which also loads its leaf net more than a register does. On a
# first trial with pads at single sinks only, 1062 of them raised the
# latest sinks of several zones by 4 to 6 ps, and one tag sink to 339.5 ps.
# A pad ahead of a leaf buffer also takes load off the net above it, whose
# other sinks then arrive 1 to 2 ps earlier. The floor therefore pads every
# sink under 298 ps, and passes again for the sinks that the last pass left
# under it, three passes at most.
set floor 298.0
set floor_pads 0
set floor_sinks 0

proc floor_pass {} {
  set low_sinks {}
  dict for {net clock} $::zone_clock {
    if {$clock eq "tile_clk"} {
      continue
    }
    foreach iterm [sinks_below [$::block findNet $net]] {
      if {[predicted $iterm] < $::floor} {
        dict lappend low_sinks [[$iterm getNet] getName] $iterm
      }
    }
  }
  dict for {name iterms} $low_sinks {
    set net [$::block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    set times {}
    set leaf [expr {![dict exists $::zone_clock $name] && [string match BUF* [[$driver getMaster] getName]]}]
    foreach iterm [loads $net] {
      if {[dict exists $::arrival(slow) [sta_name $iterm]]} {
        lappend times [predicted $iterm]
      } else {
        set leaf 0
      }
    }
    set pads [expr {int(ceil(($::floor - [tcl::mathfunc::min {*}$times]) / $::pad_delay))}]
    if {$leaf && [tcl::mathfunc::max {*}$times] + $pads * $::pad_delay <= $::band_high - 5.0} {
      for {set i 0} {$i < $pads} {incr i} {
        buffer [input_net $driver] [list [$driver findITerm A]] BUFx4_ASAP7_75t_L [location $driver] clock_floor
      }
      incr ::floor_pads $pads
      incr ::floor_sinks [llength $times]
      continue
    }
    foreach iterm $iterms {
      set pads [expr {int(ceil(($::floor - [predicted $iterm]) / $::pad_delay))}]
      for {set i 0} {$i < $pads} {incr i} {
        buffer [$iterm getNet] [list $iterm] BUFx4_ASAP7_75t_L [location [$iterm getInst]] clock_floor
      }
      incr ::floor_pads $pads
      incr ::floor_sinks
    }
  }
  puts "floor: [dict size $low_sinks] nets with sinks under $::floor ps, $::floor_pads pads so far"
  return [dict size $low_sinks]
}

for {set pass 1} {$pass <= 3} {incr pass} {
  if {![floor_pass]} {
    break
  }
  detailed_placement
  predict slow
}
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

# The scratchpad outputs lost 47 ps between this stage and sign-off in
# release 2.0 (run sg_place_r1), and sg_place_r3 left them at +26.4 ps here,
# which the repair took for met. Every path is repaired to that loss.
repair_timing -setup -setup_margin 47 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 47 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement

# The repair's legalization moves clock buffers too, and on a trial it left
# 12 sinks up to 1.4 ps under the band. One more floor pass follows it. Its
# pads left fast hold at -9.0 ps on 12 endpoints of that trial, so hold is
# repaired once more after them.
predict slow
if {[floor_pass]} {
  detailed_placement
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 5
  detailed_placement
}

check_placement -verbose

# TRIM
# The repair's hold buffers and legalization move the global route of long
# zone nets to other layers. On route_r8's first tree stage the land
# region's east macro zone came 12 ps later after repair, at 329.6 to
# 342.6 ps. A zone whose latest sink is predicted over the band loses pads
# ahead of its driver, as long as its earliest sink keeps a pad's delay
# above the floor.
proc trim_pass {} {
  set removed 0
  dict for {net clock} $::zone_clock {
    lassign [zone_spread $net] low mean high
    set driver [[[$::block findNet $net] getFirstOutput] getInst]
    while {$high > $::band_high && $low - $::pad_delay >= $::floor} {
      set pad_net [input_net $driver]
      set pad [[$pad_net getFirstOutput] getInst]
      if {![string match clock_pad* [$pad getName]] || [llength [loads $pad_net]] != 1} {
        break
      }
      set upstream [input_net $pad]
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $upstream
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      set high [expr {$high - $::pad_delay}]
      set low [expr {$low - $::pad_delay}]
      incr removed
    }
  }
  puts "trim: $removed zone pads removed"
  return $removed
}

predict slow
set trimmed [trim_pass]

# MACRO LIFT
# A macro's clock pin loads its buffer with 25 fF, and in the second trial
# at 888.9 ps the landing macro u_bank1_lo, fed one stage below the hoisted
# land gate, was predicted at 343 ps, 18 ps after its zone's mean. A macro
# predicted over the band takes its buffer's input from one stage higher
# in its zone's tree. That stage saved 69 ps in the third trial, so a floor
# pass follows and pads the macro back into the band.
proc macro_lift {} {
  set lifted 0
  foreach {iterm feed point} $::macro_feeds {
    if {[predicted $iterm] <= $::band_high} {
      continue
    }
    set macro_buffer [[[$iterm getNet] getFirstOutput] getInst]
    set input [input_net $macro_buffer]
    set driver [[$input getFirstOutput] getInst]
    if {[dict exists $::zone_point [$input getName]] || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    [$macro_buffer findITerm A] disconnect
    [$macro_buffer findITerm A] connect [input_net $driver]
    incr lifted
  }
  puts "macro lift: $lifted macro clock buffers fed one stage higher"
  return $lifted
}

set lifted [macro_lift]
if {$lifted} {
  estimate_parasitics -placement
  predict slow
  if {[floor_pass]} {
    detailed_placement
    estimate_parasitics -placement
    repair_timing -hold -hold_margin 5
    detailed_placement
  }
}

# PREDICTED WINDOW
# The repaired tree is predicted once more, at both corners. The stage fails
# if a core_clk or cfg_clk sink lies under 295 ps or over 340 ps at the slow
# corner, a tile_clk sink over 340 ps, or a domain's skew reaches 70 ps at
# either corner. The band's upper edge of 335 ps is the aim for balance.
# The stop lies 10 ps under the window, since on route_r7's tree the routed
# arrival came on average 1.8 ps later than the prediction, with a standard
# deviation of 3.7 ps, and single zones of one tree move by up to 12 ps
# between global routes, as above.
set stop_high 340.0
predict {slow fast}

# SETTLE
# Each global route of the tree moves single zones by up to 12 ps, and the
# landing input registers by more. In the third trial at 888.9 ps this last
# prediction put 39 of them at 287 to 290 ps, which the one before had inside
# the band, and in sg_place_r2 a floor pass on them put 12 at 345 ps on the
# next prediction. After the last prediction, a floor pass pads the sinks
# under the floor, and a ceiling pass takes a floor pad off each net whose
# sinks are predicted over 337 ps, as long as its earliest sink stays a
# pad's delay above the floor. Three passes at most, each with its hold
# repair and a prediction of its own.
proc ceiling_pass {} {
  set high_nets {}
  dict for {net clock} $::zone_clock {
    foreach iterm [sinks_below [$::block findNet $net]] {
      if {[predicted $iterm] > $::stop_high - 3.0} {
        dict lappend high_nets [[$iterm getNet] getName] $iterm
      }
    }
  }
  set removed 0
  dict for {name iterms} $high_nets {
    set net [$::block findNet $name]
    set times [lmap iterm [loads $net] {
      expr {[dict exists $::arrival(slow) [sta_name $iterm]] ? [predicted $iterm] : [continue]}
    }]
    if {[tcl::mathfunc::min {*}$times] - $::pad_delay < $::floor} {
      continue
    }
    set pad [[$net getFirstOutput] getInst]
    if {![string match clock_floor* [$pad getName]]} {
      set upper [input_net $pad]
      set pad [[$upper getFirstOutput] getInst]
      if {![string match clock_floor* [$pad getName]] || [llength [loads $upper]] != 1} {
        continue
      }
    }
    set pad_net [output_net $pad]
    set upstream [input_net $pad]
    foreach iterm [loads $pad_net] {
      $iterm disconnect
      $iterm connect $upstream
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    incr removed
  }
  incr ::floor_pads -$removed
  puts "ceiling: [dict size $high_nets] nets with sinks over [expr {$::stop_high - 3.0}] ps, $removed floor pads removed"
  return $removed
}

for {set pass 1} {$pass <= 3} {incr pass} {
  set changed [expr {[floor_pass] + [ceiling_pass]}]
  if {!$changed} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 5
  detailed_placement
  predict {slow fast}
}
set skew_limit 70.0
set misses {}
set clock_lines [list [format "%-6s %-9s %6s %8s %8s %8s %8s %8s" corner clock sinks min mean max skew outside]]
foreach corner {slow fast} {
  foreach clock {core_clk cfg_clk tile_clk} {
    set times [lmap {pin entry} $arrival($corner) {
      expr {[lindex $entry 0] eq $clock ? [lindex $entry 1] : [continue]}
    }]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$high - $low}]
    set outside 0
    if {$corner eq "slow"} {
      set lowest [expr {$clock eq "tile_clk" ? 0.0 : $band_low}]
      foreach time $times {
        if {$time < $lowest || $time > $stop_high} {
          incr outside
        }
      }
      if {$outside} {
        set band [expr {$clock eq "tile_clk" ? "over $stop_high" : "outside $band_low to $stop_high"}]
        lappend misses "$clock: $outside sinks predicted $band ps"
      }
    }
    if {$skew >= $skew_limit} {
      lappend misses [format "%s: predicted skew %.1f ps at the %s corner" $clock $skew $corner]
    }
    lappend clock_lines [format "%-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f %8d" \
      $corner $clock [llength $times] $low $mean $high $skew $outside]
  }
}
lappend clock_lines "zone pads $zone_pads, $trimmed removed by the trim, $hoisted ahead of the land gate, $lifted macros lifted, floor pads $floor_pads at $floor_sinks sinks, prediction time $predict_seconds s"
foreach miss $misses {
  lappend clock_lines "MISS $miss"
}
puts [join $clock_lines \n]

estimate_parasitics -placement
write_db $results/8_cts.odb

# REPORTS
append summary \n [slack_summary "after tree repair"]
append summary \n $balance_log \n [zone_table "after repair"]
append summary \n\n "predicted clock arrival, ps (mid arrival, global route)" \n [join $clock_lines \n]
set report [open $build/reports/cts_timing.rpt w]
puts $report $summary
close $report
report_design_area

if {[llength $misses]} {
  utl::error FLW 9 "clock tree prediction: [join $misses {; }]"
}
