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
