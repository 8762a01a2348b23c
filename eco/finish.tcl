source $::env(PROJECT_DIR)/flow/open.tcl
read_db $::env(METAL_ROUTED)
source $platform/setRC.tcl
set block [ord::get_db_block]

# FINAL CHECKS
# The fill and every other cell are release 2.0's, so nothing is placed here.
check_placement -verbose
if {![design_is_routed]} {
  utl::error ECO 10 "unrouted nets in the final database"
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
  utl::error ECO 11 "$unconnected supply pins are unconnected"
}
report_design_area

# OUTPUTS
write_db $results/10_final.odb
write_def $results/10_final.def
write_verilog $results/10_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/10_final.spef

# GDS
# KLayout reads the LEF paths in its technology file relative to the DEF's
# folder, so the technology file is written beside the DEF.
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
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=huron_bge -rd in_def=$results/10_final.def \
  -rd in_files=[join $layouts] -rd seal_file= -rd out_file=$results/10_final.gds \
  -rd tech_file=$results/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "GDS written: $results/10_final.gds"
