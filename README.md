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

The design is **not signed off**. The full-size RTL is frozen and passes its
testbench, mutants and coverage. Run route-3 took it from synthesis through
detailed routing to GDS with no router violation, and its whole sign-off run
(recorded in `runs/signoff.csv`) passed every check but three: the egress
outputs miss their window by up to 2.3 ps at SS, 19 flops behind the AHB
clock gates see up to 70 ps of clock slew at TT, and the static IR drop
peaks at 5.9% at the register files. Those stand in `signoff/pending`. Only
a `signoff` run that ends in SIGNOFF PASS signs the block off.

## RTL freeze

The RTL is frozen at commit 8f6bb7f. Its synthesis gives 8,199.8 um2 of
standard cells, and with the macros' 6,741.5 um2 a 3:2 core at 54% starting
utilization comes to 204.12 x 136.08 um (63 and 94.5 steps of 2.16 um, 53.8%),
in a die of 208.44 x 140.40 um. The specification (Floorplan, RTL freeze)
gives the derivation, and `flow/floorplan.tcl` uses that outline. One change
followed the freeze, for a failing test: commit 3ca6e7f arms the RTL
assertions only after a reset, since from a random start they judged state
that no reset had touched. It adds only flops that the assertions read.

## Targets and results

Figures from run route-3 come from the flow of commit 467ae8b with the RTL of
commit 3ca6e7f and its whole sign-off run.

| target | limit | result | run, commit |
|---|---|---|---|
| throughput, both lanes at full rate | 416 orders per 1,000 cycles or more | 416.62 | bench `workload`, route-3 |
| latency, last ingress beat to second egress beat | 24 core cycles or less | 21.5 | bench `latency`, route-3 |
| bench runs | all pass | 11 of 11, and on both netlists from zeros, ones and three random starts | `signoff run`, route-3 |
| mutants, overall and control logic | 85% and 70% | 93% (28 of 30) and 90% (18 of 20) | `signoff run`, route-3 |
| coverage of lines and branches | 90% each | 99.6% and 99.4% | `signoff run`, route-3 |
| protocol models | no error | no error in 5,859,260 (messages) and 7,645,218 (pipeline) states | `make model`, 11d3d19 |
| outline | 3:2 at 54% starting utilization | core 204.12 x 136.08 um at 53.8% | route-3 |
| setup at SS after routing, between registers | met | met | `signoff run`, route-3 |
| hold at FF after routing | met | +7.3 ps | `signoff run`, route-3 |
| egress output budget at SS | met | setup -2.3 ps (2 of 177 endpoints), hold -1.5 ps (12) | `signoff run`, route-3 |
| egress pin skew to tx_clk, SS and FF | 40 ps | every output 1.5 to 19.1 ps ahead | `make clocks`, route-3 |
| core_clk insertion and skew, SS | 350 ps, 80 ps | 336.4 and 59.0 ps | `make clocks`, route-3 |
| core_clk insertion and skew, FF | 350 ps, 80 ps | 216.7 and 49.4 ps | `make clocks`, route-3 |
| rx insertion, skew and data spread, SS | 150 ps, 20 ps, 60 ps | rxa 54.0, 4.0, 3.9 ps; rxb 70.8, 5.1, 13.2 ps | `make clocks`, route-3 |
| clock slew at TT | 60 ps | 70.1 ps on 19 of 9,625 flops | `signoff run`, route-3 |
| data slew | within Liberty and SDC limits | met | `signoff run`, route-3 |
| SLVT share of cells | 32% or less | 14.9% of 69,692 cells | `make clocks`, route-3 |
| utilization after routing | reported | 60.7% (10,122 um2 of cells) | `make clocks`, route-3 |
| scan shift through every chain | pass | 11 chains, 9,625 flops, pass | `make scan`, route-3 |
| four-state run after reset | no unknown control output | pass | `make xprop`, route-3 |
| router violations and DRC | none | 0 and 0 | `signoff run`, route-3 |
| LVS | clean | pass | `signoff run`, route-3 |
| static IR drop per rail | 3% or less | 5.85% (VDD) and 5.14% (VSS), estimate | `signoff run`, route-3 |
| power at TT | reported | 53.6 mW, of which macros 38.7 mW, estimate | `signoff run`, route-3 |
| cells | about 50,000 (estimate), at most 100,000 | 61,971 synthesized, 69,692 after routing | `signoff run`, route-3 |

Timing, power and IR figures that involve the SRAM macros rest on their
typical-only views (timing with a 10% derate) and are estimates. The run
records in `runs/` (route_first, route_second, route_third) give the tool's
lines and the causes.

Open items stand in `signoff/pending`, one row each with its figure. These
are known and not yet settled:

- The egress column spreads over about 13 ps at SS against a window of about
  11 ps: the leaf net along the column gives about 7 ps, and `tx_tag[0]` and
  `tx_valid` share one flop, which drives two inverters and is about 5 ps
  late.
- The AHB data-register clock gates on `hclk` are not split like the
  `core_clk` gates, and their 19 flops see up to 70 ps of clock slew at TT.
- The IR drop peaks at the register files. The power run charges them 4.8 to
  5.2 mW each from their Liberty views, where the requirements assume 0.8 mW,
  and the macro grid gives each of them at most one pair of M5 straps.
- Four mutants survive the bench. Each changes no output under legal inputs
  (specification, Surviving mutants); these are hand arguments checked by a
  paired simulation, not proofs.
- The repair after the clock tree inserted 7,333 hold buffers, most of them on
  scan paths between leaves of different latency.
- The hand-off views have no TT model and no shift-mode constraints.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rcs.sv` is the top |
| `tb/` | self-checking testbench and the behavioural model of the two-clock register file |
| `tests/cases/` | directed cases that the bench reads, checked against the reference model by `tests/check_cases.py` |
| `model/` | Murphi models of the messages and the commit pipeline, and the Python reference model |
| `constraints/` | SDC for the functional and shift modes, and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration and the hook scripts (floorplan, macros, pins, power grid, taps, scan) |
| `scripts/` | stage runner, floorplan check, layout pictures, the hand-off views driver and the project's own checks (four-state run, scan shift, clock and skew tables) |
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
| `make views` | the hand-off views (abstract, Liberty at SS and FF, netlist, SPEF, SDC, GDS) from the final database |
| `make signoff` | from a clean checkout: the flow to GDS, a whole sign-off run, the own checks and the hand-off views |

`build/` holds every result and may be a link to a cache folder.
