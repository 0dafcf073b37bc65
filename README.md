# MAURITIUS-RCS

MAURITIUS-RCS is the order risk-check sequencer of a broker gateway ASIC. It
takes orders from two source-synchronous ingress lanes, merges them in
timestamp order, numbers them, checks each against its account in four
speculative check lanes, commits in sequence order, and sends accepted orders
to the exchange-side MAC and rejected ones to the drop-copy logger. Software
keeps the 1,024-account table over AHB-Lite. The block is one flat level in
ASAP7 with eight memory macros (four 256x128 account banks and four
128x64 register files), timed at 937.5 MHz at SS (0.63 V, 100 C).

The design is **not signed off**. Run route-5 (flow of commit d675291, RTL
3ca6e7f) met setup and hold in both modes at SS, TT and FF, the static IR
drop (2.58%, estimate), LVS and the project's own clock tables, with
`core_clk` at 303.4 ps insertion and 67.5 ps skew at SS. Its whole sign-off
run still misses on one V1.S.2 and one M6.W.2 marker and on seven `rxb_clk`
clock pins at 62.5 ps of slew at TT; these stand in `signoff/pending`, and
commit 5447c29 changes the flow for each of them, not yet run to GDS. The
target table below still gives route-4's figures except where route-5's
record (`runs/route_fifth.rst`) says otherwise. Only a `signoff` run that
ends in SIGNOFF PASS signs the block off.

![Floorplan of run route-5: macros, cells by unit, pins by interface](runs/floorplan.png)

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

Figures from run route-4 come from the flow of commit 2170c71 with the RTL of
commit 3ca6e7f and its whole sign-off run.

| target | limit | result | run, commit |
|---|---|---|---|
| throughput, both lanes at full rate | 416 orders per 1,000 cycles or more | 416.62 | bench `workload`, route-4 |
| latency, last ingress beat to second egress beat | 24 core cycles or less | 21.5 | bench `latency`, route-4 |
| bench runs | all pass | 11 of 11, and on both netlists from zeros, ones and three random starts | `signoff run`, route-4 |
| mutants, overall and control logic | 85% and 70% | 93% (28 of 30) and 90% (18 of 20) | `signoff run`, route-4 |
| coverage of lines and branches | 90% each | 99.6% and 99.4% | `signoff run`, route-4 |
| protocol models | no error | no error in 5,859,260 (messages) and 7,645,218 (pipeline) states | `make model`, 11d3d19 |
| outline | 3:2 at 54% starting utilization | core 204.12 x 136.08 um at 53.8% | route-4 |
| setup at SS after routing, between registers | met | +9.6 ps | `signoff run`, route-4 |
| hold after routing, every corner | met | +9.1 ps (FF) | `signoff run`, route-4 |
| egress output budget, SS, TT and FF | met | +1.65 ps setup, +1.77 ps hold (SS) | `signoff run`, route-4 |
| egress pin skew to tx_clk, SS and FF | 40 ps | every output 3.1 to 14.8 ps ahead | `make clocks`, route-4 |
| core_clk insertion and skew, SS | 350 ps, 80 ps | 389.7 and 105.5 ps | `make clocks`, route-4 |
| core_clk insertion and skew, FF | 350 ps, 80 ps | 260.5 and 87.2 ps | `make clocks`, route-4 |
| rx insertion, skew and data spread, SS | 150 ps, 20 ps, 60 ps | rxa 53.3, 3.4, 3.4 ps; rxb 70.3, 6.2, 14.7 ps | `make clocks`, route-4 |
| clock slew at TT | 60 ps | 56.6 ps | `signoff run`, route-4 |
| data slew | within Liberty and SDC limits | met | `signoff run`, route-4 |
| SLVT share of cells | 32% or less | 14.9% of 69,604 cells | `make clocks`, route-4 |
| utilization after routing | reported | 60.7% (10,111 um2 of cells) | `make clocks`, route-4 |
| scan shift through every chain | pass | 11 chains, 9,626 flops, pass | `make scan`, route-4 |
| four-state run after reset | no unknown control output | pass | `make xprop`, route-4 |
| router violations and DRC | none | 0 and 2 (V1.S.2) | `signoff run`, route-4 |
| LVS | clean | pass | `signoff run`, route-4 |
| static IR drop per rail | 3% or less | 4.20% (VDD) and 3.65% (VSS), estimate | `signoff run`, route-4 |
| power at TT | reported | 53.7 mW, of which macros 38.8 mW, estimate | `signoff run`, route-4 |
| cells | about 50,000 (estimate), at most 100,000 | 61,971 synthesized, 69,604 after routing | `signoff run`, route-4 |

Timing, power and IR figures that involve the SRAM macros rest on their
typical-only views (timing with a 10% derate) and are estimates. The run
records in `runs/` (route_first to route_fourth) give the tool's lines and
the causes.

Open items stand in `signoff/pending`, one row each with its figure. These
are known and not yet settled:

- The IR drop peaks at the register files. The power run adds the
  specification's `power.macro_mw` (0.8 mW for a register file, 1.2 mW for a
  bank) to each macro's own Liberty power, so it charges a register file 5.6
  to 6.0 mW and a bank 3.9 mW, where the requirements assume 0.8 and 1.2 mW in
  all. The macros' share of the 53.7 mW is 38.8 mW.
- Two V1 corner spacings (V1.S.2) lie between clock-gate copies that stand in
  neighbouring rows. The router's own rules do not hold this spacing, and no
  repair has been tried on the routed database.
- One leaf buffer of the `core_clk` tree (`clkbuf_leaf_105`) sits 36 um from
  its driver, and its cell and input wire take 82 ps where its siblings take about 35 ps. It alone puts
  insertion and skew over the targets.
- The final stage changes flavors after detailed routing (25 cells for setup,
  52 for the egress trim). This is the project's ECO step on the routed
  database, and it moves no wire.
- Four mutants survive the bench. Each changes no output under legal inputs
  (specification, Surviving mutants); these are hand arguments checked by a
  paired simulation, not proofs.
- The repair after the clock tree inserted 7,536 hold buffers, most of them on
  scan paths between leaves of different latency.
- Three buffers that scan stitching left without loads stay in the netlist.
- The shift mode has constraints among the hand-off views but no timing model
  of its own (the functional models carry the scan arcs).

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
| `make views` | the hand-off views (abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC for both modes, GDS) from the final database |
| `make signoff` | from a clean checkout: the flow to GDS, a whole sign-off run, the own checks and the hand-off views |

`build/` holds every result and may be a link to a cache folder.
