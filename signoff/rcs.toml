include = ["signoff/rcs.limits.toml", "signoff/rcs.common.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/rcs/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rcs/base/6_final.odb"
gds = "build/flow/results/asap7/rcs/base/6_final.gds"
