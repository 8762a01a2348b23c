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
  "_090137_", "_090139_", "_090140_", "_090141_", "_090146_", "_090147_",
  "_090148_", "_090151_", "_090153_", "_090154_", "_090156_", "_090157_",
  "_090158_", "_090159_", "_090160_", "_090161_", "_090162_", "_090164_",
  "_090165_", "_090166_", "_090168_", "_090170_", "_090172_", "_090174_",
  "_090175_", "_090176_", "_090178_", "_090179_", "_090180_", "_090182_",
  "_090183_", "_090184_", "_090185_", "_090186_", "_090187_", "_090188_",
  "_090189_", "_090190_", "_090192_", "_090193_", "_090194_", "_090195_",
  "_090196_", "_090197_", "_090198_", "_090199_", "_090200_", "_090201_",
  "_090202_", "_090203_", "_090204_", "_090205_", "_090206_", "_090207_",
  "_090209_", "_090210_", "_090211_", "_090212_", "_090213_", "_090214_",
  "_090215_", "_090216_", "_090217_", "_090218_", "_090219_", "_090220_",
  "_090221_", "_090222_", "_090223_", "_090224_", "_090226_", "_090227_",
  "_090228_", "_090229_", "_090230_", "_090231_", "_090232_", "_090233_",
  "_090234_", "_090235_", "_090236_", "_090237_", "_090238_", "_090239_",
  "_090240_", "_090241_", "_090243_", "_090244_", "_090245_", "_090246_",
  "_090247_", "_090248_", "_090249_", "_090250_", "_090251_", "_090252_",
  "_090253_", "_090254_", "_090255_", "_090256_", "_090257_", "_090258_",
  "_090260_", "_090261_", "_090262_", "_090263_", "_090264_", "_090265_",
  "_090266_", "_090267_", "_090268_", "_090269_", "_090270_", "_090271_",
  "_090272_", "_090273_", "_090274_", "_090275_", "_090276_", "_090277_",
  "_090278_", "_090279_", "_090280_", "_090281_", "_090283_", "_090284_",
  "_090285_", "_090286_", "_090288_", "_090289_", "_096310_", "_096311_",
  "_096312_", "_096313_", "_096314_", "_096315_", "_096316_", "_096317_",
  "_096318_", "_096319_", "_096320_", "_096321_", "_096322_", "_096323_",
  "_096324_", "_096325_", "_096326_", "_096327_", "_096328_", "_096329_",
  "_096330_", "_096331_", "_096332_", "hold13116", "hold13117", "hold13307",
  "hold13326", "hold13327", "hold13346", "hold13347", "hold13348", "input8632",
  "place5414", "place7797", "place7798",
]
reason = "the gates, hold buffers and port and placement buffers of the 19 changed registers' released cones drive nothing once the copied cones feed those registers, and are removed"

# ECO SIZE
# The patched netlist's cones of the 19 changed registers hold 393 gates.
# Sizing, threshold swaps and hold buffers may add up to a tenth more, and
# the released cones drive nothing else in at most 200 gates. No released
# cell may be resized or moved. nets_rerouted counts every net that is added
# or removed as well as each released net that is routed again. Its goal of
# 400 was sized on the released nets alone (about 200 that gain or lose a
# load, and as many neighbours), which the copied cones' 393 added and 183
# removed nets leave far behind.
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
