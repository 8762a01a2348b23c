kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 4
macro_mw.fakeregfile_64x64 = 2
macro_mw.fakeregfile_128x64 = 2

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.777778
uncertainty_ns = [0.008, 0.0534]

[[timing.clock]]
name = "tile_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "flit_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "spad_wr_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tile_desc_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tile_cpl_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "port_write_gbps"
value = "bench_write_gbps * 1.125 / 1.0625"
min = 450

[[goal]]
figure = "bench_beat_latency_cycles"
max = 11

[[goal]]
figure = "die_area_um2"
max = 30405
