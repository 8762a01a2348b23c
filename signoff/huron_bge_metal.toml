include = ["signoff/huron_bge.limits.toml", "signoff/huron_bge.pads.toml", "signoff/huron_bge.common.toml"]
name = "huron_bge_metal"
design = "eco/design.json"

[files]
synth = "build/metal/flow/results/1_synth.v"
odb = "build/metal/results/10_final.odb"
gds = "build/metal/results/10_final.gds"

# A metal-only change on release 2.0's final database: the base layers, the
# pins and the clock tree stay, and so does every metal layer from M5 and
# every via layer from V4.
[frozen]
start = "build/backend/results/10_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9", "Pad"]
reason = "release 2.1 is cut in the lower metal and via masks of release 2.0's layout, with the power straps, the clock routes above M4 and the long signal routes held"

# ECO SIZE
# Spares only, so nothing is added, removed, resized or moved. About 20
# spares are wired in, which adds or routes again about 45 nets: the new
# nets, the released nets that gain or lose a load and the tie nets of the
# clusters used.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150
