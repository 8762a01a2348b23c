# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# scan_clk reaches the flops through the core_clk, cfg_clk and tile_clk
# trees, which are built to one insertion. Paths between flops of different
# functional clocks, such as the synchronizers' first stages, then see no
# more skew than paths inside one tree, and take no exception.

# MODE
# Scan shift: test_mode puts scan_clk on every root mux, opens the four gates
# and bypasses the reset synchronizers, and scan_en selects the scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
set scan_outside [at_mean_arrival scan_clk]

# SCAN PORTS
set_input_delay {*}$scan_outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The tester drives and strobes the functional ports on scan_clk with the
# scan ports' budget.
set data_ports {flit_* spad_wr_* tile_desc_* tile_cpl_* axil_*}
set data_inputs [get_ports $data_ports -filter "direction == input"]
set data_outputs [get_ports $data_ports -filter "direction == output"]
set_input_delay {*}$scan_outside -max 3000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 3000 $data_outputs
set_output_delay {*}$scan_outside -min 0 $data_outputs

# RESETS
# In test the tester drives the resets on scan_clk, and the synchronizer
# bypass takes them straight to the clear pins. They are timed as scan_clk
# inputs, with recovery and removal at those pins.
set resets [get_ports {core_rst_n cfg_rst_n tile_rst_n}]
set_input_delay {*}$scan_outside -max 3000 $resets
set_input_delay {*}$scan_outside -min 0 $resets
