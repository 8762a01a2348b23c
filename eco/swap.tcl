source $::env(PROJECT_DIR)/flow/open.tcl
open_stage 10_eco
free_scan_enable
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set swap_list $build/reports/eco_swaps.txt

# THRESHOLD SWAPS ON THE EXTRACTION
# The functional stage times the copied gates on placement estimates, and
# its released nets on the release's extraction, which knows nothing of the
# loads that the copy added to them. Sign-off read the cfg_clk paths through
# the copied BUSY cone 58 ps slower than that stage did. The copied cells are
# therefore swapped to faster threshold flavours on the ECO's own
# extraction. A swap keeps every pin and routing shape, so no net is routed
# again. The swaps are chosen in a scratch session, since extraction drops
# the router's patches from the database that it runs on, and applied here
# by odb.
proc flavourless {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}

if {[info exists ::env(ECO_SCRATCH)]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/results/10_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/results/10_eco.spef
  }
  read_budgets
  set before {}
  foreach inst [$block getInsts] {
    if {[string match "eco_*" [$inst getName]]} {
      dict set before [$inst getName] [[$inst getMaster] getName]
    }
  }
  report_checks -path_delay max -corner slow -group_path_count 3 -format end

  # Every copied cell on a path under 10 ps of setup slack takes the SLVT
  # flavour of its master, three passes at most.
  for {set pass 0} {$pass < 3} {incr pass} {
    set swapped 0
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max 10 -group_path_count 1000 \
        -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq "" || ![string match "eco_*" [get_full_name $cell]]} {
          continue
        }
        set master [get_property $cell ref_name]
        set faster "[flavourless $master]_ASAP7_75t_SL"
        if {$master ne $faster && [get_lib_cells -quiet */$faster] ne ""} {
          replace_cell $cell [lindex [get_lib_cells */$faster] 0]
          incr swapped
        }
      }
    }
    puts "ECO: swap pass $pass, $swapped cells"
    if {!$swapped} {
      break
    }
  }
  report_checks -path_delay max -corner slow -group_path_count 3 -format end
  set list [open $swap_list w]
  dict for {name master} $before {
    set now [[[$block findInst $name] getMaster] getName]
    if {$now ne $master && [flavourless $now] eq [flavourless $master]} {
      puts $list [list $name $now]
    }
  }
  close $list
  exit
}

file mkdir $build/logs $build/reports
file delete -force $swap_list
exec env ECO_SCRATCH=1 openroad -exit -no_init -threads [thread_count] $project/eco/swap.tcl \
  > $build/logs/swap_scratch.log 2>@ stderr
set swaps 0
set list [open $swap_list]
while {[gets $list line] >= 0} {
  lassign $line name master
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  incr swaps
}
close $list
puts "ECO: $swaps threshold swaps among the copied cells, kept wires"
write_db $results/10_eco_swap.odb
