source $::env(PROJECT_DIR)/flow/open.tcl
open_stage 2_floorplan {}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M5 and M6 straps run over the macros too. M7 is left to signals, so the
# M5 straps reach the M8 and M9 mesh through via stacks, and the mesh carries
# the block pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 3.2
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays here break the V6, V7 and V8 spacing rules of the deck,
# so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The SRAMs bring VDD and VSS as M4 bars across their width, which the M5
# straps above cross. The drop analysis feeds each macro's current in at one
# point of its bars, its middle, and with the core straps alone the register
# files, the densest load, read 1.2% above the cells around them. Those get M5
# straps of their own at half the core pitch, a pair over the middle, joined
# to M6 and to M8. The landing
# macros keep the core straps, since a grid of their own would cut the core
# straps short at the channel between their rows.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo {2 2 2 2} -orient {R0 R180 MX MY}
add_pdn_stripe -grid regfile -layer M5 -width 0.216 -spacing 0.096 -pitch 2.7 -offset 1.242
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2 2 2 2} \
  -orient {R0 R180 MX MY}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# SUPPLY CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $results/3_pdn.odb
