source $::env(PROJECT_DIR)/flow/open.tcl
open_stage 4_scan

set block [ord::get_db_block]

# GLOBAL PLACEMENT
# The pins stand where the floorplan put them, from release 1.1's pin table
# (flow/floorplan.tcl, PINS). Release 1.0 placed them again here after a
# first pass without them, ordered against the cells' places, and that
# reordering is what moved 2.0's pins off 1.1's in run route_r10.
global_placement -timing_driven -routability_driven -density 0.6

# Timing-driven placement adds buffers, which need their supplies.
global_connect

# SPARE CELLS
source $project/flow/spares.tcl

write_db $results/5_global_place.odb

# CHECKS
set failures {}

# Scan inputs stay open until the chains are stitched, and are the only
# endpoints allowed to lack a constraint here.
utl::redirectStringBegin
check_setup -unconstrained_endpoints -verbose
set report [utl::redirectStringEnd]
set open_scan 0
foreach line [split $report \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Warning:* $pin]} {
    continue
  }
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
  if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getNet] eq "NULL"} {
    incr open_scan
  } else {
    lappend failures "unconstrained endpoint $pin"
  }
}
puts "open scan inputs awaiting stitching: $open_scan"

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % [[ord::get_db_tech] getManufacturingGrid] || $y % [[ord::get_db_tech] getManufacturingGrid]} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  utl::error FLW 30 "[llength $failures] placement checks failed"
}
puts "placement checks passed"
