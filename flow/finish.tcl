set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/open.tcl
open_stage 9_eco3

set block [ord::get_db_block]
file mkdir $build/reports

# FILL
# Fillers only: decap cells placed after routing can break spacing to the
# signal wires on M1. The placer fills each gap with the flavour of its
# neighbours' implant, so all three are offered.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers

# global_connect skips cells marked do-not-touch (ODB-0383), which left the
# supply pins of the shift stage's 185 guard buffers unconnected in
# route_r4. The mark is lifted for the connection and put back after it.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "supply pins connected on [llength $kept] do-not-touch cells"

# FINAL CHECKS
check_placement -verbose
if {![design_is_routed]} {
  utl::error FLW 60 "unrouted nets in the final database"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  utl::error FLW 61 "$unconnected supply pins are unconnected"
}

set markers 0
set drc [open $build/reports/eco3_drc.rpt]
foreach line [split [read $drc] \n] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $drc
puts "detailed route DRC markers: $markers"
report_design_area

# OUTPUTS
# The database and DEF go out ahead of extraction, which drops the router's
# patches.
write_db $results/10_final.odb
write_def $results/10_final.def
write_verilog $results/10_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/10_final.spef

# GDS
# KLayout reads the LEF paths in its technology file relative to the DEF's
# folder. Written from anywhere else, the streamed vias go missing with only
# a warning.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set layouts {}
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend layouts $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
  lappend lefs $platform/lef/$macro.lef
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $results/klayout.lyt \
  --lef-files {*}$lefs --reference-dir $results

# The SRAM macros have abstracts only, so their cells stay empty.
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=huron_bge -rd in_def=$results/10_final.def \
  -rd in_files=[join $layouts] -rd seal_file= -rd out_file=$results/10_final.gds \
  -rd tech_file=$results/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
