include = ["signoff/huron_bge.limits.toml", "signoff/huron_bge.pads.toml", "signoff/huron_bge.common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/flow/results/1_synth.v"
odb = "build/eco/backend/results/10_final.odb"
gds = "build/eco/backend/results/10_final.gds"

[frozen]
start = "build/backend/results/10_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = []
reason = "release 1.1 is a functional ECO on the release 1.0 layout; the fillers under the new cells are removed"
