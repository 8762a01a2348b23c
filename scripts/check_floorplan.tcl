set failures {}
proc fail {message} {
  lappend ::failures $message
}

if {[catch {
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]

  proc um {value} {
    return [expr {$value / double($::dbu)}]
  }

  set core [$block getCoreArea]
  set x0 [um [$core xMin]]
  set y0 [um [$core yMin]]
  set x1 [um [$core xMax]]
  set y1 [um [$core yMax]]
  set core_width [expr {$x1 - $x0}]
  set core_height [expr {$y1 - $y0}]
  set die [$block getDieArea]

  # OUTLINE AND UTILIZATION
  set aspect [expr {$core_width / $core_height}]
  if {abs($aspect - 1.6) > 0.02} {
    fail [format "core aspect %.3f, wanted 1.6" $aspect]
  }

  set macros {}
  set macro_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      lappend macros $inst
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {$core_width * $core_height}]

  # The floorplan records the synthesized cell area that sized the outline.
  set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
  if {$property eq "NULL"} {
    fail "no synthesized_cell_area on the block"
  } else {
    set starting [expr {([$property getValue] + $macro_area) / $core_area}]
    if {abs($starting - 0.52) > 0.01} {
      fail [format "starting utilization %.1f%%, wanted 52%%" [expr {100 * $starting}]]
    }
  }
  set placed [expr {($cell_area + $macro_area) / $core_area}]
  if {$placed > 0.65} {
    fail [format "placed utilization %.1f%% over 65%%" [expr {100 * $placed}]]
  }
  puts [format "core %.2f x %.2f um, aspect %.3f, placed utilization %.1f%%" \
    $core_width $core_height $aspect [expr {100 * $placed}]]

  # MACRO ORIENTATION
  # Each macro's pins are on its west edge in R0, so MY faces them east.
  set orientation {
    u_landing.u_bank0_lo.u_macro R0
    u_landing.u_bank1_lo.u_macro R0
    u_landing.u_bank0_hi.u_macro MY
    u_landing.u_bank1_hi.u_macro MY
    u_tag_table.u_bank0.u_macro R0
    u_tag_table.u_bank1.u_macro R0
    u_desc_fifo.u_ram_lo.u_macro MY
    u_desc_fifo.u_ram_hi.u_macro R0
    u_counters.u_ram.u_macro R0
  }
  if {[llength $macros] != [dict size $orientation]} {
    fail "[llength $macros] macros, wanted [dict size $orientation]"
  }
  dict for {name wanted} $orientation {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "macro $name missing"
    } elseif {[$inst getOrient] ne $wanted} {
      fail "macro $name is [$inst getOrient], wanted $wanted"
    } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is [$inst getPlacementStatus]"
    }
  }

  proc box_of {name} {
    set box [[$::block findInst $name] getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  lassign [box_of u_landing.u_bank0_lo.u_macro] b0l_x0 b0l_y0 b0l_x1 b0l_y1
  lassign [box_of u_landing.u_bank1_lo.u_macro] b1l_x0 b1l_y0 b1l_x1 b1l_y1
  lassign [box_of u_landing.u_bank0_hi.u_macro] b0h_x0 b0h_y0 b0h_x1 b0h_y1
  if {$b0l_y0 <= $b1l_y1} {
    fail "landing bank 0 is not north of bank 1 with a channel between"
  }
  if {$b0h_x0 < $b0l_x1} {
    fail "landing bits 511:256 are not east of bits 255:0"
  }

  # KEEP-OUTS
  # A 2 um halo on every side, and on the pin side room for five hold buffers
  # an input at half density.
  set halo 2.0
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer_area [expr {[um [$buffer getWidth]] * [um [$buffer getHeight]]}]
  set keepouts {}
  foreach inst $macros {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set lx [expr {[um [$box xMin]] - $halo}]
    set ly [expr {[um [$box yMin]] - $halo}]
    set ux [expr {[um [$box xMax]] + $halo}]
    set uy [expr {[um [$box yMax]] + $halo}]
    lappend keepouts [list [$inst getName] $lx $ly $ux $uy]

    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    set needed [expr {5 * $inputs * $buffer_area / (0.5 * [um [$master getHeight]])}]
    if {[$inst getOrient] eq "MY"} {
      set channel [list $ux $ly [expr {$ux + $needed}] $uy]
    } else {
      set channel [list [expr {$lx - $needed}] $ly $lx $uy]
    }
    lassign $channel cx0 cy0 cx1 cy1
    if {$cx0 < $x0 - 0.01 || $cx1 > $x1 + 0.01} {
      fail [format "%s: pin channel of %.1f um leaves the core" [$inst getName] $needed]
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [um [$other_box xMin]] - $halo < $cx1 && $cx0 < [um [$other_box xMax]] + $halo &&
          [um [$other_box yMin]] - $halo < $cy1 && $cy0 < [um [$other_box yMax]] + $halo} {
        fail [format "%s: pin channel of %.1f um runs into %s" [$inst getName] $needed [$other getName]]
      }
    }

    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {![$blockage isSoft] && [um [$area xMin]] <= $lx + 0.01 && [um [$area yMin]] <= $ly + 0.01 &&
          [um [$area xMax]] >= $ux - 0.01 && [um [$area yMax]] >= $uy - 0.01} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "[$inst getName]: no placement blockage over its halo"
    }
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout name lx ly ux uy
      if {[um [$box xMin]] < $ux - 0.001 && $lx + 0.001 < [um [$box xMax]] &&
          [um [$box yMin]] < $uy - 0.001 && $ly + 0.001 < [um [$box yMax]]} {
        fail "[$inst getName] lies in the halo of $name"
      }
    }
  }

  # PIN SIDES
  proc side {bterm} {
    set box [$bterm getBBox]
    set die $::die
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
  }

  set sides {
    flit_req_* west
    flit_rsp_* west
    spad_wr_* east
    tile_desc_* north
    tile_cpl_* north
    axil_* north
    *_clk south
    *_rst_n south
    test_mode south
    scan_* south
  }
  set layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
  set flit_split [expr {$y0 + 2 * $core_height / 3}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    set wanted ""
    foreach {pattern edge} $sides {
      if {[string match $pattern $name]} {
        set wanted $edge
        break
      }
    }
    set edge [side $bterm]
    if {$wanted eq ""} {
      fail "$name belongs to no port group"
      continue
    }
    if {$edge ne $wanted} {
      fail "$name is on the $edge edge, wanted $wanted"
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni [dict get $layers $edge]} {
          fail "$name is on $layer, wanted one of [dict get $layers $edge]"
        }
      }
    }
    set box [$bterm getBBox]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[string match flit_req_* $name] && $y < $flit_split} {
      fail [format "%s at y %.1f is below the northern third of the west edge" $name $y]
    }
    if {[string match flit_rsp_* $name] && $y > $flit_split} {
      fail [format "%s at y %.1f is in the northern third of the west edge" $name $y]
    }
    if {[string match *_clk $name] && abs($x - ($x0 + $x1) / 2) > 0.05 * $core_width} {
      fail [format "clock %s at x %.1f is not at the middle of the south edge" $name $x]
    }
  }

  # ROUTING LAYERS
  set top [$block getMaxRoutingLayer]
  if {$top < 1 || $top > 7} {
    fail "flow routes signals up to routing level $top, wanted M7 at most"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getRoutingLevel] > 7} {
            fail "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
          }
        }
      }
    }
  }

  # PIN TABLE
  # Every signal pin keeps release 1.1's layer and shape (flow/pins.csv).
  set table_file [file join [file dirname [file normalize [info script]]] .. flow pins.csv]
  set table [open $table_file]
  set rows 0
  set listed {}
  foreach line [split [read $table] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match pin,* $line]} {
      continue
    }
    lassign [split $line ,] name direction layer px0 py0 px1 py1
    incr rows
    dict set listed $name 1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "pin table: no port $name"
      continue
    }
    set want [list $layer {*}[lmap value [list $px0 $py0 $px1 $py1] {expr {round($value * $dbu)}}]]
    set have {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend have [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$have ne [list $want]} {
      fail "$name differs from the pin table: $have, wanted $want"
    }
  }
  close $table
  if {$rows < 1000} {
    fail "pin table $table_file: $rows rows read"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $listed [$bterm getName]]} {
      fail "[$bterm getName] is not in the pin table"
    }
  }

  # SCAN
  # Only the asynchronous first stages of the reset synchronizers and the
  # spare flops stay plain.
  set scan 0
  set spare 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
      incr scan
    } elseif {[string match DFF* $name] && [string match spare_* [$inst getName]]} {
      incr spare
    } elseif {[string match DFF* $name] && ![string match DFFASRHQN* $name]} {
      fail "[$inst getName] is a $name without scan"
    }
  }
  puts "scan flops: $scan, spare flops: $spare"
} message]} {
  fail "check could not run: $message"
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 39] {
    puts "FAIL $failure"
  }
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check passed"
