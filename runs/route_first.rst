First pass through the clock tree and routing
=============================================

Run route-1 takes the placement of place-6 (the committed floorplan with the
macro straps at 10.8 um) through the project's clock tree, global and detailed
routing and the final report, with 8 threads.

Clock tree
----------

The stock tree builder skipped the whole ``core_clk`` net (CTS-0105), because
the ``tx_clk`` port buffer sits on it, and built trees only below the clock
gates. On the same placement it gave 392 to 734 ps of insertion at SS (342 ps
of skew), and the egress outputs arrived 216 to 264 ps after ``tx_clk`` at the
pins. ``flow/cts.tcl`` and ``flow/cts_post.tcl`` now build the tree as the
specification draws it (Clock trees), and ``scripts/check_clocks.py`` measured
the result on the tree stage's database, with parasitics estimated from the
placement and clock wires as M5::

    SS  core_clk  9135 flops, macro pins 293.9 to 316.5, latest 330.1, skew 60.5
    FF  core_clk  9135 flops, macro pins 180.3 to 193.8, latest 203.7, skew 44.1
    SS  rxa 57.1 to 58.5, skew 1.4, data spread 13.0; rxb 88.1 to 90.5, skew 2.4, spread 10.9
    CLOCK TABLES PASS: 84 judged figures

The repair after the tree reads the SDC again and repairs one corner at a
time. It inserted 7,444 hold buffers, most of them on scan paths (QN to SI of
the next flop) between leaves of different latency, and the cell area grew by
2.9%.

Global route
------------

The first global route on the new placement ended with 10 gcells one track
over, all on M6 over bank B3, in the columns of the macro grid's M5 straps::

    M6              482532        108423           22.47%             2 /  0 / 150
    [ERROR GRT-0116] Global routing finished with congestion.

Over a macro, M2 and M4 are blocked by its obstruction, so M6 carries every
horizontal track, and each macro strap's via stack to the M8 mesh cuts all
M6 tracks of its gcell inside an M8 strap. A pitch of 10.8 um for the macro
straps (from 2.16 um) had already halved the overflowing gcells in a scratch
global route (110 to 52). With M6 and M7 at a derating of 0.10 instead of
0.25, which they can afford at 22% and 10% use, global route ended clean::

    M6              627520        139885           22.29%             0 /  0 /  0
    Total          3920942       1089368           27.78%             0 /  0 /  0

Detailed route and GDS
----------------------

Detailed routing took 64 minutes on 8 threads (27.7 GB at its peak) and ended
clean after nine iterations::

    Number of violations = 40899, 11086, 10278, 806, 128, 6, 1, 1, 0
    Total wire length = 637549 um (M2 105934, M3 191013, M4 144966, M5 92020, M6 82269, M7 21345)
    Total number of vias = 902793
    Found 0 net violations.

Fill cells, the final report with extraction and the GDS followed. The run
was then signed off as a whole for the first time (below), which found the
faults of the next section.

The project's clock tables on the final database with the flow's SPEF
(``runs/clock_tables_route1.rst``) pass at the rx lanes and the egress pins
and miss on ``core_clk``:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - rx insertion, rxa and rxb
     - 54.2 and 77.3 ps
     - 31.0 and 40.1 ps
     - 150 ps
   * - capture-flop skew, rxa and rxb
     - 3.3 and 5.6 ps
     - 3.4 and 5.7 ps
     - 20 ps
   * - data spread, rxa and rxb
     - 11.2 and 11.2 ps
     - 6.1 and 6.3 ps
     - 60 ps
   * - egress outputs against ``tx_clk``
     - 0.9 to 17.3 ps ahead
     - within the same span
     - 40 ps
   * - ``core_clk`` insertion and skew
     - 399.1 and 129.4 ps
     - 271.5 and 111.7 ps
     - 350 and 80 ps

The latest ``core_clk`` sinks are the window's entry 13, which the tree stage
had at 330 ps; routing lengthened one of its gated branches. The scan shift
simulation could not build the final netlist (below), and the four-state run,
which reads the RTL, passed.

First whole sign-off run
------------------------

``signoff run signoff/rcs.toml`` on the GDS of this run gave these misses
(the tool's lines, shortened)::

    ERROR rtl, structure, crossings, equiv, power, ir: yosys exited with 1: final.v:251927:
          ERROR: Cannot add cell `\egress_side12259' because a signal with the same name was already created
    FAIL  grid        fail pins: 136 supply pins are on no net of their kind
    FAIL  parasitics  59 of 69649 loaded nets have no or partial parasitics: _000264_, egress_side12295, ...
    FAIL  electrical  slew/func/SS: 1289 pins over; worst _103681_/C 0.7625 ns (at most 0.32)
                      port_buffers: 16 ports meet logic with no buffer or pad between: scan_in[0], ...
    FAIL  slack       setup/func/SS: -0.29615 ns, g_lane[1].u_lane.res_win_idx[2] to u_window.cur_base_q[0]; 994 of 20486 endpoints
                      output_setup/func/SS: -0.003075 ns, u_egress.tx_data[10] to tx_data[10]; 18 of 177 endpoints
                      hold/func/FF: -0.055706 ns, u_window.g_entry[6].base_q[9] to u_window.g_entry[13].base_q[12]/SI; 54 endpoints
    FAIL  gatesim     synth/*: fails from seed1, ones: BENCH FAIL at 116.493 ns: read of ID gives c5437c29, expected 52435301
    FAIL  clocks      slew/func/TT: 177.05 ps (at most 60), g_lane[2].u_lane.res_record[116]/CLK; 337 of 9625 pins over
    FAIL  drc         rule/M6.W.2: 201 of 'Max. vertical width of M6 : 640nm' at (121.45, 28.36), ...

and passed lock, size, placement, design, macros, lvs, corners, bench,
coverage, constrained, exceptions and sdc.

- The netlist could not be read because the tree script named each egress
  side buffer and its output net alike. The side nets now end in ``_net``
  (commit d7a37e1), and the checks that read the netlist are to be run again.
- The 136 supply pins on no net were all on the egress port buffers and
  inverters that the tree script marks do-not-touch, which ``global_connect``
  passes by. They are now connected before the mark (d7a37e1).
- The scan ports are stitched after the ports are buffered, so they meet
  logic directly. The stitch must buffer them.
- M6.W.2: each via stack from the M5 straps to the 1.6 um M8 straps leaves an
  M6 pad 1.6 um tall, over the 0.64 um limit. The stacks need narrower pads.
- Setup at SS misses by 296 ps on the path from the lanes' results into the
  window's commit registers, against +27.7 ps at placement, and clock slews
  reach 177 ps at TT on 337 flops. Both follow from the tree after routing and
  are the next closure work.
- Gate-level simulation of the synthesized netlist fails from two of its four
  start states: the first AHB reads return a value that no register holds,
  so some state that the bus path depends on is not reset. The RTL runs start
  from one state only and did not show it.
