set platform $::env(PLATFORM_DIR)
lassign $::env(HANDOFF_DIE) die_width die_height

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(HANDOFF_LEF)

set master [[ord::get_db] findMaster huron_bge]
if {$master eq "NULL" || ![$master isBlock]} {
  utl::error FLW 80 "no block huron_bge in $::env(HANDOFF_LEF)"
}

# OUTLINE
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  utl::error FLW 81 "abstract is $width x $height um, die is $die_width x $die_height um"
}
puts "abstract huron_bge $width x $height um"

# PINS
# Every signal pin must have a shape on the outline. Supply pins are the M9
# straps across the block.
set left [$master getWidth]
set top [$master getHeight]
set sides {}
set supplies {}
foreach mterm [$master getMTerms] {
  set side ""
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] == 0} {
        set side west
      } elseif {[$box xMax] == $left} {
        set side east
      } elseif {[$box yMax] == $top} {
        set side north
      } elseif {[$box yMin] == 0} {
        set side south
      }
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies [$mterm getName] "[$mterm getSigType] [lsort -unique $layers]"
    continue
  }
  if {$side eq ""} {
    utl::error FLW 82 "pin [$mterm getName] has no shape on the outline"
  }
  foreach layer [lsort -unique $layers] {
    dict incr sides "$side $layer"
  }
}
foreach key [lsort [dict keys $sides]] {
  puts [format "  %-6s %-3s %5d pins" {*}$key [dict get $sides $key]]
}
foreach net {VDD VSS} {
  if {![dict exists $supplies $net] || [lindex [dict get $supplies $net] end] ne "M9"} {
    utl::error FLW 83 "supply pin $net missing or not on M9 alone"
  }
  puts "  $net [dict get $supplies $net]"
}

# OBSTRUCTIONS
set blocked [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $blocked} {
    utl::error FLW 84 "no obstruction on $layer"
  }
}
puts "  obstructions on $blocked"
