set project $::env(PROJECT_DIR)
set platform $::env(PLATFORM_DIR)
set work $::env(POWER_WORK)
set database $::env(POWER_DB)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc step {name command log} {
  set start [clock milliseconds]
  if {[catch {exec {*}$command >& $log}]} {
    puts [exec tail -n 20 $log]
    utl::error FLW 60 "$name failed, see $log"
  }
  puts [format "%-12s %6.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

set spef [setting POWER_SPEF ""]
set threads [setting POWER_THREADS 4]
set limit 15.0                           ;# idle power, % of full load
set share_min 95.0                       ;# annotated pins, %
set core_period 0.888889

foreach file [list $database {*}$spef] {
  if {![file readable $file]} {
    utl::error FLW 61 "$file is missing"
  }
}
file delete -force $work
file mkdir $work

# LIBRARIES
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

define_corners typical
foreach vt {L R SL} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] kind version
    read_liberty -corner typical $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_TT_nldm_$version
  }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty -corner typical $platform/lib/NLDM/$macro.lib
}

# NETLIST
set start [clock milliseconds]
read_db $database
set block [ord::get_db_block]

# Taps, fill and decap have no logic.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

# A net named like an instance is renamed for the netlist only, since the
# simulator rejects the pair, and the clock tree names each buffer after the
# net it drives. The nets get their names back before the parasitics are read.
set renamed {}
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    set name [$net getName]
    set new ${name}_wire
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    lappend renamed $net $name
  }
}
write_verilog -remove_cells $physical $work/huron_bge.v
foreach {net name} $renamed {
  $net rename $name
}

set pins [llength [$block getBTerms]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      incr pins
    }
  }
}
puts [format "%-12s %6.1f s" netlist [expr {([clock milliseconds] - $start) / 1000.0}]]

# CELL MODELS
# Combinational cells take their Liberty functions, the sequential cells the
# models of the scan shift simulation.
set liberty {}
foreach vt {L R SL} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz} {
    lassign [split $group _] kind version
    lappend liberty "read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_TT_nldm_$version"
  }
}
step models [list yosys -q -p "[join $liberty {; }]; write_verilog -noattr $work/cells.v"] $work/yosys.log

# TRACE SCOPE
# Only the lines of the dut instance are traced, since tracing the bench's own
# processes stops Verilator with an internal error.
set bench_dir [setting POWER_BENCH $project/tb]
set bench $bench_dir/huron_bge_tb.sv
set channel [open $bench]
set lines [split [read $channel] \n]
close $channel
set first [lsearch -regexp $lines {^\s*huron_bge\s+dut\s*\(}]
set last [lsearch -regexp -start [expr {max($first, 0)}] $lines {^\s*\);}]
if {$first < 1 || $last < 0} {
  utl::error FLW 62 "no dut instance found in $bench"
}
set control [open $work/trace.vlt w]
puts $control "`verilator_config"
foreach file [glob $bench_dir/*.sv] {
  if {$file ne $bench} {
    puts $control "tracing_off -file \"$file\""
  }
}
puts $control "tracing_off -file \"$bench\" -lines 1-$first"
puts $control "tracing_off -file \"$bench\" -lines [expr {$last + 2}]-[expr {[llength $lines] + 1}]"
close $control

# SIMULATION
# Trace declarations are compiled without optimization, since at -O1 they
# take most of the build time.
step build [list verilator --binary --timing --trace --trace-underscore --timescale 1ns/1ps -j $threads \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  --top-module power_window -Mdir $work/obj -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  -I$bench_dir $work/trace.vlt $bench $project/tests/power/power_window.sv \
  $project/tests/scan/sequential_cells.sv {*}[glob $project/sim/*.sv] $work/cells.v $work/huron_bge.v] \
  $work/verilator.log

# Both runs replay the same workload from the same seed, one dumping the
# sustained window and one the final idle window.
foreach window {full idle} {
  step $window [list $work/obj/Vpower_window +test=workload +verilator+seed+1 +verilator+rand+reset+2 \
    +window=$window +vcd=$work/$window.vcd] $work/$window.log
  set channel [open $work/$window.log]
  set log [read $channel]
  close $channel
  if {[regexp {BENCH FAIL[^\n]*} $log failure]} {
    utl::error FLW 63 "the workload failed on the netlist: $failure"
  }
  if {![regexp "POWER WINDOW $window closes at (\\S+) ns, (\\S+) ns long" $log -> closed length]} {
    utl::error FLW 64 "the $window window never closed, see $work/$window.log"
  }
  dict set span $window [list [expr {$closed - $length}] $closed]
}

# The idle run goes on to the end of the workload, and its window must be the
# one the bench prints.
if {![regexp {\nBENCH PASS\n} $log]} {
  utl::error FLW 65 "the workload did not pass on the netlist, see $work/idle.log"
}
if {![regexp {FIGURE idle_start_ns (\d+)} $log -> printed_start] || ![regexp {FIGURE idle_end_ns (\d+)} $log -> printed_end]} {
  utl::error FLW 73 "the bench printed no idle window, see $work/idle.log"
}
lassign [dict get $span idle] opened closed
if {abs($printed_start - $opened) > 1.0 || abs($printed_end - $closed) > 1.0} {
  utl::error FLW 74 "the idle dump covers $opened to $closed ns and the bench's idle window $printed_start to $printed_end ns"
}

# PARASITICS
if {$spef ne ""} {
  read_spef -corner typical $spef
  set parasitics "SPEF $spef"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate, no SPEF read"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]

# POWER
set gates [get_cells -filter "ref_name =~ ICG*"]
if {[llength $gates] != 4} {
  utl::error FLW 66 "[llength $gates] clock gates found, 4 expected"
}
foreach window {full idle} {
  lassign [dict get $span $window] opened closed
  utl::teeStringBegin
  read_vcd -scope power_window/bench/dut $work/$window.vcd
  set log [utl::teeStringEnd]
  if {![regexp {Annotated (\d+) pin activities} $log -> annotated]} {
    set annotated 0
  }
  set share [expr {100.0 * $annotated / $pins}]
  puts [format "IDLE POWER window %s %.1f to %.1f ns, %d core cycles, %d of %d pins annotated (%.1f %%)" \
    $window $opened $closed [expr {round(($closed - $opened) / $core_period)}] $annotated $pins $share]
  if {$share < $share_min} {
    utl::error FLW 67 "$window window: $annotated of $pins pins annotated, under $share_min %"
  }

  # A pin left out of the idle dump would keep its full-load activity.
  dict set annotations $window $annotated
  if {$window eq "idle" && $annotated != [dict get $annotations full]} {
    utl::error FLW 72 "the idle window annotates $annotated pins and the full window [dict get $annotations full]"
  }

  # A window in which core_clk does not reach the gates has no activity.
  foreach gate $gates {
    set clock_activity [lindex [get_property [get_pins -of_objects $gate -filter "name == CLK"] activity] 0]
    set gated_activity [lindex [get_property [get_pins -of_objects $gate -filter "name == GCLK"] activity] 0]
    set frequency [expr {$clock_activity / 2.0e9}]
    if {abs($frequency * $core_period - 1.0) > 0.1} {
      utl::error FLW 68 [format "%s window: core_clk reaches %s at %.3f GHz" $window [get_full_name $gate] $frequency]
    }
    puts [format "IDLE POWER window %s gate %s open %.1f %% of cycles" $window \
      [lindex [split [get_full_name $gate] .] 0] [expr {100.0 * $gated_activity / $clock_activity}]]
  }

  report_power > $work/${window}_power.rpt
  report_power -instances [get_cells -filter "ref_name =~ fake*"] >> $work/${window}_power.rpt
  set channel [open $work/${window}_power.rpt]
  set report [read $channel]
  close $channel
  puts $report
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> total] || ![string is double -strict $total]} {
    utl::error FLW 69 "no total power in $work/${window}_power.rpt"
  }
  dict set power $window [expr {$total * 1000.0}]
}

# RESULT
set full [dict get $power full]
set idle [dict get $power idle]
if {$full <= 0.0} {
  utl::error FLW 70 "full-load power is $full mW"
}
set ratio [expr {100.0 * $idle / $full}]
set verdict [expr {$ratio < $limit ? "PASS" : "FAIL"}]
puts "IDLE POWER parasitics $parasitics"
puts [format "IDLE POWER full %.2f mW, idle %.2f mW, ratio %.1f %% limit %.0f %% %s" $full $idle $ratio $limit $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
