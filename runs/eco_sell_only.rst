Sell-only ECO
=============

The sell-only change is applied by ``eco/sell_only/eco.tcl`` to the routed
base database of run route-10 (``6_final.odb``, sha1
30b937264138107ca1553ab44bd7e040044081fd), which ``make gds`` built from the
frozen RTL and flow. The patched RTL was synthesized with the base's script
for the equivalence check: 62,781 cells against the base's 61,971, since the
mapper restructures the whole netlist, which the ECO does not copy.

Edits
-----

Run eco-0 tried the edit and placement steps on the base's global-route
database. The script found every register by its RTL name and the three
cells of the commit's zero test by their inputs:

::

   ECO: 58 cells of the bit-0 reason logic copied for bit 2
   ECO: zero test _106851_ (AND3x1_ASAP7_75t_R) pin A takes bits 1 or 2
   ECO: zero test _089801_ (AND3x1_ASAP7_75t_SL) pin A takes bits 1 or 2
   ECO: zero test _090080_ (OR4x1_ASAP7_75t_SL) pin A takes bits 1 or 2
   ECO: 111 cells added, 25 registers

The two AND3 cells form the accept and the reason-4 test, and the OR4 the
zero test inside the final exposure's select, which matches the base
netlist's structure. With the base cells locked, legalization moved the 111
new cells by 4.2 um at most. The same lines, and 284 nets to route again,
came from every later run on route-10's routed database. No new register
was short of the 15 ps hold margin with global-route parasitics, so no hold
buffer was added.

Detailed routing
----------------

Run eco-1 stopped ten minutes into detailed routing:

::

   [ERROR DRT-1231] Pin u_window.g_entry\[6\].slack_q\[24\]$_DFF_P_/SE does not have access point

That pin is on a scan-enable net that the ECO did not touch (``net10264``),
and no new cell lies within 1 um of it in its row. The router computes access
points only for the pins of the nets that it must route, and it had ripped
up this net beside the changed ones. The script now catches DRT-1231, takes
the wires off every net of the cells within 5 um of each named pin, and runs
the router again. Run eco-2 needed one such round and then routed, with 1,056
nets routed again in all, no antenna violation and 1,376 violations that the
router kept from the start of its first pass to its 64th iteration:

::

   [INFO DRT-0199]   Number of violations = 8051.
   [INFO DRT-0199]   Number of violations = 2341.
   [INFO DRT-0199]   Number of violations = 2073.
   [INFO DRT-0199]   Number of violations = 1435.
   [INFO DRT-0199]   Number of violations = 1376.

Run eco-2's results were then lost: a later ``make`` saw the bench patch
change, which was then part of the ECO step's key, and started the ECO again
in the same folder. The step is now keyed on the script, the flow and the
start database only, and run eco-3 is the same ECO run again.

The router's own check of the base database (``drt::check_drc`` on
route-10's ``6_final.odb``) reports 1,105 markers as well (717 end-of-line
keep-out, 145 metal spacing, 116 corner spacing, 90 end-of-line spacing, 37
minimum width), in a database that sign-off judged clean in its routing and
DRC checks.

Run eco-3
---------

Run eco-3 is ``scripts/eco_run.py sell_only --cores 8`` on route-10's
database, started with no ECO results present. It repeated eco-2 line by
line: 111 cells added (25 registers, 24 lane cells, 58 copied cells, 4 in the
commit stage), no hold buffer, one extra route round for the same pin, 1,056
nets routed again, no antenna violation, and the same 1,376 router markers.
The base's finish stage changed no cell's flavor for setup at SS
(``Setup repair: 0 cells changed flavor``), and wrote the final database and
GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - eco-3
   * - cells added
     - 160 at most
     - 111 (script count)
   * - base cells moved
     - none
     - none, base cells locked
   * - nets whose wires were taken off
     - 600 at most
     - 1,056 (284 changed, 772 beside the DRT-1231 pin)
   * - router markers
     - none
     - 1,376: 628 end-of-line keep-out, 560 shorts, 64 metal spacing,
       61 end-of-line spacing, 46 cut spacing, 17 cut shorts

What failed:

- Of the 1,376 markers, 1,239 lie on nets with a pin on a new cell. The
  other 137 include changed nets that this count missed (the new registers'
  outputs and the clock leaves that they joined, such as a short of
  ``_014087_`` with ``g_lane[1].u_lane.operand_clk`` on M2) and the core_clk
  trunk ``clknet_0_core_clk``. They appear in
  the first pass and none was removed in 64 iterations, so the router did
  not rip up the wires it kept against the new routes. Run eco-4 found that
  they are not in the layout that the router writes (below).
- The script named each new cell's output net like the cell. Verilator and
  Yosys reject such a netlist, so the scan shift check stopped at its
  Verilator build and sign-off's netlist checks could not read the ECO's
  netlist. The script now names those nets with a ``_y`` suffix and the
  copied cells and nets with distinct prefixes. This change has not been
  run yet.
- The 772 nets beside the DRT-1231 pin put the nets-rerouted figure over the
  goal of 600 that the estimate set. The goal stays.
- Each lane's new inverter for the order's side sits beside the lane and
  reads ``u_dispatch.rob_wr_order[82]`` across the block, so the inputs of
  the four inverters reach 640 ps of slew at SS (limit 320 ps).

Sign-off of run eco-3
---------------------

``signoff run signoff/rcs_sell_only.toml`` on eco-3's database ended in
SIGNOFF FAIL with 18 checks passed. The layout checks passed: placement,
grid, macros, routing (5 of 5, no open or short), DRC (0 judged markers in
63 windows, 34,106 stock markers), LVS, and the timing checks slack (setup
+1.806 ps and hold +1.759 ps at SS, the base's figures), clocks, sdc,
constrained, exceptions and corners. The router's 1,376 markers are
therefore not shorts in the layout that sign-off extracts, and their cause
in the router stays to be found. The patched RTL passed bench (18 of 18,
416.62 orders per 1,000 cycles, 21.5 cycles of latency), coverage and
mutants (survivors 7, 23, 107 and 108, as in the specification).

Every check that reads the final netlist stopped at its first new cell
(``Cannot add cell \eco_sell_only_commit_2 because a signal with the same
name was already created``): equiv, rtl, structure, crossings, frozen,
power, IR and the final netlist's gate simulation. The goals had no figure,
since the frozen check measures them, and the parasitics check missed the 25
new nets with such names. Electrical failed on the side inverters' slew
(640 ps at SS), and the record check on a missing row. The project's own
checks on the database: the clock tables passed (84 judged figures), the
four-state run on the patched RTL passed, and the scan shift stopped at
its Verilator build of the same netlist.


Run eco-4
---------

Three changes to ``eco/sell_only/eco.tcl`` after eco-3:

- New output nets are named ``<cell>_y`` and ``<register>_qn``, and the
  copied cells and their nets ``eco_sell_only_bit2_cell<id>`` and
  ``eco_sell_only_bit2_net<id>`` (the ids of the start database's objects
  that they copy).
- The side bit reaches the lanes through one INVx3 beside
  ``u_dispatch.rob_wr_order[82]`` and one BUFx4f placed at the mean of the
  four lanes' ``qty[0]`` registers, which drives the four ``side``
  registers. With the INVx3 alone driving the four registers, a trial to
  global route on route-10's database read 322.6 ps of slew at two ``side``
  D pins (limit 320 ps) with global-route parasitics; with the buffer, the
  worst pin of a new cell read 237.7 ps there.
- At DRT-1231 the script first takes the wires off the named pin's net
  alone, and goes on to the nets of the cells around the pin only if the
  same pin stops the router again.

Run eco-4 is ``make eco`` (``scripts/eco_run.py sell_only --cores 8``) on
route-10's database (sha1 30b937264138107ca1553ab44bd7e040044081fd), with
the synthesis of the patched RTL up to date from eco-3. It added 109 cells
(25 registers, 20 lane cells, the two side cells, 58 copied cells, 4 in the
commit stage), no hold buffer, and took the wires off 283 nets: 282 whose
pins changed, and the scan-enable net of the same DRT-1231 pin as in eco-3,
after which the router ran to its end in one more round. The router again
kept a fixed set of markers from its first pass through 64 iterations,
1,261 of them (560 shorts, 530 end-of-line keep-out, 63 metal spacing, 55
end-of-line spacing, 41 cut spacing, 12 cut shorts). The finish stage
changed no flavor (``Setup repair: 0 cells changed flavor``, ``Egress trim:
0 cells changed flavor``).

Router markers
~~~~~~~~~~~~~~

The router's checker run afresh on eco-4's routed database
(``drt::check_drc -box`` on ``5_route.odb``) in the six 20 um squares that
hold 938 of the 1,261 markers found 129 markers and no short: 78 end-of-line
keep-out, 17 metal spacing, 14 corner spacing, 12 end-of-line spacing and 8
minimum width. The same checker on the base's final database finds 141
markers of those five kinds in those squares; they are the false markers at
the checker's tile edges that sign-off leaves out. One of the router's
shorts, between ``_020295_`` and ``_020296_`` at (35.851, 19.278) on M2, was
read in the database itself: the two wires lie on neighbouring M2 tracks,
18 nm apart. Sign-off's routing check, which runs the router's checker
afresh on the whole final database and traces every wire, found no marker
and no short. The 1,261 markers therefore belong to the incremental
router's own state and not to the layout that it writes. Why the router
reports them was not found.

Sign-off of run eco-4
~~~~~~~~~~~~~~~~~~~~~

The first ``signoff run signoff/rcs_sell_only.toml`` on eco-4's database
passed every check that judges the design. It ended in SIGNOFF FAIL only on
the pending rows of eco-3, under which nothing failed any more, and on the
frozen check's exception for fill, which matched no change. Those rows and
the exception were removed.

- equiv: the final netlist against the patched RTL's synthesis, passed;
  rtl passed, with 4 of 30,290 compare points resting on random cycles.
- gatesim: the patched bench's 12 runs on the synthesized and the final
  netlist; bench 18 of 18, coverage, mutants 28 of 30 (control 18 of 20).
- frozen: ports, pins, pin order, outline and placement unchanged;
  cells added 109, removed 0, resized 0, moved 0, nets rerouted 557.
- electrical: worst data slew 291.8 ps at SS, on a base cell's pin
  (``_092934_/A3``); no pin over a limit in either mode at SS, TT or FF.
- slack: setup +1.806 ps and hold +1.759 ps at SS, the base's figures.
- routing 5 of 5, DRC (0 judged markers in 63 windows), LVS, power, IR,
  parasitics, crossings, structure and clocks passed.

Sign-off counts 557 nets whose wires changed against the script's 283 nets
that lost their wires: the router also moved wires of other nets while it
routed those. The figure is under the goal of 600 that the estimate set
before the first run.

After the pending rows were removed, ``signoff run
signoff/rcs_sell_only.toml --record`` on the same database ended in
SIGNOFF PASS at ``rcs_sell_only`` (29 passed; antenna, rebuilt, levels and
faults not applicable) and wrote its figures to ``runs/signoff.csv``.

Before and after
~~~~~~~~~~~~~~~~

Base: route-10's sign-off at ``rcs`` and ``make clocks`` on its database.
ECO: eco-4's sign-off at ``rcs_sell_only`` (the ``--record`` run) and
``make eco-clocks``. Slack figures are sign-off's, clock figures the clock
tables' (late arrivals, propagated clocks, one session a corner).

.. list-table::
   :header-rows: 1

   * - figure
     - base (route-10)
     - ECO (eco-4)
   * - cells after routing
     - 63,602
     - 63,711
   * - cell area
     - 9,658.96 um2
     - 9,677.26 um2
   * - signal wire
     - 608,066 um
     - 610,194 um
   * - setup, func, SS (worst, the egress window)
     - +1.807 ps
     - +1.806 ps
   * - setup, func, SS, worst core_clk path
     - +5.312 ps (``g_lane[3]`` ``res_win_idx[1]``)
     - +9.552 ps (``g_lane[1]`` ``res_win_idx[0]`` to a window entry's result clock gate)
   * - hold, func, SS and FF (the FF path ends at a bank macro's data pin: estimate)
     - +1.758 and +8.887 ps
     - +1.759 and +8.554 ps
   * - worst data slew, SS
     - 287.1 ps
     - 291.8 ps
   * - clock slew, TT
     - 54.08 ps
     - 53.99 ps
   * - core_clk insertion and skew, SS
     - 244.5 to 301.9 ps, 57.4 ps (9,136 flops)
     - 244.5 to 302.2 ps, 57.8 ps (9,161 flops)
   * - core_clk insertion and skew, FF
     - 148.7 to 194.2 ps, 45.5 ps
     - 148.6 to 194.5 ps, 45.8 ps
   * - egress, worst offset to tx_clk, SS and FF
     - -14.9 and -8.9 ps
     - -14.9 and -9.0 ps
   * - SLVT share
     - 16.2% (10,299 of 63,602)
     - 16.2% (10,321 of 63,711)
   * - static IR, VDD and VSS (estimate)
     - 2.49% and 2.39%
     - 2.49% and 2.39%
   * - power at TT (estimate)
     - 53.50 mW
     - 53.55 mW

The own checks on eco-4's database (``make -k eco-checks``): the four-state
run on the patched RTL passed, the scan shift passed through 11 chains with
9,651 flops (``SCAN PASS: 0 failures``), and the clock tables passed (84
judged figures).

Run eco-5: the ECO repeated
---------------------------

Run eco-5 is ``make eco-repeat`` (``scripts/eco_repeat.py sell_only --cores
8``): the same script and the base's finish stage from the same start
database (route-10, sha1 30b93726), in a folder of its own, compared with
eco-4's results. An earlier attempt was killed by the kernel for memory
during its detailed route, while a sign-off run, the views' read-back and a
local CI run shared the machine; eco-5 ran beside the local CI run, the
views and their read-back, with no sign-off run.

::

   eco_repeat: 5_route.odb      built 41cc838582c646f79a158118a3c6c96d6661a907 repeated 41cc838582c646f79a158118a3c6c96d6661a907 same
   eco_repeat: scan_chains.txt  built bf473eaf40ac06d266cb97622d7fd1a0093186cc repeated bf473eaf40ac06d266cb97622d7fd1a0093186cc same
   eco_repeat: 6_final.odb      built 41cc838582c646f79a158118a3c6c96d6661a907 repeated 41cc838582c646f79a158118a3c6c96d6661a907 same
   eco_repeat: 6_final.v        built 66b9d269e70c54be0dce15f53093d980ae8fa5ff repeated 66b9d269e70c54be0dce15f53093d980ae8fa5ff same
   eco_repeat: 6_final.def      built 494f2d6671acbb1432764f7181f0e92920929437 repeated 494f2d6671acbb1432764f7181f0e92920929437 same
   eco_repeat: 6_final.spef     built 706ac23f2a5d16cac36adfed4c63238ba5ab5a31 repeated 706ac23f2a5d16cac36adfed4c63238ba5ab5a31 same
   eco_repeat: sell_only twice from start database 30b937264138107ca1553ab44bd7e040044081fd: the same results

The repeat printed the same script lines as eco-4 (109 cells, the same
DRT-1231 pin, 283 nets, 1,261 router markers). The first comparison found
the SPEFs different in their ``*DATE`` line alone, the time of extraction;
the comparison now leaves that line out, and the SHA-1 above is of the rest.
The GDS is not compared. With two lines of the repeat's ``scan_chains.txt``
swapped, the comparison reported ``1 of 6 results differ`` and exited 1.

Views of run eco-4's database
-----------------------------

``make eco-views`` on eco-4's final database wrote the views, with the early
models for min analysis beside each corner's model (``VIEWS PASS: 13 views``;
every one of the 356 clock-to-output tables of each early model earlier than
the model's). The read-back (``READBACK PASS: 13 views ... 19 arcs at 3
corners, 2 slews and 2 loads``, 3 minutes) matched the database within
0.9 ps on every figure, including the earliest arrivals, the hold values and
the egress slacks against forwarded ``tx_clk``, which the database gives
without CRPR for the comparison. With CRPR the database's egress slack is
14.1 ps (SS), 10.3 ps (TT) and 8.2 ps (FF) larger on each side, a credit that
no model carries (integration notes, Timing models). Two further DRC draws
on eco-4's GDS (``signoff run signoff/rcs_sell_only.toml --only drc --seed
2`` and ``--seed 3``, 63 windows each) judged no marker.

Run eco-6: the runner after its clean-up
----------------------------------------

Commit fbc778f moved the flow's make command, environment and ECO settings
of ``scripts/eco_run.py`` and ``scripts/eco_repeat.py`` into one definition,
which changes the ECO step's key. Run eco-6 is ``make eco`` with it on
route-10's database: the same script lines as eco-4 (109 cells, 283 nets, two
route rounds), and ``scripts/eco_repeat.py sell_only --compare-only`` found
its routed and final databases, netlist, DEF, SPEF and chain list equal to
those of run eco-5 (``the same results``). So three runs from one start
database gave one result.

``make -k eco-checks`` on eco-6's database, with the committed scripts,
then ran in 35 minutes and passed throughout: ``XPROP CHECK PASS``, ``SCAN
PASS: 0 failures``, ``CLOCK TABLES PASS: 84 judged figures`` (the figures
of eco-4), ``VIEWS PASS: 13 views`` and ``READBACK PASS: 13 views ..., 19
arcs at 3 corners, 2 slews and 2 loads``.
