Second pass to GDS: repair at global route
==========================================

Run route-2 is the first full pass of the frozen RTL (commit 8f6bb7f, flow of
commit 96b8b67) from synthesis to GDS, with 8 threads, in 94 minutes. It
answers the faults of run route-1 (``runs/route_first.rst``).

Changes against route-1
-----------------------

- SLVT joins LVT and RVT. Placed setup between registers at SS rose from
  +27.7 ps (place-6) to +96.2 ps, on 59,945 placed cells.
- Global route repairs with its own parasitics. In route-1, the placement
  estimate read the worst path at -20.9 ps on the tree stage's database and
  global route read it at -224.4 ps (lane results into the commit stage, on
  nets of 20 to 40 fF across the window); the routed design missed by
  296.2 ps. The egress paths are taken out of timing during that repair.
- The M5-to-M8 via stacks take at most seven cut rows, so their M6 pads are
  0.534 um tall against the 0.64 um limit of M6.W.2.
- The scan stitch buffers every scan port.
- The outline is the one fixed at the RTL freeze (core 204.12 x 136.08 um).

Global and detailed route
-------------------------

Global route ended without overflow in 49 s. Its repair found 138 setup
endpoints and 469 hold endpoints::

    [INFO RSZ-0094] Found 138 endpoints with setup violations.
        final |  1 |  45 |  8 |  9 |  1 | +0.0% |  2.227 | ...
    [INFO RSZ-0032] Inserted 477 hold buffers.

Detailed routing took 54 minutes (26.2 GB at its peak) and ended clean after
eight iterations (36,714, 9,600, 8,690, 605, 67, 1, 1, 0 violations), with
577,619 um of wire and 858,838 vias.

Whole sign-off run
------------------

``signoff run signoff/rcs.toml`` passed lock, placement, size, design,
macros, corners, lvs, bench, coverage, constrained, exceptions, sdc, gatesim,
drc (no marker outside the 15 rules that stock blocks break), mutants, rtl,
equiv, crossings, routing and goals. It failed on the pending rows that
nothing failed under any more, and on these (the tool's lines, shortened)::

    fail unread_input: 1 unread inputs not listed under [[allow]]: htrans[0]
    fail slew/func/SS: 85 pins over; worst place7893/A 0.4182 ns (at most 0.32)
    fail SS: 2 of 69613 loaded nets have no or partial parasitics: _000264_, net563_tx_tag[0]
    fail setup/func/SS: -0.031939 ns, u_window.cur_slack_q[23] to u_window.final_q[11]; 16 of 20448 endpoints miss
    fail output_setup/func/SS: -0.004993 ns, u_egress.tx_data[9] to tx_data[9]; 13 of 177 endpoints miss
    fail output_hold/func/SS: -0.000697 ns, u_egress.tx_data[32] to tx_data[32]; 8 of 177 endpoints miss
    fail slew/func/TT: 101.32 ps (at most 60), g_lane[2].u_lane.res_record[19]/CLK; 277 of 9625 pins over
    error run: the parasitics do not fit the layout (instance _055655__tx_tag\[0\]:A not found)

Hold at FF was met (+8.1 ps). The project's own checks on the final database
passed: the scan shift through all eleven chains (2,300 cycles) and the
clock and skew tables (84 figures, ``core_clk`` 323.0 ps of insertion and
70.3 ps of skew at SS, 197.9 and 43.9 ps at FF; SLVT 14.9% of 68,839 cells).

Diagnosis
---------

- The two nets with partial parasitics and the failed power run share one
  cause: the egress inverter copy for ``tx_tag[0]`` took the port's brackets
  into its instance and net names, which a SPEF round trip loses. The tree
  script now replaces them.
- The egress window: each output's delay from the leaf to its pin at SS was
  103.0 to 117.1 ps (rise). The four latest outputs (``tx_data[5]``, 9, 10
  and 13) had their inverters 6 um away from their rows, moved there by
  detailed placement; their flop-to-pin delay was 104 to 108.5 ps against
  99 to 101 ps for the others. The rest of the spread is the leaf net itself
  (3.5 ps at the middle of the column to 9.9 ps at its ends). The column is
  now placed FIRM in the rows' orientation against their endcaps.
- Clock slew: 25 leaf nets were over 60 ps at TT, every one of them a group
  of 32 flops or a group more than 55 um across. Groups are now at most
  20 flops over 45 um.
- Setup and data slew: detailed routing took 34 ps from the worst slack that
  global route left (+2.2 ps), and the slew misses sit on long nets that
  global route estimated inside the limit. Repair now keeps 40 ps of setup
  and 30% of slew in hand.
- ``htrans[0]`` is read by no logic, since the slave treats SEQ like NONSEQ
  and BUSY like IDLE. It is listed under ``[[allow]]`` with that reason.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
   * - setup at SS, worst and failing endpoints
     - -296.2 ps, 994
     - -31.9 ps, 16
   * - hold at FF
     - -55.7 ps, 54 endpoints
     - +8.1 ps
   * - egress output setup and hold at SS
     - -3.1 ps and met
     - -5.0 and -0.7 ps
   * - data slew over the limit at SS
     - 1,289 pins, worst 0.76 ns
     - 85 pins, worst 0.42 ns
   * - clock slew at TT
     - 177 ps, 337 pins
     - 101 ps, 277 pins
   * - ``core_clk`` insertion and skew at SS
     - 399.1 and 129.4 ps
     - 323.0 and 70.3 ps
   * - DRC markers judged
     - 201 (M6.W.2)
     - 0
   * - wire length
     - 637,549 um
     - 577,619 um
