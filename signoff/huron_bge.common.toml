patience = 4
related_clocks = [["cfg_clk", "core_clk"]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.sv"]

[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "flit_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "spad_wr_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tile_desc_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tile_cpl_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axil_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "cfg_rst_n", "tile_rst_n"]
reason = "raw resets enter only the clear chains of the reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_desc_fifo.write_gray", "u_desc_fifo.free_gray", "u_desc_fifo.write_ptr[6]", "u_cpl_fifo.write_gray", "u_cpl_fifo.read_gray", "u_cpl_fifo.write_ptr[3]", "u_sequencer.state[1]"]
reason = "Gray pointers of the two-clock FIFOs (the top bit equals the binary pointer's) and the core_accept level"

[[crossing]]
scheme = "qualified"
from = ["u_cpl_fifo.entry"]
reason = "completion FIFO words, read only behind the synchronized write pointer"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the register block answers only OKAY and SLVERR, whose low bits are 0"

[[allow]]
what = "latch"
names = ["scan_lockup_tile", "scan_lockup_cfg"]
reason = "lockup latches where a scan chain passes from the tile_clk and cfg_clk flops to the core_clk flops"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and the RTL leaves scan_in unread and ties scan_out low"
