# MAURITIUS-RCS

MAURITIUS-RCS is the order risk-check sequencer of a broker gateway ASIC. It
takes orders from two source-synchronous ingress lanes, merges them in
timestamp order, numbers them, checks each against its account in four
speculative check lanes, commits in sequence order, and sends accepted orders
to the exchange-side MAC and rejected ones to the drop-copy logger. Software
keeps the 1,024-account table over AHB-Lite. The block is one flat level in
ASAP7 with eight memory macros (four 256x128 account banks and four
128x64 register files), timed at 937.5 MHz at SS (0.63 V, 100 C).

Release 1.0 is signed off. It is the database of run route-6, which
`make signoff` built to GDS from a clean checkout of commit c1e616d (flow of
commit 5447c29, RTL of commit 3ca6e7f). Run in that checkout at commit
95bbaa4, which changes no flow input, `make signoff` found every stage up to
date and ended in SIGNOFF PASS at `rcs`, with the pending list empty, and
the project's own checks, the views and their read-back passed.
`signoff run --release` on that build ended in SIGNOFF PASS as well. Setup and hold
are met in both modes at SS, TT and FF, with `core_clk` at 301.6 ps of
insertion and 56.9 ps of skew at SS. `runs/release_1_0.rst` records how.

A second clean build of the same flow (run route-7) routed differently and
missed the data slew limit at SS on one 41-load net by 3.6 ps (323.6 against
320 ps). The global-route stage now repairs load slew against the
`SLEW_MARGIN` target at its end (`flow/grt_post.tcl`), and run route-8, one
`make signoff` from a clean checkout of commit b0124c4, ended in SIGNOFF PASS
at `rcs` with every own check, the views and their read-back passing; its
worst data slew at SS is 285.5 ps. Its other figures lie within 0.6 ps
(slacks and clock figures) and 0.1% (cells, wire, power) of release 1.0's
(`runs/route_eighth.rst`).

![Floorplan of release 1.0 (run route-6): macros, cells by unit, pins by interface](runs/floorplan.png)

## Release 1.1 in progress: sell-only accounts and lane counters

Release 1.1 adds sell-only accounts (flags bit 121, reject reason 5) and
mends the lane counters' reset crossing, each as a functional ECO on a routed
database, and is not released yet. The frozen RTL and flow still build
release 1.0's design, which stays buildable from tag `rcs-1.0`.
`eco/sell_only/` changes the base database, and `eco/lane_counters/` the
sell-only ECO's database; each holds its RTL patch, its bench patch and its
ECO script. `make signoff` signs off the base at `rcs`, builds both ECOs,
signs them off at `rcs_sell_only` and `rcs_lane_counters`, and runs the own
checks and the views on the last ECO's database. The specification
(Sell-only ECO, Lane counter ECO) describes the changes and their builds, and
`runs/eco_sell_only.rst` and `runs/eco_lane_counters.rst` the runs.

The patched bench passes on the patched RTL with 416.62 orders per 1,000
cycles and 21.5 cycles of latency, and its mutants and coverage pass. Run
eco-4 applied the sell-only ECO to route-10's base database (sha1 30b93726):
109 cells added with 25 registers, no base cell moved or resized, 557 nets
rerouted. Its sign-off ended in SIGNOFF PASS at `rcs_sell_only` (29 passed),
with setup +1.806 ps and hold +1.759 ps at SS, equivalence with the patched
RTL, and `core_clk` at 244.5 to 302.2 ps with 57.8 ps of skew at SS; the
four-state run, the scan shift, the clock tables and the views' read-back
pass on its database, and run eco-5 repeated it from the same start database
with byte-identical results (`runs/eco_sell_only.rst`). The views carry an
early model beside each corner's model for min analysis; the models lose the
egress window's CRPR credit (14.1 ps at SS), which the integration notes
list.

Run lc-2 applied the lane-counter ECO to the sell-only database of this build
(run eco-7, which equals eco-4 byte for byte): 74 cells added, no existing
cell moved or resized, 167 nets rerouted, router 0. The ECO also gives the
register that drives `tx_valid` the name `u_egress.tx_valid`, in the same
cell and place (specification, Lane counter ECO, Build). Its sign-off ended
in SIGNOFF PASS at `rcs_lane_counters` (29 passed): equivalence with the
patched RTL, the RTL comparison, the bench on RTL and netlists (18 and 24
items), setup +1.806 ps and hold +1.759 ps at SS, hold +8.543 ps at FF,
worst slew 308.6 ps against 320, DRC and LVS. On its database the scan shift
(9,651 flops, 11 chains), the clock tables (`core_clk` 244.5 to 302.2 ps,
57.8 ps of skew at SS), the four-state run and the views' read-back pass
(`runs/eco_lane_counters.rst`).

Release 1.1 is not released yet: its release run, one clean `make signoff`
of the release commit, has not been made, so the target table below is
still release 1.0's.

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

Every figure comes from release 1.0, the database of run route-6 (flow of
commit 5447c29, RTL of commit 3ca6e7f, 8 threads), with the sign-off run and
own checks of commit 95bbaa4.

| target | limit | result | source |
|---|---|---|---|
| throughput, both lanes at full rate | 416 orders per 1,000 cycles or more | 416.62 | bench `workload` in `signoff run` |
| latency, last ingress beat to second egress beat | 24 core cycles or less | 21.5 | bench `latency` in `signoff run` |
| bench runs | all pass | 17 of 17 items, and gate-level runs on both netlists (22 items) | `signoff run` |
| mutants, overall and control logic | 85% and 70% | 93.3% and 90.0%; survivors 107 and 108 proved equivalent | `signoff run`, `make formal` |
| coverage of lines and branches | 90% each | 99.6% and 99.4% | `signoff run` |
| protocol models | no error | no error in 5,859,260 (messages) and 7,645,218 (pipeline) states | `make model`, commit 11d3d19 |
| outline | 3:2 at 54% starting utilization | die 208.44 x 140.40 um, core 204.12 x 136.08 um at 53.8% | `signoff run` |
| setup after routing, SS with 5% OCV | met | +1.75 ps (func), +713 ps (shift) | `signoff run` |
| hold after routing, every corner | met | +1.86 ps (SS), +10.3 ps (FF) | `signoff run` |
| egress pin skew to tx_clk, SS and FF | 40 ps | every output 9.6 to 14.9 ps (SS) and 3.3 to 8.9 ps (FF) ahead | `make clocks` |
| core_clk insertion and skew, SS | 350 ps, 80 ps | 244.7 to 301.6 ps, skew 56.9 ps | `make clocks` |
| core_clk insertion and skew, FF | 350 ps, 80 ps | 148.8 to 193.8 ps, skew 45.0 ps | `make clocks` |
| rx insertion, SS | 150 ps | rxa 50.0 to 55.4 ps, rxb 65.8 to 70.9 ps | `make clocks` |
| rx capture-flop skew, SS and FF | 20 ps | rxa 5.5 and 5.5 ps, rxb 5.1 and 5.2 ps | `make clocks` |
| rx pin-to-flop data spread, SS and FF | 60 ps | rxa 3.2 and 1.7 ps, rxb 9.8 and 5.3 ps | `make clocks` |
| clock slew at TT | 60 ps | 53.9 ps | `signoff run` |
| data slew and capacitance | within Liberty and SDC limits | met | `signoff run` |
| signal layers | M1 to M7 | M2 to M7 used | `signoff run` |
| SLVT share of cells | 32% or less | 16.2% of 63,596 cells | `make clocks` |
| utilization after routing | reported | 59.0% (9,657 um2 of cells) | `make clocks` |
| scan shift through every chain | pass | 11 chains, 9,626 flops, pass | `make scan` |
| four-state run after reset | no unknown control output | pass | `make xprop` |
| router violations and judged DRC markers | none | 0 and 0 | `signoff run` |
| LVS | clean | pass | `signoff run` |
| static IR drop per rail | 3% or less | 2.49% (17.4 mV), estimate | `signoff run` |
| power at TT | reported | 53.5 mW, of which macros 38.7 mW, estimate | `signoff run` |
| cells | about 50,000 (estimate), at most 100,000 | 61,971 synthesized, 63,596 after routing | `signoff run` |
| hand-off views | built and read back | 10 views, read back | `make views` |

Timing, power and IR figures that involve the SRAM macros rest on their
typical-only views (timing with a 10% derate) and are estimates. The run
records in `runs/` give each run's tool lines and causes, and
`runs/runs.csv` their figures.

What the sign-off leaves open, and what is known about the design beyond
its checks:

- Builds before commit 7cdc1ef could route differently from one commit:
  the tree stage ordered the egress flops by odb handle, so the tree
  databases of routes 6, 7 and 8 differ from one placed database. Ordered by
  name, three tree runs gave one database, and run route-9 (a clean build of
  that change) ended in SIGNOFF PASS (`runs/route_eighth.rst`). Repeatability was
  checked at the tree stage (three runs) and at global route (two runs from
  route-7's tree database, same database); detailed routing from one
  database was not run twice.
- The DRC check runs the deck on 63 of the die's 315 windows of 10 um.
  Two further draws on the same GDS (`signoff run --only drc --seed 2` and
  `--seed 3`) judged no marker either. The 33,066 markers of the 17 rules
  that stock blocks break too are not judged.
- The power run adds the specification's `power.macro_mw` to each macro's
  own Liberty power, so it charges the macros more than the requirements
  assume, and the IR figure is conservative for them.
- Two surviving mutants (7 and 23) rest on hand arguments in the
  specification (Surviving mutants), not on proofs.
- The final stage changes flavors after detailed routing (19 cells for
  setup, 53 for the egress trim). This is the project's ECO step on the
  routed database, and it moves no wire.
- 2,142 hold buffers (156 um2) stand in the final netlist, 2,051 of them
  from the repair after the clock tree (`scripts/hold_buffers.tcl`).
- The bank-crossing step of the tree stage leaves one clock buffer
  (`clkbuf_5_13__f_core_clk`) without sinks, after it moved their four
  loads to a copy on the other side of a bank.
- The shift mode has constraints among the hand-off views but no timing
  model of its own (the functional models carry the scan arcs), and the
  models have no input slew axis (integration notes, Hand-off views).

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
Verilog, Python 3, KLayout's Python module (`$PYTHON_EXE`) for the views' read-back
and the pictures, SymbiYosys for `make formal`, and rumur (Debian package) for `make model`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: bench and mutants, the flow through placement, the early sign-off run on the placed database, the floorplan check and the case check |
| `make model` | both Murphi models (outside CI) |
| `make bench` | the bench runs through sign-off |
| `make place` | the flow through placement; a stage reruns only when the content of its inputs changes |
| `make gds` | the flow to GDS |
| `make checks` | the project's own checks on the final design: the four-state run (`make xprop`), the scan shift through every chain (`make scan`) and the clock and skew tables at SS and FF (`make clocks`) |
| `make views` | the hand-off views (abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC for both modes, GDS) from the final database, each then read back by a tool that uses it |
| `make eco` | both ECOs: the sell-only ECO on the base database, then the lane-counter ECO on its result (`scripts/eco_run.py`) |
| `make eco-signoff` | the sign-off runs of both ECO databases, `rcs_sell_only` and `rcs_lane_counters` |
| `make eco-checks` | the own checks and the views on the lane-counter ECO's database |
| `make eco-repeat` | the lane-counter ECO a second time from the same start database, compared byte for byte (outside `make signoff`) |
| `make signoff` | from a clean checkout: the flow to GDS, the base's sign-off, both ECOs and their sign-off runs, the own checks and the hand-off views on the last ECO's database, and the proofs |

`build/` holds every result and may be a link to a cache folder.
