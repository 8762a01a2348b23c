include = ["signoff/huron_bge.limits.toml", "signoff/huron_bge.pads.toml", "signoff/huron_bge.common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/flow/results/1_synth.v"
odb = "build/eco/backend/results/10_final.odb"
gds = "build/eco/backend/results/10_final.gds"

# The except list is written by make eco-except from the cells that
# eco/functional.tcl removes.
[frozen]
start = "build/backend/results/10_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_075121_", "_075122_", "_075123_", "_075124_", "_075130_", "_075131_",
  "_075132_", "_075135_", "_075137_", "_075138_", "_075139_", "_075140_",
  "_075141_", "_090132_", "_090133_", "_090134_", "_090135_", "_090136_",
  "_090137_", "_090139_", "_090164_", "_090165_", "_090185_", "_090186_",
  "_090187_", "_090202_", "_090203_", "_090204_", "_090219_", "_090220_",
  "_090221_", "_090236_", "_090237_", "_090238_", "_090253_", "_090254_",
  "_090255_", "_090270_", "_090271_", "_090272_", "_090273_", "_090274_",
  "_090275_", "_090276_", "_090277_", "_090278_", "_090279_", "_090280_",
  "_090281_", "_090283_", "_090284_", "_090285_", "_090286_", "_090288_",
  "_090289_", "_096323_", "_096324_", "_096325_", "_096327_", "_096328_",
  "_096329_", "_096330_", "_096331_", "_096332_", "hold13116", "hold13117",
  "hold13326", "hold13327", "hold13346", "hold13347", "hold13348", "place5414",
]
reason = "the gates, hold buffers and placement buffers of the 19 changed registers' released cones that drive nothing once the added gates feed those registers are removed"

# ECO SIZE
# The goals were set for the first patch, which copied the 19 changed
# registers' whole cones from the patched netlist (393 gates). Sizing,
# threshold swaps and hold buffers may add up to a tenth more, the released
# cones left without loads hold at most 200 gates, and no released cell may
# be resized or moved. nets_rerouted counts every net that is added or
# removed as well as each released net that is routed again. Its goal of 400
# was sized on the released nets alone (about 200 that gain or lose a load,
# and as many neighbours). The present patch adds only the gates that the
# released netlist lacks, on a completion FIFO read side that keeps release
# 1.0's load pointer, and stays within every goal.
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
