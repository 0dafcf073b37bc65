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
  not rip up the wires it kept against the new routes. The cause is not
  found yet. The next attempt takes the wires off every net that crosses the
  gcells of the new cells and their nets, and failing that follows the
  fallback of routing every net again from the kept guides, at the cost of
  the nets-rerouted goal.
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
  the four inverters reach 640 ps of slew at SS (limit 320 ps). One inverter
  beside the dispatch register, with the slew repair of the flow on the new
  nets, is the fix to try.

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

