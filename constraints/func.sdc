# CLOCKS
create_clock -name core_clk -period 888.889 [get_ports core_clk]

# Divided 2:1 from core_clk at the generator with the same first edge, so
# paths between the two are timed.
create_clock -name cfg_clk -period 1777.778 -waveform {0 888.889} [get_ports cfg_clk]

create_clock -name tile_clk -period 800 [get_ports tile_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 53.4 [get_clocks cfg_clk]
set_clock_uncertainty -setup 24 [get_clocks tile_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk tile_clk}]

# MODE
# Test controls are held low in functional operation, which selects the
# functional clocks and resets and leaves the gates to their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they take twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# FLIT LAYER
set core_outside [at_mean_arrival core_clk]
set flit_inputs [get_ports flit_* -filter "direction == input"]
set flit_outputs [get_ports flit_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 420 $flit_inputs
set_input_delay {*}$core_outside -min 0 $flit_inputs
set_output_delay {*}$core_outside -max 400 $flit_outputs
set_output_delay {*}$core_outside -min 0 $flit_outputs

# SCRATCHPAD
set spad_inputs [get_ports spad_wr_* -filter "direction == input"]
set spad_outputs [get_ports spad_wr_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 470 $spad_inputs
set_input_delay {*}$core_outside -min 0 $spad_inputs
set_output_delay {*}$core_outside -max 500 $spad_outputs
set_output_delay {*}$core_outside -min 0 $spad_outputs

# TILE
set tile_outside [at_mean_arrival tile_clk]
set tile_inputs [get_ports {tile_desc_* tile_cpl_*} -filter "direction == input"]
set tile_outputs [get_ports {tile_desc_* tile_cpl_*} -filter "direction == output"]
set_input_delay {*}$tile_outside -max 320 $tile_inputs
set_input_delay {*}$tile_outside -min 0 $tile_inputs
set_output_delay {*}$tile_outside -max 320 $tile_outputs
set_output_delay {*}$tile_outside -min 0 $tile_outputs

# AXI4-LITE
set cfg_outside [at_mean_arrival cfg_clk]
set axil_inputs [get_ports axil_* -filter "direction == input"]
set axil_outputs [get_ports axil_* -filter "direction == output"]
set_input_delay {*}$cfg_outside -max 750 $axil_inputs
set_input_delay {*}$cfg_outside -min 0 $axil_inputs
set_output_delay {*}$cfg_outside -max 750 $axil_outputs
set_output_delay {*}$cfg_outside -min 0 $axil_outputs

# SCAN PORTS
# The chains hold still in functional operation, and scan_out follows the last
# flop of its chain. Both get a nominal budget on core_clk.
set_input_delay {*}$core_outside -max 100 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 100 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# RESETS
set resets [get_ports {core_rst_n cfg_rst_n tile_rst_n}]

# Resets assert asynchronously and reach only the reset synchronizers, which
# release them on their own clock. They keep a bound on the wire and no hold check.
set_max_delay 800 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# SCAN PATHS BETWEEN CLOCKS
# The scan flops' SI checks do not depend on SE, so scan paths are timed here
# too, although no flop takes SI with scan_en low. Two of them cross clocks:
# scan_in into the tile_clk flops at the head of their chain, and the tile
# lockup latch into the core_clk flops behind it. Both carry data only in
# shift, where scan_clk drives every flop, so here they keep the crossing
# bound. The latch's output holds while tile_clk is high, so hold across it
# has no meaning between the clocks.
if {[llength [get_cells -quiet scan_lockup_tile]]} {
  set_max_delay 800 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks tile_clk]
  set_max_delay 800 -ignore_clock_latency -through [get_pins scan_lockup_tile/Q]
  set_false_path -hold -through [get_pins scan_lockup_tile/Q]
}

# TILE CLOCK CROSSINGS
set tile_to_core [get_pins {u_desc_fifo.u_sync_write.capture*/D u_cpl_fifo.u_sync_read.capture*/D}]
set core_to_tile [get_pins {u_desc_fifo.u_sync_free.capture*/D u_desc_fifo.u_sync_accept.capture*/D u_cpl_fifo.u_sync_write.capture*/D}]
set event_entries [get_pins u_cpl_fifo.entry*/CLK]

# Gray pointers and the core_accept level enter the other domain only through
# a two-flop synchronizer. The bound keeps the bits of a pointer within one
# tile_clk period of each other, and hold has no meaning between the clocks.
set_max_delay 800 -ignore_clock_latency -from [get_clocks tile_clk] -to $tile_to_core
set_false_path -hold -from [get_clocks tile_clk] -to $tile_to_core
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_tile
set_false_path -hold -from [get_clocks core_clk] -to $core_to_tile

# A completion FIFO entry is loaded into the tile-side output register only
# after its write pointer has passed the synchronizer, so it has been stable
# for two tile_clk cycles by then. The same bound applies.
set_max_delay 800 -ignore_clock_latency -from $event_entries -to [get_clocks tile_clk]
set_false_path -hold -from $event_entries -to [get_clocks tile_clk]
