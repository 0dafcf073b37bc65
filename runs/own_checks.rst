The project's own checks
========================

``signoff`` does not trace scan chains, run a four-state simulation, or give
the per-lane and egress tables of the hand-off. These short scripts do. Each
was run once on a bad input and failed, as recorded here.

Four-state run
--------------

``scripts/check_xprop.py`` builds the RTL with the bench ``tb/xprop_tb.sv`` in
Icarus Verilog (``-g2012 -gno-assertions``). Every flop and memory starts at X
and every clock gate starts closed. The clock-gate model passes no edge while
its latch holds X, because a plain AND model lets Icarus clock the flops
behind it on a 0 to X edge, which hides a gate that reset does not force open
(DR-05). All four resets are held for their minimum length from the interface
specification, and the bench then reads the ID register, writes one account,
opens both lanes and sends one order to be accepted and one to be rejected.
``tx_valid``, ``tx_tag`` and ``rej_valid`` are checked in every core cycle
from two cycles after ``core_rst_n`` rises, and ``hreadyout`` and ``hresp``
in every ``hclk`` cycle from two cycles after ``hresetn`` rises.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - RTL as committed
     - pass: 341 core cycles, 131 ``hclk`` cycles, no unknown value, 2 beats and 1 record
   * - ``rcs_reject`` without the reset of ``rej_valid``
     - fail: ``XPROP IN_RESET 3731 tx_valid=0 rej_valid=x``, 341 unknown control outputs
   * - ``rcs_rob`` whose group clock enables are not forced on by reset
     - fail: ``XPROP UNKNOWN 90077 tx_valid=0x``, 1,017 unknown control outputs
   * - a file with a syntax error
     - fail: ``iverilog stopped with code 2``

The run starts from X only, which is stricter than a random start for the
flops, and covers the power-up case with all resets together.

Clock and skew tables
---------------------

``scripts/check_clocks.py`` runs ``scripts/clock_tables.tcl`` in OpenROAD, one
session for each corner (SS and FF), with the flow's libraries, the functional
constraints and the SPEF when one is given (placement estimates otherwise, and
the tables say which). It gives the rx insertion, capture-flop skew and
pin-to-flop data spread per lane, each egress output against ``tx_clk`` at its
pin, ``core_clk`` insertion and skew over every flop and the ten macro clock
pins, the SLVT share of cells and the utilization. A database without a clock
tree is refused unless ``--pre-cts`` is given.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - placed database without a tree
     - fail: ``no clock tree ... give --pre-cts for ideal figures``
   * - one rxb capture flop renamed
     - fail: ``34 capture flops found for rxb, expected the 35 ...``
   * - scratch tree with lane A's ``capture_data[15]`` moved to x = 150 um
     - fail: rxa skew 57.7 ps at SS and 49.7 ps at FF, data spread 124.3 ps and 77.5 ps
