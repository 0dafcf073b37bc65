Eighth pass to GDS: load slew repaired at global route, a clean build passes
===========================================================================

Run route-8 is one ``make signoff`` from a clean checkout of commit b0124c4
(frozen RTL of commit 3ca6e7f), on 8 threads. The flow took 1 h 43 min to
GDS, of which detailed routing took 69 minutes (26.7 GB at its peak). It
ended in SIGNOFF PASS at ``rcs`` (29 passed, the lock compared), and the
four-state run, the scan shift, the clock tables (84 judged figures), the
mutant proofs, the views and their read-back passed.

Cause of route-7's slew miss
----------------------------

Route-7 missed the data slew limit at SS on the ten far loads of
``net6909`` (323.6 against 320 ps), 41 AO222 inputs behind ``place6911``
(``BUFx5_ASAP7_75t_SL``). Route-7's global-route database, read again with
global-route parasitics, gave 120 ps at the driver and 268 ps at the far
loads: the stock ``repair_design`` applies ``SLEW_MARGIN`` (30%) to the
drivers' slew, and the loads 60 um down the wire stood far beyond the 224 ps
that the margin aims at. Debug prints inside the global-route stage, on
route-7's tree database, showed when the net grew::

    after the stock repair of design     _100499_/C1 214.90 ps
    before the repair of timing          _100499_/C1 279.27 ps   (incremental route and legalisation between)
    end of the stage                     _100499_/C1 267.96 ps

Fix
---

``flow/grt_post.tcl`` now reads the load slew at the end of the stage. It
sets the design's limit to 224 ps (320 ps less the 30% margin), lists the
pins beyond it, runs ``repair_design``, sets the limit back to the library's
320 ps, legalises, routes the changed nets again, and runs the stock timing
repair once more. In route-8 (its tree database equals route-7's in every
pin figure of this list)::

    Load slew beyond 224.0 ps on global-route parasitics:   32 pins, worst _100499_/C1 267.96
    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0038] Inserted 6 buffers in 4 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    Load slew beyond 224.0 ps after the repair:              none

Figures
-------

===========================================  ==================  ==================  ==================
figure                                       route-6             route-7             route-8
===========================================  ==================  ==================  ==================
data slew at SS, worst pin (limit 320 ps)    317.2 ps            323.6 ps (fail)     285.5 ps
setup, worst, SS with OCV                    +1.75 ps            +1.8 ps             +1.77 ps
hold, worst (SS) and at FF                   +1.86, +10.3 ps     +1.8 ps at SS       +1.84, +9.77 ps
clock slew at TT (limit 60 ps)               53.9 ps             --                  54.3 ps
core_clk at SS: insertion, skew              244.7-301.6, 56.9   --                  244.4-301.9, 57.4
core_clk at FF: insertion, skew              148.8-193.8, 45.0   --                  148.6-194.2, 45.5
egress offset, SS and FF (limit 40 ps)       -14.9 to -3.3 ps    --                  -14.9 (SS), -8.9 (FF)    
static IR drop VDD, VSS (estimate)           2.49%, 2.39%        --                  2.49%, 2.39%
power at TT (estimate)                       53.5 mW             --                  53.5 mW
cells, SLVT share                            63,596, 16.2%       63,596              63,602, 16.2%
wire                                         608,075 um          --                  608,090 um
router violations, judged DRC markers        0, 0                0, 0                0, 0
hold buffers, after the tree and final       2,051, 2,142        --                  2,051, 2,142
===========================================  ==================  ==================  ==================

Route-7's figures marked -- were within 0.5 ps (slacks) and 0.1% (cells,
wire, power) of route-6's and are not listed again here. Detailed routing
took 13 iterations (41,216, 11,928, 10,380, 823, 139, then 24 down to 0).
The final stage changed 18 cells by flavor for setup and 53 in the egress
trim. The DRC deck ran on the seed-default 63 of 315 windows and put 32,871
markers in the 17 stock rules, which are not judged.

Why builds differ
-----------------

Routes 6, 7 and 8 start from one placed database (sha1 5f0628c4) and give
three different tree databases. ``flow/cts.tcl`` sorted the egress flops
and their clock pins by the text of their odb handles, which holds memory
addresses, so the egress side buffers took their names in a different order
in each run; the names differ, the set of locations does not. Ordering them
by instance name made two tree-stage runs from that placed database give one
database (sha1 00fb2210), and a third run, at 8 threads, gave it again. That
change is commit a7d83f1 (on main as 7cdc1ef, with the same flow inputs).

Run route-9 is ``make signoff`` in a clean clone of a7d83f1, on 8 threads,
run as ``scripts/flow_stage.py grt`` and then ``make signoff``, which found
the first five stages up to date. Its placed database is route-6's (sha1
5f0628c4) and its tree database is the one that the two trial runs gave
(sha1 00fb2210). It ended in SIGNOFF PASS at ``rcs`` (29 passed), with
setup +1.81 ps and hold +1.76 ps at SS, hold +8.89 ps at FF, worst data
slew 287.1 ps at SS, clock slew 54.1 ps at TT, IR 2.49% and 2.39%, 53.5 mW,
63,602 cells, 0 router violations and 0 judged DRC markers (33,167 stock
markers). The four-state run, the scan shift, the clock tables (84 judged figures),
the mutant proofs (both proved, both broken tasks failed as they must), the
views and their read-back then passed, and ``make signoff`` returned 0.

Detailed routing repeated
-------------------------

Two later clean builds of the same flow inputs repeat route-9 through
detailed routing. A release check of commit b664274, one clean
``make signoff`` on another machine at 8 threads (2 h 04 min), reached
route-9's placed and tree databases (sha1 5f0628c4 and 00fb2210) and ended
in SIGNOFF PASS at ``rcs`` (29 passed) with every figure equal to route-9's:
setup +1.81 ps and hold +1.76 ps at SS, hold +8.89 ps at FF, ``core_clk``
244.5 to 301.9 ps with 57.4 ps of skew at SS, IR 2.49%, 53.5 mW and 63,602
cells. The own checks, proofs, views and read-back passed. Run route-10, the base
build under the sell-only ECO runs (``make gds`` of the working tree after
b664274 with the same flow inputs, 8 threads, 2 h 12 min to GDS), again gave those two
databases and a final database of sha1 30b93726, whose sign-off ended in
SIGNOFF PASS at ``rcs`` with setup +1.807 ps and hold +1.758 ps at SS, the
figures of route-9, and passed the record check (21 of 21).
