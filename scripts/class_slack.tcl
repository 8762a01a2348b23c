# Worst setup slack of the port, wake and gate-enable classes of a database
# at the slow corner, with propagated clocks: on the routed database with its
# parasitics, or on a placed one with the placement estimate.
set platform $::env(PLATFORM_DIR)
source $platform/liberty_suppressions.tcl
suppress_message STA 1212

# LIBRARIES
foreach vt {R L SL} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] kind version
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_SS_nldm_$version
  }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
read_db $::env(CLASS_DB)
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]

# CLASSES
proc worst {label args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {[llength $paths] == 0} {
    puts [format "CLASS %-40s none" $label]
    return
  }
  set path [lindex $paths 0]
  puts [format "CLASS %-40s %8.1f  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set land_gate [get_pins -of_objects [get_cells u_icg_land.u_cell] -filter "name == ENA"]
worst "wake: flit_rsp_valid -> land gate" -from [get_ports flit_rsp_valid] -to $land_gate
worst "wake: flit_rsp_valid -> u_wake" -from [get_ports flit_rsp_valid] -to [get_pins -of_objects [get_cells u_wake.*] -filter "direction == input"]
foreach region {req tag spad} {
  worst "gate enable: $region" -to [get_pins -of_objects [get_cells u_icg_$region.u_cell] -filter "name == ENA"]
}
worst "gate enable: land from registers" -to $land_gate -from [all_registers -clock_pins]
foreach group {flit spad_wr tile axil} {
  set inputs [get_ports ${group}_* -filter "direction == input"]
  set outputs [get_ports ${group}_* -filter "direction == output"]
  worst "port in: ${group}_*" -from $inputs
  worst "port out: ${group}_*" -to $outputs
}
worst "port in: flit_req_ready" -from [get_ports flit_req_ready]
worst "port in: spad_wr_ready" -from [get_ports spad_wr_ready]
worst "register: core_clk" -from [all_registers -clock_pins -clock core_clk] -to [all_registers -data_pins -clock core_clk]
worst "register: cfg_clk to core_clk" -from [all_registers -clock_pins -clock cfg_clk] -to [all_registers -data_pins -clock core_clk]
worst "register: core_clk to cfg_clk" -from [all_registers -clock_pins -clock core_clk] -to [all_registers -data_pins -clock cfg_clk]
worst "register: tile_clk" -from [all_registers -clock_pins -clock tile_clk] -to [all_registers -data_pins -clock tile_clk]
