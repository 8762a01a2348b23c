include = ["signoff/huron_bge.limits.toml", "signoff/huron_bge.pads.toml", "signoff/huron_bge.common.toml"]
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/backend/results/10_final.odb"
gds = "build/backend/results/10_final.gds"
