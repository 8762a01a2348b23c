set failures 0
proc result {check problems summary} {
  if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
      puts "FAIL $check: $problem"
    }
    if {[llength $problems] > 20} {
      puts "FAIL $check: [expr {[llength $problems] - 20}] more"
    }
    incr ::failures
  } else {
    puts "PASS $check: $summary"
  }
}

set kinds {
  inv0 INVx1_ASAP7_75t_R inv1 INVx1_ASAP7_75t_R buf0 BUFx2_ASAP7_75t_R buf1 BUFx2_ASAP7_75t_R
  nand0 NAND2x1_ASAP7_75t_R nand1 NAND2x1_ASAP7_75t_R nor0 NOR2x1_ASAP7_75t_R nor1 NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R ao21 AO21x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R
  mux AO22x1_ASAP7_75t_R dff DFFHQNx1_ASAP7_75t_L dffr DFFASRHQNx1_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R
}
set radius 20.0

# A metal ECO that takes spares into its logic lists them in its spare table
# with the net that each now drives. They still count and keep their clocks,
# but are no longer held to ties, open outputs and dont_touch.
set used {}
set drives [dict create]
if {[info exists ::env(SPARE_USED_TABLE)] && $::env(SPARE_USED_TABLE) ne ""} {
  set table [open $::env(SPARE_USED_TABLE)]
  set header {}
  foreach line [split [read $table] \n] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    set fields [split $line ,]
    if {![llength $header]} {
      set header $fields
      set drives_column [lsearch $header drives]
      if {[lindex $header 0] ne "name" || $drives_column < 0} {
        error "spare table $::env(SPARE_USED_TABLE) has no name and drives columns"
      }
      continue
    }
    if {[llength $fields] != [llength $header]} {
      error "spare table line has [llength $fields] fields, not [llength $header]: $line"
    }
    set net [lindex $fields $drives_column]
    if {$net ne ""} {
      lappend used [lindex $fields 0]
      dict set drives [lindex $fields 0] $net
    }
  }
  close $table
  if {![llength $header]} {
    error "spare table $::env(SPARE_USED_TABLE) is empty"
  }
}

if {[catch {
  read_db $::env(SPARE_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  puts "database $::env(SPARE_DB)"

  proc um {value} {
    return [expr {$value / double($::dbu)}]
  }

  # COUNT
  set spares [dict create]
  set by_cell [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_([a-z0-9]+)$} [$inst getName] -> cluster kind]} {
      dict set spares [scan $cluster %d] $kind $inst
      dict incr by_cell [[$inst getMaster] getName]
    }
  }
  set problems {}
  set expected [odb::dbIntProperty_find $block spare_clusters]
  if {![dict size $spares]} {
    lappend problems "no spare cells"
  }
  if {$expected eq "NULL"} {
    lappend problems "the block carries no spare_clusters count"
  } elseif {[dict size $spares] != [$expected getValue]} {
    lappend problems "[dict size $spares] clusters, the placement stage made [$expected getValue]"
  }
  set total 0
  foreach cluster [lsort -integer [dict keys $spares]] {
    set cells [dict get $spares $cluster]
    incr total [dict size $cells]
    dict for {kind cell} $kinds {
      if {![dict exists $cells $kind]} {
        lappend problems [format "cluster %02d has no %s" $cluster $kind]
      } elseif {[[[dict get $cells $kind] getMaster] getName] ne $cell} {
        lappend problems [format "spare_%02d_%s is a %s, wanted %s" $cluster $kind \
          [[[dict get $cells $kind] getMaster] getName] $cell]
      }
    }
  }
  puts "spare cells by type"
  dict for {cell count} $by_cell {
    puts [format "  %-26s %4d" $cell $count]
  }
  foreach name $used {
    if {![regexp {^spare_\d+_[a-z0-9]+$} $name] || [$block findInst $name] eq "NULL"} {
      lappend problems "used spare $name is not in the database"
    }
  }
  result count $problems "[dict size $spares] clusters, $total cells, [llength $used] of them used"

  # USED SPARES
  # Each used spare drives the net that the table gives, and that net has a
  # load. A spare that drives a net but is not in the table fails under open
  # outputs below.
  if {[llength $used]} {
    set problems {}
    dict for {name net_name} $drives {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      set driven [lmap iterm $outputs {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]
      if {$net_name ni $driven} {
        lappend problems "$name drives '[join $driven]', the table says $net_name"
        continue
      }
      set net [$block findNet $net_name]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {![llength $loads] && ![llength [$net getBTerms]]} {
        lappend problems "$name drives $net_name, which has no load"
      }
    }
    result used $problems "[llength $used] used spares drive the nets in the table"
  }

  # PLACEMENT
  set problems {}
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
  set centres {}
  set cluster_points {}
  foreach cluster [lsort -integer [dict keys $spares]] {
    set xs {}
    set ys {}
    dict for {kind inst} [dict get $spares $cluster] {
      if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
        lappend problems "[$inst getName] is [$inst getPlacementStatus]"
      }
      set box [$inst getBBox]
      foreach macro $macros {
        if {[$box xMin] < [$macro xMax] && [$macro xMin] < [$box xMax] &&
            [$box yMin] < [$macro yMax] && [$macro yMin] < [$box yMax]} {
          lappend problems "[$inst getName] overlaps a macro"
        }
      }
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      lappend xs $x
      lappend ys $y
      dict set cluster_points $cluster $kind [list $x $y]
    }
    set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    lappend centres $centre
    dict set cluster_centre $cluster $centre
  }
  result placement $problems "every spare placed, none on a macro"

  # SPREAD
  # Every row position, at 1 um steps, is measured against the nearest spare
  # of each kind, and the worst distance of each kind is printed. Release
  # 2.0's target holds every kind of a cluster (inv0 and inv1 apart) within
  # 20 um of every row position. With a spare table, the used spares leave
  # the measure and a kind is a cell type: the distances are those of the
  # spares still free for the next change, and they are reported, not held,
  # since a metal ECO spends the spares where its logic lies. A kind with no
  # free spare fails. A position is measured against its nearest
  # cluster's spare of a kind first, and against every spare of that kind only
  # where that bound exceeds the kind's worst distance so far.
  set problems {}
  set kind_names {}
  dict for {kind cell} $kinds {
    set group [expr {[llength $used] ? $cell : $kind}]
    if {$group ni $kind_names} {
      lappend kind_names $group
    }
  }
  set free_points [dict create]
  set free_cluster_points [dict create]
  dict for {cluster cells} $spares {
    dict for {kind inst} $cells {
      if {[$inst getName] in $used || ![dict exists $cluster_points $cluster $kind]} {
        continue
      }
      set group [expr {[llength $used] ? [[$inst getMaster] getName] : $kind}]
      set point [dict get $cluster_points $cluster $kind]
      dict lappend free_points $group $point
      dict set free_cluster_points $cluster $group \
        [concat [expr {[dict exists $free_cluster_points $cluster $group] ? [dict get $free_cluster_points $cluster $group] : {}}] [list $point]]
    }
  }
  foreach kind $kind_names {
    set worst($kind) 0.0
    set worst_at($kind) {}
    if {![dict exists $free_points $kind]} {
      lappend problems "no free spare $kind"
    }
  }
  set exact 0
  set positions 0
  if {[llength $centres]} {
    set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
    set clusters [lsort -integer [dict keys $spares]]
    foreach row [$block getRows] {
      set box [$row getBBox]
      set y [expr {[um [$box yMin]] + $row_height / 2}]
      set near_clusters {}
      foreach cluster $clusters centre $centres {
        if {abs([lindex $centre 1] - $y) <= $radius + 10} {
          lappend near_clusters $cluster $centre
        }
      }
      for {set x [expr {[um [$box xMin]] + 0.5}]} {$x < [um [$box xMax]]} {set x [expr {$x + 1.0}]} {
        incr positions
        set near 1e9
        set nearest ""
        foreach {cluster centre} $near_clusters {
          lassign $centre cx cy
          set distance [expr {hypot($cx - $x, $cy - $y)}]
          if {$distance < $near} {
            set near $distance
            set nearest $cluster
          }
        }
        set points {}
        if {$nearest ne "" && [dict exists $free_cluster_points $nearest]} {
          set points [dict get $free_cluster_points $nearest]
        }
        foreach kind $kind_names {
          if {[dict exists $points $kind]} {
            set bound 1e9
            foreach point [dict get $points $kind] {
              lassign $point px py
              set bound [expr {min($bound, hypot($px - $x, $py - $y))}]
            }
            if {$bound <= $worst($kind)} {
              continue
            }
          }
          incr exact
          set best 1e9
          if {[dict exists $free_points $kind]} {
            foreach point [dict get $free_points $kind] {
              lassign $point px py
              if {abs($px - $x) < $best && abs($py - $y) < $best} {
                set best [expr {min($best, hypot($px - $x, $py - $y))}]
              }
            }
          }
          if {$best > $worst($kind)} {
            set worst($kind) $best
            set worst_at($kind) [list $x $y]
          }
        }
      }
    }
  } else {
    lappend problems "no cluster to measure from"
  }
  set far 0.0
  set far_kind ""
  if {$positions} {
    puts [format "worst distance from a row position to the nearest %s spare of each kind, um" \
      [expr {[llength $used] ? "free" : "placed"}]]
    foreach kind $kind_names {
      if {![dict exists $free_points $kind]} {
        puts [format "  %-24s no free spare" $kind]
        continue
      }
      puts [format "  %-24s %5.1f at %.1f %.1f" $kind $worst($kind) {*}$worst_at($kind)]
      if {$worst($kind) > $far} {
        set far $worst($kind)
        set far_kind $kind
      }
      if {![llength $used] && $worst($kind) > $radius} {
        lappend problems [format "row position %.1f %.1f is %.1f um from the nearest spare %s" \
          {*}$worst_at($kind) $worst($kind) $kind]
      }
    }
    set summary [format "worst row position %.1f um from the nearest %sspare %s (%d positions, %d measured against every spare of a kind)" \
      $far [expr {[llength $used] ? "free " : ""}] $far_kind $positions $exact]
    if {[llength $used]} {
      append summary [format "; with %d spares used, reported, not held to release 2.0's %.0f um" [llength $used] $radius]
    }
  } else {
    set summary "no row position measured"
    if {![llength $problems]} {
      lappend problems "no row position measured"
    }
  }
  result spread $problems $summary

  # TIES
  # Data inputs go to the cluster's TIELO and a flop's set and reset to its
  # TIEHI, and a tie net feeds spare inputs only.
  set problems {}
  set tied 0
  dict for {cluster cells} $spares {
    dict for {kind inst} $cells {
      if {[$inst getName] in $used} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
          continue
        }
        set name "[$inst getName]/$pin"
        set want [expr {$pin in {SETN RESETN} ? "TIEHI" : "TIELO"}]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          lappend problems "$name is not tied"
          continue
        }
        set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
        if {[llength [$net getBTerms]] || [llength $drivers] != 1} {
          lappend problems "$name is not tied: net [$net getName] has [llength $drivers] drivers and [llength [$net getBTerms]] ports"
          continue
        }
        set driver [[lindex $drivers 0] getInst]
        if {![string match ${want}x1_* [[$driver getMaster] getName]] || ![string match spare_* [$driver getName]]} {
          lappend problems "$name is not tied to a spare $want but driven by [$driver getName]"
          continue
        }
        foreach other [$net getITerms] {
          if {![string match spare_* [[$other getInst] getName]]} {
            lappend problems "tie net [$net getName] of $name also feeds [[$other getInst] getName]"
          }
        }
        incr tied
      }
    }
  }
  result ties $problems "$tied spare inputs tied"

  # OPEN OUTPUTS
  set problems {}
  set open 0
  dict for {cluster cells} $spares {
    dict for {kind inst} $cells {
      if {[string match tie* $kind] || [$inst getName] in $used} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          lappend problems "[$inst getName]/[[$iterm getMTerm] getName] drives net [$net getName]"
        } else {
          incr open
        }
      }
    }
  }
  result outputs $problems "$open spare outputs open"

  # DONT_TOUCH
  # The combinational spares and tie cells are dont_touch. The flops must stay
  # free, or the tree builder stops on them.
  set problems {}
  dict for {cluster cells} $spares {
    dict for {kind inst} $cells {
      if {[$inst getName] in $used} {
        continue
      }
      if {[string match dff* $kind] && [$inst isDoNotTouch]} {
        lappend problems "spare flop [$inst getName] is dont_touch"
      } elseif {![string match dff* $kind] && ![$inst isDoNotTouch]} {
        lappend problems "[$inst getName] is not dont_touch"
      }
    }
  }
  result dont_touch $problems "combinational spares and tie cells dont_touch, flops free"

  # CLOCKS
  # Each spare flop's clock is traced back through the tree's buffers, either
  # through one region gate to the core_clk root mux, or straight to the
  # core_clk, cfg_clk or tile_clk root mux. The muxes are the cells on the
  # clock ports' nets.
  set problems {}
  set root_clock [dict create]
  foreach {label port} {core core_clk cfg cfg_clk tile tile_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend problems "no net on port $port"
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      dict set root_clock [[$iterm getInst] getName] $label
    }
  }
  set by_clock [dict create req 0 tag 0 land 0 spad 0 core 0 cfg 0 tile 0]
  puts "clusters (centre in um, cells, flop clock)"
  foreach cluster [lsort -integer [dict keys $spares]] {
    set cells [dict get $spares $cluster]
    set cluster_clocks {}
    foreach kind {dff dffr} {
      if {![dict exists $cells $kind]} {
        continue
      }
      set inst [dict get $cells $kind]
      set net [[$inst findITerm CLK] getNet]
      set gates {}
      set inversions 0
      set source ""
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          set source [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
          break
        }
        set gate [$driver getInst]
        switch -glob [[$gate getMaster] getName] {
          BUF* {set net [[$gate findITerm A] getNet]}
          INV* {set net [[$gate findITerm A] getNet]; incr inversions}
          ICG* {lappend gates [$gate getName]; set net [[$gate findITerm CLK] getNet]}
          default {set source [$gate getName]; break}
        }
      }
      set root ""
      if {[dict exists $root_clock $source]} {
        set root [dict get $root_clock $source]
      }
      set clock ""
      if {$root eq ""} {
        lappend problems "[$inst getName] is clocked from '$source', which is no clock root mux"
      } elseif {$inversions % 2} {
        lappend problems "[$inst getName] is clocked from $source through $inversions inversions"
      } elseif {![llength $gates]} {
        set clock $root
      } elseif {[llength $gates] == 1 && $root eq "core" &&
                [regexp {^u_icg_(req|tag|land|spad)\.u_cell$} [lindex $gates 0] -> region]} {
        set clock $region
      } else {
        lappend problems "[$inst getName] is clocked from $source through gates '$gates'"
      }
      if {$clock ne ""} {
        dict incr by_clock $clock
        lappend cluster_clocks $clock
      }
    }
    if {[llength [lsort -unique $cluster_clocks]] > 1} {
      lappend problems [format "cluster %02d has its flops on clocks %s" $cluster $cluster_clocks]
    }
    puts [format "  %02d  %6.1f %6.1f  %2d cells  %s" $cluster {*}[dict get $cluster_centre $cluster] \
      [dict size $cells] [lindex $cluster_clocks 0]]
  }
  result clocks $problems "spare flops by clock: $by_clock"
} message]} {
  puts "FAIL run: the check could not run: $message"
  incr failures
}

if {$failures} {
  puts "spare check: $failures checks failed"
  exit 1
}
puts "spare check passed"
