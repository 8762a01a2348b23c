include = ["signoff/huron_bge.limits.toml", "signoff/huron_bge.pads.toml", "signoff/huron_bge.common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/flow/results/1_synth.v"
odb = "build/eco/backend/results/10_final.odb"
gds = "build/eco/backend/results/10_final.gds"

# The except list is written by make eco-except from the cells that
# eco/functional.tcl removes. It removes none: the released cones that the
# changed registers leave stay placed and wired.
[frozen]
start = "build/backend/results/10_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = []
reason = "no released cell is removed, so nothing is excepted"

# ECO SIZE
# The goals were set for the first patch, which copied the 19 changed
# registers' whole cones from the patched netlist (393 gates). Sizing,
# threshold swaps and hold buffers may add up to a tenth more, the released
# cones left without loads hold at most 200 gates, and no released cell may
# be resized or moved. nets_rerouted counts every net that is added or
# removed as well as each released net that is routed again. Its goal of 400
# was sized on the released nets alone (about 200 that gain or lose a load,
# and as many neighbours), which the first patch's 393 added and 183 removed
# nets left far behind. The present patch keeps its own nets within it.
[[goal]]
figure = "cells_added"
max = 440

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
