Third pass to GDS: recorded sign-off run
========================================

Run route-3 builds the design from synthesis to GDS with the flow of commit
467ae8b and the RTL of commit 3ca6e7f (the frozen logic with its assertions
armed after reset), on 8 threads, in 105 minutes. Its whole sign-off run is
the first one recorded (``runs/signoff.csv``).

Changes against route-2
-----------------------

- The egress column (output flops, inverters and port buffers) stands FIRM
  against each row's endcap, in the row's orientation.
- Clock leaf groups hold at most 20 flops over 45 um, where they held 32 over
  80 um.
- Repair keeps 40 ps of setup and 30% of slew in hand
  (``SETUP_SLACK_MARGIN``, ``SLEW_MARGIN``).
- The egress inverter copies carry no brackets in their names.
- ``htrans[0]`` is listed under ``[[allow]]`` as an unread input.

Flow
----

The tree stage's repair inserted 7,333 hold buffers. Global route ended
without overflow, and its repair left the worst setup slack at +40.3 ps on
its own parasitics::

    [INFO RSZ-0094] Found 158 endpoints with setup violations.
        final |  0 |  47 |  15 |  4 |  0 | +0.0% |  40.256 | ...
    [INFO RSZ-0032] Inserted 342 hold buffers.

Detailed routing took 49 minutes (26.0 GB at its peak) and ended clean after
nine iterations (38,308, 10,104, 9,082, 588, 72, 18, 10, 5, 0 violations),
with 583,865 um of wire and 873,033 vias.

Whole sign-off run
------------------

``signoff run signoff/rcs.toml --record`` passed placement, size, macros,
design, corners, lvs, constrained, exceptions, sdc, bench, coverage,
mutants, routing and goals, and every check that had failed on the netlist
or the parasitics before (structure, crossings, equiv, rtl, gatesim, grid,
parasitics, electrical, power, drc). What still misses (the tool's lines,
shortened)::

    fail output_setup/func/SS: -0.002304 ns, u_egress.tx_tag[0] to tx_tag[0]; 2 of 177 endpoints miss
    fail output_hold/func/SS: -0.001509 ns, u_egress.tx_data[33] to tx_data[33]; 12 of 177 endpoints miss
    fail slew/func/TT: 70.065 ps (at most 60), u_ahb.g_data[3].value[4]/CLK; 19 of 9625 pins over
    fail drop/VDD: 5.8541 % (at most 3), 41 mV at u_rob.u_rob_lo.u_macro (186.052, 86.064)
    fail drop/VSS: 5.135 % (at most 3), 35.9 mV at u_ingress_b.u_buffer.u_macro (22.378, 18.72)

Setup between registers and hold were met at every corner (worst setup at
SS on a register path no longer among the misses; hold at FF +7.3 ps), and
the data slews were inside the limit. The power run gave 53.6 mW at TT, of
which the macros take 38.7 mW. The project's own checks passed on the final
database: the four-state run, the scan shift through all eleven chains, and
the clock and skew tables (``runs/clock_tables_route3.rst``: ``core_clk``
336.4 ps of insertion and 59.0 ps of skew at SS, 216.7 and 49.4 ps at FF;
SLVT 14.9% of 69,692 cells).

Diagnosis of the remaining misses
---------------------------------

- Egress window. With the column fixed in place the outputs no longer
  scatter, and the remaining spread at SS is the leaf net along the column
  (outputs at its middle about 7 ps ahead of those at its ends), one rise to
  fall step of about 2.7 ps, and ``tx_tag[0]`` and ``tx_valid``, about 5 ps
  later than their neighbours because synthesis gives them one flop, which
  then drives two inverters. The spread is about 13 ps against a window of
  about 11 ps. A split of the column's leaf into two halves, tried on the
  tree stage's database, moved the halves 5 to 6 ps apart and gave no gain.
- Clock slew. The 19 pins over 60 ps at TT are behind the AHB data-register
  gates on ``hclk``, which the tree script does not split (only ``core_clk``
  gates are split into groups).
- IR drop. Both peaks sit at register files. The power run charges each
  register file 4.8 to 5.2 mW and each bank 2.7 mW, from their Liberty
  internal power, where the requirements assume 0.8 and 1.2 mW. The macro
  grid gives each 8.36 um wide register file at most one pair of M5 straps
  at its 10.8 um pitch.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-2
     - route-3
   * - setup at SS between registers
     - -31.9 ps, 16 endpoints
     - met
   * - egress output setup and hold at SS
     - -5.0 and -0.7 ps
     - -2.3 and -1.5 ps
   * - hold at FF
     - +8.1 ps
     - +7.3 ps
   * - data slew over the limit at SS
     - 85 pins, worst 0.42 ns
     - none
   * - clock slew at TT
     - 101 ps, 277 pins
     - 70 ps, 19 pins
   * - nets without full parasitics
     - 2
     - 0
   * - static IR drop, VDD and VSS
     - not run
     - 5.85% and 5.14%
   * - ``core_clk`` insertion and skew at SS
     - 323.0 and 70.3 ps
     - 336.4 and 59.0 ps
   * - cells, after routing
     - 68,839
     - 69,692
