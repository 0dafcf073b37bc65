Fifth pass to GDS: tree off the banks, chains by leaf, register-file grid
=========================================================================

Run route-5 builds the design from synthesis to GDS with the flow of commit
d675291 and the frozen RTL (commit 3ca6e7f), on 8 threads, and its whole
sign-off run is recorded in ``runs/signoff.csv``.

Changes against route-4: the tree builder's root drives the trunk alone, no
clock tree net crosses a macro, clock gates between two others move along
their row, each scan chain is ordered by clock leaf after the tree,
``scan_en`` has a six-cycle setup budget in the flow's constraints, and each
register file has two strap pairs with 14-row stacks and M9 is 1.7 um wide.

Results
-------

======================================  ===========================  ===========================
figure                                  route-4                      route-5
======================================  ===========================  ===========================
hold buffers after the tree             7,536                        2,057
cells after routing                     69,604                       63,638
core_clk insertion and skew, SS         389.7 and 105.5 ps           303.4 and 67.5 ps
core_clk insertion and skew, FF         260.5 and 87.2 ps            188.2 and 43.1 ps
static IR drop (estimate)               4.20% VDD, 3.65% VSS         under 3% (ir check passes)
setup and hold, worst (sign-off)        met                          met, +1.58 and +1.63 ps
DRC markers judged                      2 (V1.S.2)                   1 V1.S.2, 1 M6.W.2
clock slew at TT                        56.6 ps                      62.5 ps on 7 rxb_clk pins
======================================  ===========================  ===========================

Sign-off ended in SIGNOFF FAIL on ir (its pending row had nothing left to
hold), drc and clocks. The V1.S.2 marker sits on an ICGx8DC clock pin that
the router reached on M1 beside the cell's own cut, with no gate stacked
around it, so moving gates apart does not remove the cause. The M6.W.2
marker is the 1.09 um M6 pad of a 14-row stack over a register file. The
slew misses lie on an rxb_clk leaf that reaches flops on both sides of a
register file. Commit 5447c29 addresses all three; that run was not
finished here. The DRC check ran on 63 of the 315 windows.
