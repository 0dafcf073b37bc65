Unit interfaces
===============

The top level ``rtl/rcs.sv`` connects the units below, and its port lists are
the ones that each unit has. Every signal is active high unless its name ends
in ``_n``. ``rst`` is the core domain's synchronized reset. A unit registers
its outputs unless the table says otherwise, and every timing below is in core
cycles with the bank granted at once. The units together must keep to the
latency budget in the specification (about 21 core cycles from the last
ingress beat to the second egress beat, before the wait for the other lane).

Conventions
-----------

- A ``valid``/``ready`` pair transfers at a rising edge where both are 1.
  ``valid`` never waits for ``ready``.
- Control flops take the domain's synchronized reset, synchronously.
  Datapath and SRAM-facing flops have no reset.
- Clock gates are instances of ``rcs_icg`` whose enable is forced on while
  the domain is in reset, and whose test enable is ``scan_en``.
- Crossings use ``rcs_sync2`` (two flops, no logic between them, no reset).
  Nothing but the second stage's output is read.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - function
   * - ``rcs_reset_sync``
     - ``clk``, ``rst_n_i``, ``rst_o``
     - two flops clocked by ``clk`` with no reset of their own; ``rst_o`` is 1
       from the second edge after ``rst_n_i`` falls to the second edge
       after it rises
   * - ``rcs_sync2 #(W)``
     - ``clk``, ``d[W-1:0]``, ``q[W-1:0]``
     - two-flop synchronizer
   * - ``rcs_icg``
     - ``clk``, ``en``, ``test_en``, ``gclk``
     - ``ICGx1_ASAP7_75t_R`` (ENA = ``en``, SE = ``test_en``)
   * - ``rcs_bank``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``,
       ``rdata[127:0]``
     - ``fakeram_256x128``; ``rdata`` is valid in the cycle after a read
       (``ce`` 1, ``we`` 0) and unknown otherwise
   * - ``rcs_regfile``
     - ``wclk``, ``we``, ``waddr[6:0]``, ``wdata[63:0]``, ``rclk``, ``re``,
       ``raddr[6:0]``, ``rdata[63:0]``
     - ``fakeregfile_128x64`` with the write mask at all ones; ``rdata`` is
       valid in the ``rclk`` cycle after a read and unknown otherwise, and a
       read of the word written at the same edge returns unknown

The behavioural model of ``fakeregfile_128x64`` is ``tb/fakeregfile_128x64.sv``
(ports as the kit's LEF: ``wclk``, ``wen_in``, ``waddr_in[6:0]``,
``wdata_in[63:0]``, ``wmask_in[63:0]``, ``rclk``, ``ren_in``, ``raddr_in[6:0]``,
``rdata_out[63:0]``).

Ingress (``rcs_ingress``, two instances)
----------------------------------------

The rx side holds the lane's reset synchronizer, the 35 capture flops (no
reset), beat assembly, the framing and dropped counters, the write pointer
and the buffer's write port. The core side holds the read pointer, the head
slot and the flush logic.

Slots. Slot ``s`` holds words ``2s`` (order bits 63:0) and ``2s+1`` (order
bits 127:64). Bit 83 of the order (bit 19 of word 1) is replaced in the buffer
by the slot kind, 1 for a heartbeat. A heartbeat writes only word 1, with its
timestamp in bits 63:32 and the kind bit in bit 19, so that heartbeats on
consecutive rx clocks need one write each. Word 1 is written with the last
beat, and the write pointer steps at the edge after the last beat's word is
written. The core side reads word 1 of a slot first.

Pointers. ``wptr`` (rx domain) and ``rptr`` (core domain) are 7-bit Gray
codes of slot counts. The buffer is full when the binary difference is 64.

Run flags. ``rx_run`` is 0 while the lane is in reset and crosses to the
core. ``core_run`` comes from the top and crosses to the rx side.

.. list-table::
   :header-rows: 1

   * - condition (rx side)
     - action
   * - lane in reset for 4 clocks or more, core seen in reset
     - ``wptr`` cleared to 0, assembly idle
   * - lane in reset, otherwise
     - ``wptr`` held, assembly idle, counters cleared
   * - lane running, core seen in reset
     - beats ignored, order in progress discarded, ``wptr`` held
   * - both running
     - normal operation

.. list-table::
   :header-rows: 1

   * - condition (core side)
     - action
   * - core in reset, lane seen in reset
     - ``rptr`` loaded with the synchronized ``wptr``
   * - core in reset, lane seen running
     - ``rptr`` steps one slot toward the synchronized ``wptr`` each cycle
   * - core running, lane seen in reset or ``lane_en`` 0
     - ``rptr`` steps toward the synchronized ``wptr`` (flush), head invalid
   * - both running, ``lane_en`` 1
     - normal operation

Outside joint reset a pointer moves at most one Gray step per clock.

Core side ports.

.. list-table::
   :header-rows: 1

   * - signal
     - function
   * - ``head_valid``, ``head_kind``, ``head_ts[31:0]``, ``head_order[127:0]``
     - the oldest slot of the buffer, 1 for a heartbeat; ``head_order`` has
       bit 83 at 0 and is only meaningful for an order
   * - ``head_pop``
     - from the merge, combinational, only with ``head_valid``; the next slot
       is shown no later than 2 cycles later when it is in the buffer
   * - ``active``
     - ``lane_en`` and the lane seen running, registered
   * - ``framing[15:0]``, ``dropped[15:0]``
     - the rx side's counters, kept in Gray code there, synchronized and
       converted to binary

``head_valid`` rises no later than 3 cycles after the synchronized write
pointer shows a new slot in an empty buffer. A backlogged lane shows one slot
per 2 cycles or better.

Merge (``rcs_merge``)
---------------------

Combinational from the head registers to ``head_pop`` and the output
register. ``m_valid`` with ``m_order``, ``m_lane`` (0 for A) and ``m_seq``
is a one-entry output register, refilled in the cycle it is taken. Rules as
the interface specification gives them: both lanes active need both heads,
the older timestamp wins in 32-bit serial arithmetic, A wins a tie, a winning
heartbeat is popped and nothing is sent. An inactive lane is left out.
``seq_next`` is the next sequence number.

Dispatch (``rcs_dispatch``)
---------------------------

Takes the merge's order when the window entry ``seq mod 16`` is free
(``win_free``), a check lane is idle (the lowest idle one is used),
``rob_space`` is 1, and no table command holds the order's account. In that
cycle it asserts, all registered for the next cycle:

- ``alloc_*`` to the window (entry ``seq[3:0]``, ROB index ``seq[6:0]``,
  account, check lane),
- ``lane_start`` (one-hot) with ``start_*`` (quantity, price, account,
  ``start_age`` = ``seq[4:0]``, ``start_win_idx`` = ``seq[3:0]``),
- ``rob_wr_*`` (index ``seq[6:0]``, the order, the ingress lane).

One order a cycle at most.

Table commands. ``tbl_req`` (level, from the AHB unit) with ``tbl_write``,
``tbl_account``, ``tbl_mask`` and ``tbl_wdata`` is held until ``tbl_done``
(one cycle, with ``tbl_rdata`` for a read) or until ``tbl_abort`` rises, which
drops the command. From the cycle in which ``tbl_req`` is first seen, orders
of ``tbl_account`` are not dispatched (``hold_valid``, ``hold_account``). The hold is
registered, so ``hold_match`` covers it from the second cycle on, and dispatch
then waits until ``hold_match`` (some window entry of
that account is valid) is 0, then makes the bank access through ``t_req``
(``t_account``, ``t_write``, ``t_wdata``; ``t_gnt`` in the same cycle,
``t_rdata`` in the cycle after a granted read). A read takes one granted read;
a write takes a granted read, the merge of the masked fields and a granted
write. ``tbl_done`` then pulses and the hold ends.

Check lane (``rcs_lane``)
-------------------------

A lane takes one order on ``start`` when ``idle`` and returns its result
6 cycles later when its read is granted at once. ``idle`` rises one cycle
before ``res_valid``, so that dispatch can start the lane's next order in the
cycle of the result and the lane turns over in 6 cycles. Its read asks ``rd_req`` with ``rd_account`` and
``rd_age`` (``start_age``); ``rd_gnt`` comes in the same cycle and
``rd_data`` is valid in the next. The lane holds the request until granted.
In parallel it forms the 40-bit notional in registered stages.

``res_valid`` is one cycle, with:

- ``res_win_idx``, the window entry,
- ``res_reason``, 0 when the per-order checks pass, else 1 (disabled), 2
  (quantity) or 3 (price), the first that fails,
- ``res_record``, the record read,
- ``res_notional``,
- ``res_sum``, the read exposure + notional (41 bits),
- ``res_credit_ok``, ``res_sum`` at most the credit limit with bit 40 clear.

The lane's datapath is clock-gated when idle.

Window and commit (``rcs_window``)
----------------------------------

Sixteen entries indexed by ``seq[3:0]``. ``win_free[i]`` is 1 when entry ``i``
holds nothing. Each entry keeps the account, ROB index, check lane, the lane's
result, a forwarded exposure with its valid bit, and after commit its final
exposure and a committed bit.

- Allocation. An entry allocated while a valid entry of the same account is
  in the window takes the stored final exposure of the youngest such entry,
  valid only if that entry has committed. This includes an entry that
  commits in the allocation cycle.
- Commit. The oldest entry commits in the cycle after its lane result is
  stored, or later, never out of order, one a cycle. With a valid forwarded
  exposure the credit check is redone on it in the commit cycle (replay),
  otherwise the lane's result stands. The final exposure (new if accepted,
  else old) is stored in the entry and written into the forwarded exposure of
  every younger valid entry of the account, and of the entry being allocated
  in that cycle, with valid set.
- Commit outputs ``cm_*`` (one cycle): ROB index, accept, reason (1 to 4, 0
  when accepted), check lane.
- Write-back. An accepted commit sends ``wb_valid`` with ``wb_account`` and
  the record with the new exposure in the next cycle. The table always takes
  it at once. The entry is freed after ``wb_valid``; a rejected entry is freed
  after its commit.
- ``hold_match`` is 1 when any valid entry has ``hold_account``, registered.

Account table (``rcs_table``)
-----------------------------

Four ``rcs_bank`` instances, account ``a`` in bank ``a[1:0]`` at address
``a[9:2]``. Each bank serves one access a cycle, in this order: write-back,
table command (``t_req``), then lane reads, oldest ``rd_age`` first (5-bit
serial compare). Grants are combinational from the registered requests; bank
inputs are driven from the grant in the same cycle, and the read data goes
back to the granted lane (``rd_data``) or to dispatch (``t_rdata``) in the
next cycle.

Reorder buffer, egress and reject report
-----------------------------------------

``rcs_rob`` holds the orders in two ``rcs_regfile`` instances (bits 63:0 and
127:64) written at dispatch, and 128 verdicts in flops written at commit.
``rob_space`` is 1 when entry ``seq[6:0]`` of the next dispatch is free. It
drains in sequence order: once the oldest entry has its verdict it reads both
register files, and then hands an accepted order to ``rcs_egress``
(``eg_valid``/``eg_ready``, ``eg_order``) or a rejected one to
``rcs_reject`` (``rj_valid``/``rj_ready``, ``rj_record``, laid out as the
interface specification gives it, with the drain's own sequence count). The
ROB entry is freed when its order is handed on.

``rcs_egress`` sends an order as two beats in two cycles from output flops
with no logic after them, and takes the next order right behind it.
``tx_clk`` is ``core_clk`` passed to the pin. ``rcs_reject`` is an 8-entry
FIFO whose output flops drive ``rej_data`` and ``rej_valid``.

AHB slave (``rcs_ahb``)
-----------------------

hclk side: its reset synchronizer, the AHB-Lite slave, ID, STATUS, CONFIG,
TBL_ACCOUNT, TBL_MASK and TBL_DATA. Core side: CTRL (``lane_en``), the reads
of the counters and ``seq_next``, and the table command (``tbl_*``). An access
that needs the core crosses by a four-phase handshake: the hclk side holds
the address, data and command, and raises ``req``; the core side acts,
holds its answer and raises ``ack``; the hclk side ends the transfer and
drops ``req``; the core drops ``ack``. The receiver ignores ``req`` until it
has seen it low after its own reset (a low ``req`` seen while the hclk side is
in reset counts), and the sender raises no ``req`` until it
sees ``ack`` low. A core that is seen in reset, or that goes into reset
during the handshake, gives ERROR. An hclk side seen in reset makes the core
drop a waiting table command (``tbl_abort``) and its ``ack``.
