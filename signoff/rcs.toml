include = ["signoff/rcs.limits.toml", "signoff/rcs.common.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/rcs/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rcs/base/6_final.odb"
gds = "build/flow/results/asap7/rcs/base/6_final.gds"

# The lane counters' crossing differs between the releases, so each
# configuration gives its own.
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_a.framing_gray", "u_ingress_a.dropped_gray", "u_ingress_b.framing_gray", "u_ingress_b.dropped_gray"]
reason = "Gray-coded lane counters, one step per rx clock while the lane runs, read by the core in every cycle; a lane reset clears them in one multi-bit jump in the same rx clock as the lane's run flag falls, so a core read in the next cycles can return a count that the lane never had (mended by the lane-counter ECO, signoff/rcs_lane_counters.toml)"
