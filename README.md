# MAURITIUS-RCS

MAURITIUS-RCS is the order risk-check sequencer of a broker gateway ASIC. It
takes orders from two source-synchronous ingress lanes, merges them in
timestamp order, numbers them, checks each against its account in four
speculative check lanes, commits in sequence order, and sends accepted orders
to the exchange-side MAC and rejected ones to the drop-copy logger. Software
keeps the 1,024-account table over AHB-Lite. The block is one flat level in
ASAP7 with eight memory macros (four 256x128 account banks and four
128x64 register files), timed at 937.5 MHz at SS (0.63 V, 100 C).

![Placed layout](runs/placed.png)

The design is **not signed off**. The full-size RTL passes its testbench and
is placed on the designed floorplan, where every path between registers meets
setup at SS. The clock trees, routing and the whole sign-off run are still to
come. Only a `signoff` run that ends in SIGNOFF PASS signs the block off.

## Targets and results

| target | limit | result | run, commit |
|---|---|---|---|
| throughput, both lanes at full rate | 416 orders per 1,000 cycles or more | 416.62 | bench `workload`, 11d3d19 |
| latency, last ingress beat to second egress beat | 24 core cycles or less | 21.5 | bench `latency`, 11d3d19 |
| bench runs | all pass | 11 of 11 | `make bench`, 11d3d19 |
| mutants, overall and control logic | 85% and 70% | 83% (25 of 30) and 85% (17 of 20), overall open | `make function`, 11d3d19 |
| protocol models | no error | no error in 5,859,260 (messages) and 7,645,218 (pipeline) states | `make model`, 11d3d19 |
| setup at SS after placement, between registers | about -53 ps or better | +4.2 ps | place-4 |
| setup at SS after placement, egress outputs | judged after the clock tree | -145.4 ps with an ideal `tx_clk` (TNS -8.9 ns) | place-4 |
| hold at FF after placement (not yet repaired) | met | -11.3 ps | place-4 |
| placed cells at `N_LANES` = 4 | about 50,000 (estimate) | 60,543, plus 4,556 taps | place-4 |
| outline | 3:2 at 54% starting utilization | core 204.12 x 136.08 um at 54.1% | place-4 |
| SLVT share of cells | 32% or less | 0% (LVT and RVT only) | place-4 |
| rx clock insertion, skew and data spread | 150 ps, 20 ps, 60 ps | not measured yet (needs the clock tree) | |
| egress pin skew to tx_clk, SS and FF | 40 ps | not measured yet (needs the clock tree) | |
| core_clk insertion and skew | 350 ps, 80 ps | not measured yet | |
| static IR drop per rail | 3% or less | not measured yet | |

Synthesis maps the large modules one at a time and then flattens them
(`runs/synth_hierarchy.rst`); flat mapping had left setup at -308.8 ps
(place-3).

Timing figures that involve the SRAM macros rest on their typical-only views
with a 10% derate and are estimates. The worst placed paths between registers
are the window's commit compare and the merge's order register; the run
records in `runs/` give them.

Open items stand in `signoff/pending`, one row each with its figure.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rcs.sv` is the top |
| `tb/` | self-checking testbench and the behavioural model of the two-clock register file |
| `tests/cases/` | directed cases that the bench reads, checked against the reference model by `tests/check_cases.py` |
| `model/` | Murphi models of the messages and the commit pipeline, and the Python reference model |
| `constraints/` | SDC for the functional and shift modes, and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration and the hook scripts (floorplan, macros, pins, power grid, taps, scan) |
| `scripts/` | stage runner and the floorplan check |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface specification, unit interfaces, integration notes, design review |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs these tools as they are installed on the build machine:
`signoff` (the project's sign-off), OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, Python 3, and rumur (Debian package) for `make model`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: bench and mutants, the flow through placement, the early sign-off run on the placed database, the floorplan check and the case check |
| `make model` | both Murphi models (outside CI) |
| `make bench` | the bench runs through sign-off |
| `make place` | the flow through placement; a stage reruns only when the content of its inputs changes |
| `make gds`, `make signoff` | the flow to GDS and a whole sign-off run (later milestones) |

`build/` holds every result and may be a link to a cache folder.
