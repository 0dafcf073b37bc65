# MAURITIUS-RCS

MAURITIUS-RCS is the order risk-check sequencer of a broker gateway ASIC. It
takes orders from two source-synchronous ingress lanes, merges them in
timestamp order, numbers them, checks each against its account in four
speculative check lanes, commits in sequence order, and sends accepted orders
to the exchange-side MAC and rejected ones to the drop-copy logger. Software
keeps the 1,024-account table over AHB-Lite. The block is one flat level in
ASAP7 with eight memory macros (four 256x128 account banks and four
128x64 register files), timed at 937.5 MHz at SS (0.63 V, 100 C).

![Routed layout, signal layers M3 to M7](runs/routed.png)

The design is **not signed off**. The full-size RTL passes its testbench and
is placed on the designed floorplan, where every path between registers meets
setup at SS, and the project's clock trees meet their insertion and skew
targets on placement estimates. The first pass
went through detailed routing to GDS with no router violation (run route-1),
and its first whole sign-off run failed on the items in `signoff/pending`. Only a `signoff` run that ends in SIGNOFF PASS signs the block off.

## Targets and results

| target | limit | result | run, commit |
|---|---|---|---|
| throughput, both lanes at full rate | 416 orders per 1,000 cycles or more | 416.62 | bench `workload`, ca33387 |
| latency, last ingress beat to second egress beat | 24 core cycles or less | 21.5 | bench `latency`, ca33387 |
| bench runs | all pass | 11 of 11 | `make function`, ca33387 |
| mutants, overall and control logic | 85% and 70% | 93% (28 of 30) and 90% (18 of 20) | `make function`, ca33387 |
| coverage of lines and branches | 90% each | 99.3% and 99.0% | `signoff --only coverage`, ca33387 |
| protocol models | no error | no error in 5,859,260 (messages) and 7,645,218 (pipeline) states | `make model`, 11d3d19 |
| setup at SS after placement, between registers | about -53 ps or better | +27.7 ps | place-6, 2379588 |
| setup at SS after placement, egress outputs | judged after the clock tree | -156.0 ps with an ideal `tx_clk` (TNS -9.3 ns) | place-6, 2379588 |
| hold at FF after placement (repaired after the tree) | met | -10.6 ps | place-6, 2379588 |
| placed cells at `N_LANES` = 4 | about 50,000 (estimate) | 60,478, plus 4,556 taps | place-6, 2379588 |
| outline | 3:2 at 54% starting utilization | core 204.12 x 136.08 um at 54.1% | place-6, 2379588 |
| SLVT share of cells | 32% or less | 0% of 68,875 cells after the tree | route-1 after the tree, 2379588 |
| rx clock insertion, skew and data spread, SS | 150 ps, 20 ps, 60 ps | rxa 58.5, 1.4, 13.0 ps; rxb 90.5, 2.4, 10.9 ps (placement estimates) | route-1 after the tree, 2379588 |
| egress pin skew to tx_clk, SS and FF | 40 ps | every output 1.5 to 18.8 ps ahead of `tx_clk` (placement estimates) | route-1 after the tree, 2379588 |
| core_clk insertion and skew, SS and FF | 350 ps, 80 ps | 330.1 and 60.5 ps at SS, 203.7 and 44.1 ps at FF (placement estimates) | route-1 after the tree, 2379588 |
| setup at SS after routing | met | -296.2 ps, 994 endpoints (TNS -42.4 ns) | `signoff run`, route-1 |
| hold at FF after routing | met | -55.7 ps, 54 endpoints | `signoff run`, route-1 |
| egress output budget at SS | met | -3.1 ps, 18 of 177 endpoints | `signoff run`, route-1 |
| core_clk insertion and skew after routing, SS and FF | 350 ps, 80 ps | 399.1 and 129.4 ps at SS, 271.5 and 111.7 ps at FF | `make clocks`, route-1 |
| rx insertion, skew and data spread after routing, SS | 150 ps, 20 ps, 60 ps | rxa 54.2, 3.3, 11.2 ps; rxb 77.3, 5.6, 11.2 ps | `make clocks`, route-1 |
| egress pin skew to tx_clk after routing, SS and FF | 40 ps | every output 0.9 to 17.3 ps ahead | `make clocks`, route-1 |
| router violations and DRC | none | 0 and 201 (M6.W.2, power via pads) | `signoff run`, route-1 |
| LVS | clean | pass | `signoff run`, route-1 |
| static IR drop per rail | 3% or less | not measured (sign-off could not read the final netlist) | route-1 |

Synthesis maps the large modules one at a time and then flattens them
(`runs/synth_hierarchy.rst`); flat mapping had left setup at -308.8 ps
(place-3).

Timing figures that involve the SRAM macros rest on their typical-only views
with a 10% derate and are estimates. The worst placed paths between registers
are the window's commit compare and the merge's order register; the run
records in `runs/` give them.

Open items stand in `signoff/pending`, one row each with its figure. These
are known and not yet settled:

- Four mutants survive the bench (ca33387). Two are argued to change no
  output: the lost reset of dispatch's `alloc_valid`, which only a reset of
  one cycle could show, and the allocation-time forwarding from a committed
  entry, whose write-back reaches the bank before the new lane can read it.
  Two in the control draw (the ROB's `read_low` stuck at 1 and a term of
  `tbl_abort` stuck at 1) have not been analysed.
- In `rcs_ingress`, `issue_upper` can never be 1 in the heartbeat hold state,
  so that branch is dead logic; it is to be removed before the RTL freeze.
- The repair after the clock tree inserted 7,444 hold buffers, most of them on
  scan paths between leaves of different latency.
- The egress window has about 20 ps of margin at SS on placement estimates;
  the extracted figures come with the routed run.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rcs.sv` is the top |
| `tb/` | self-checking testbench and the behavioural model of the two-clock register file |
| `tests/cases/` | directed cases that the bench reads, checked against the reference model by `tests/check_cases.py` |
| `model/` | Murphi models of the messages and the commit pipeline, and the Python reference model |
| `constraints/` | SDC for the functional and shift modes, and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration and the hook scripts (floorplan, macros, pins, power grid, taps, scan) |
| `scripts/` | stage runner, floorplan check, layout picture and the project's own checks (four-state run, scan shift, clock and skew tables) |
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
| `make gds` | the flow to GDS |
| `make checks` | the project's own checks on the final design: the four-state run (`make xprop`), the scan shift through every chain (`make scan`) and the clock and skew tables at SS and FF (`make clocks`) |
| `make signoff` | from a clean checkout: the flow to GDS, a whole sign-off run and the own checks |

`build/` holds every result and may be a link to a cache folder.
