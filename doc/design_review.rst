Design review
=============

The plan was reviewed against the requirements before design work began. Each
finding below was shown with a concrete failing case, and the plan now carries
its fix. The last two rows come from a later reading of the plan. Bench runs are
named by their ``+test`` argument, and the models are those of the
specification (Protocol models).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - DR-01
     - A write pointer that counted words moved two words for every order, so
       one update flipped two Gray bits, and a core edge between them read a
       wrong count and replayed stale words as orders. A one-sided reset that
       cleared a pointer moved it many steps at once.
     - high
     - Items take two-word slots and the pointers count slots, one Gray step a
       clock in every case. Pointers are cleared only while both domains are
       in reset, and a flush steps the read pointer.
     - RTL assertions, checked in every bench run, that each Gray pointer moves
       one bit a clock and that the write pointer's synchronized copy moves one
       bit between core samples. ``workload``, ``reset_alone`` and ``reset_min``
       with the rx clocks at several phases against ``core_clk``. Message
       model with one-sided resets. Sign-off crossings check.
     - pass: the assertions held in all eleven bench runs at commit 11d3d19, and the message model found no error
   * - DR-02
     - An order allocated in the cycle in which an older order of its account
       committed missed that commit's broadcast, and the committed entry kept
       no final exposure to forward. The younger order was checked on a stale
       exposure, and its write-back erased the older notional. A table command
       had the same one-cycle race with its window check.
     - high
     - The committing entry keeps its final exposure, the broadcast also
       matches the entry being allocated, and a table command holds dispatch
       from one cycle before its window check.
     - Pipeline model, with these cycles reachable. ``same_account`` (orders of
       one account dispatched 6, 7 and 8 cycles apart) and ``table`` (a table
       command in each of those cycles).
     - pass: pipeline model, no error in 7,645,218 states; ``same_account`` and ``table`` passed. The model also shows that while write-backs take the bank at once the broadcast changes no result; it is kept (specification, Protocol models)
   * - DR-03
     - Lane reads have the lowest bank priority. A lane on a fixed six-cycle
       schedule latched read data from a write cycle, or finished late and was
       committed after a younger order.
     - high
     - Lane reads are requested and granted, and a lane stalls until granted.
       Only the oldest entry commits.
     - ``single_bank``, which measures throughput with bank waits. RTL
       assertions that commits and write-backs follow sequence order, checked
       in every run.
     - pass: ``single_bank`` gave 416.6 orders per 1,000 cycles, and the window's order assertions held
   * - DR-04
     - A table write stored a whole record, including an exposure that software
       had read earlier, so orders accepted in between were lost from the
       exposure.
     - high
     - Table writes carry a field mask, and the core reads, merges and writes
       the record under one hold. Table reads return one 128-bit snapshot.
     - ``table``, which changes an account's limits while its orders flow and
       checks the exposure against the reference model.
     - pass: ``table`` passed
   * - DR-05
     - Resets are synchronous, so flops behind a closed clock gate saw no edge
       in reset, left it with random valid bits and produced phantom orders.
     - high
     - The synchronized reset forces every clock-gate enable on.
     - Four-state Icarus run from a random state with every gate closed.
       ``reset_alone``.
     - pass: ``reset_alone`` passed; the four-state run (``make xprop``) passed
       and failed on a ROB group clock gate that reset does not force on (run
       record own_checks). It starts from X, which is stricter than a random
       start.
   * - DR-06
     - The minimum reset length covered one synchronizer, but clearing a
       handshake takes a round trip. A short core reset let the core act on a
       stale request that the slave had already answered with ERROR, and left a
       stale acknowledge for the next access.
     - high
     - Each minimum length is derived from its round trip, and every handshake
       re-arms after a reset of either side.
     - Message model with resets on either side. ``reset_min``, with resets at
       the minimum length, alone and together, in each cycle of a transfer
       between clocks.
     - pass: message model; ``reset_min`` passed
   * - DR-07
     - The slave leaves reset two ``hclk`` cycles after ``hresetn`` rises, so a
       transfer in the first cycle after the release was sampled by flops still
       in reset and completed OKAY with nothing done.
     - high
     - Transfers in that window get wait states and ERROR, and ingress beats
       in it are ignored. The interface specification states the lag.
     - ``reset_alone``, with an access and a beat in the first cycle after each
       reset ends.
     - pass: ``reset_alone`` passed
   * - DR-08
     - The latency budget left out the wait for the other lane's heartbeat.
       With a heartbeat every 8 beats an uncontended order could leave after
       about 26.5 cycles.
     - high
     - The interface specification sets the longest heartbeat interval, and the
       budget carries the wait. At an interval of 4 rx cycles the
       specification's budget comes to 23.7 cycles.
     - ``latency`` at that interval, which prints ``FIGURE latency_cycles``
       for the locked goal.
     - pass: 21.5 cycles in ``latency``
   * - DR-09
     - With matched output paths of about 174 ps at SS, the 5% derates leave
       only about 5 ps of the egress window after 32 ps of setup uncertainty.
     - high
     - The 67 output flops and the ``tx_clk`` driver share one leaf net, each
       output passes at most one small buffer, and the unshared delay is kept
       near 60 ps with fast-threshold cells. The window is derived with OCV.
     - Sign-off port budgets at SS and FF, and the pin-skew table at both
       corners, first at placement.
     - pass: on the routed database of run route-6 sign-off's port
       budgets hold at SS, TT and FF, after the final stage's trim of each
       output's inverter and port buffer, and every output is 9.6 to 14.9 ps
       (SS) and 3.3 to 8.9 ps (FF) ahead of ``tx_clk`` at its pin (clock
       tables pass). In route-3 the outputs had spread over about 13 ps and
       missed by up to 2.3 ps (run records route_third, route_fourth)
   * - DR-10
     - A central bank row left 19 um bands for the lanes and put the read-data
       pins up to 150 um from them.
     - medium
     - The bank row is flush against the north edge, with the lanes and the
       crossbar in one band beneath it.
     - First placement, comparing density, congestion and bank-to-lane paths
       with a central row.
     - pass: north row -308.8 ps, central row -451.5 ps at placement (run record dr10_bank_row)
   * - DR-11
     - The plan assumed a two-clock register-file view that the kit does not
       have. The kit's ``fakeregfile_128x64`` has separate write and read
       clocks and is 8.36 x 33.6 um.
     - medium
     - The kit's register file is used with a behavioural model of our own,
       because the kit's model has other ports.
     - Sign-off macros check (LEF, Liberty and model agree on pins), and
       gate-level simulation with the model.
     - pass: the macros check and the gate-level runs from zeros, ones and
       three random starts passed in the whole sign-off runs of route-2,
       route-3 and route-6
   * - DR-12
     - The unit table summed to 38,300 cells, not 41,000, and left out the hold
       buffers, which the specification now counts at about 6,900 cells.
     - medium
     - Corrected, with hold buffers on a line of their own. ``N_LANES`` stays
       within 3 to 6, and at 4 or more for throughput.
     - Cell counts at the first synthesis and the first placement, recorded in
       the run table.
     - done: 59,443 synthesized and 60,439 placed at four lanes (run
       place-3). In run route-6, 61,971 synthesized and 63,596 after
       routing, with 2,142 hold buffers (run record route_sixth)
   * - DR-13
     - A 40-bit exposure sum wraps, so an order far over its limit could pass
       and store a small exposure.
     - low
     - Sums are 41 bits, and a carry is a credit reject.
     - ``exposure_top``, with sums near the top of the range.
     - pass: ``exposure_top`` passed
   * - DR-14
     - While the merge is stalled, an idle lane's heartbeats queue in its
       buffer until every slot is taken, so its next order is dropped. The
       backlog then takes over a hundred cycles to clear.
     - high
     - A heartbeat is stored only while fewer than 8 slots are in use.
     - ``idle_lane``.
     - pass: ``idle_lane`` passed
   * - DR-15
     - A core reset flushes orders that were accepted but not yet sent, while
       their notional stays in the account's exposure, so the accounts stay
       charged for orders that never left.
     - medium
     - CTRL is cleared by a core reset, so the lanes stay closed, and software
       must rewrite the exposures before it enables them again.
     - ``reset_alone``.
     - pass: ``reset_alone`` passed

Sell-only ECO
-------------

The sell-only change of release 1.1 was reviewed in the same way, against
the interface specification and the landed design, before the ECO was built.
Its rows have the prefix EC.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - EC-01
     - The window keeps two reason bits per entry and in the commit stage, so
       a lane's reason 5 (binary 101) would reach the reject report as 1.
       The lanes never receive the order's side, so they cannot form the
       check at all.
     - high
     - Dispatch sends the side to every lane, and the reason is three bits
       wide from the lanes through the entries to the commit stage, whose
       zero test takes all three bits.
     - Directed sell-only cases in each lane of the patched bench, and the
       ECO's sign-off (bench on RTL and netlists, equivalence of the ECO's
       database with the patched RTL).
     - pass: bench on the patched RTL (18 of 18 items, ``sell_only`` run);
       the sign-off of run eco-4's database ended in SIGNOFF PASS at
       ``rcs_sell_only``, with equiv and rtl against the patched RTL and the
       12 bench runs on the synthesized and the final netlist
   * - EC-02
     - The routed database of release 1.0 is not committed, and a clean build
       gives the current flow's database, so an ECO written against object
       names or coordinates of one build fails or changes the wrong cells on
       another.
     - high
     - The ECO starts from the routed database that the same ``make`` run
       builds, finds every object by query on RTL register names and their
       connections, and records the start database's SHA-1.
     - ``make eco`` from a clean build, and a second ECO run from the same
       start database compared with the first.
     - pass: runs eco-2 to eco-4 started from route-10's database (sha1
       30b93726) and found every object by query; runs eco-5 and eco-6
       repeated eco-4 from the same database with the same routed and final
       databases, netlist, DEF, SPEF and scan chain list (``make
       eco-repeat``)
   * - EC-03
     - Release 1.0 left flags bit 121 free and the bench writes the flags at
       random, so about half of the enabled accounts would become sell-only
       and the workload would measure a different mix.
     - medium
     - The bench sets bit 121 at a stated rate of its own and writes bits
       127:122 as 0. The workload still measures the throughput.
     - ``workload`` and ``single_bank`` of the patched bench.
     - pass: 416.62 and 416.6 orders per 1,000 cycles, with 179 of 4,000
       and 137 of 2,400 orders rejected for reason 5
   * - EC-04
     - Mask bit 4 replaces the whole flags byte, so software that writes
       bit 121 alone clears the enable bit 120 and disables the account.
     - low
     - The interface specification gives the flag change as a read, a change
       of the one bit and a write with mask bit 4.
     - The patched bench's flag-change run, which makes an account sell-only
       and back while its orders flow.
     - pass: ``sell_only`` passed, 20 flag changes on account 860


Lane-counter ECO
----------------

The fault in the first row was found in the landed design after release 1.0,
from the RTL and the constraints, and the other rows came from checking the
remaining Gray crossings and the new checks. Their rows have the prefix LC.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - LC-01
     - Lane A has counted 341 framing errors (Gray 0x01FF). A lane reset
       clears the count to 0 in the rx clock in which the lane's run flag
       falls, and the nine changing bits reach the core's synchronizer spread
       over up to 1 ns. A core edge that still sees bit 8 set makes the core's
       copy 511, which an A_FRAMING read returns: a count the lane never had.
       The dropped counts fail alike.
     - medium
     - The rx side clears the counts four rx clocks into the reset, and the
       core's copies load 0 from the cycle after it sees the run flag low.
     - RTL assertions that a synchronized count changes by more than one bit
       only after the core has seen the lane in reset for a whole cycle. The
       ``reset_alone`` case with multi-bit counts and reads through a minimum
       lane reset, ``reset_min``. The ECO's sign-off.
     - pass on the patched RTL (18 of 18 items); the unmended RTL fails
       ``reset_alone`` and ``reset_min`` at these assertions
   * - LC-02
     - The sign-off's crossing entry for the slot pointers gave one Gray step
       per clock as the reason, but a joint reset clears the write pointer
       and loads the read pointer in one jump each.
     - low
     - None in the logic: in a joint reset the other side ignores the pointer
       or loads it in every cycle until the overlap of the resets has let it
       settle (specification, Joint resets). The reason now says so.
     - RTL assertions that a multi-bit change of either synchronized pointer
       comes only while its reader ignores or reloads it, and that the write
       pointer is stable for three cycles when the reloading ends.
       ``reset_min`` with joint resets.
     - pass: every bench run on the patched RTL
   * - LC-03
     - The new checks armed as the others do, two cycles into both resets,
       failed from random start states, because the synchronizers have no
       reset and hold random words until the resets' clears reach them.
     - low
     - The Gray checks start 31 cycles later.
     - Runs from random start states (Verilator's random reset).
     - pass: 50 runs of ``reset_min``, ``reset_alone``, ``random``,
       ``framing`` and ``idle_lane``, seeds 1 to 10
