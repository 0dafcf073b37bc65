MAURITIUS-RCS specification
===========================

MAURITIUS-RCS is the order risk-check sequencer of the broker gateway. Orders
come in from the port-group aggregators on two ingress lanes at the west edge.
The block merges the two lanes in timestamp order, numbers the orders, checks
each one against its account in one of ``N_LANES`` speculative check lanes and
commits the checks in sequence order. Accepted orders go to the exchange-side
MAC on the egress port at the east edge, and rejected ones go to the drop-copy
logger on the reject report at the south edge. Software configures the block
and keeps the account table through an AHB-Lite slave on the north edge.

The block is one flat level, ``rcs``, in ASAP7. Its core clock runs at
937.5 MHz, setup is closed at SS (0.63 V, 100 C) with OCV, and hold at SS and
FF. The interface specification gives what is seen at the ports and in the
registers. This document describes the design behind it and derives its main
sizes and margins. Figures marked as estimates rest on the typical-only views
of the SRAM macros or on counts that the first synthesis will replace.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 44 14

   * - unit
     - module
     - clock
     - function
     - cells (estimate)
   * - ingress (x2)
     - ``rcs_ingress``
     - rx, core
     - capture flops, beat assembly, framing check, Gray pointers, both sides
       of the elastic buffer
     - 1,600 each
   * - merge
     - ``rcs_merge``
     - core
     - timestamp merge of the two lane heads, sequence number
     - 1,500
   * - dispatch
     - ``rcs_dispatch``
     - core
     - window entry, check lane and reorder-buffer entry for each order, hold
       of orders for table commands
     - 1,000
   * - check lane (x N_LANES)
     - ``rcs_lane``
     - core
     - bank read, notional, per-order limits, speculative credit check
     - 3,500 each
   * - window and commit
     - ``rcs_window``
     - core
     - 16 entries, account match, forwarding, in-order commit, write-back
     - 9,000
   * - account table
     - ``rcs_table``
     - core
     - four banks, lane-to-bank crossbar, bank arbitration
     - 2,500
   * - reorder buffer
     - ``rcs_rob``
     - core
     - two register files, 128 verdicts in flops, in-order drain
     - 2,500
   * - egress
     - ``rcs_egress``
     - core
     - two-beat serializer, output flops, ``tx_clk``
     - 500
   * - reject report
     - ``rcs_reject``
     - core
     - 8-entry record FIFO, valid/ready
     - 1,300
   * - AHB slave
     - ``rcs_ahb``
     - hclk, core
     - AHB-Lite slave, registers, request/acknowledge crossing
     - 2,500
   * - wrappers
     - ``rcs_sync2``, ``rcs_reset_sync``, ``rcs_icg``, ``rcs_bank``,
       ``rcs_regfile``
     -
     - synchronizers, reset synchronizers, clock gates, SRAM wrappers
     - 300

With ``N_LANES`` = 4 the units add up to about 38,300 synthesized cells. Hold
buffers come on top, because every SRAM input on ASAP7 needs about five of them
and the scan chains need about one for every four flops. With 552 bank inputs,
400 register-file inputs and about 8,500 flops, that is 5 x 952 + 8,500 / 4, or
about 6,900 cells. Clock trees and timing repair add another 5 to 10%, so we
expect 47,500 to 49,700 placed cells. Most flops are in the window, whose 16
entries of about 230 bits take about 3,700.

The first synthesis counted more (run place-3 in the run table): 59,443
synthesized cells and 60,439 placed at ``N_LANES`` = 4, with 9,578 flops. A
check lane takes about 8,000 synthesized cells, not 3,500, and the window
about 25,000. Five lanes synthesize to 68,557 cells and six to 75,833.

``N_LANES`` may be 3 to 6, and the throughput target needs at least 4. We count
cells at the first synthesis and the first placement, and then set
``N_LANES`` within 4 to 6 to the value whose placed count comes nearest 50,000.
A further lane is real capacity, because bank waits take lane time. Four
lanes already place 60,439 cells, so ``N_LANES`` is set to 4.

Order path
----------

- **Ingress.** The 35 capture flops of a lane stand at its west pins and take
  every beat on the rising edge of the lane's forwarded clock. Two beats form
  one 64-bit buffer word. The elastic buffer is a ``fakeregfile_128x64``,
  written on the rx clock and read on the core clock. Every item takes a slot
  of two words, so the buffer holds 64 items. An order fills its slot, and a
  heartbeat writes its timestamp and a pad word. Inside the buffer the reserved
  order bit 83 carries the slot kind. Both pointers count slots in Gray code.
  The write pointer steps only after the second word of a slot is written, so
  a discarded or dropped order never becomes visible to the core and each
  published change is one Gray step. An order whose first beat finds all 64
  slots in use is dropped whole and counted.
- **Merge.** The core side of each ingress shows the oldest slot in head
  registers. The merge compares the two head timestamps in 32-bit serial
  arithmetic and takes the older, lane A on a tie. A heartbeat that wins is
  consumed and only advances its lane's bound. While a lane is active and its
  buffer is empty the merge waits, because an older order may still arrive on
  it. Every order that wins gets the next 32-bit sequence number.
- **Dispatch.** In sequence order, an order gets window entry ``seq mod 16``,
  the lowest idle check lane and reorder-buffer entry ``seq mod 128``, and its
  128 bits are written into the two reorder-buffer register files.
- **Check lane.** A lane reads the account record through the crossbar, forms
  the 40-bit notional (16-bit quantity x 24-bit price) in registered stages
  with no multicycle path, checks the per-order limits and makes a speculative
  credit check on the exposure it read. The bank read is a request with a
  grant, and the lane stalls until it is granted. With an immediate grant the
  result comes 6 cycles after the start.
- **Commit.** The oldest window entry commits once its lane result is in, one
  entry a cycle and never out of order. The verdict goes into the reorder
  buffer's verdict flops, and an accepted order's new exposure is written back
  to its bank. Exposure sums are 41 bits wide, and a carry out of 40 bits is a
  credit reject.
- **Drain.** The reorder buffer drains in sequence order. An accepted order
  leaves on egress as two 64-bit beats (tag 01, then 11). A rejected order
  leaves as one 64-bit record on the reject report. When the reject report's
  8-entry FIFO is full, the drain stops, and the hold-up works back through the
  reorder buffer, the lanes and the merge to the ingress buffers.

Heartbeat storage
~~~~~~~~~~~~~~~~~

An enabled lane with nothing to send carries heartbeats, one every 3 or 4
rx clocks. A heartbeat is stored only while fewer than 8 of the lane's 64
slots are in use. Otherwise it is discarded without a count, which loses
nothing because a later item carries a newer bound.

Without this rule an idle lane's buffer would fill with heartbeats whenever the
merge is stalled, for example by a full reject report or by the other lane's
empty buffer. At one heartbeat every 4 rx clocks the 64 slots are full after
256 rx clocks (307 core cycles), and the lane's next order would find no free
slot and be dropped. When the merge ran again it would have to pop the stale
heartbeats one at a time, at one slot every 2 core cycles at best. A full
buffer would take at least 128 cycles to clear, and the other lane's orders
would wait behind it.

The limit of 8 lies above what a running merge leaves in use. The rx side
counts a slot as in use from its write until the read pointer that frees it
has come back, about 11 rx clocks (write, synchronization, head read, pop and
the pointer's way back). At one heartbeat every 4 rx clocks that is about 3
slots, so heartbeats are discarded only while the merge is stalled.

Account table, window and commit
--------------------------------

The table holds 1,024 records of 128 bits (exposure, credit limit, maximum
quantity, maximum price and flags, laid out in the interface specification).
Account ``a`` lives in bank ``a[1:0]`` at address ``a[9:2]``, so consecutive
accounts fall in different banks. Each bank is a single-port
``fakeram_256x128`` with one access a cycle and no write mask. A bank grants,
in this order, the write-back, a table command, and then lane reads, oldest
first by a 5-bit serial compare of their ages.

Every commit must use exactly the exposure that processing the orders one at a
time in sequence order would give. The window keeps this with the following
rules.

- Each entry holds the record its lane read, the notional, the lane's result
  and a forwarded exposure with a valid bit.
- A committing entry keeps its final exposure (the new one if accepted, the old
  one if rejected) and writes it, with valid set, into every younger entry of
  the same account. The 10-bit match covers the 16 entries and the entry being
  allocated in that cycle.
- An entry allocated while older entries of its account are in the window
  takes the kept final exposure of the youngest of them (youngest-match
  priority, a 16:1 select of 40 bits). It is valid only if that entry has
  committed, counting one that commits in the same cycle. Otherwise that
  entry's commit writes it later.
- An entry that reaches commit with a valid forwarded exposure is replayed,
  meaning that its credit check is repeated on that exposure in the commit
  cycle. Otherwise the lane's result stands. The replay fits in one cycle, so
  orders of one account commit back to back.
- An entry is freed only after its write-back has reached the bank.

An AHB table command on account ``a`` holds dispatch of ``a``'s orders from
the cycle in which the request is first seen, which is one cycle before its
window check. It waits until no entry of ``a`` is in the window, makes its bank
access and releases dispatch. It therefore takes effect after every order of
``a`` already dispatched and before every later one. A read takes one bank
cycle and returns the whole record as one snapshot. A write takes two, reading
the record and writing it back with the fields selected by ``TBL_MASK``
replaced, so software can change limits without putting back an exposure that
it read earlier.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 20 22 32

   * - instances
     - macro
     - clocks
     - use
   * - ``u_ingress_a``, ``u_ingress_b`` buffers
     - ``fakeregfile_128x64``
     - write on rx, read on core
     - elastic buffer, 128 words of 64 bits, 64 slots
   * - ``u_rob``, low and high halves
     - ``fakeregfile_128x64``
     - write and read on core
     - 128 orders, bits 63:0 and 127:64
   * - ``u_table``, banks 0 to 3
     - ``fakeram_256x128``
     - one port on core
     - account table

The register file is 8.36 x 33.6 um (281 um2) with separate write and read
clocks and addresses. The bank is 16.72 x 84 um (1,404 um2). Both have every
pin on their west edge on M4, read data lowest and clocks at the top. The
kit's Verilog model of the register file has other ports than its LEF and
Liberty, so we use a behavioural model of our own, in which a read of the word
being written at the same edge returns X. Both macros have only a typical view
(0.7 V, 25 C) with a clock-to-output of 218 ps. Every figure that rests on them
is an estimate, and they carry a 10% derate in timing.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 16 44

   * - clock
     - source
     - period
     - drives
   * - ``core_clk``
     - input, south edge centre
     - 1.0667 ns
     - everything not listed below, and the 10 macro clock pins on core
   * - ``rxa_clk``, ``rxb_clk``
     - input, west edge, middle of each lane's pins
     - 1.28 ns
     - capture flops, beat assembly, write side of the lane's buffer
   * - ``hclk``
     - input, north edge
     - 3.2 ns
     - AHB slave and its registers
   * - ``tx_clk``
     - output, east edge
     - 1.0667 ns
     - generated from ``core_clk`` (divide by 1), forwarded with egress data

The rx clocks are asynchronous to ``core_clk`` and to each other, and ``hclk``
is asynchronous to all of them. Only the following signals cross.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - signal
     - direction
     - method
   * - write pointer of each buffer
     - rx to core
     - 7-bit Gray count of slots, ``rcs_sync2``
   * - read pointer of each buffer
     - core to rx
     - 7-bit Gray count of slots, ``rcs_sync2``
   * - framing and dropped counters
     - rx to core
     - 16-bit Gray counts, ``rcs_sync2``
   * - run flags (one flop each, low in reset)
     - core to rx and hclk, rx to core, hclk to core
     - ``rcs_sync2``
   * - AHB request and acknowledge
     - hclk to core and back
     - four-phase handshake, ``rcs_sync2``
   * - AHB address, data and answer
     - both ways
     - held stable by the handshake, not synchronized

Every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of
1.0 ns, with hold cut. A signal that crosses therefore reaches the second
synchronizer stage within 1.0 ns plus two periods of the receiving clock
(3.1 ns into core, 3.6 ns into rx, 7.4 ns into hclk). The derivations below use
these figures.

Resets
------

``core_rst_n``, ``rxa_rst_n``, ``rxb_rst_n`` and ``hresetn`` are active low and
asynchronous at the pins. Each passes its own domain's two-flop synchronizer,
and both its assertion and its release take effect on that domain's clock
edges. The domain's logic is in reset from the second edge after the pin
falls until the second edge after it rises. Control flops take the
synchronized reset. Datapath and SRAM-facing flops have none, as is usual for
pipeline registers (*Reset and Clocking Interview Questions*, section 7).
Because assertion is synchronous too, a reset acts only while its clock runs,
which is the drawback of synchronous assertion named in *Zurücksetzen:
synchron vs. asynchron* (first answer). Every clock must therefore run while
its reset is low. The synchronizer still removes the release hazard that an
asynchronous release would bring (*Reset and Clocking Interview Questions*,
section 3).

A flop behind a closed clock gate would see no edge during reset. The
synchronized reset therefore forces the enable of every ``rcs_icg`` in its
domain on.

A reset of one domain alone flushes what that domain owns and makes its
partners drop their half of every shared buffer or handshake. The interface
specification (Resets) gives what each reset does at the ports. Inside, three
rules keep the crossings safe.

- A Gray pointer moves at most one step per clock, in resets and flushes as
  well. A buffer's pointers are cleared only while both of its domains are in
  reset (Joint resets). After a one-sided reset the pointers keep their values, and the core
  side flushes the buffer by stepping its read pointer one slot a cycle up to
  the synchronized write pointer.
- A lane's framing and dropped counts are cleared by the lane's reset, which
  is a jump of many Gray steps while the core runs. The core must not read
  the counts in transit, so it loads 0 for them once it sees the lane's run
  flag low, and the rx side clears them only four rx clocks after that flag
  falls (Lane counter ECO). Release 1.0 and the sell-only ECO clear them in
  the flag's own clock.
- Every handshake re-arms after a reset of either side. The receiver ignores a
  request until it has seen it low, and the sender raises no request until it
  sees the acknowledge low.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Each minimum low time covers the round trip that its reset has to clear. The
domain's run flag goes out, the partner's synchronizer takes it, the partner
flushes or drops its half, and the result comes back. The longest of these
trips counts, with each crossing at the figures above. The logic stays in
reset for two of its own clocks after the pin rises, so those two clocks are
taken off.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - core reset, with a lane running and its buffer full
     - time
     - total
   * - synchronizer asserts the core's reset (2 core cycles)
     - 2.1 ns
     - 2.1 ns
   * - core flushes 64 slots, one slot a cycle
     - 68.3 ns
     - 70.4 ns
   * - at most 2 slots finished before the rx side sees the core in reset
     - 2.1 ns
     - 72.5 ns
   * - final read pointer back to the rx side
     - 3.6 ns
     - 76.1 ns
   * - less 2 core cycles after the pin rises
     - -2.1 ns
     - 74.0 ns

The core needs 74.0 ns, or 69.3 core cycles. The handshake with ``hclk``
(run flag out, the slave's ERROR and dropped request, and the request back)
takes about 20 ns and does not bind. The specified 80 core cycles (85.3 ns)
leave 10.7 cycles of margin.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - lane reset, with its buffer full
     - time
     - total
   * - synchronizer asserts the lane's reset (2 rx cycles)
     - 2.6 ns
     - 2.6 ns
   * - run flag goes low (1 rx cycle)
     - 1.3 ns
     - 3.8 ns
   * - flag reaches the core
     - 3.1 ns
     - 7.0 ns
   * - core flushes 64 slots, one slot a cycle
     - 68.3 ns
     - 75.2 ns
   * - final read pointer back to the rx side
     - 3.6 ns
     - 78.8 ns
   * - less 2 rx cycles after the pin rises
     - -2.6 ns
     - 76.2 ns

A lane needs 76.2 ns, or 59.6 rx cycles. The read pointer's way back counts,
because a lane that left reset before seeing it would take its empty buffer
for a full one and drop its first order. The specified 64 rx cycles (81.9 ns)
leave 4.4 rx cycles of margin.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - AHB reset, with a table command waiting in the core
     - time
     - total
   * - synchronizer asserts the slave's reset (2 hclk cycles)
     - 6.4 ns
     - 6.4 ns
   * - run flag goes low (1 hclk cycle)
     - 3.2 ns
     - 9.6 ns
   * - flag reaches the core
     - 3.1 ns
     - 12.7 ns
   * - core drops the command and its acknowledge (1 core cycle)
     - 1.1 ns
     - 13.8 ns
   * - acknowledge low back to hclk
     - 7.4 ns
     - 21.2 ns
   * - less 2 hclk cycles after the pin rises
     - -6.4 ns
     - 14.8 ns

The slave needs 14.8 ns, or 4.6 hclk cycles. The specified 8 hclk cycles
(25.6 ns) leave 3.4 hclk cycles of margin.

Core reset and CTRL
~~~~~~~~~~~~~~~~~~~

A core reset clears CTRL, so both lanes stay disabled until software enables
them again. The reason is the table, which no reset clears. An order that was
accepted has its exposure written back at commit, well before it leaves on
egress. A core reset flushes the reorder buffer, so orders that were accepted
but not yet sent are lost while their notional stays in the account's
exposure. Software must rewrite those exposures, from its own record of what
left the block, before it enables a lane. Closed lanes keep new orders from
being checked against the wrong exposures in the meantime.

Joint resets
~~~~~~~~~~~~

A buffer's pointers can only be cleared when both of its domains are in reset.
The rx side then clears its write pointer to 0, and the core side loads its
read pointer from the synchronized write pointer in every cycle. The clear is a
jump of many Gray steps, so the core may sample a value in transit, and only
its repeated loading makes the two pointers agree. The clear needs each side to
see the other in reset, the write pointer to settle at the core, and the read
pointer to come back, about 16 ns for a lane and the core.

If two overlapping resets end before that trip is complete, one side leaves
with a cleared pointer and the other with a stale one. The core would then
step towards a pointer up to 127 slots away, or see the difference of the two
as a count of slots to read, and would replay stale words as orders. Two resets
that overlap must therefore overlap for at least the shorter of their minimum
low times. For a lane and the core the shorter minimum, 64 rx cycles
(81.9 ns), is five times the joint trip. For the slave and the core, 8 hclk
cycles (25.6 ns) cover the handshake's round trip of about 21 ns. At power-up the pointers and the handshake flops hold random
values, so all four resets must be asserted together, with every clock
running.

Modes and scan
--------------

The block has two modes, ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1
and every clock runs at 10 ns (100 MHz). ASAP7's scan flop (SDFH) has no reset
and only an inverted output, which suits the synchronous resets. Synthesis
keeps DFFHQx4, which has no scan version, out of the netlist, and our own odb
script swaps the flops to SDFH and stitches the chains by location. Once the
clock tree is built, each chain is ordered again by clock leaf: it visits the
leaves under one tree buffer together and runs through the flops of one leaf
before the next, so that few shift paths join leaves of different latency.
The core flops may change chain, and the core chains stay within one flop of
each other.

There are 11 chains, and none mixes clocks, so no lockup latches are needed.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - clock
     - contents
   * - 0 to 7
     - ``core_clk``
     - core flops, about 1,000 each (estimate)
   * - 8
     - ``rxa_clk``
     - lane A rx side
   * - 9
     - ``rxb_clk``
     - lane B rx side
   * - 10
     - ``hclk``
     - AHB slave and its registers

No chain ends on the first stage of a synchronizer. The test enable of every
clock gate is ``scan_en``.

``scan_en`` is held at 0 in ``func`` and changes only between shift and
capture in the test modes, where each cycle is 10 ns and the tester takes 3 ns
of it. A change therefore has at least 7 ns to settle before the next edge.
The flow's own constraints (``constraints/implementation.sdc``) check its
setup over six ``core_clk`` cycles (6.4 ns) and its hold on the usual edge,
so that repair still fixes shift hold. Both sign-off modes hold ``scan_en`` by
case analysis, so this multicycle path exists in the flow only, and the
argument above is its proof.

Ports
-----

The interface specification gives every port's function and timing. The
table below sums them up by edge.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 58

   * - interface
     - edge
     - pins
     - timing at the pins
   * - ingress A
     - west, north half
     - 37
     - data changes 320 to 640 ps after ``rxa_clk`` rises
   * - ingress B
     - west, south half
     - 37
     - the same on ``rxb_clk``
   * - egress
     - east, centred
     - 68
     - each output within 40 ps of ``tx_clk``, SS and FF, 10 fF
   * - reject report
     - south
     - 66
     - 45% of the ``core_clk`` period in and out
   * - AHB-Lite
     - north
     - 88
     - 50% of the ``hclk`` period in and out
   * - core clock and reset
     - south, centre
     - 2
     -
   * - test
     - south
     - 23
     - shift mode

There are 321 pins. The west edge has about 1.6 um for each of its 74 pins,
and the north edge beside the bank row about 1 um for each AHB pin.

Floorplan
---------

The core outline is a 3:2 rectangle at 54% starting utilization. Its area comes
from the synthesized cell area and the macros.

- Macros: 4 x 1,404 + 4 x 281 = 6,742 um2.
- Core area: (cell area + 6,742) / 0.54.
- Width: square root of 1.5 x core area, and height two thirds of the width.

With the planned 5,200 um2 of synthesized cells, the core is
(5,200 + 6,742) / 0.54 = 22,100 um2, or about 182 x 122 um. These are planned
figures. The outline is fixed from the measured synthesis area at RTL freeze.

The first placements measured more (run place-3 in the run table): 7,991 um2
of synthesized cells give a core of 200.88 x 133.92 um at 54.8% starting
utilization, with sides on a 2.16 um step, and a die of 205.20 x 138.24 um.
The lane band under the bank row is then about 50 um tall, not 38 um.

Data flows west to east. The sketch is not to scale.

::

           north edge: AHB pins and hclk, on both sides of the bank row
      +--------+----+------+----+------+------+----+------+--------+--------+------+
      | rxa    | RF |  B0  |    |  B1  |  B2  |    |  B3  |        |        | ROB  |
   W  | capture| A  |    > | ch | <    |    > | ch | <    | window | ROB    | RF   |  E
   e  | column |    |      |    |      |      |    |      | and    | verdict| x2   |  a
   s  +--------+----+      |    |      |      |    |      | commit | and    +------+  s
   t  | rxb    | RF |      |    |      |      |    |      |        | drain  |egress|  t
      | capture| B  +------+----+------+------+----+------+        |        |flops |
      | column |    | merge,   check lanes 0 to N-1       |        |        |column|
      |        |    | dispatch and crossbar (38 um)       |        |        |      |
      +--------+----+-------------------------------------+--------+--------+------+
           south edge: reject FIFO and rej_* pins, core_clk, core_rst_n, scan

   > and < mark each bank's pin edge, and ch is a pin channel.

- The 35 capture flops of each lane stand in a column at its pins, with
  matched routes from the pins. The lane's register file sits beside them.
- The four banks stand in one row flush against the north edge, as two pairs
  that face each other across a channel (B0 in MY facing B1 in R0, and B2 in MY
  facing B3 in R0). With two channels of at least 14 um the row is at least
  95 um wide. The banks are 84 um tall, so their read-data pins, the lowest
  37 um of each pin edge, lie just above a band of about 38 um that holds the
  check lanes and the crossbar.
- Keep-outs along the banks' pin edges leave room for hold buffers.
- The window sits east of the lane band, between the banks and the reorder
  buffer. The reorder-buffer register files sit near the east edge, and the
  egress output flops stand in a column at the east pins.
- Macros keep R0 or MY, lie on the placement grid, and are either flush with
  or at least 14 um from other macros and the core edge, so that no short row
  lacks taps.

The first placement compares this row with a central bank row on density,
congestion and the bank-to-lane paths before the outline is frozen.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that removed the unreachable read of the
heartbeat hold state in ``rcs_ingress`` (see the README for its hash). Its
synthesis (run route-2) gives these areas:

.. list-table::
   :header-rows: 1

   * - figure
     - area
   * - standard cells of the flattened netlist
     - 8,199.8 um2
   * - macros, by their outlines
     - 6,741.5 um2

The cell figure is the sum of the cell outlines that the floorplan step reads,
which matches the synthesis report (8,199.7 um2 of the 14,804.3 um2 that it
gives with the macros at their Liberty areas).

The outline follows:

- Core area: (8,199.8 + 6,741.5) / 0.54 = 27,669 um2.
- Height: the square root of 27,669 / 1.5 is 135.8 um, which rounds to
  63 steps of 2.16 um, or 136.08 um.
- Width: 1.5 x 136.08 = 204.12 um.
- Die: one 2.16 um step of margin on each side, 208.44 x 140.40 um.
- Starting utilization: 14,941.3 / (204.12 x 136.08) = 53.8%.

The floorplan script uses this outline from the freeze on. Later RTL changes
need a reason from a report, a review finding or a failing test.

Power grid
----------

M1 and M2 carry the standard-cell rails. The block's mesh is on M8 and M9, and
reaches the rails through via stacks from M7 down to M5 and narrow straps on
M5 and M6. Signals route on M2 to M7 only. The macros' M4 supply pins are
crossed by M5 straps in a macro grid.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - layer
     - width (um)
     - pitch of a pair (um)
     - use
   * - M1, M2
     - 0.018
     - row
     - cell rails
   * - M5
     - 0.12
     - 5.4
     - straps to the rails
   * - M6
     - 0.288
     - 5.4
     - straps to the rails
   * - M5 over banks
     - 0.504
     - 10.8
     - macro grid, two pairs over a bank
   * - M5 over register files
     - 0.504
     - 4.32
     - macro grid, two pairs over a file, stacks of 7 cut rows to M8
   * - M8
     - 1.6
     - 10.8
     - mesh
   * - M9
     - 1.7
     - 5.4
     - mesh, fed at the bumps

A register file draws about 6 mW in the sign-off power run on half the width
of a bank. With one strap pair and one stack of 7 cut rows for each net, the
worst drop in run route-4 was 4.2% at a register file, 40% of it on the
macro's M4 rails between its centre and the strap and 29% in the via stack.
The second pair halves the rail length, and M9 is as wide as its 1 um
spacing rule allows. Stacks of 14 cut rows would halve the via resistance
as well (2.26% on VDD when rebuilt on the route-4 database), but their M6
pads are 1.09 um tall, over the deck's 0.64 um limit (M6.W.2), so every
stack keeps 7 rows. With that grid run route-6 read 2.49% on VDD and 2.39%
on VSS (estimate).

For static IR drop the supplies enter at the chip's bumps over the block, as
feed points on the M9 straps. We plan with each rail's bumps on a 50 um pitch
in both directions. This is an assumption until the chip's bump map is known,
and the analysis is repeated on that map. The block is one level of the
gateway's hierarchy, so the limit of 3% of the supply on each rail is the
block's share from the bumps to the cell rails. At the typical corner's 0.7 V
it is 21 mV. Macro power is taken as 1.2 mW for each bank and 0.8 mW for each
register file, 8 mW in all (estimate).

Clock trees
-----------

- ``core_clk`` runs from its south pin as a trunk on M5 to M7 to the tree's
  root buffer at the centre of the block, and then as a tree to the flops, the
  clock gates and the 10 macro clock pins. The macros hang on the register tree, so that they are balanced
  with their flops. Clock wires use M5 and above, and are estimated with
  ``set_wire_rc -clock``. The targets are 350 ps insertion and 80 ps skew over
  every flop and macro clock pin.
- The 67 egress output flops and the ``tx_clk`` driver hang on one leaf net at
  the east edge. ``tx_clk`` leaves through a short chain of buffers that
  matches a flop and an inverter, and each data output through an inverter
  and a port buffer. Synthesis merges the ``tx_tag[0]`` register into
  ``tx_valid``, which holds the same value, so the floorplan stage gives
  ``tx_tag[0]`` a copy of the flop and of its inverter. The leaf net is routed
  at twice the width and spacing of the clock layers. The final stage trims
  each output's inverter and port buffer between SLVT, LVT and RVT (see
  Egress window).
- Every clock gate on ``core_clk`` and ``hclk`` is split into copies, each at
  the centre of a group of at most 20 flops within 45 um (width plus height),
  and the tree ends at the gates.
- No net of any clock tree may cross a macro. Over a macro, M6 is the
  only horizontal clock layer, and the macro straps' via stacks cut it, so such
  a net detours below the bank. After the tree is built, each load that its
  driver reaches only across a macro moves to a driver of the same depth on
  its own side within 25 um, or gets a copy of its driver placed at its
  centre and fed from its own side, so that every sink keeps its depth.
- No clock gate sits between two others in the rows above and below it. The
  gate's own V1 cuts are close to its clock pin, and with both neighbouring
  rows taken the router reached that pin on M1 beside a cut, which breaks the
  V1 corner spacing that the router does not check. Such gates move along
  their row, and every gate is then fixed. The router also reached the clock
  pin of a gate with free rows around it on an M1 stub beside a cut, so the
  flow reads a run-time copy of the cell's LEF in which the clock pin's M1
  shapes are obstructions, and the pin is reached on its M2 bar only.
- Each rx clock has its own small tree. The lane's 35 capture flops sit on one
  balanced branch, within 150 ps of the pin and 20 ps of each other. The rest
  of the lane's rx domain, including the buffer's write clock, is on a second
  branch.
- ``hclk`` has its own tree for the AHB slave.
- Clock gates are instances of ``rcs_icg`` at unit level: one for each check
  lane, the window, the reorder buffer's verdicts, the reject FIFO and the AHB
  slave. Flat synthesis would otherwise make one gate for each enable.

Budgets
-------

Throughput
~~~~~~~~~~

Each lane carries an order in 4 beats at 781.25 MHz, or 195.3 million orders a
second. Both lanes together offer 390.6 million a second, against a core clock
of 937.5 MHz. That is one order every 937.5 / 390.6 = 2.4 core cycles, or
416.7 orders per 1,000 cycles. The workload run must show this rate at the
egress and reject ports.

.. list-table::
   :header-rows: 1
   :widths: 40 28 16 16

   * - stage
     - rate
     - per 1,000 cycles
     - against offered
   * - buffer read, each lane
     - 1 slot per 2 cycles
     - 500
     - 2.4 (208 offered)
   * - check lanes, ``N_LANES`` = 4
     - N orders per 6 cycles
     - 667
     - 1.6
   * - commit
     - 1 per cycle
     - 1,000
     - 2.4
   * - egress
     - 1 order per 2 cycles
     - 500
     - 1.2
   * - banks, every order in one bank
     - 1 read and 1 write-back per order
     - 833 accesses
     - 0.83 busy

A lane holds an order for 6 cycles and turns over to the next one in 6
cycles, so four lanes carry 667 orders per 1,000 cycles with no bank wait,
which leaves 37% for bank waits. Replays take no lane time, since they happen
at commit. Egress runs at 1.2 times the
offered rate when every order is accepted. The single-bank run measures what
bank waits take. If four lanes do not hold the rate there, ``N_LANES`` = 5
gives 625.

Latency
~~~~~~~

The target is 24 core cycles from the rx edge that captures an order's last
beat to the core edge that launches its second egress beat, with the block
otherwise idle. One rx cycle is 1.2 core cycles. A pointer crossing counts at
its bound of 3.1 ns (2.9 cycles). The other stages follow the unit interfaces,
with each unit's outputs registered.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - stage, and the point it ends at
     - cycles
     - sum
   * - rx capture and buffer write, write pointer steps (2 rx cycles)
     - 2.4
     - 2.4
   * - pointer synchronization, synchronized pointer shows the slot
     - 2.9
     - 5.3
   * - head read, ``head_valid``
     - 3
     - 8.3
   * - merge, ``m_valid``
     - 1
     - 9.3
   * - dispatch, ``lane_start``
     - 1
     - 10.3
   * - check lane, ``res_valid``
     - 6
     - 16.3
   * - commit, ``cm_valid`` (result stored, then the commit compare)
     - 2
     - 18.3
   * - reorder-buffer read, ``eg_valid``
     - 1
     - 19.3
   * - two egress beats, second beat launched
     - 2
     - 21.3

The reorder buffer starts the head's read in the cycle of its ``cm_valid``,
taking the verdict straight from the commit port, and egress loads the order
from the register-file outputs. Without that bypass the stage would take
3 cycles (verdict flop, read, registered hand-over), and the budget below
would not close.

When the other lane is active, the order also waits for that lane's bound to
reach its timestamp. The interface specification has each item carry the time
base's value at the moment its first beat is sent, and the time base tick at
least once every 0.32 ns.

- The other lane sends a heartbeat every 3 or 4 rx cycles, so the first one
  that reaches the order's timestamp is sent within 4 rx cycles of the order's
  first beat. The order's last beat comes 3 rx cycles after its first, so the
  heartbeat trails it by at most 1 rx cycle (1.2 core cycles).
- Lane A wins ties, so a lane B order needs a lane A item with a later
  timestamp, which can only be sent after the next tick. That adds up to one
  tick to the trail of a lane B order.
- A heartbeat writes two words into its slot after its single beat, where an
  order writes only its second word after its last beat. Its write pointer
  steps 1 rx cycle (1.2 core cycles) later.
- From there its path to the merge is the same as the order's.

The wait therefore adds up to 2.4 cycles and one tick, and the order leaves
after up to 21.3 + 2.4 = 23.7 cycles and one tick. The 0.3 cycles left inside
the target are the longest tick that the budget allows, 0.32 ns, which the
interface specification requires. The latency run uses a tick of 0.16 ns. With
the other lane inactive it leaves after 21.3 cycles. The margin is thin, and
it rests on the crossing bound. In RTL simulation a crossing takes at most 2
cycles, so the latency run can show up to 22.8. Each further register on this
path, or a heartbeat interval outside 3 to 4 rx cycles, breaks the target.
Heartbeats at every rx clock arrive faster than the core takes items from a
lane (one every 2 core cycles), queue up to the limit of 8 slots, and bring
the bound to the merge late (24.5 to 26.0 cycles in RTL simulation). A window
that commits straight from the lane's result registers would give back one
cycle.

Timing at SS
~~~~~~~~~~~~

The core period of 1,066.7 ps less the 32 ps setup uncertainty leaves
1,034.7 ps, and the 5% late derate takes that to about 985 ps of nominal path.
The paths we expect to bind are these.

- The commit compare: a 41-bit add of the forwarded exposure and the notional,
  the credit compare, and the broadcast of the final exposure to the matching
  entries.
- The bank read into a lane register. The SRAM takes 218 ps, and 240 ps with
  its 10% derate, which leaves about 757 ps for the crossbar select and the
  route (estimate).
- The reorder-buffer register files into the egress output flops and the
  reject FIFO, which the floorplan keeps short by placing the register files
  beside the egress column (240 ps of SRAM, estimate).
- The allocation's youngest-match select, and the merge's 32-bit compare.

The rx domains have 1,280 ps less 38.4 ps, and ``hclk`` 3,200 ps less 96 ps.
At the ingress pins a beat is stable from 640 ps after one edge to 320 ps
after the next, so the capture edge has 640 ps of setup and 320 ps of hold
margin before insertion (at most 150 ps), the matched data routes (within
60 ps of each other) and uncertainty. The reject report keeps
1,066.7 x 0.55 - 32 = 555 ps inside the block, and the AHB ports
3,200 x 0.5 - 96 = 1,504 ps. We aim to meet setup at placement within about 5%
before routing. SLVT cells may make up at most 32% of the cells, so paths are
mapped to LVT and RVT first.

Egress window
~~~~~~~~~~~~~

Every egress output must change within 40 ps of ``tx_clk`` at its pin, an
80 ps span. The setup uncertainty of 32 ps applies to ``tx_clk`` as well and
closes the late end, and the 8 ps hold uncertainty closes the early end. Data
must therefore reach each pin between 32 ps before and 8 ps after ``tx_clk``, a
window of 40 ps.

The 5% derates then act on the delays that data and ``tx_clk`` do not share.
With ``D`` the data path and ``C`` the ``tx_clk`` path from the common leaf
net, the setup check sees 1.05 ``D`` against 0.95 ``C`` and the hold check
0.95 ``D`` against 1.05 ``C``. Each end loses 0.05 (``D`` + ``C``), and the
window that is left is 40 - 0.1 (``D`` + ``C``) ps.

- With plain matched paths of 174 ps each (a flop, a leaf buffer and an output
  buffer), 40 - 34.8 = 5.2 ps would be left.
- With the single leaf net and the short paths of the clock tree plan, about
  55 to 60 ps each, 29 to 28 ps are left.

This remainder must hold the spread of the 67 data paths against ``tx_clk`` at
SS and at FF. It is checked after placement at both corners, together with the
pin-skew table.

After routing, the window left at SS was narrower than this estimate. In run
route-3 the setup and hold slacks of an output added up to about 5 ps, and the
outputs spread over about 13 ps, so two outputs missed setup by up to 2.3 ps
and twelve missed hold by up to 1.5 ps. The final stage of the flow therefore
trims each output. ``flow/final_report.tcl`` runs ``flow/final_egress_trim.tcl``
once at SS and once at FF, each corner alone, to time every output with each
of the nine flavor pairs (SLVT, LVT, RVT) of its inverter and port buffer. For
each output it keeps the pair with the largest of the smallest setup and hold
slacks at both corners, and changes a cell only for a gain of at least 0.1 ps.
The flavors share one footprint, so no wire moves. A port buffer changes the
arrival by about -4 ps (SLVT) and +7 ps (RVT) against LVT at SS, and an
inverter by less. On the routed database of route-3 the trim left every output
at least 1.4 ps of setup and hold slack at both corners. In run route-4 it
changed 52 cells, and sign-off found at least 1.65 ps of setup and 1.77 ps of
hold slack on every output at SS.

The constraints compare each egress output with the ``tx_clk`` edge that the
same ``core_clk`` edge forwards, by a multicycle path of 0 for setup and -1
for hold. This is the only multicycle path of the block, and it is exact by
construction: ``tx_clk`` is ``core_clk`` passed to its pin with no gate or
divider (``rcs_egress``), and every egress output is driven straight from a
flop clocked by ``core_clk`` with no logic after it, so the data launched at a
``core_clk`` edge and the ``tx_clk`` edge that leaves the block with it come
from one and the same source edge. The next ``tx_clk`` edge, which a default
setup check would use, is one that the MAC never pairs with that data.

Protocol models
---------------

Two Murphi models check the commit and table rules before the window and table
RTL is written. ``model/messages.m`` models the messages between the units and
the clock domains (orders, lane results, write-backs, AHB table requests and
their acknowledgements, and the reset of either side), and treats a message
that a state does not expect as an error. ``model/pipeline.m`` models the
commit pipeline cycle by cycle, with the window, bank arbitration with waits,
commit and allocation in the same cycle, and the hold of table commands. Both
use the smallest sizes at which requests collide: two lanes, two accounts in
one bank and a window of four. ``make model`` runs them with rumur on four
threads and fails on any error or on a run past five minutes.

Message model
~~~~~~~~~~~~~

The message model has three parts that share only the core reset, so their
state counts add: the ingress crossing (lane A in full with a buffer of two
slots, lane B at the merge), the AHB handshake, and the account messages
(dispatch, lane read, lane result, in-order commit with forwarding,
write-back, table command with hold and abort, core reset). A synchronizer may
take either value when its source changed since the last receiving edge. A
reset pin is released only after its round trip has completed, which stands
for the minimum low times. The last run found no error in 5,859,260 states
(61 s on four threads).

It checks that each slot is free, being written or full, that the handshake
has one owner in each phase, that an answer belongs to its request, that no
order from before a reset reaches the merge, that commits and table reads
equal one-at-a-time processing, that slots are read in the order written, and
that the bus never hangs. Switches in the file plant known faults (a one-sided
pointer clear, a request taken without having been seen low, no re-arm after
an hclk reset, no commit broadcast, a table command that does not wait, resets
shorter than their minimum, resets that overlap too little), and each gives an
error. Their traces are bench cases in ``reset_alone``, ``reset_min``,
``same_account`` and ``table``.

The model forced two decisions that are now in the unit interfaces:

- The rx side clears its write pointer in a joint reset only after four
  clocks of its own reset. With the clear taken as soon as the core was seen in
  reset, a lane reset that began within a few rx clocks after a core reset
  ended cleared the pointer on a stale flag, and the running core saw a
  multi-bit jump.
- A low request seen while the hclk side is in reset arms the core side.
  Otherwise a core that left reset first could miss the low request, and the
  first transfer after the AHB reset hung the bus.

It leaves out the timestamp compare (either head may win), lane B's own
crossing, orders of four beats (two are used, which is harsher), framing,
exposures and limits beyond 0 and 1, and clock drift away from the 5:6 ratio
of the core and rx clocks. The cycle-level pipeline is the other model's.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model follows the commit pipeline cycle by cycle: two check lanes
of three cycles plus bank waits, one bank with two accounts, a window of four
kept in age order, write-back before table commands before lane reads (oldest
first), commit of the oldest finished entry only, the commit broadcast to
younger entries and to the entry allocated in the same cycle, forwarding at
allocation, replay at commit, and the hold of table commands with the window
check from the cycle after the hold. A ghost model processes the same orders
and table commands one at a time and every commit, write-back and table read
is compared with it. Exposures are two bits with a carry. The last run found no
error in 7,645,218 states (197 s on four threads, 498 MB).

Flipping the same-cycle broadcast, or taking the window check in the same
cycle as the hold, gives an error. Its traces are these bench cases:

- Two orders of one account back to back, then a third allocated in the cycle
  in which the second is replayed and rejected for a carry.
- An order of an account dispatched one cycle before a table read of that
  account is first seen. The read must return the exposure with that order
  in it, so the window check must not be trusted in the hold's first cycle.
- The oldest order's read refused by a write-back and then by a table read in
  the same bank. Its wait is bounded at two bank cycles.

The model also shows that, with write-backs taken at once and lanes reading
the bank from the cycle after allocation, the same-cycle broadcast and the
forwarding at allocation from a committed entry never change a result: with
both removed it still finds no data error. We keep both because they make the
window's exposure independent of the bank's timing, which a change in
arbitration or a longer write path would otherwise break. Their logic cannot
be seen at the ports, so mutants in it are listed as survivors.

It leaves out the per-order limits other than the enable, more than three
table-write values, reorder-buffer space, resets and the RTL's own
pipelining, which the testbench covers.

Its lane reject stands for every check that a lane decides alone from the
record and the order, so it already covers reason 5 of the sell-only ECO
below. Like the enable, the sell-only flag is a field that orders never
change, and a lane reject leaves the exposure as it is and is not replayed.
What reason 5 adds is a third reason bit in the window, which is datapath and
not protocol, so the model is unchanged and was not run again for the ECO.

Surviving mutants
~~~~~~~~~~~~~~~~~

Four mutants of the sign-off draw survive the bench, the same four in run
route-4 and on the RTL since. Each changes no output port in any cycle under
the inputs that this specification allows, so no test can catch them. Two are
proved equivalent, and two rest on hand arguments.

.. list-table::
   :header-rows: 1
   :widths: 8 56 12 24

   * - draw
     - change
     - status
     - proof
   * - 107
     - ``u_rob.read_low`` stuck at 1 (``rtl/rcs_rob.sv``, line 131)
     - proved
     - ``formal/rob_read_low.sby``
   * - 108
     - ``tbl_req & !tbl_done`` stuck at 1 in ``tbl_abort``
       (``rtl/rcs_ahb.sv``, line 431)
     - proved
     - ``formal/table_abort.sby``
   * - 7
     - the reset of ``u_dispatch.alloc_valid`` lost
       (``rtl/rcs_dispatch.sv``, line 203)
     - argued
     -
   * - 23
     - bit 2 of ``match_alloc & committed_q`` stuck at 0 in
       ``alloc_fwd_valid`` (``rtl/rcs_window.sv``, line 230)
     - argued
     -

A proof reads the RTL with Yosys into an original and a mutant copy, makes the
mutant by the change that the draw names, and asserts that every output of
the two copies is equal in every cycle, from a start of zeros. Each proof file
also has a broken task, a change of the same logic that does reach an output.
``make formal`` runs both tasks and fails unless the proof passes and the
broken task fails. It runs outside CI.

- Read enable (107). The proof covers ``rcs_rob`` and ``rcs_egress`` with
  every input free. The register files are left open. After a clean read both
  copies get one free stored word, so the proof holds for any content. After
  any other cycle each copy gets a free value for the unknown output, shared
  only when both drove the same pins. The clock gates become clock enables
  (``formal/clock_enable.py``), and an equality check on every pair of flops
  makes the comparison inductive, so ``smtbmc`` proves it by k-induction at
  depth 3 in 13 s. The low word reaches the egress flops only when an entry
  leaves, and the original read that entry at the same address in the cycle
  before, so the extra reads are never used. The broken task, the enable
  stuck at 0, fails on ``tx_data`` at step 2.
- Table abort (108). The proof covers ``rcs_ahb`` and ``rcs_dispatch`` with
  every input free, no assumption, both clocks free to run at any rate
  (``multiclock``) and the clock gates modelled by their latch. The mutant's
  abort differs only while ``tbl_req`` is 0. ``tbl_req`` rises at the earliest
  two core cycles after the synchronized hclk run flag, and by then the
  mutant's abort has fallen and the command sequencer has gone back from
  ``CMD_REARM`` to ``CMD_IDLE``, so a command starts in the same cycle in both
  copies. ``abc pdr`` proves it in 218 to 294 s. The broken task, the whole
  abort term stuck at 1, fails on ``hold_valid``.
- Allocation valid (7). From the second core reset cycle on, the reorder
  buffer has no space and nothing allocates, so the value differs in one
  reset cycle only, which the window, the reorder buffer and the lanes in
  reset ignore. The entry fields that the extra allocation writes have no
  reset, and every one is written again when its entry is next allocated. A
  core reset of one cycle shows the mutant, and the specified minimum is
  80 cycles. A proof would need the window in the miter, with invariants on
  those fields, and we have not written one.
- Forwarding (23). One bit of the allocation-time forwarding from a
  committed entry stuck at 0, which is the logic of the previous section.
  The committed entry's write-back reaches the bank in the cycle of the
  commit, and the new lane's read request is registered from its start, so
  its first read comes a cycle later and returns the same exposure that
  forwarding would have given. A proof needs the window, the check lanes and
  the account table in one miter, and we have not written one.

Sell-only ECO
-------------

Release 1.1 adds sell-only accounts to the signed-off design of release 1.0
as a functional ECO on the routed database. The interface specification
gives the change at the ports: flags bit 121 makes an account sell-only, a buy
on such an account is rejected with reason 5, and check 5 comes after the
price check and before the credit check. The frozen RTL and flow scripts stay
as they are, so ``make`` still builds the release 1.0 database, and the ECO is
applied to that database.

Logic
~~~~~

- Dispatch sends the order's side (order bit 82) to the check lanes with the
  other operands, and each lane keeps it in a new register ``side``.
- A lane's reason gets its third bit. Reason 5 is set when no earlier check
  failed, the order is a buy and the record's flags bit 1 is set. Reason bit 0
  is also set for reason 5, and bit 1 is unchanged.
- The window carries three reason bits instead of two, from the lane results
  through every entry (``reason_q``) to the commit stage (``cur_reason_q``).
  The commit's zero test of the reason, which decides between the lane's
  reason and the credit check, takes all three bits.

This adds 25 registers: ``side`` and ``res_reason[2]`` in each of the four
lanes, ``reason_q[2]`` in each of the 16 window entries and
``cur_reason_q[2]``. The patch ``eco/sell_only/rtl.patch`` holds the RTL
change, and ``eco/sell_only/tests.patch`` the bench, model and cases.

Build
~~~~~

``make eco`` (``scripts/eco_run.py``) applies both patches to a copy of the
sources in ``build/eco/sell_only/src`` and synthesizes the patched RTL with the
base's synthesis script. That netlist is only the reference of the
equivalence check. The script ``eco/sell_only/eco.tcl`` then works on the
routed base database ``6_final.odb`` that the same ``make`` run built, and the
run keeps that database's SHA-1 in ``build/eco/sell_only/start.sha1``.

The script finds every object by the RTL name of a register, or by its
connection to such a register.

- Each new register is the scan flop of its sibling register (the lane's
  ``qty[0]`` for ``side``, the bit-0 register for a reason bit 2). It takes
  its sibling's clock net, which is a leaf of the existing tree behind the
  same clock gate, and its scan enable, and it stands in the scan chain just
  ahead of its sibling.
- The lane logic is five new cells in each lane, written out in the script.
  One inverter beside dispatch's ``rob_wr_order[82]`` register and one buffer
  amid the four lanes' ``qty[0]`` registers carry the side bit to the lanes,
  so that no cell drives a wire across the whole block.
- The window's logic for reason bit 2 is a copy of the logic for bit 0. Every
  cell on a path from a bit-0 register (lane results, entries and the commit
  stage) to the D pin of a bit-0 register is copied, with each bit-0 register
  replaced by its bit-2 register. The copy is exact because the RTL treats
  every reason bit alike there.
- Every cell that reads both ``cur_reason_q[0]`` and ``cur_reason_q[1]``
  belongs to the zero test. There the input from bit 1 is replaced by
  bit 1 OR bit 2 in the same polarity. ``cm_reason[2]`` is also set for a
  stored reason bit 2.
- Fill is removed, the base cells are locked, and the new cells are legalized
  into free sites near the cells that they serve. Only nets whose pins changed
  lose their wires, and they are routed again with the global routes of the
  rest kept. New registers short of the flow's hold margin get buffers ahead
  of their D pins.
- The base's router settings route the design, antennas are repaired as in
  the base's route stage, and fill goes back in. Where the router stops at a
  pin without an access point (DRT-1231) on a net that the ECO did not
  change, that net loses its wires too and the router runs again; only if the
  same pin stops it again do the nets of the cells around it follow. The base's own finish stage
  then takes the database: setup repair by flavor, egress trim, extraction,
  final report and GDS.

``make eco-repeat`` (``scripts/eco_repeat.py``) runs the script and the
finish stage again from the same start database in a folder of its own and
compares the routed and final databases, netlist, DEF, SPEF (without its
date line) and scan chain list with the built ones byte for byte.

The ECO has its own sign-off configuration, ``signoff/rcs_sell_only.toml``,
with the same limits. Its ``[frozen]`` table names the start database and
keeps the ports, pins, pin order, outline and placement.

Verification
~~~~~~~~~~~~

The patched bench was written from the interface specification, not from the
patched RTL. Its reference model and the directed cases check reason 5 in
its place between the price check and the credit check.

- One typical account record in eight is sell-only (flags 0x03) and the rest
  have flags 0x01. The disabled records clear bit 0 only, and bits 127:122
  are always 0. In the patched ``workload`` run 179 of 4,000 orders are
  rejected with reason 5, and in ``single_bank`` 137 of 2,400.
- ``tests/cases/exposure_top.hex`` carries the side of each order, with 13
  sell-only cases. The bench finds its case files from its own source path,
  since sign-off runs every bench from the project's root, and it fails when
  the file holds no sell-only case, which the base file does not.
- A new run, ``sell_only``, holds reason-5 records at ``rej_ready`` = 0 for 2
  to 40 cycles, sends bursts that show every reject kind and an accepted sell
  in every check lane, replays groups of three orders of one sell-only
  account in the window against the model's exposure, and makes account 860
  sell-only and back 20 times by the read, change and write sequence while
  its orders flow. The orders that the table-access rule places before or
  after a write must see the flags of that side. The others may see either.
- Built on the release 1.0 RTL, which has no check 5, the patched bench
  fails 9 of its 12 runs with "block gives accept, model gives reason 5".

The sign-off mutant draw of the patched RTL places no mutant on a changed
line, so it says nothing about the change itself. The changed lines were
therefore mutated by hand outside the project (operators, the constant 5,
bit indexes 121 and 82, stuck assignments and port connections), and every
one of the 24 logic mutants failed the ``sell_only`` run. Draws at seeds 1
to 3 (``signoff run --only lock,design,mutants --seed N``) left eleven
survivors in logic that release 1.0 already had. Tests added to the
existing runs catch nine of them. Two remain.

- Seed 2, draw 91, inverts ``state != CMD_IDLE`` in the command abort, so an
  AHB reset no longer stops a table command that has already started in the
  core. A cut write then takes effect instead of being dropped, and the
  interface allows either. The ``reset_alone`` run shows the difference (the
  original drops 4 of 12 cut writes, the mutant none) and both pass.
- Seed 3, draw 108, sticks ``!tbl_req`` at 1 in the command accept. The
  term is redundant, since ``tbl_req`` is already 0 whenever the rest of the
  accept can be true. A two-copy proof of ``rcs_ahb`` and ``rcs_dispatch``
  under the interface's reset and clock rules passed in about 18 minutes,
  and its broken task failed. That proof was run outside the project and is
  not kept in ``formal/``.

The stored-result tests that catch the window's mutants depend on the bank
timing of the bursts, and the landing sweep of ``same_account`` relies on
its 12.8 ns offset range covering the cycles in which a command can overtake
an order. An accepted sell in the last check lane is inferred from the
dispatch rate rather than shown by a reject. Only ``N_LANES`` = 4 was run.

Cost estimate
~~~~~~~~~~~~~

The estimate was made before the first run on a routed base, from the
script's edit steps tried on the base's global-route database (run eco-0 in
the run table).

- Cells added: 111, of which 25 registers, 24 lane cells, 58 copied cells of
  the window's bit-0 logic and 4 in the commit stage. The goal allows 160, for
  hold buffers and antenna diodes.
- Cells moved: none, since the base cells are locked while the new ones are
  legalized. Resizing by flavor moves no cell.
- Nets routed again: 284 nets changed their pins in that trial. The detailed
  router may also move wires of neighbours, so the goal allows 600.
- Timing: the zero test's new input comes from a register, ahead of the late
  credit compare. The lane's reason bit 0 gets one OR gate behind the limit
  compares. No new cell lies on the egress paths.

Run eco-4's sign-off measured the cost (``runs/eco_sell_only.rst``): 109
cells added (the 111 of the estimate less two, since one inverter and one
buffer now carry the side bit to all four lanes), 18.3 um2 of cell area, no
base cell moved or resized, and 557 nets rerouted against the goal of 600.
Setup at SS stays at the base's +1.806 ps (the egress window), the worst
core_clk path reads +9.6 ps against the base's +5.3 ps, and no flavor
change was needed.

Lane counter ECO
----------------

A lane reset cleared the Gray counts in one multi-bit jump while the core
read them, so a read could return a count that the lane never had. Release
1.1 mends this with a second functional ECO, applied to the sell-only ECO's
routed database (``eco/lane_counters/start`` names it).

Logic
~~~~~

- The rx side clears ``framing_gray`` and ``dropped_gray`` only when
  ``reset_settle[3]`` is set, that is from the fifth rx edge of the lane's
  reset on. In the first four edges of the reset the counts hold, since their
  enables already need the lane out of reset. The minimum lane reset of 64 rx
  cycles always reaches the clear.
- The core's copies ``framing`` and ``dropped`` load 0 while the synchronized
  run flag ``lane_seen_run`` is low, and the converted Gray counts otherwise.

The run flag falls at the first rx edge of the reset and reaches the first
stage of the core's synchronizer within 1.0 ns. A count bit changes no
earlier than 5.1 ns after that edge (four rx clocks), so every core edge that
takes a changed bit into the first stage took the low run flag there at
least three core cycles earlier, and the copies load 0 by then. After the
reset the counts have been 0 since its fifth clock, and the run flag rises one
rx clock after the reset ends, so the first value that the core loads is 0.
A read during a lane's reset therefore returns the count before the reset
until the core sees the lane in reset, and 0 after that.

The other Gray words were checked for the same fault. The slot pointers move
one step per clock of their domain, and a flush steps the read pointer once
per core cycle, so the rx side sees at most two steps between its samples,
each a value that the pointer held. Only a joint reset clears them in one
jump, and then the other side either ignores the pointer (the rx side is in
reset, the core sees the lane in reset) or loads it in every cycle until the
overlap of the two resets has let it settle (Joint resets). RTL assertions,
checked in every bench run, hold all four words to this.

- A multi-bit change of a synchronized count, seen by the core, comes only
  when the core has seen the lane in reset for a whole cycle already.
- A multi-bit change of the synchronized write pointer comes only while the
  core loads it into its read pointer (core in reset, lane seen in reset) and
  has done so for a cycle already, and the pointer has been stable for three
  cycles when that loading ends.
- At the rx side the synchronized read pointer moves by one or two steps, or
  by more only when the rx side has ignored it for a whole cycle already.

The synchronizers have no reset, so these checks start 31 cycles after both
domains have been in reset for two cycles, once the resets' clears have
reached every synchronizer.

The patch ``eco/lane_counters/rtl.patch`` holds the RTL change and the
assertions, and ``eco/lane_counters/tests.patch`` the bench change.

Verification
~~~~~~~~~~~~

The bench change was written from the interface specification. In the
``reset_alone`` run each lane gets a few stray beats, so that its framing
count's Gray code has two or more bits set, and then 70 orders while the other
lane is silent, so that 4 to 6 of them are dropped. The lane is then reset for
the minimum of 64 rx cycles while software reads both counters over and over.
A read during the reset must return the count before it or 0, a read more
than 20 ns after the reset ends must return 0, and counting must start again
from 0. A zero-delay simulation moves all bits of a word at one instant, so
the reads alone cannot show a mixed word; the RTL assertions above judge the
crossings themselves.

The bench's model clears its framing count at a lane reset but not its
dropped count, so a run that reset a lane after the model had counted drops
could expect a wrong count. Only the ``reset_alone`` case resets a lane after
drops.

The bench runs on the RTL with and without the mend are in the run record of
the lane-counter ECO (``runs/eco_lane_counters.rst``).

Build
~~~~~

``make eco`` builds the sell-only ECO first and then this one, with the same
runner. The patched copy of the sources in ``build/eco/lane_counters/src``
carries both ECOs' patches, and its synthesized netlist is the reference of
the equivalence check. The script ``eco/lane_counters/eco.tcl`` takes the
procedures that both ECO scripts need from ``eco/procs.tcl``.

- Rx side. Synthesis merged each count's clear into the last gates ahead of
  its register, where the clear is an input from the lane's reset
  synchronizer. The script collects the cells that serve only the 32 count
  registers of a lane, and moves every such input from the reset to the
  reset gated by ``reset_settle[3]``, in the same polarity. A buffer of the
  reset tree whose loads all serve the counts takes the gated reset at its
  own input instead. One NOR2 and one OR2 per lane, amid the counts, make the
  gated reset from an inverted copy of the reset that also serves other logic
  and from the inverted output of ``reset_settle[3]``, which a BUFx4f beside
  that register drives over the 40 um to them. The enables keep the ungated
  reset.
- Core side. An AND2 ahead of each of the 64 D pins takes the run flag, which
  one INVx3 per group of 16 registers makes from the synchronizer's inverted
  output.
- Name of the ``tx_valid`` register. ``tx_valid`` and ``tx_tag[0]`` have the
  same next state, so synthesis keeps one register for both, under
  ``tx_tag[0]``'s name, and the scan stage gives ``tx_tag[0]`` a copy of its
  own. On the lane-counter RTL, sign-off's RTL comparison finds no partner
  for the RTL's ``tx_valid`` under that name, and proves every output and
  register once the register is named ``u_egress.tx_valid``. The script
  therefore renames the register that drives the ``tx_valid`` port, and stops
  if any other register drives it; cell, place and wires stay as they are.
- No register is added, so the scan chains stay as they are, with the renamed
  register under its new name. Placement, routing, antennas, fill and the
  finish stage follow the sell-only ECO.

The ECO has its own sign-off configuration, ``signoff/rcs_lane_counters.toml``,
with the same limits. Its ``[frozen]`` table names the sell-only ECO's
database and keeps the ports, pins, pin order, outline and placement, with
the renamed register's old name as its one exception.

Cost estimate
~~~~~~~~~~~~~

The configuration's goals bound the ECO's size from this estimate.

- Cells added: 74, that is in each lane 2 gates for the gated reset, the
  BUFx4f, 2 inverters and 32 AND2. The frozen check also counts the renamed
  register, once as removed and once as added. The goal allows 100, for
  antenna diodes.
- Cells moved: none, since the existing cells are locked while the new ones
  are legalized.
- Nets routed again: about 150 nets change their pins (the 64 D nets, their
  64 new nets, the reset and run-flag nets). The detailed router may also move
  wires of neighbours, as in the sell-only ECO, so the goal allows 400.
- Timing: the count registers gain one AND2 behind the Gray conversion, a
  path of about half a core cycle, and feed only the AHB answer. The reset
  paths in the rx domain have a whole rx cycle. No new cell lies on the
  egress paths.

The ECO's runs and their measured figures are in its run record
(``runs/eco_lane_counters.rst``).
