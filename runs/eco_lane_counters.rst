Lane-counter ECO
================

The lane-counter change is applied by ``eco/lane_counters/eco.tcl`` to the
routed database of the sell-only ECO, which the same ``make eco`` builds from
the routed base. The specification (Lane counter ECO) gives the change, the
checks and the cost estimate; this record gives the fault in detail, the
bench runs and the layout runs.

Fault in release 1.0 and the sell-only ECO
------------------------------------------

A lane's reset cleared its framing and dropped counts in the rx clock in which
the lane's run flag fell, while the core went on reading them. The clear is a
jump of many Gray steps, and each bit reaches the core's synchronizer within
the crossing bound of 1.0 ns, so a core edge inside that spread can take a mix
of old and new bits. From a count of 341 (Gray 0x01FF) a core edge that sees
only bit 8 still set reads 511, a count that the lane never had. A zero-delay
simulation moves all bits at one instant and cannot show this in the reads;
the RTL assertions of the ECO's patch judge the crossings instead.

Bench runs
----------

The bench case and the assertions came with commit a052e71, whose runs gave:

- On the patched RTL every bench run passed (18 of 18 items).
- On the RTL without the mend but with the assertions, ``reset_alone``
  failed at the framing and dropped assertions of both lanes, and
  ``reset_min`` at lane A's framing assertion. The reads themselves passed
  there, since a zero-delay simulation moves all bits of a word at once.
- From random start states (Verilator's random reset, seeds 1 to 10 for each
  of ``reset_min``, ``reset_alone``, ``random``, ``framing`` and
  ``idle_lane``) all 50 runs passed. Checks that started with the others'
  arming failed in about half of such runs, on the random contents of the
  synchronizers, so the Gray checks start 31 cycles after the resets
  (specification, Lane counter ECO, Logic).

The sign-off of run lc-2 ran the bench again on the patched RTL (18 of 18
items) and on its netlists (24 of 24), below.

Base and sell-only ECO of this build
------------------------------------

Run route-11 is ``make signoff`` from a clean checkout of commit fa2c250, on
8 threads. Its base database (``6_final.odb``, sha1
30b937264138107ca1553ab44bd7e040044081fd) is route-10's, byte for byte, and
its sign-off ended in SIGNOFF PASS at ``rcs`` (28 passed) with route-10's
figures: setup +1.807 ps and hold +1.758 ps at SS, hold +8.887 ps at FF,
63,602 cells, IR 2.49% and 53.5 mW (estimates). The run was stopped after
that sign-off, before its own ECO, and its ``build/flow`` was copied into the
working checkout, whose stage runner found every stage up to date.

Run eco-7 is the sell-only ECO of the working checkout at commit 2de6e71,
built by ``make eco`` on that base. Its script now takes its procedures from
``eco/procs.tcl``. It printed eco-4's lines (109 cells, 25 registers, 282
nets, the same DRT-1231 pin, 283 nets in all, two route rounds), and its
``5_route.odb`` and ``6_final.odb`` have eco-4's checksum
(41cc838582c646f79a158118a3c6c96d6661a907). Its sign-off was not run again,
since the database is eco-4's, whose sign-off passed.

Edits
-----

Run lc-0 tried the edit and placement steps on route-11's tree database
(``4_cts.odb``), without routing, for the cost estimate. There lane A's
counts took the reset at six gates and one buffer, and lane B's at two
buffers that serve only the counts. A first version of the script moved every
reset input of the cells that serve only the counts. Among them were three
buffers of the reset tree whose loads all serve the counts, so their loads
moved one by one and the buffers were left without loads, and one of them
drove the net that the new gates took as their ungated reset, which would
have closed a loop. The script now treats the reset tree as a tree: a buffer
whose loads all serve the counts takes the gated reset at its own input, and
the gates take the ungated reset from a net that also serves other logic.

Run lc-1 is ``make eco`` of commit 2de6e71 on eco-7's database (sha1
41cc8385). The script found the clears as follows::

   ECO: u_ingress_a clear at place9694 (BUFx2_ASAP7_75t_L) pin A, polarity 1
   ECO: u_ingress_a clear at _058383_ (OR3x1_ASAP7_75t_R) pin B, polarity 0
   ECO: u_ingress_a clear at _058377_ (AOI211x1_ASAP7_75t_R) pin C, polarity 0
   ECO: u_ingress_a clear at _058325_ (AOI21x1_ASAP7_75t_R) pin B, polarity 0
   ECO: u_ingress_a clear at _058318_ (NOR2x1_ASAP7_75t_R) pin A, polarity 0
   ECO: u_ingress_a clear at _058274_ (AOI21x1_ASAP7_75t_R) pin B, polarity 0
   ECO: u_ingress_a clear at _058270_ (AOI211x1_ASAP7_75t_R) pin C, polarity 0
   ECO: u_ingress_a 175 cells serve only the counts, 7 clear inputs
   ECO: u_ingress_b clear at place9652 (BUFx2_ASAP7_75t_L) pin A, polarity 1
   ECO: u_ingress_b clear at place10142 (BUFx3_ASAP7_75t_L) pin A, polarity 0
   ECO: u_ingress_b 181 cells serve only the counts, 2 clear inputs
   ECO: 72 cells added, 144 nets routed again, 1 route rounds
   Setup repair: 0 cells changed flavor
   Egress trim: 0 cells changed flavor

Legalization moved the 72 new cells by 1.1 um at most, and no existing cell.
The incremental detailed route ended with 125, 23, 20, 4 and 4 violations
after its first iterations and 0 at its end, in 22 minutes (peak 27.2 GB),
and no pin stopped it. The incremental router of the sell-only ECO kept
1,261 markers to its end; this one kept none. The whole ECO, with the finish
stage, took 41 minutes. The final database has sha1
71ef14db0770b3634fc14ec4acd706633ec5a195.

Sign-off of run lc-1
--------------------

``signoff run signoff/rcs_lane_counters.toml`` on lc-1's database ended in
SIGNOFF FAIL, with 27 checks passed and two failed (a first attempt ended
in a mutants error because a concurrent ``make eco-scan eco-clocks
eco-views`` made the patched source copy afresh under it, so the runner must
not run beside a sign-off of the same ECO)::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst eco_lane_counters_b_clear/B 0.3228 ns (at most 0.32),
                eco_lane_counters_b_clear_n/B 0.3228 ns (at most 0.32)
   FAIL  rtl          3 of 6 items passed
           fail outputs: 1 of 167 outputs differ from the RTL: tx_valid
           note: 1 registers of the RTL have no partner: tx_valid
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  bench        18 of 18 items passed
   PASS  frozen       5 of 5 items passed
   PASS  goals        7 of 7 items passed

- Slew. The two new gates of lane B read the inverted output of
  ``u_ingress_b.reset_settle[3]``, an SDFHx1 about 40 um away (lane A's gates
  stand 38 um from theirs), and the input slew there is 322.8 ps against the
  limit of 320 ps at SS. The script now puts a BUFx4f beside each lane's
  register to drive that wire. That version is not yet run; it adds two
  cells (74 in the dry run on the tree database).
- RTL comparison. ``tx_valid`` and ``tx_tag[0]`` have the same next state, so
  synthesis keeps one register for both, and the output buffer of
  ``tx_valid`` is driven from ``u_egress.tx_tag[0]``. The base's and eco-4's
  netlists have the same structure there, and their ``rtl`` checks passed.
  Why the check found no partner for ``tx_valid`` in lc-1 was not found in
  this session. Run alone (``--only rtl``, 161 s) it failed the same way,
  while the same check of the sell-only configuration on eco-7's database
  passed, so the miss comes with the lane-counter RTL or its netlist. The ``equiv`` check, which compares the same netlist with the
  resynthesized patched RTL register by register, passed, and so did the
  gate-level bench runs on the final netlist.

The other figures, from the same report: setup +1.806 ps and hold +1.759 ps
at SS (func), hold +8.543 ps at FF, shift setup +714.6 ps at SS; 72 cells
added, none moved, removed or resized, 165 nets rerouted (goals 100, 0 and
400); 63,783 cells and 9,683.7 um2; router violations 0 and judged DRC
markers 0; clock slew 53.99 ps at TT; IR drop 2.49% and 53.55 mW at TT, both
estimates from the typical-only macro views. The figures were not kept in
``runs/signoff.csv``, since the run did not pass.

Own checks on lc-1's database
-----------------------------

- ``make eco-scan``: 9,651 scan flops in 11 chains, SCAN PASS.
- ``make eco-clocks``: CLOCK TABLES PASS, 84 judged figures. ``core_clk``
  244.5 to 302.2 ps with 57.8 ps of skew at SS and 148.6 to 194.5 ps with
  45.8 ps at FF, as in eco-4, since the ECO adds no sink. Every egress output
  changes 9.6 to 14.9 ps ahead of ``tx_clk`` at SS and 3.4 to 8.9 ps at FF.
  SLVT 10,321 of 63,783 cells (16.2%).
- The four-state run on the patched RTL (``scripts/check_xprop.py``): XPROP
  CHECK PASS.
- ``make eco-views``: VIEWS PASS, 13 views, and READBACK PASS (19 arcs at 3
  corners, 2 slews and 2 loads).

Cause of the RTL comparison's miss
----------------------------------

The RTL comparison pairs registers by name, and pairs a register that
synthesis merged by proving the next states equal. Two probes on lc-1's
database, each ``signoff run --only rtl`` with a configuration of its own
outside the repository:

- With ``[[retimed]]`` listing ``tx_valid``: PASS, with 12 points resting on
  the random runs (``tx_valid``, the macro input
  ``u_rob.u_rob_lo.u_macro/ren_in``, ``u_rob.eg_valid`` and 9 more) against
  4 on eco-4.
- With the register that drives ``tx_valid`` renamed from
  ``u_egress.tx_tag[0]`` to ``u_egress.tx_valid`` in a copy of the database:
  PASS, 7 of 7 items, with the same 4 points on the random runs as eco-4
  (``u_reject.rej_data[47]``, ``[61]``, ``[62]``, ``[63]``). ``equiv`` on
  that copy passed (6 of 6), and ``frozen`` passed once ``[frozen]`` listed
  the old name as an exception.

The netlists of lc-1 and eco-7 drive ``tx_valid`` and ``tx_tag[0]`` alike,
and the check's optimized RTL read, run again by hand on both patched
sources, keeps ``tx_valid`` and ``tx_tag[0]`` as two registers in both. Why
the merged register found its partner on eco-7's sources and not on the
lane-counter sources was not found; the check's notes say only that it has
none. The second probe gives the full proof, so the script renames that
register (specification, Lane counter ECO, Build).

Run lc-2
--------

Run lc-2 is ``make eco`` with the script and configuration of commit
037ab31 (the BUFx4f beside each lane's ``reset_settle[3]`` and the rename),
on eco-7's database (sha1 41cc8385), 8 threads. The script found the same clears as in lc-1 and
printed::

   ECO: 74 cells added
   ECO: 146 nets routed again
   ECO: u_egress.tx_valid$_SDFF_PN0_ drives tx_valid
   ECO: 74 cells added, 146 nets routed again, 1 route rounds
   Setup repair: 0 cells changed flavor
   Egress trim: 0 cells changed flavor

Legalization moved the new cells by 1.1 um at most. The detailed route ended
its iterations with 131, 23, 20, 4, 4 and 0 violations, in 21 minutes (peak
26.7 GB). The whole ECO, with the finish stage, took 36 minutes. The final
database has sha1 e75895bc3366c4c8627c6262f88268f7e24f5ce6.

``signoff run signoff/rcs_lane_counters.toml`` first failed only on the two
rows of ``signoff/pending``, under which nothing failed any more. With the
rows removed, ``signoff run signoff/rcs_lane_counters.toml --record`` ended in
SIGNOFF PASS with 29 checks passed (antenna, rebuilt, levels, faults and
record not applicable) and wrote the configuration's rows of
``runs/signoff.csv``:

- Slew: no pin over at any corner; the worst at SS is 308.6 ps at pin A of
  ``eco_lane_counters_b_framing_seen``, an inverter of the core side, against
  320 ps. The gated resets' inputs are no longer the worst.
- RTL comparison: 7 of 7 items (and the pending item), with the same 4
  points on random runs as eco-4.
- Equivalence with the resynthesized patched RTL: 167 outputs, 9,679
  registers, 9,651 clocks and resets, 1,140 macro inputs proved.
- Bench 18 of 18 items, gate-level runs 24 of 24, mutants and coverage pass
  (survivors 7, 24, 107 and 108, as before).
- Frozen: 0 changes beyond the one exception; 75 cells added (74 new and the
  renamed register), 1 removed (the old name), 0 moved or resized, 167 nets
  rerouted (goals 100, 0 and 400). The 74 new cells are the specification's
  cost estimate; the script routed 146 nets again, against the estimate's
  150, and the check counted 167 rerouted. Which further 21 nets the
  detailed router changed was not looked at.
- Timing: setup +1.806 ps and hold +1.759 ps at SS (func), hold +8.543 ps at
  FF, shift setup +714.6 ps at SS; clock slew 53.99 ps at TT.
- 63,785 cells and 9,683.9 um2; router violations 0, opens 0, judged DRC
  markers 0; IR drop 2.49% and 53.55 mW at TT, both estimates from the
  typical-only macro views.

Own checks on lc-2's database, each run by the command of its make target
beside the sign-off (the targets themselves would have built the ECO's
sources afresh under it):

- Scan: 9,651 scan flops in 11 chains, SCAN PASS.
- Clock tables: CLOCK TABLES PASS, 84 judged figures. ``core_clk`` 244.5 to
  302.2 ps with 57.8 ps of skew at SS and 148.6 to 194.5 ps with 45.8 ps at
  FF. Every egress output changes 9.6 to 14.9 ps ahead of ``tx_clk`` at SS
  and 3.4 to 8.9 ps at FF. SLVT 10,321 of 63,785 cells (16.2%).
- Four-state run on the patched RTL: XPROP CHECK PASS.
- Views: VIEWS PASS, 13 views, and READBACK PASS (19 arcs at 3 corners, 2
  slews and 2 loads).

Run lc-3 is ``make eco-repeat`` of commit acdc552: the lane-counter ECO a
second time from eco-7's database into a folder of its own, 8 threads,
beside a local CI run. ``5_route.odb``, ``6_final.odb``, ``6_final.v``,
``6_final.def``, ``6_final.spef`` (without its date line) and
``scan_chains.txt`` equal lc-2's byte for byte (``eco_repeat: lane_counters
twice from start database 41cc8385...: the same results``).

Before and after
----------------

=====================================  ===========  ===========  ===========
figure                                 eco-7        lc-1         lc-2
=====================================  ===========  ===========  ===========
cells                                  63,711       63,783       63,785
cell area (um2)                        9,677.3      9,683.7      9,683.9
setup at SS, func (ps)                 +1.806       +1.806       +1.806
hold at SS / FF, func (ps)             +1.759 /     +1.759 /     +1.759 /
                                       +8.554       +8.543       +8.543
worst data slew at SS (ps)             291.8        322.8        308.6
core_clk skew at SS / FF (ps)          57.8 / 45.8  57.8 / 45.8  57.8 / 45.8
IR drop (estimate)                     2.49%        2.49%        2.49%
power at TT (estimate, mW)             53.55        53.55        53.55
=====================================  ===========  ===========  ===========

The eco-7 column is eco-4's sign-off, whose database eco-7 equals.

Open
----

- The release run, one clean ``make signoff`` of the release commit, is
  still to be made; lc-2's figures come from the working build.
