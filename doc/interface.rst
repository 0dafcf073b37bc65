MAURITIUS-RCS interface specification
=====================================

MAURITIUS-RCS takes orders from two ingress lanes, numbers them in timestamp
order, checks each against its account, and sends accepted orders to the
exchange-side MAC on the egress port and rejected ones to the drop-copy logger
on the reject report. Software configures the block and keeps the account
table over AHB-Lite. This document gives what is seen at the ports and in the
registers, and is the reference for the testbench and the reference model
(``model/rcs_model.py``).

All bit numbers are little-endian. ``N_LANES`` is the number of check lanes
(4 in this build). Times in core cycles refer to ``core_clk`` at 937.5 MHz
(1.0667 ns).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 937.5 MHz
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``rxa_clk``
     - in
     -
     - lane A forwarded clock, 781.25 MHz
   * - ``rxa_rst_n``
     - in
     - async
     - lane A reset, active low
   * - ``rxa_data[31:0]``
     - in
     - rxa_clk
     - lane A beat data
   * - ``rxa_valid``
     - in
     - rxa_clk
     - lane A beat valid
   * - ``rxa_tag[1:0]``
     - in
     - rxa_clk
     - lane A beat tag
   * - ``rxb_*``
     - in
     - rxb_clk
     - lane B, alike
   * - ``tx_clk``
     - out
     -
     - ``core_clk`` forwarded with the egress data
   * - ``tx_data[63:0]``
     - out
     - tx_clk
     - egress beat data
   * - ``tx_valid``
     - out
     - tx_clk
     - egress beat valid
   * - ``tx_tag[1:0]``
     - out
     - tx_clk
     - egress beat tag
   * - ``rej_data[63:0]``
     - out
     - core_clk
     - reject record
   * - ``rej_valid``
     - out
     - core_clk
     - reject record valid
   * - ``rej_ready``
     - in
     - core_clk
     - logger ready
   * - ``hclk``
     - in
     -
     - AHB clock, 312.5 MHz
   * - ``hresetn``
     - in
     - async
     - AHB reset, active low
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - in, out
     -
     - scan chains (see the integration notes)

Orders
------

An order is 128 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - timestamp
   * - 47:32
     - quantity (unsigned)
   * - 71:48
     - price in ticks (unsigned)
   * - 81:72
     - account
   * - 82
     - side (0 buy, 1 sell)
   * - 83
     - reserved, sent as 0, ignored on ingress and sent as 0 on egress
   * - 95:84
     - session
   * - 127:96
     - instrument

The notional of an order is quantity x price, 40 bits. Side does not change
the check: every order adds its notional to its account's exposure.

Ingress
-------

Each lane carries 32-bit beats on the rising edge of its forwarded clock. A
beat is taken when ``valid`` is 1 at that edge, and cycles with ``valid`` at 0
may stand anywhere, also inside an order. The tag gives the beat's kind.

.. list-table::
   :header-rows: 1

   * - tag
     - beat
     - data
   * - 00
     - heartbeat
     - the lane's current timestamp
   * - 01
     - first beat of an order
     - order bits 31:0
   * - 10
     - middle beat (two of them)
     - order bits 63:32, then 95:64
   * - 11
     - last beat
     - order bits 127:96

Data at the pins changes 320 to 640 ps after the forwarded clock's rising edge.

Framing. A lane expects 01, 10, 10, 11 for an order and 00 for a heartbeat.
A beat whose tag is not the expected one is a framing error: the order in
progress is discarded, the lane's framing counter is incremented, and the
beat is then taken as if no order were in progress. A 10 or 11 beat with no
order in progress is discarded. The counter counts one error for each beat
that breaks the framing, so an unexpected 10 or 11 inside an order counts
once. A discarded order never
reaches the core.

Timestamps and heartbeats. Timestamps are 32-bit counts of one time base that
both aggregators share, compared in serial arithmetic (a is older than b when
``(a - b) mod 2**32`` is at least ``2**31``). Two timestamps exactly ``2**31``
apart count as a tie, so lane A goes first. Each item carries the time base's
value at the moment its first beat is sent, and the time base ticks at least
once every 0.32 ns (a quarter of an rx clock). Each lane's items are sent in non-decreasing
timestamp order. An enabled lane with no order to send must send a heartbeat
every 3 or 4 rx clocks, that is, a heartbeat follows the heartbeat before it
after 3 or 4 rx clocks, and no more than 3 rx clocks pass without a beat that
starts an item. The latency budget in the specification rests on this
interval and this tick.

Buffering. Each lane has an elastic buffer of 64 slots. An order takes a slot
at its last beat. An order whose first beat finds all 64 slots in use is
dropped whole and counted in the lane's dropped counter. The core side holds
up to two more slots that it has read ahead, so a stalled lane takes up to 66
orders before it drops one. A heartbeat is stored
only while fewer than 8 slots are in use, and is otherwise discarded without
a count, because a later item carries a newer bound.

Merge and sequence numbers
--------------------------

The core takes items from the heads of the two buffers. When both lanes are
active the item with the older timestamp goes first, and lane A goes first on a
tie. A heartbeat that goes first is consumed and only shows that its lane has
nothing older. An order that goes first gets the next sequence number, which
starts at 0 after a core reset and wraps at 2**32. When an active lane's
buffer is empty the merge waits for it, since an older order may still come
on that lane. A lane is active when it is enabled in CTRL and not in reset.
The items of an inactive lane are discarded.

Sequence order is the order of the sequence numbers. Every result below is
the one that processing the orders one at a time in sequence order gives.

Account table
-------------

The table holds 1,024 accounts of 128 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - mask bit
   * - 39:0
     - exposure
     - 0
   * - 79:40
     - credit limit
     - 1
   * - 95:80
     - maximum quantity
     - 2
   * - 119:96
     - maximum price
     - 3
   * - 127:120
     - flags: bit 120 enables the account, bit 121 makes it sell-only, and
       bits 127:122 are reserved and written as 0
     - 4

The table is not cleared by any reset. Software writes every account that
orders will use, its whole flags byte included, before it enables a lane.

Mask bit 4 replaces the whole flags byte, so a write of bit 121 alone would
also clear the enable bit. Software changes one flag of a running account by
a read, a change of that bit in TBL_DATA, and a write with mask bit 4. This is
safe because orders change only the exposure field, so no order can change
the flags between the read and the write. The rule of the checks below holds
for the flags too: an order sees the flags as left by the table accesses
before it.

Checks
------

Each order is checked against the record of its account as left by all
orders before it in sequence order and by the table accesses before it (see
table accesses below). The checks run in the order of the table, and the
first that fails gives the reason, so a sell-only buy above its maximum price
is rejected with reason 3 and a sell-only buy never reaches the credit check.

.. list-table::
   :header-rows: 1

   * - reason
     - check fails when
   * - 1
     - the account is disabled (flags bit 0 is 0)
   * - 2
     - quantity is above the maximum quantity
   * - 3
     - price is above the maximum price
   * - 5
     - the order is a buy (order bit 82 is 0) and the account is sell-only
       (flags bit 1 is 1)
   * - 4
     - exposure + notional, a 41-bit sum, is above the credit limit, or its
       bit 40 is set

Apart from check 5 the side of an order does not change its check: a sell
adds its notional to the exposure as a buy does. An accepted order sets the
account's exposure to exposure + notional. A rejected order leaves the record
unchanged. Sums never wrap.

Release 1.0 has checks 1 to 4 only. It keeps bit 121 in the record and does
not read it. Check 5 comes with release 1.1.

Egress
------

An accepted order leaves as two beats on consecutive ``tx_clk`` cycles: beat
one with ``tx_tag`` 01 and order bits 63:0, then beat two with ``tx_tag`` 11
and bits 127:64, with bit 83 at 0. ``tx_valid`` is 1 on both beats and 0
otherwise, and ``tx_tag`` is 00 when ``tx_valid`` is 0. The port has no
back-pressure. A core reset can end an order after its first beat. The MAC
discards a 01 beat that no 11 beat follows, and that order counts as not
sent.

Every egress output changes within 40 ps of the rising edge of ``tx_clk`` at
the block's pins, at SS and FF with 10 fF on each pin, so the MAC samples with
its own delay from that edge. The window and its derivation with on-chip
variation are given in the specification.

Reject report
-------------

A rejected order leaves as one 64-bit record on ``core_clk``. ``rej_data`` and
``rej_valid`` are held while ``rej_valid`` is 1 and ``rej_ready`` is 0, and
the record is transferred at a rising edge where both are 1.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - sequence number
   * - 41:32
     - account
   * - 44:42
     - reason (1 to 5, see checks)
   * - 47:45
     - check lane that read the record (0 to N_LANES - 1); each order goes to
       the lowest-numbered lane that is free when it is dispatched, so an order
       that finds every lane free goes to lane 0
   * - 48
     - ingress lane (0 A, 1 B)
   * - 60:49
     - session
   * - 63:61
     - 0

Orders leave each port in sequence order. The block hands orders to the two
ports in sequence order too, so while ``rej_ready`` stays at 1 an accepted
order's two beats and a rejected order's record appear in the order of their
sequence numbers across both ports. A record can appear in the cycle of a
lower-numbered order's second beat, never earlier. A record held by
``rej_ready`` at 0 can appear after accepted orders with higher numbers. The reject report holds up to 8 records. When it is full the block
stops draining, and the hold-up goes back through 128 orders of reorder
buffer, the check lanes and the merge to the ingress buffers, where orders
are dropped and counted once a buffer is full.

Throughput and latency
----------------------

With both lanes sending orders back to back (one order every 4 rx clocks on
each, together one order per 2.4 core cycles), with ``rej_ready`` at 1 and
with fewer than 10% of orders sharing an account with one of the 15 orders
before them, the block takes and sends every order. The testbench's workload
run measures the orders sent per 1,000 core cycles.

A conflict-free order leaves the egress pins (its second beat) within 24 core
cycles of its last ingress beat when the block is otherwise idle and each
enabled lane sends heartbeats at the interval above.

AHB-Lite registers
------------------

The slave takes 32-bit transfers at word addresses. A transfer with ``hsize``
other than 2, an address with bits 1:0 not 00, or an address not in the table
gets an ERROR response (one wait state with ``hresp`` at 1, then ``hresp`` and
``hreadyout`` at 1). A write to a read-only register is ignored and answered
OKAY, except that a core register answers ERROR while the core is in reset.
Bits outside a register's fields are ignored on write and read as 0.
Registers in the core domain are reached through a handshake into the
core, so their transfers take wait states.

.. list-table::
   :header-rows: 1
   :widths: 8 14 6 10 62

   * - address
     - name
     - access
     - domain
     - content
   * - 0x000
     - ID
     - RO
     - hclk
     - 0x5243_5301
   * - 0x004
     - CTRL
     - RW
     - core
     - bit 0 enables lane A, bit 1 enables lane B; 0 after a core reset
   * - 0x008
     - STATUS
     - RO
     - hclk
     - bit 0: core out of reset as seen from hclk
   * - 0x00C
     - CONFIG
     - RO
     - hclk
     - bits 3:0: N_LANES
   * - 0x010
     - A_FRAMING
     - RO
     - core
     - bits 15:0: lane A framing errors, wrapping, cleared by lane A's reset
   * - 0x014
     - A_DROPPED
     - RO
     - core
     - bits 15:0: lane A orders dropped for want of a slot, wrapping,
       cleared by lane A's reset
   * - 0x018
     - B_FRAMING
     - RO
     - core
     - lane B, as A_FRAMING
   * - 0x01C
     - B_DROPPED
     - RO
     - core
     - lane B, as A_DROPPED
   * - 0x020
     - SEQ
     - RO
     - core
     - the next sequence number
   * - 0x040
     - TBL_ACCOUNT
     - RW
     - hclk
     - bits 9:0: account for the next table command
   * - 0x044
     - TBL_MASK
     - RW
     - hclk
     - bits 4:0: fields that a table write replaces (see the account table)
   * - 0x048
     - TBL_CMD
     - WO
     - core
     - writing 1 reads the record into TBL_DATA, writing 2 writes the
       masked fields of TBL_DATA into the record; other values are ignored.
       The transfer completes when the command has taken effect. Reads 0 and
       starts nothing.
   * - 0x050 to 0x05C
     - TBL_DATA0 to TBL_DATA3
     - RW
     - hclk
     - record bits 31:0, 63:32, 95:64 and 127:96; not reset

TBL_ACCOUNT and TBL_MASK are 0 after an AHB reset.

Table accesses. A table command on account ``a`` takes effect at one point in
the sequence of ``a``'s orders, so every order of ``a`` sees either the whole
command or none of it. Every order of ``a`` whose last ingress beat came before
the TBL_CMD transfer started and that the block had already numbered and
handed to a check lane comes before that point. Every order of ``a`` whose
first beat comes after the transfer has completed comes after it. For orders
in between the point is free, and so is the point against orders of other
accounts. A read returns the whole record as one snapshot. A write
reads the record, replaces the fields whose TBL_MASK bit is 1 and writes it
back as one step, so an exposure that orders change in the meantime is kept
when bit 0 of the mask is 0. An order of ``a`` that arrives while the command
waits is held until it completes.

Resets
------

Each reset pin is asynchronous and active low. Inside, each domain's reset is
asserted and released through its own two-flop synchronizer, so the domain's
logic stays in reset for two clocks of its own after the pin rises. Every
clock must run while its reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - reset
     - minimum low time
     - what a reset of this domain alone does
   * - ``core_rst_n``
     - 80 core cycles
     - Flushes the merge, check lanes, window, reorder buffer, egress and reject
       report, and both ingress buffers. The sequence number returns to 0
       and CTRL to 0, so both lanes stay disabled until software enables
       them. Exposures in the table then still include orders that were
       accepted but never sent, so software must rewrite them before it
       enables a lane. A table command in progress is answered with ERROR, which does not
       tell whether it had already reached the table.
   * - ``rxa_rst_n``, ``rxb_rst_n``
     - 64 cycles of that lane's clock
     - Discards the order being received, clears the lane's counters, and
       makes the core discard the lane's buffer. The merge does not wait for
       a lane in reset. Orders already numbered are not affected. A read of
       the lane's counters during the reset returns the count before the
       reset or 0, and 0 once the reset has ended.
   * - ``hresetn``
     - 8 hclk cycles
     - Resets the AHB slave and its hclk registers. A table command that is
       still waiting for its account is abandoned, and the answer of one
       that has taken effect is discarded, so a command cut by this reset
       takes effect once or not at all. A CTRL write cut by this reset takes
       effect or not, and a read command cut by it leaves TBL_DATA unchanged.
       CTRL and the core's state are kept.

A lane or core reset discards the order that each lane affected is receiving,
and the beats of that order that come after the reset count as framing
errors.

While a domain is in reset, including the two clocks after its pin rises, no
port behind it takes a transfer. Ingress beats of a lane are ignored while the
lane or the core is in reset, and for up to 4 rx clocks after the core leaves
reset, while the core's state crosses to the lane. ``tx_valid`` and ``rej_valid`` are 0 from the
first core edge after the core's synchronized reset asserts until it ends.
An AHB transfer whose address phase falls while the slave is in reset gets
an ERROR response, and so does a transfer to a core register or TBL_CMD while
the core is in reset. The minimum low times cover the round trip
that each reset needs: its state flag crossing to the other domains, their
flushes, and the way back (see the specification). Resets may be asserted
alone or at once. Two resets that overlap must overlap for at least the
shorter of their minimum low times. At power-up all four must be asserted
together.
