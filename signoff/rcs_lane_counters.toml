include = ["signoff/rcs.limits.toml", "signoff/rcs.common.toml"]
design = "build/eco/lane_counters/src/design.json"

# The netlist of the patched RTL is synthesized for equivalence only. The
# layout is the sell-only ECO's database with eco/lane_counters/eco.tcl
# applied.
[files]
synth = "build/eco/lane_counters/synth/results/asap7/rcs/base/1_2_yosys.v"
odb = "build/eco/lane_counters/flow/results/asap7/rcs/lane_counters/6_final.odb"
gds = "build/eco/lane_counters/flow/results/asap7/rcs/lane_counters/6_final.gds"

[frozen]
start = "build/eco/sell_only/flow/results/asap7/rcs/sell_only/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_egress.tx_tag[0]$_SDFF_PN0_"]
reason = "a functional ECO on the routed sell-only database: new cells go into free sites and existing cells may change flavor only; the register that synthesis shares for tx_valid and tx_tag[0] takes tx_valid's name, in the same cell and place, so that the RTL comparison pairs it (specification, Lane counter ECO)"

# ECO SIZE
# Bounds from the cost estimate in the specification (Lane counter ECO).
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

# The lane counters' crossing differs between the releases, so each
# configuration gives its own.
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_a.framing_gray", "u_ingress_a.dropped_gray", "u_ingress_b.framing_gray", "u_ingress_b.dropped_gray"]
reason = "Gray-coded lane counters, one step per rx clock while the lane runs; a lane reset clears them four rx clocks after the lane's run flag falls, and the core's copies load 0 from the cycle after it sees that flag low, so the core never reads the jump to 0 (specification, Lane counter ECO)"
