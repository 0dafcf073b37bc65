Release 1.0
===========

Release 1.0 of MAURITIUS-RCS is the final database of run route-6 and the
hand-off views written from it. That database ends in SIGNOFF PASS at
``rcs``, and the project's own checks and the views' read-back pass on it.

How it was built and signed off
-------------------------------

1. ``make signoff`` from a clean checkout of commit c1e616d (flow of commit
   5447c29, RTL of commit 3ca6e7f), on 8 threads, built the design to GDS
   (run record route_sixth). Its sign-off run ended in SIGNOFF FAIL on drc
   and clocks, and on nothing else: each of the four pending rows of route-5
   had nothing left to hold. The own checks and the views passed.
2. The rows were removed (commit e05ebad), so the pending list is empty.
3. The same checkout was updated to commit 95bbaa4, which changes no input
   of any flow stage, and ``make signoff`` ran again. The stage runner found
   every stage up to date, so the database is route-6's, unchanged::

       flow_stage: route is up to date
       flow_stage: finish is up to date
       SIGNOFF PASS rcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   The four-state run, the scan shift, the clock tables, the views and their
   read-back ran after it, and each passed. The mutant proofs were up to date
   from step 1, where both proved and both broken tasks failed, as they
   must::

       XPROP CHECK PASS
       SCAN PASS: 0 failures
       CLOCK TABLES PASS: 84 judged figures
       VIEWS PASS: 10 views in build/views
       READBACK PASS: 10 views read back from build/views, 9 arcs at 3 corners

4. ``signoff run signoff/rcs.toml --release`` on that build ended in the same
   verdict::

       SIGNOFF PASS rcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

The figures are those of route-6's record and clock tables, read again in
step 3, where they came out the same.

========================================  ==========================  ==================
figure                                    result                      limit
========================================  ==========================  ==================
setup, worst, SS with OCV                 +1.75 ps                    met
hold, worst (SS) and at FF                +1.86 and +10.3 ps          met
clock slew at TT                          53.9 ps                     60 ps
core_clk insertion and skew, SS           244.7 to 301.6 ps, 56.9 ps  350 ps, 80 ps
core_clk insertion and skew, FF           148.8 to 193.8 ps, 45.0 ps  350 ps, 80 ps
egress offset to tx_clk, SS and FF        -14.9 to -3.3 ps            40 ps
judged DRC markers, three draws           0, 0, 0                     0
static IR drop (estimate)                 2.49% (17.4 mV)             3%
power at TT (estimate)                    53.5 mW                     reported
cells after routing, SLVT share           63,596, 16.2%               100,000, 32%
========================================  ==========================  ==================

The DRC check reads 63 of the die's 315 windows of 10 um. The draws of
``--seed 2`` and ``--seed 3`` (``signoff run --only drc``) on the same GDS
judged 0 markers each, and put 33,960 and 35,341 markers in the rules that
stock blocks break too. The draws overlap in part, and no run covered every
window.

A second build does not repeat the pass
---------------------------------------

Run route-7 is ``make signoff`` from a clean checkout of commit a47f3e5,
whose flow inputs equal c1e616d's. Synthesis and placement gave databases
with the same checksums as route-6. From the tree stage on the checksums
differ, though every line of the tree stage's and global route's logs is the
same, and detailed routing diverged from its first iteration (40,356
violations against 40,486). The whole sign-off run then failed on one check::

    fail slew/func/SS: 10 pins over; worst _100264_/C1 0.3236 ns (at most 0.32), _100422_/C1 0.3233 ns (at most 0.32)

The ten pins are loads of one net, ``net6909``, driven by
``place6911`` (``BUFx5_ASAP7_75t_SL``) into 41 AO222 inputs. In route-6 the
same pin read 317.2 ps, 2.8 ps inside the limit. At global route the
estimate was 267.7 ps, so the repair there, which aims 30% inside the limit
on estimated wires, read it as 16% inside. Every other check of route-7
passed, with slacks within 0.5 ps and cells, wire and power within 0.1% of
route-6.

The cause is that repair before detailed routing works on estimated wires,
which read this long net 17% low, while the routed slew of the net sits
within 1% of the limit. A repair on the routed wires was tried by hand on
route-7's routed database: extract, write and read back the SPEF, run
``repair_design`` with 5% margins inside an incremental global route, and
destroy the wires of every new, resized or moved cell's nets. The repair
found 2 slew violations and inserted one buffer on 2 nets, but the detailed
router, started in a fresh session, then reported connectivity breaks on
12,634 nets and stopped (DRT-0206). That script is not part of the flow.
The next attempts are to run the repair inside the routing stage's own
session, where the global router's state is loaded, or to repair such nets
before routing against a tighter slew target in the flow's constraints. Both
need a clean build to judge, which has not been run. Until then a rebuild of
release 1.0 can miss this limit by a few ps.

Follow-up: run route-8
~~~~~~~~~~~~~~~~~~~~~~

The second attempt named above was taken. The load slew is now repaired
before routing, at the end of the global-route stage, against the target of
``SLEW_MARGIN`` (``flow/grt_post.tcl``); the hand repair on the routed
wires was not pursued. ``make signoff`` from a clean checkout of commit
b0124c4 (run route-8) ended in SIGNOFF PASS, with the worst data slew at SS
at 285.5 ps, and every own check, the views and their read-back passed
(run record route_eighth). Release 1.0 stays route-6's database.

