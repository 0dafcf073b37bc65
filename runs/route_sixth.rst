Sixth pass to GDS: every check of the whole sign-off run met
=============================================================

Run route-6 is one ``make signoff`` from a clean checkout of commit c1e616d
(flow of commit 5447c29, frozen RTL of commit 3ca6e7f), on 8 threads. The
flow took 1 h 50 min to GDS, of which detailed routing took 74 minutes (27.3
GB at its peak). The whole sign-off run then took 21 minutes.

Changes against route-5
-----------------------

- The router reaches the clock pin of ``ICGx8DC_ASAP7_75t_R`` on M2 only. A
  run-time copy of the cell LEF turns the pin's M1 shapes into obstructions
  (``flow/pin_access_lef.py``), so that no via lands on an M1 stub beside the
  cell's own V1 cut, which was the V1.S.2 marker of route-5.
- The tree stage's bank-crossing step runs on all four clock trees, not
  ``core_clk`` alone. On ``rxb_clk`` it moved three flops of
  ``u_ingress_b`` off a leaf that crossed the register file, the leaf that
  missed the clock slew limit in route-5.
- The register-file grid's via stacks to M8 have 7 cut rows, as the other
  grids do. The 14-row stacks of route-5 had 1.09 um M6 pads, over the deck's
  0.64 um (M6.W.2).

Flow
----

Lines from the tree stage::

    Bank crossings: 21 loads moved, 4 driver copies, 49 loads left across
    Scan reorder: 9626 flops in 11 chains, 6698 leaf changes (5208 to another tree buffer) before, 861 (320) after, 16 idle buffers removed
    Clock gate stacks: 225 gates between two others in round 0
    Clock gate stacks: 0 gates between two others in round 5
    [INFO RSZ-0032] Inserted 1195 hold buffers.

Global route ended without overflow (M2 42%, M3 40%, M6 26%), and its
repair ended 0.3 ps above its 40 ps setup margin. Detailed routing was clean
after eight iterations (40,486, 11,290, 10,229, then 29, 8, 8 and 0), with
608,075 um of wire. The final stage changed 19 cells by flavor for setup and
53 in the egress trim::

    Setup repair pass 1: 6 endpoints short of 5.0 ps, 25 cells moved
    Setup repair: 19 cells change flavor
    Egress trim: 53 cells changed flavor

Hold buffers
------------

The RSZ-0032 line counts too few: it restarts from zero when the repair
backs a buffer out, and the tree-stage database holds 2,051 buffers named
``hold<N>``, all ``BUFx2_ASAP7_75t_R``. ``scripts/hold_buffers.tcl`` counts
them in the database and sorts each by the endpoints that its signal reaches,
through buffers and, where a chain ends on a gate, through logic. A buffer on
a flop's output counts every endpoint of that signal, not only the path that
was short, so the mixed class is wide.

==================  =================  ==============  ==============
class               after the tree     final           area, final
==================  =================  ==============  ==============
scan only           572                641             46.7 um2
functional          39                 60              4.4 um2
SRAM inputs         888                889             64.8 um2
mixed               552                552             40.2 um2
total               2,051              2,142           156.2 um2
==================  =================  ==============  ==============

The 91 added after the tree come from the repair at global route. Of the
mixed buffers, 492 reach both macro inputs and register D pins. The SRAM
class reflects the macros' hold figures on their typical-only views, 10%
derated, so it rests on estimates. The counts of route-4 (7,536) and route-5
(2,057) in their records were not taken this way and were not recounted,
since their databases no longer exist.

Clock trees
-----------

From ``make clocks`` on the final database, with the flow's SPEF:

==============================  ===================  ===================
figure                          route-5              route-6
==============================  ===================  ===================
core_clk insertion, SS          235.9 to 303.4 ps    244.7 to 301.6 ps
core_clk skew, SS and FF        67.5 and 43.1 ps     56.9 and 45.0 ps
core_clk insertion, FF          145.1 to 188.2 ps    148.8 to 193.8 ps
rx capture-flop skew, SS        3.6 and 8.2 ps       5.5 and 5.1 ps
rx data spread, SS              3.9 and 12.4 ps      3.2 and 9.8 ps
egress offset to tx_clk, SS     down to -15.2 ps     -14.9 to -9.6 ps
egress offset to tx_clk, FF     down to -9.0 ps      -8.9 to -3.3 ps
clock slew at TT (sign-off)     62.5 ps              53.9 ps
==============================  ===================  ===================

The ``core_clk`` latency budget by level at SS, in ps:

========  ==============  ====  =========  =================  ========  =========
sink      port and trunk  root  tree       last cell          leaf net  insertion
========  ==============  ====  =========  =================  ========  =========
earliest  31.7            40.7  146.3 (5)  25.2 (BUFx6f)      0.9       244.7
median    31.7            43.8  166.0 (5)  36.9 (ICGx8DC)     0.5       278.9
latest    31.7            43.8  185.8 (5)  37.6 (ICGx8DC)     2.7       301.6
macro     31.7            43.8  187.4 (5)  34.3 (BUFx16f)     2.5       299.7
========  ==============  ====  =========  =================  ========  =========

Five tree levels between the root and the last cell take 146 to 187 ps and
set the spread; the trunk, root and leaf nets are alike for every sink.

Whole sign-off run
------------------

The run ended in SIGNOFF FAIL on drc and clocks, and both only because their
pending rows from route-5 had nothing left to hold::

    nothing fails under the pending row rcs:drc:rule/V1.S.2: remove the row
    nothing fails under the pending row rcs:drc:rule/M6.W.2: remove the row
    slew/func/TT: 53.945 ps (at most 60), g_lane[1].u_lane.res_record[33]$_DFF_P_/CLK; 0 of 9626 pins over

Every other check passed. The pending list is now empty.

==========================  ===================  ===================
figure                      route-5              route-6
==========================  ===================  ===================
setup, worst (SS)           +1.58 ps             +1.75 ps
hold, worst (SS)            +1.63 ps             +1.86 ps
judged DRC markers          2                    0
static IR drop (estimate)   2.58%                2.49% (17.4 mV)
power at TT (estimate)      53.55 mW             53.51 mW
cells placed                63,638               63,596
cell area                   9,665.1 um2          9,657.3 um2
wire                        605,906 um           608,075 um
==========================  ===================  ===================

The DRC check reads 63 of the die's 315 windows of 10 um, drawn by a seed.
Two further draws (``--seed 2`` and ``--seed 3``) were run on the same GDS;
their results are in the table of the release record. Power and IR drop rest
on the macros' typical-only views and the specification's macro power, so
they are estimates.
