set library $::env(HANDOFF_LIB)
set name [file rootname [file tail $library]]

read_liberty $library
if {![llength [get_lib_cells -quiet $name/huron_bge]]} {
  error "$library has no cell huron_bge"
}

# A parent with one instance of the block and nothing on its pins, enough to
# read the arcs through an instance as the parent will.
set parent $::env(HANDOFF_WORK)/${name}_parent.v
set channel [open $parent w]
puts $channel "module huron_bge_parent;\n  huron_bge u_block ();\nendmodule"
close $channel
read_verilog $parent
link_design huron_bge_parent

# A clock-to-output arc and an input check of every clock of the mode.
set arcs [dict get {
  func {
    core_clk flit_req_valid core_clk flit_rsp_valid core_clk spad_wr_valid core_clk spad_wr_ready
    cfg_clk axil_rvalid cfg_clk axil_arvalid tile_clk tile_desc_ready tile_clk tile_desc_valid
  }
  shift {
    scan_clk scan_out[0] scan_clk scan_in[0]
  }
} $::env(HANDOFF_MODE)]
foreach {from to} $arcs {
  if {![llength [get_timing_edges -from u_block/$from -to u_block/$to]]} {
    error "$name has no arc from $from to $to"
  }
  report_edges -from u_block/$from -to u_block/$to
}
