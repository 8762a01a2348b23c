source $::env(PROJECT_DIR)/flow/open.tcl
open_stage 1_synth {}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 10 "instance $name not found"
  }
  return $inst
}

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was sized at RTL freeze from the synthesized cell area at 52%
# and a 1.6:1 core, rounded to rows and sites, and is held there since: later
# RTL changes grew the cells by 1% and would have grown the die past the
# specification's area goal. The floorplan check keeps the starting
# utilization within a point of 52%.
set site_width 0.054
set row_height 0.270
set core_width 217.782
set core_height 136.08
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "cell area %.1f um2, macro area %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Kept on the block so that the floorplan check can recompute the outline.
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

set core [$block getCoreArea]
set x0 [um [$core xMin]]
set y0 [um [$core yMin]]
set x1 [um [$core xMax]]
set y1 [um [$core yMax]]
set x_mid [expr {($x0 + $x1) / 2}]
set y_mid [expr {($y0 + $y1) / 2}]

# MACRO CHANNELS
# Each SRAM input needs about five hold buffers once the tree is in, and they
# must sit on the pin side. The channel is sized for them at half density.
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {[um [$hold_buffer getWidth]] * [um [$hold_buffer getHeight]]}]

proc hold_channel {inst} {
  set master [$inst getMaster]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set width [expr {5 * $inputs * $::buffer_area / (0.5 * [um [$master getHeight]])}]

  # The M5 straps are 5.4 um apart. Rows in a narrower channel could miss both
  # nets of the grid.
  return [expr {ceil(max($width, 6.0) / $::site_width) * $::site_width}]
}

set halo 2.0

# LANDING BUFFER
# Four 64x256 macros around a horizontal channel. Bank 0 is the north row. The
# west column holds bits 255:0 with its pins west, the east column is mirrored
# to face the aligner.
set bank0_lo [find_instance u_landing.u_bank0_lo.u_macro]
set bank0_hi [find_instance u_landing.u_bank0_hi.u_macro]
set bank1_lo [find_instance u_landing.u_bank1_lo.u_macro]
set bank1_hi [find_instance u_landing.u_bank1_hi.u_macro]
set ram_width [um [[$bank0_lo getMaster] getWidth]]
set ram_height [um [[$bank0_lo getMaster] getHeight]]
set landing_channel [expr {ceil(10.0 / $row_height) * $row_height}]
set landing_hold [hold_channel $bank0_lo]

set west_x [expr {$x_mid - $ram_width - 0.5}]
set east_x [expr {$x_mid + 0.5}]
set north_y [expr {$y_mid + $landing_channel / 2}]
set south_y [expr {$y_mid - $landing_channel / 2 - $ram_height}]

place_macro -macro_name [$bank0_lo getName] -location [list $west_x $north_y] -orientation R0
place_macro -macro_name [$bank1_lo getName] -location [list $west_x $south_y] -orientation R0
place_macro -macro_name [$bank0_hi getName] -location [list $east_x $north_y] -orientation MY
place_macro -macro_name [$bank1_hi getName] -location [list $east_x $south_y] -orientation MY

# TAG TABLE
# Both banks stack in one column between the splitter and the landing block,
# pins west toward the splitter.
set tag_bank0 [find_instance u_tag_table.u_bank0.u_macro]
set tag_bank1 [find_instance u_tag_table.u_bank1.u_macro]
set regfile_width [um [[$tag_bank0 getMaster] getWidth]]
set regfile_height [um [[$tag_bank0 getMaster] getHeight]]
set tag_x [expr {$west_x - 2 * $halo - $landing_hold - $regfile_width}]
set tag_y [expr {$y1 - $halo - $regfile_height}]

place_macro -macro_name [$tag_bank0 getName] -location [list $tag_x $tag_y] -orientation R0
place_macro -macro_name [$tag_bank1 getName] \
  -location [list $tag_x [expr {$tag_y - 2 * $halo - $regfile_height}]] -orientation R0

# DESCRIPTOR FIFO
# The two halves face each other across a channel under the tile_desc pins,
# where the write and read logic sits.
set desc_lo [find_instance u_desc_fifo.u_ram_lo.u_macro]
set desc_hi [find_instance u_desc_fifo.u_ram_hi.u_macro]
set desc_height [um [[$desc_lo getMaster] getHeight]]
set desc_hold [hold_channel $desc_lo]
set desc_gap [expr {2 * $desc_hold + 4.0}]
set desc_x [expr {$tag_x - [hold_channel $tag_bank0] - 2 * $halo - 2 * $regfile_width - $desc_gap}]
set desc_y [expr {$y1 - $halo - $desc_height}]
set desc_centre [expr {$desc_x + $regfile_width + $desc_gap / 2}]

place_macro -macro_name [$desc_lo getName] -location [list $desc_x $desc_y] -orientation MY
place_macro -macro_name [$desc_hi getName] \
  -location [list [expr {$desc_x + $regfile_width + $desc_gap}] $desc_y] -orientation R0

# COUNTERS
set counters [find_instance u_counters.u_ram.u_macro]
set counter_x [expr {$x1 - $halo - $regfile_width}]
set counter_y [expr {$y1 - $halo - $regfile_height}]
place_macro -macro_name [$counters getName] -location [list $counter_x $counter_y] -orientation R0

# KEEP-OUTS
# A hard halo on every side, and a soft one over the pin-side channel that
# keeps general logic out and leaves the rows to repair and hold buffers.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set blocked {}
foreach inst $macros {
  set box [$inst getBBox]
  set lx [expr {[um [$box xMin]] - $halo}]
  set ly [expr {[um [$box yMin]] - $halo}]
  set ux [expr {[um [$box xMax]] + $halo}]
  set uy [expr {[um [$box yMax]] + $halo}]
  lappend blocked [list $lx $ly $ux $uy]
  odb::dbBlockage_create $block [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]

  set channel [hold_channel $inst]
  if {[$inst getOrient] eq "MY"} {
    set soft [list $ux $ly [expr {$ux + $channel}] $uy]
  } else {
    set soft [list [expr {$lx - $channel}] $ly $lx $uy]
  }
  lappend blocked $soft
  set blockage [odb::dbBlockage_create $block {*}[lmap value $soft {expr {round($value * $dbu)}}]]
  $blockage setSoft
}

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Signal ports by pattern, in dictionary order.
proc ports {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# PINS
# Release 2.0 keeps release 1.0's pins, which release 1.1 kept, so that the
# parent takes 2.0 without a change. Release 1.0 placed them with place_pins
# inside per-interface regions of the edges, and place_pins orders the pins
# by the netlist that it sees: run route_r10, the first to build 2.0's
# abstract, had 1,368 of its 1,544 signal pins in other places than release
# 1.1's. Each pin is now placed from flow/pins.csv, the layer and shape of
# release 1.1's abstract (scripts/pin_table.py), and a port that the table
# lacks, or a table row without its port, stops the stage.
set pin_table [open $project/flow/pins.csv]
set placed {}
foreach line [split [read $pin_table] \n] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match pin,* $line]} {
    continue
  }
  lassign [split $line ,] name direction layer px0 py0 px1 py1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 20 "flow/pins.csv: no port $name"
  }
  # The shape is made by odb, not place_pin, which places a pin by its
  # centre: an odd height in nm (0.069 um on M7) then came out 1 nm short of
  # the table.
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
    {*}[lmap value [list $px0 $py0 $px1 $py1] {expr {round($value * $dbu)}}]
  $bpin setPlacementStatus PLACED
  dict set placed $name 1
}
close $pin_table
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $placed [$bterm getName]]} {
    utl::error FLW 21 "flow/pins.csv has no row for port [$bterm getName]"
  }
}
puts "pins: [dict size $placed] placed from flow/pins.csv"

# CLOCK GATES AND ROOT MUXES
# Fixed before placement so that each region's branch starts where the plan
# puts it. A target that falls on a keep-out moves to the nearest free edge.
proc overlaps {x y width height} {
  foreach box $::blocked {
    lassign $box lx ly ux uy
    if {$x + $width > $lx && $x < $ux && $y + $height > $ly && $y < $uy} {
      return 1
    }
  }
  return 0
}

proc free_point {x y width height} {
  set candidates [list [list $x $y]]
  foreach box $::blocked {
    lassign $box lx ly ux uy
    lappend candidates [list [expr {$lx - $width - 0.5}] $y] [list [expr {$ux + 0.5}] $y] \
      [list $x [expr {$ly - $height - 0.5}]] [list $x [expr {$uy + 0.5}]]
  }
  set ranked [lsort -real -index 2 [lmap point $candidates {
    lassign $point px py
    list $px $py [expr {hypot($px - $x, $py - $y)}]
  }]]
  foreach point $ranked {
    lassign $point px py
    if {![overlaps $px $py $width $height]} {
      return [list $px $py]
    }
  }
  utl::error FLW 12 "no free place near $x $y"
}

proc fix_cell {inst x y} {
  set master [$inst getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  lassign [free_point $x $y $width $height] x y
  set x [expr {$::x0 + round(($x - $::x0) / $::site_width) * $::site_width}]
  set y [expr {$::y0 + floor(($y - $::y0) / $::row_height) * $::row_height}]
  set y_dbu [expr {round($y * $::dbu)}]
  foreach row [$::block getRows] {
    if {[lindex [$row getOrigin] 1] == $y_dbu} {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation [expr {round($x * $::dbu)}] $y_dbu
  $inst setPlacementStatus FIRM
  puts [format "%-24s at %.2f %.2f" [$inst getName] $x $y]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_centre {names} {
  set xs {}
  set ys {}
  foreach name $names {
    set box [[$::block findBTerm $name] getBBox]
    lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

lassign [pin_centre [ports flit_req_*]] req_pin_x req_pin_y
lassign [centre $desc_lo] desc_cx desc_cy
fix_cell [find_instance u_icg_req.u_cell] [expr {($x0 + $desc_centre) / 2}] [expr {($req_pin_y + $desc_cy) / 2}]

lassign [centre $tag_bank0] tag_cx tag_cy
lassign [centre $counters] count_cx count_cy
fix_cell [find_instance u_icg_tag.u_cell] [expr {($tag_cx + $count_cx) / 2}] [expr {($tag_cy + $count_cy) / 2}]

# The land gate sits at the west mouth of the channel, so its branch reaches
# both columns and the wake path from flit_rsp_valid stays short.
fix_cell [find_instance u_icg_land.u_cell] [expr {$west_x + 0.5}] [expr {$y_mid - $row_height}]

lassign [pin_centre [ports spad_wr_*]] spad_pin_x spad_pin_y
set east_face [expr {$east_x + $ram_width + $landing_hold + $halo}]
fix_cell [find_instance u_icg_spad.u_cell] [expr {($east_face + $x1) / 2}] $spad_pin_y

# The root muxes are found from the clock ports, whatever the wrapper calls
# its cell, and line up above the clock pins.
set offset -1.5
foreach clock {core_clk cfg_clk tile_clk} {
  set loads [[[$block findBTerm $clock] getNet] getITerms]
  if {[llength $loads] != 1} {
    utl::error FLW 11 "$clock should reach exactly one clock mux, found [llength $loads] loads"
  }
  fix_cell [[lindex $loads 0] getInst] [expr {$x_mid + $offset}] [expr {$y0 + $row_height}]
  set offset [expr {$offset + 1.5}]
}

write_db $results/2_floorplan.odb
