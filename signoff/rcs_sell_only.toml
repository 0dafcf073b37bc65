include = ["signoff/rcs.limits.toml", "signoff/rcs.common.toml"]
design = "build/eco/sell_only/src/design.json"

# The netlist of the patched RTL is synthesized for equivalence only. The
# layout is the base database with the ECO applied by eco/sell_only/eco.tcl.
[files]
synth = "build/eco/sell_only/synth/results/asap7/rcs/base/1_2_yosys.v"
odb = "build/eco/sell_only/flow/results/asap7/rcs/sell_only/6_final.odb"
gds = "build/eco/sell_only/flow/results/asap7/rcs/sell_only/6_final.gds"

[frozen]
start = "build/flow/results/asap7/rcs/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on the routed base: new cells go into free sites and base cells may change flavor only"

# ECO SIZE
# Bounds from the estimate in the specification (Sell-only ECO), made before
# the first run on the routed base.
[[goal]]
figure = "cells_added"
max = 160

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

# The lane counters' crossing differs between the releases, so each
# configuration gives its own.
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_a.framing_gray", "u_ingress_a.dropped_gray", "u_ingress_b.framing_gray", "u_ingress_b.dropped_gray"]
reason = "Gray-coded lane counters, one step per rx clock while the lane runs, read by the core in every cycle; a lane reset clears them in one multi-bit jump in the same rx clock as the lane's run flag falls, so a core read in the next cycles can return a count that the lane never had (mended by the lane-counter ECO, signoff/rcs_lane_counters.toml)"
