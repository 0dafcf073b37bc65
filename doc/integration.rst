MAURITIUS-RCS integration notes
===============================

MAURITIUS-RCS is the order risk-check sequencer of the broker gateway, one flat
ASAP7 block (``rcs``) with two SRAM types inside. These notes are for the chip
integration team. They cover what the block expects from the chip around it.
Port behaviour and registers are in the interface specification, and the
design and its margins in the specification.

Pins and edges
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - edge
     - interfaces
     - connects to
   * - west
     - ingress A (north half), ingress B (south half)
     - the west port-group aggregators
   * - east
     - egress, centred
     - the exchange-side MAC
   * - south
     - reject report, ``core_clk``, ``core_rst_n``, scan
     - the drop-copy logger, the clock spine, the reset controller, the tester
   * - north
     - AHB-Lite, ``hclk``, ``hresetn``
     - the fabric

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF
on each output. Chip drivers must be at least that strong, and chip loads at
most that large.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 30 40

   * - clock
     - frequency
     - source
     - notes
   * - ``core_clk``
     - 937.5 MHz
     - chip PLL, 6 x the 156.25 MHz Ethernet reference
     - balanced by the chip spine, see below
   * - ``rxa_clk``, ``rxb_clk``
     - 781.25 MHz
     - forwarded by each aggregator with its lane
     - asynchronous to ``core_clk`` and to each other
   * - ``hclk``
     - 312.5 MHz
     - fabric clock
     - asynchronous to every other clock
   * - ``tx_clk``
     - 937.5 MHz
     - output, ``core_clk`` forwarded with the egress data
     - generated clock at the block's pin

The rx clocks are source-synchronous. Each must be routed with its lane's data
so that at the block's pins the data changes 320 to 640 ps after the clock's
rising edge.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The chip spine balances every ``core_clk`` block to an insertion of 350 ps,
and inside the block ``core_clk`` must reach every flop and macro clock pin
within 350 ps of the pin with at most 80 ps of skew. The reject report is
timed on ``core_clk`` with 45% of the period outside the block on each side,
which relies on this balance. The figures below are from run route-6.
Those at SS and FF come from ``make clocks`` with the SDC's derates and
driving cells, those at TT from the sign-off run's mean arrival and from the
TT model, which has neither.

.. list-table::
   :header-rows: 1
   :widths: 14 10 28 16 32

   * - clock
     - corner
     - insertion, earliest to latest sink (ps)
     - skew (ps)
     - note
   * - ``core_clk``
     - SS
     - 244.7 to 301.6
     - 56.9
     - macro clock pins 276.0 to 299.7
   * - ``core_clk``
     - TT
     - mean 190.9
     -
     - 149 to 204 in ``rcs_typical.lib``
   * - ``core_clk``
     - FF
     - 148.8 to 193.8
     - 45.0
     - macro clock pins 169.8 to 193.8
   * - ``hclk``
     - SS, TT, FF
     - mean 142.3, 103.9, 82.8
     -
     - asynchronous, port registers within 22.0 ps (SS)

The models give the spine ``core_clk``'s insertion as
``min_clock_tree_path`` and ``max_clock_tree_path`` at each corner (193 to
258 ps at SS, 125 to 174 ps at FF). These omit the 5% derate and the input
driver that the block's own figures include, so they read 40 to 45 ps below
the table at SS.

Each rx lane is timed from its pin to the capture flops, with the data at
the same pins. The per-lane table below is from run route-6
(``make clocks``). The capture-flop skew is the spread of clock arrival over
the lane's 35 capture flops, and the data spread is the spread of the data
delay from the 35 pins to those flops.

.. list-table::
   :header-rows: 1
   :widths: 12 10 26 18 18 16

   * - lane
     - corner
     - insertion, pin to capture flops (ps)
     - capture-flop skew (ps)
     - pin-to-flop data spread (ps)
     - limits (ps)
   * - A
     - SS
     - 50.0 to 55.4
     - 5.5
     - 3.2 (24.6 to 27.9)
     - 150, 20, 60
   * - B
     - SS
     - 65.8 to 70.9
     - 5.1
     - 9.8 (25.1 to 34.8)
     - 150, 20, 60
   * - A
     - FF
     - 26.9 to 32.4
     - 5.5
     - 1.7 (12.2 to 14.0)
     - 150, 20, 60
   * - B
     - FF
     - 31.8 to 36.9
     - 5.2
     - 5.3 (12.5 to 17.8)
     - 150, 20, 60

The full table with each input's clock and data delay is written to
``build/clock_tables/tables.rst`` by ``make clocks``, and the copy of run
route-6 is ``runs/clock_tables_route6.rst``.

Sampling egress
~~~~~~~~~~~~~~~

``tx_clk`` is ``core_clk`` taken from a leaf at the east edge and driven out
through a matched buffer pair. Every egress output changes within 40 ps of the
rising edge of ``tx_clk`` at the block's pins, at SS and FF with 10 fF. Data is
therefore stable from 40 ps after one rising edge to 40 ps before the next, a
window of about 987 ps centred half a period (533 ps) after the rising edge.

The MAC should capture the egress data with ``tx_clk`` delayed by about half a
period, or on its falling edge if the chip holds the duty cycle of
``core_clk`` close to 50%. Each picosecond of mismatch between ``tx_clk`` and
the data on the way from the block's pins to the MAC comes out of the roughly
490 ps of margin on either side. In chip timing, ``tx_clk`` is a generated
clock on the block's ``tx_clk`` pin, divide by 1 from ``core_clk``. The port
has no back-pressure, so the MAC must take every beat.

In run route-6 (``make clocks``, SS and FF with the SDC's derates and
10 fF) every one of the 67 egress outputs changes ahead of ``tx_clk`` at the
pins, for a rising and a falling output alike:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - corner
     - ``tx_clk`` at its pin after ``core_clk`` (ps)
     - outputs, rising (ps)
     - outputs, falling (ps)
     - window (ps)
   * - SS
     - 384.3
     - -12.4 to -9.6
     - -14.9 to -11.9
     - 40
   * - FF
     - 229.9
     - -8.9 to -3.6
     - -8.4 to -3.3
     - 40

A negative figure is an output that changes before ``tx_clk`` rises at its
pin. The worst output is ``tx_data[40]`` at SS (-14.9 ps) and
``tx_data[33]`` at FF (-8.9 ps). Sign-off times the same window as an output
budget of -40 ps (setup) and +40 ps (hold) against ``tx_clk`` at SS, TT and
FF, with OCV.

Port timing
-----------

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with
10 fF. The budgets below are the time left to the chip outside the block, in
the functional mode. Where a budget counts from the block's clock, it counts
from the mean arrival at the registers of that clock (a reference register
near the mean, named by ``-reference_pin`` in ``rcs.sdc``), so the chip
times its side from the clock pin plus that mean.

.. list-table::
   :header-rows: 1
   :widths: 16 30 12 42

   * - interface
     - ports
     - clock
     - budget outside the block
   * - ingress A, B
     - ``rxa_data``, ``rxa_valid``, ``rxa_tag`` and lane B's
     - ``rxa_clk``, ``rxb_clk``
     - data changes 320 to 640 ps after the rising edge at the pins
   * - egress
     - ``tx_data``, ``tx_valid``, ``tx_tag``
     - ``tx_clk``
     - each output within 40 ps of ``tx_clk``'s rising edge at the pins
   * - reject report
     - ``rej_data``, ``rej_valid``, ``rej_ready``
     - ``core_clk``
     - 45% of the period (480 ps) on each side
   * - AHB-Lite
     - ``h*`` signals
     - ``hclk``
     - 50% of the period (1.6 ns) on each side
   * - scan
     - ``scan_in``, ``scan_out``
     - the chain's clock
     - 30% of the period; in shift mode 3 ns of the 10 ns cycle
   * - resets
     - ``core_rst_n``, ``rxa_rst_n``, ``rxb_rst_n``, ``hresetn``
     - none
     - asynchronous, see Resets; inside, 1 ns from the pin to the
       synchronizer

In the shift mode every clock runs at 10 ns and every port, the functional
ones included, has 30% of the cycle outside the block against the clock that
loads it. ``scan_en`` is held at 0 in ``rcs.sdc`` and at 1 in
``rcs_shift.sdc``. The flow alone gives ``scan_en`` a multicycle budget of 6
core cycles for setup, with the argument in the specification (Modes and
scan), so that repair does not spend its passes on it.

Resets
------

The four reset pins are active low and asynchronous, so the reset controller
may drive them at any time. Inside, each domain asserts and releases its reset
on its own clock through a two-flop synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - pin
     - clock
     - minimum low time
     - in time
   * - ``core_rst_n``
     - ``core_clk``
     - 80 core cycles
     - 85.3 ns
   * - ``rxa_rst_n``, ``rxb_rst_n``
     - that lane's clock
     - 64 rx cycles
     - 81.9 ns
   * - ``hresetn``
     - ``hclk``
     - 8 hclk cycles
     - 25.6 ns

- Every clock must run while its reset is low, because assertion is
  synchronous too and a domain without clock edges is not reset.
- A pulse shorter than its minimum low time, glitches included, must not reach
  a pin. A short pulse can reset one domain without giving its partners time
  to drop their half of a buffer or handshake, the partial reset that runt
  pulses cause (*Zurücksetzen: synchron vs. asynchron*, comments on the first
  two answers).
- At power-up all four resets must be asserted together, with every clock
  running. Holding them low together for at least 85.3 ns meets every
  minimum. They may then be released in any order.
- After power-up each reset may be asserted alone. Two resets that overlap
  must overlap for at least the shorter of their minimum low times.
- A domain stays in reset for two of its own clocks after its pin rises.
  Ingress beats in that time are ignored, and AHB transfers get ERROR.

Software bring-up
-----------------

After the power-up reset:

1. Poll STATUS until bit 0 reads 1, which shows the core out of reset.
2. Check ID (0x5243_5301) and read ``N_LANES`` from CONFIG.
3. Write every account. The table is cleared by no reset and holds random
   contents after power-up, so we advise writing all 1,024 records and
   leaving unused accounts disabled (flags bit 0 at 0). For each record, set
   TBL_ACCOUNT, TBL_DATA0 to TBL_DATA3 and TBL_MASK (0x1F), then write 2 to
   TBL_CMD. From release 1.1 the flags byte (bits 127:120, in TBL_DATA3
   bits 31:24) carries the enable in bit 0 and sell-only in bit 1, and its
   other bits must be 0.
4. Make sure both aggregators are sending orders or heartbeats.
5. Write CTRL to 0x3 to enable both lanes.

To make a running account sell-only, or to lift it, software reads the
record (write 1 to TBL_CMD), changes flags bit 1 in TBL_DATA3 (bit 25), and
writes it back with TBL_MASK at 0x10. Mask bit 4 replaces the whole flags
byte, so the read must come first: a write of the sell-only bit alone would
also clear the enable bit. Orders never change the flags, so nothing can
change them between the read and the write. From release 1.1 a buy on a
sell-only account leaves on the reject report with reason 5, and release 1.0
ignores the bit.

A table command holds the bus with wait states until it has taken effect,
which can include waiting for every order of its account already in the check
lanes. The fabric must allow such wait states.

After a core reset alone, CTRL is 0 and both lanes stay closed. Orders that
were accepted but not yet sent were lost, while their notional stays in the
exposure. Among them is an order whose first egress beat (tag 01) left
without its second beat, which the MAC discards. Software must rewrite the exposure of every account that had orders
in flight, from its own record of the orders that left the egress port, with
TBL_MASK at 0x01 so that the limits are kept. Only then may it enable the
lanes again. A table command that was in progress gets ERROR and must be
repeated, since it may or may not have taken effect.

After a lane reset alone, the lane's counters read 0 when the reset ends and
the items in its buffer are lost. Orders that already have a sequence number
are not affected. From release 1.1, a read of the counters during the reset
returns the count before the reset or 0. In release 1.0 a read in the first
cycles of the reset can return a count that the lane never had, so software
should not read a lane's counters while it resets the lane. The aggregator goes on sending through a reset, so the
rest of an order that the reset cut arrives as stray 10 and 11 beats, and
each counts as a framing error. A lane's framing counter can therefore read 1
to 3 right after its own reset, and more after a core reset, which cuts the
orders of both lanes.

After an AHB reset alone, TBL_ACCOUNT and TBL_MASK are 0 and TBL_DATA keeps its
contents. A table command that was outstanding is abandoned or its answer is
lost, so software must repeat it. CTRL and the core's state are kept.

Aggregator heartbeats
---------------------

Both aggregators stamp their items from one shared time base that ticks at
least once every 0.32 ns, each item with the time base's value when its first
beat is sent, and each sends its items in non-decreasing timestamp order. An
enabled lane with no order to send must send a heartbeat (tag 00, the current
timestamp) every 3 or 4 rx clocks. The merge waits for an active lane whose
buffer is empty, so a lane that falls silent holds up the other lane's orders
and the latency figure no longer applies. Heartbeats at every rx clock come
faster than the core takes items from a lane (one every 2 core cycles), and
the bound they carry reaches the merge late.

Power
-----

The block's mesh is on M8 and M9, and the supplies enter from the chip's bumps
over the block onto the M9 straps. We plan with each rail's bumps on a 50 um
pitch in both directions. The chip team must confirm this pitch, since the
block's IR-drop analysis depends on it and is repeated on the real bump map.

The block is one level of the chip's hierarchy, and static drops of the levels
add. The limit of 3% per rail that the block meets (21 mV at 0.7 V) is its
share, from the bumps down to the cell rails. The package, the bumps and any
grid above the block have their own share in the chip's budget. The analysis
takes 1.2 mW for each of the four banks and 0.8 mW for each of the four
register files (estimate), with the logic's power from the workload run.

In run route-6 the static drop from the bumps to the cell rails is
2.49% of VDD (17.4 mV, at the register file of ``u_ingress_b``) and 2.39% of
VSS (16.7 mV, at ``u_rob.u_rob_hi``), with 53.5 mW at TT from the workload
run. The block therefore takes 83% of its 3% share at the worst point. The
sign-off power run adds the specification's macro power to each macro's own
Liberty power, which charges the macros 38.7 mW in all where the
requirements assume 8 mW, so the drop at the macros is an estimate and on
the high side.

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 30

   * - instance
     - cell
     - size (um)
     - clocks
   * - ``u_table.u_bank0.u_ram`` to ``u_bank3.u_ram``
     - ``fakeram_256x128``, single port
     - 16.72 x 84.0
     - ``core_clk``
   * - ``u_ingress_a.u_buffer.u_macro``, ``u_ingress_b.u_buffer.u_macro``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - write on the lane's rx clock, read on ``core_clk``
   * - ``u_rob.u_rob_lo.u_macro``, ``u_rob.u_rob_hi.u_macro``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - write and read on ``core_clk``

The macros are the kit's memory views: LEF, a typical-only Liberty view and
no layout, so sign-off treats them as black boxes by their LEF pins. Their
timing is derated by 10% at SS and FF inside the block, their power is an
estimate, and the register files are simulated with a behavioural model of
the project's own, since the kit's model has other ports. Every figure that
involves a macro is an estimate until real memory views replace them. The
block's ten macro clock pins on ``core_clk`` are balanced into the register
tree (276.0 to 299.7 ps at SS).


Scan
----

In shift mode ``scan_en`` is 1 and every clock runs at 10 ns (100 MHz). In
functional mode ``scan_en`` must be 0. The clock gates' test enable is
``scan_en``, so every gated clock runs in shift.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - chains
     - clock
     - contents
   * - 0 to 7
     - ``core_clk``
     - core flops
   * - 8
     - ``rxa_clk``
     - lane A rx side
   * - 9
     - ``rxb_clk``
     - lane B rx side
   * - 10
     - ``hclk``
     - AHB slave and its registers

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. No chain mixes clocks,
so the tester may pulse the four clocks together. ASAP7's scan flop has only
an inverted output, so values invert along a chain. The chain order and
lengths come with the netlist. The reset synchronizers are on the chains, so
the reset pins should be held high during scan tests and each domain's reset is
set through its chain.

Hand-off views
--------------

The block is handed over as the views below, all written from the final
database of the flow (``6_final.odb``) by ``scripts/views.py``, which runs
``flow/views.tcl``:

.. code-block:: shell

   python3 scripts/views.py build/flow/results/asap7/rcs/base/6_final.odb --out build/views

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - content
   * - ``rcs.gds``
     - the flow's layout, ``6_final.gds``, copied unchanged
   * - ``rcs.lef``
     - abstract with the signal pins on M4 (west and east) and M5 (north and
       south), VDD and VSS as the M9 straps, and every layer that the block
       uses blocked over the whole outline
   * - ``rcs_slow.lib``, ``rcs_typical.lib``, ``rcs_fast.lib``
     - timing models of the cell ``rcs`` at SS (0.63 V, 100 C), TT (0.7 V,
       25 C) and FF (0.77 V, 0 C), all in the functional mode, with every
       port arc over input slew and output load, for late arrivals
   * - ``rcs_slow_early.lib``, ``rcs_typical_early.lib``,
       ``rcs_fast_early.lib``
     - early timing models: the same pins, arcs, checks and clock tree paths,
       with the earliest clock-to-output arrival at each output, for early
       arrivals (hold at the chip)
   * - ``rcs.v``
     - netlist with the scan chains, without taps, fillers and decaps
   * - ``rcs.spef``
     - parasitics extracted with the kit's OpenRCX rules
   * - ``rcs.sdc``
     - the functional constraints as the block was timed
   * - ``rcs_shift.sdc``
     - the shift-mode constraints, written the same way
   * - ``rcs_model.sdc``
     - ``rcs.sdc`` without ``set_driving_cell``, from which the models are
       written

We write the views in five OpenROAD sessions. The first loads SS and FF,
extracts the parasitics, and writes the SPEF, the functional SDC, the netlist
and the abstract. Four sessions then run side by side. Each model is written
in a session that loads its own corner alone, because with several corners
loaded the fast model takes the slow clock-to-output. The TT session loads the
platform's typical lists for LVT, RVT and SLVT and the macros' Liberty. The
fourth session loads SS and FF again and writes the shift SDC. Each model
session times the whole block at 36 points of slew and load (Timing models),
so the model sessions take most of the run. On the database of a clean base
build (``6_final.odb``, sha1 30b93726) the driver took 32 minutes with four
threads, of which the shared session took 2.5 minutes and each model session
about 30 minutes on one thread.

The driver fails when a view is missing or empty, when a session exits with an
error, runs past its time-out or gives no annotation report, and when a cell
of the database has no Liberty view in a session. It also fails when the
abstract, the netlist or a model has other pins than the database's 321
signal terminals (and VDD and VSS), when a net is named like an instance,
which no Verilog reader accepts, and when a model holds a negative delay. A
model also fails when it keeps a table of ``write_timing_model``, when a
table lacks its slew or load axis, and when a check value at the first data
slew lies more than 0.01 ps from the value that ``write_timing_model`` gives
at the same slews. The
TT and FF models must have exactly the pins, clocks and arcs of the SS model,
and ``rcs_shift.sdc`` the clocks and constrained ports of ``rcs.sdc``, with
``scan_en`` held at 1.

Constraints and parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``rcs.sdc`` is written by the timer from ``constraints/func.sdc`` once the
  parasitics are read. The port budgets there count from the mean clock
  arrival at the registers, so each input and output delay names a register
  near that mean at SS and FF as its ``-reference_pin``. These are pins inside
  the block, so ``rcs.sdc`` is read with the netlist and the SPEF, not with
  the models. The reasons for the exceptions stand in the project's
  constraint files.
- ``rcs_shift.sdc`` comes from ``constraints/shift.sdc`` in the same way. Every
  clock runs at 10 ns, ``scan_en`` is held at 1, and each port has 30% of the
  cycle outside the block, against a reference register on the clock that
  loads it.
- With ``scan_en`` at 1 the test enable of every clock gate is held, and
  OpenSTA then passes no rising edge through the gate. In the shift session
  7,485 of the 9,634 register clock pins had no clock (run route-6), so an OpenSTA run of
  ``rcs_shift.sdc`` leaves every register behind a gate untimed, and the
  reference registers in ``rcs_shift.sdc`` are taken from the other 2,149.
  The project's sign-off times the gated registers.
- ``scan_en`` is held at 0 in ``rcs.sdc``, so the functional SDC and the
  models describe the functional mode.
- The kit's extraction rules have one corner, so a single SPEF serves every
  corner, and all three models are timed with it.

Timing models
~~~~~~~~~~~~~

Every port arc of the models is a table over the input slew and the output
load, timed in the database itself at the model's corner. The figures below
are from the views of a clean base build (``6_final.odb``, sha1 30b93726),
read from the tables at the slew given on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - model
     - ``core_clk`` clock tree path, rise, 5 ps (ps)
     - the same at 40 ps (ps)
     - ``tx_clk`` rise after ``core_clk``, 5 ps and 10 fF (ps)
     - the same at 40 ps and 10 fF (ps)
   * - ``rcs_slow.lib``
     - 194 to 260
     - 201 to 266
     - 338
     - 345
   * - ``rcs_typical.lib``
     - 150 to 205
     - 155 to 210
     - 257
     - 261
   * - ``rcs_fast.lib``
     - 126 to 176
     - 129 to 179
     - 210
     - 213

The egress slack on a wrapper around each model, with ``tx_clk`` generated
on the instance's pin and the egress constraints of the flow's SDC (without
derate and uncertainty), is part of the read-back (Read-back). On the views
of run eco-4's database at 20 ps and 10 fF it is 30.6 and 6.2 ps of setup and
hold slack at SS, 33.0 and 15.9 ps at TT, and 33.0 and 20.6 ps at FF, each
within 0.4 ps of the database timed the same way without clock
reconvergence pessimism removal (CRPR). The database with CRPR has 14.1 ps
more of each at SS, 10.3 ps at TT and 8.2 ps at FF: the clock path that
``tx_clk`` and the egress flops share inside the block is taken early on one
side and late on the other through the models, and no Liberty model can
carry that credit. With 30 fF on every output the models give -0.7 ps of
egress hold at SS, where the database with CRPR has +13.0 ps (Open items).
The block's own sign-off judges the egress window with CRPR on the
database.

``write_timing_model`` (OpenSTA's ``make_timing_model``) cannot give these
tables. Its only options are ``-scene``, ``-library_name`` and
``-cell_name``. It times every input at the one slew that the session sets,
writes each setup and hold value as a single number, and gives an output arc
a single axis, the load axis of the cell that drives the pin (1.44 to 92.2 fF
or 2.88 to 184 fF here). Along that axis it adds the driver's own change of
delay to the path, without the wire, and it gives the output pin the block's
internal load as its capacitance (up to 18.8 fF on ``hrdata``). Each model
session therefore keeps the pins, the arcs and the clock tree paths of the
stock model and writes every table itself:

- The slew axis has the kit's own steps, 5, 10, 20, 40, 80 and 160 ps, and
  the load axis 1, 2.5, 5, 10, 20 and 40 fF. With the BUFx4 driver of the
  port budgets, the pins see 11 to 24 ps on the data inputs and 32 to 63 ps
  on the clock inputs at SS (database 30b93726, ``rcs.sdc``), so 160 ps
  leaves room for a chip route in front of a pin. The loads reach four times
  the 10 fF of the port budgets. Beyond either axis the chip's timer
  extrapolates.
- At each point the clock inputs get one slew, the other inputs another, and
  every output one load, and the whole block is timed. All 36 pairs of clock
  and data slew are timed, and each data slew goes with one load, since no
  arc depends on both. A combinational arc would, so its stock table would
  stay and the driver would fail. The block has none.
- A setup or hold value is taken as ``write_timing_model`` takes it: the data
  arrival less the clock latency at the register, plus the register's own
  setup, or the reverse for hold, the largest over every register that the
  input reaches. Each input is launched at time 0 from a virtual copy of its
  clock, which the exceptions between the real clocks leave alone, and has a
  path group of its own for each edge, so that one search finds the worst
  path of every input. The table runs over the input's slew
  (``constrained_pin_transition``) and the clock input's slew
  (``related_pin_transition``).
- A clock-to-output value is the latest arrival at the pin after the
  launching edge at the block's pin, and the transition table holds the slew
  at the pin. Both run over the clock input's slew and the load.
- The early model takes the earliest arrival instead, over every path from
  the launching edge, with the early slew at the pin, and keeps every other
  table of the model. A model's single table serves a timer's early and late
  analysis alike, so without the early model a chip's hold check at an
  output would read the latest arrival. On the views of run eco-4's database
  (``6_final.odb`` of the sell-only ECO) the earliest arrivals at
  ``tx_data[0]``, ``rej_data[0]``, ``hrdata[0]`` and ``scan_out[0]`` lie 14
  to 26 ps (SS), 10 to 18 ps (TT) and 7 to 14 ps (FF) before the latest. The
  driver fails when an early model's conditions, pins, arcs, checks or clock
  tree paths differ from its model's, or when one of its delays is later than
  the model's. Chip timing reads each pair as ``read_liberty -max
  rcs_slow.lib`` and ``read_liberty -min rcs_slow_early.lib`` (OpenSTA), or
  the tool's own way of naming a library for min analysis.
- The clock tree paths come from ``write_timing_model`` itself, written once
  at each clock slew, and run over that slew.
- Output pins carry no capacitance, because the tables hold the block's own
  wire and count only the load outside.
- At the first data slew every check value must match ``write_timing_model``
  at each clock slew. On database 30b93726 the 3,240 values of each model
  matched within 0.0013 ps.
- OpenSTA kept old figures after a new load or slew in the same session. On
  this build's clock tree database with estimated parasitics, ``tx_data[0]``
  kept its 5 fF arrival (412.7 ps) after the load went to 30 fF, where a
  fresh session gave 414.5 ps, and ``tx_clk`` kept its arrival after a new
  clock slew. The sessions therefore read the SPEF again before every point,
  which times the block afresh and costs most of their run time.
- The models are written without the SDC's driving cells, because
  ``write_timing_model`` counts a clock port's driving cell into every arc.
  Every arc starts at the block's pin, and the chip's drivers enter through
  the slew at the pin.
- The models carry no OCV derate and no clock uncertainty.
  ``write_timing_model`` ignores ``set_timing_derate``, and a late derate of
  2.0 on every cell gave the same TT model. The model sessions unset the
  derates before they time the tables. The block meets its own timing
  with 5% derates (10% on the macros), and the chip's derate on the cell
  ``rcs`` stands for that.
- The macros have only a typical view, which the block's own timing derates
  by 10% at SS and FF. The TT model is the one whose macro arcs are not
  derated and need no derate, because there the view matches the corner. The
  SS and FF models take the macros' typical figures as they are. Note that
  every macro pin that a port reaches is a clock pin on the ``core_clk`` tree,
  so the macros enter the models only as sinks of that tree.
- Each clock input carries its insertion as ``min_clock_tree_path`` and
  ``max_clock_tree_path`` over its slew. Without derate these read below the
  insertion in the block's clock tables, which include the derate and the
  driving cell.
- The reset pins have setup arcs to their own clocks, from the 1 ns bound on
  the route to each synchronizer, and no hold arcs. At the chip they stay
  asynchronous, as set out under Resets.
- Every ``scan_in`` pin has setup and hold arcs, and every ``scan_out`` pin a
  clock-to-output arc, to its chain's clock. ``scan_en`` has no arcs.
- VDD and VSS appear in the models as input pins without arcs.

We write no model of the shift mode. The functional models already carry the
arcs of every scan port, and the chains pass through the same cells and clock
gates in both modes. A model written with ``scan_en`` at 1 loses the arcs of
each chain end behind a clock gate, for the reason given above. One written so
at SS from the final database of run route-3 lacked 13 of the 22 scan ports'
arcs, and its ``core_clk`` tree path counted only the ungated registers. The
chip times shift with the functional models under its own 10 ns clocks.
``rcs_shift.sdc`` serves flat timing with ``rcs.v`` and ``rcs.spef``, within
the OpenSTA limit above.

``tx_clk`` is an output of the models with a ``rising_edge`` and a
``falling_edge`` arc from ``core_clk``. The Liberty holds no generated clock,
so the chip creates it on the instance's pin, for example
``create_generated_clock -name tx_clk -source [get_pins u_rcs/core_clk]
-divide_by 1 [get_pins u_rcs/tx_clk]``. Two tool faults are worked around
here, and an integrator who writes models of this block again must do the same:

- ``write_timing_model`` gives a generated clock on an output port an arc from
  that port to itself, so the model sessions delete the clock before writing.
- It also gives the ``rising_edge`` arc a fall delay and the ``falling_edge``
  arc a rise delay (about -530 ps at SS), which no path in the block has. With
  them, OpenSTA took the rise of ``tx_clk`` from the fall of ``core_clk`` and
  gave ``tx_data[0]`` a setup slack of -844 ps against it. ``flow/views.tcl``
  drops those tables in every model, and the egress check above then passed at
  SS, TT and FF.

Read-back
~~~~~~~~~

After the driver, ``make views`` reads every view back in a tool that uses
it, with ``scripts/check_views.py`` and ``flow/views_readback.tcl``:

.. code-block:: shell

   $PYTHON_EXE scripts/check_views.py build/views --out build/views/readback

The check runs 26 OpenROAD sessions of one thread each, four at a time,
and opens the layout with KLayout, so it runs in the kit's Python. On the
views of database 30b93726 it took 4 minutes.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - view
     - read by
     - fails when
   * - ``rcs.lef`` with each model
     - OpenROAD with the platform's technology LEF, one session per corner,
       on a wrapper that instantiates ``rcs`` as ``u_rcs`` with every port of
       ``rcs.v`` wired to a top port
     - ``u_rcs`` is not linked to both views, a port has no pin in either,
       a signal pin of the abstract is left open, or a timed arc gives no
       figure
   * - ``rcs.sdc``, ``rcs_shift.sdc``
     - OpenROAD, each with ``rcs.v``, ``rcs.spef`` and the flow's SS
       libraries
     - an object that the file names is not found
   * - ``rcs.v``, ``rcs.spef``
     - the two sessions above and one session per corner and point of slew
       and load with ``rcs_model.sdc``
     - a cell has no Liberty view, or a driver with loads lacks parasitics
       in whole or in part
   * - ``rcs.gds``
     - KLayout
     - the top cell is not ``rcs`` alone, its bounding box lies more than
       0.005 um off the abstract's outline, or a signal pin of the abstract
       has no label of its name on one of its shapes

Every session also fails on a warning about an object that a reader could
not match (for example STA-0366 for a port, STA-0201 for a wrapper pin, and
ORD-2001 or ORD-2002 between the abstract and the model), on an error or a
time-out, and when it stops before its last figure. OpenROAD drops a wrapper
pin that the abstract lacks without any message, so each port is looked up
on ``u_rcs`` in both views. A driver without loads has no wire, so the SPEF
cannot annotate it. Such drivers are counted and not failed. The last line
reads ``READBACK PASS`` or ``READBACK FAIL`` with the number of problems.

For each corner, 19 figures of the model are compared with the database
itself, timed as ``rcs.v`` with ``rcs.spef``, ``rcs_model.sdc`` and that
corner's libraries. They are ``core_clk`` to ``tx_clk`` (rise),
``tx_data[0]``, ``rej_data[0]`` and ``scan_out[0]``, ``hclk`` to
``hrdata[0]``, the earliest arrival at the same four outputs, the setup
and hold of ``rxa_data[0]``, ``rxb_data[0]``, ``hwdata[0]`` and
``scan_in[0]``, and the worst egress setup and hold slack against forwarded
``tx_clk`` under the flow's egress constraints, with the clock generated on
``u_rcs/tx_clk`` in the model session and on the port in the database
session. The model session reads the model with ``read_liberty -max``
and the early model with ``read_liberty -min``. Each arc is timed at two input slews and
two loads. 20 ps and 10 fF lie on the models' axes, and 60 ps and 30 fF
between two of their points, so that the interpolation is checked as well.
Both sides get the one slew at every input, clock inputs included, the one
load on every output, no derate, no uncertainty, no input delays, and
``tx_clk`` as a plain output. A clock-to-output figure is the latest arrival
at the output after the clock edge at the block's pin, and an earliest
figure the earliest arrival there. A setup figure is the clock period less
the worst setup slack from the input at zero input delay, which is the
model's setup value, and a hold figure the worst hold slack from the input
at zero input delay with its sign turned, which is the model's hold value.
The database's egress figures are taken without CRPR, as a timer sees the
models, and its egress slack with CRPR is written beside them in a second
table, not judged, with the credit that the models lose. The table goes to ``readback.rst`` in the
output folder. A difference over 3 ps fails, and so does a missing figure.

On the views of database 30b93726 every view read back without a problem.
Each flat session found 149 drivers without loads and no loaded driver
without parasitics. On the axes' own points the models matched the database
within 0.05 ps. Between points they were up to 0.9 ps early (``tx_clk`` at
60 ps and 30 fF), the error of interpolating linearly between the axes'
points.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - corner
     - 20 ps, 10 fF (ps)
     - 20 ps, 30 fF (ps)
     - 60 ps, 10 fF (ps)
     - 60 ps, 30 fF (ps)
   * - SS
     - 0.0
     - -0.5 (``tx_clk``)
     - -0.4 (``tx_clk``)
     - -0.9 (``tx_clk``)
   * - TT
     - 0.0
     - -0.5 (``tx_clk``)
     - -0.3 (``tx_clk``)
     - -0.8 (``tx_clk``)
   * - FF
     - 0.0
     - -0.5 (``tx_clk``)
     - +0.3 (``scan_in[0]`` setup)
     - -0.7 (``tx_clk``)

The table gives the largest difference, model less database, over the nine
arcs. The 1.0 models (run route-6, ``runs/views_readback_route6.rst``) had no
slew axis. They matched the database within 1.5 ps at ideal edges and 10 fF,
and were off by up to 6.5 ps (``hrdata[0]`` at SS) at 20 ps.

On the views of run eco-4's database, with the early models, the 13 views
read back without a problem in 3 minutes. The 19 figures matched the
database within 0.9 ps (``tx_clk`` at SS, 60 ps and 30 fF), the earliest
arrivals within 0.5 ps, the hold values within 0.4 ps and the egress slacks
within 0.4 ps. Compared with the database's egress slack with CRPR, the
egress figures failed by 7.7 to 14.3 ps, the CRPR credit above. Views of the same database
written before the early models, whose single model served early arrivals
too, failed the same read-back with ``READBACK FAIL: 48 problems``, each an
earliest arrival 7.0 to 25.8 ps later in the model than in the database (for
example ``core_clk to scan_out[0], earliest at 20 ps and 10 fF: model 472.7
ps, database 446.9 ps, +25.8 ps apart``), while every hold value matched.

A wrong table fails the check. In a copy of these views whose
``rcs_slow.lib`` had every table value scaled by 1.05, the read-back ended
in ``READBACK FAIL: 28 problems``, for example ``core_clk to tx_clk, rise at
20 ps and 10 fF: model 358.3 ps, database 341.2 ps, +17.1 ps apart``. The
eight SS rows that passed were the setup arcs of ``rxa_data[0]`` and
``rxb_data[0]``, whose values of 10 to 15 ps moved by less than 3 ps, and
every TT and FF row passed.

Not covered yet
~~~~~~~~~~~~~~~

- The skew tables come from ``scripts/check_clocks.py`` (``make clocks``), not
  from this driver.
- Every session finds 149 drivers without parasitics, and the read-back
  shows that none of them has a load: 147 dummy loads of the clock tree
  (``clkload*``), the unused input ``htrans[0]``, and the clock buffer
  ``clkbuf_5_13__f_core_clk``. The tree stage's bank-crossing step moved
  that buffer's four loads to a copy on their side of a bank and left the
  buffer in place without sinks.
- The read-back matches a GDS label to its pin by name and position, not by
  layer.
- A bit of a bus that loses its pin group in a model still links, because the
  bus type declares it. The read-back then fails only if that bit is among
  the nine arcs it times, and ``scripts/views.py`` only if the corners differ.
- The read-back compares its arcs with one slew on the data and clock
  inputs alike. Check values at unequal slews are compared only with
  ``write_timing_model``, at the first data slew (Timing models).
- The reference registers of ``rcs_model.sdc`` are chosen near the mean
  arrival at SS and FF, and the TT model is written from the same file. On
  the final database of run route-3 they lay within 4.1 ps of the mean at TT
  (``rxa_clk`` and ``rxb_clk``, under 1 ps for the others), measured once in a
  TT session. The driver does not check this.

Open items
----------

Release 1.0 is the database of run route-6. Its sign-off at commit 95bbaa4,
with the pending list empty, ended in SIGNOFF PASS (release record). What
remains is outside the sign-off's judgement, rests on estimates, or concerns
a rebuild:

- A clean rebuild of the same flow (run route-7) routed differently and
  missed the data slew limit at SS by 3.6 ps on one net of 41 loads
  (``net6909``, 323.6 against 320 ps). The global-route stage now repairs
  load slew against the margin's target, and a clean build with it (run
  route-8) ended in SIGNOFF PASS with 285.5 ps at worst. The tree stage
  now orders the egress flops by name, after which three tree runs gave one
  database and a clean build (run route-9) passed as well (run record
  route_eighth). Views rebuilt from a new run must still come with that
  run's own sign-off.
- Every figure that involves a macro rests on its typical-only Liberty view
  and on the specification's macro power, so macro timing, power (53.5 mW, of
  which 38.7 mW in the macros) and the IR drop (2.49%) are estimates.
- The DRC check runs the deck on 63 of the die's 315 windows of 10 um, and
  two further draws with other seeds judged no marker on the same GDS. No
  run covered every window.
- The models' port arcs run over input slew (5 to 160 ps) and output load
  (1 to 40 fF), with early models for early arrivals, but the models carry
  no derate, and no model of the shift mode is written (Hand-off views).
  Models with these axes have been written from the database of a clean
  base build (sha1 30b93726) and, with the early models, from run eco-4's
  database, not yet from a release database.
- The models lose the CRPR credit of the clock path that ``tx_clk`` and the
  egress flops share: a chip timer that reads them finds the egress window
  14.1 ps (SS), 10.3 ps (TT) and 8.2 ps (FF) tighter on both sides than the
  block's database, and at 30 fF on every output it reports -0.7 ps of
  egress hold at SS where the database has +13.0 ps (Timing models). The
  block's sign-off judges the egress window on the database with CRPR.
- The clock buffer ``clkbuf_5_13__f_core_clk`` has no sinks (Not covered
  yet). It costs a little clock power and no timing.
- Two surviving mutants of the sign-off draw (7 and 23) rest on hand
  arguments in the specification (Surviving mutants). The other two are
  proved equivalent.
