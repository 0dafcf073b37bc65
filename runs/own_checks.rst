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

Scan chains
-----------

``flow/scan_stitch.tcl`` stitches the eleven chains after global placement,
and ``scripts/check_floorplan.py`` traces them in the placed database from
each ``scan_in`` through SI and QN to its ``scan_out``. In run place-5 the
chains hold 1,142 flops each (1,141 in chain 7) on ``core_clk``, 139 on each
rx clock and 212 on ``hclk``, and no chain ends on a synchronizer's first
stage. On a database with chains broken on purpose, the floorplan check
failed on each fault::

    FAIL chain 0 (core_clk) holds u_ingress_a.dropped_gray\[6\]$_SDFFE_PN0P_ on rxa_clk
    FAIL chain 9 ends on the synchronizer first stage u_ingress_b.u_core_run_sync.meta$_DFF_P_
    FAIL core_clk chains range from 742 to 1142 flops
    FAIL 395 more of the kind 'unchained flop'

``scripts/check_scan.py`` shifts a random pattern of 2,300 cycles through every
chain of a netlist in Verilator, with cell models read from the Liberty files
and all clocks at 10 ns, and expects each ``scan_out`` to give the input after
exactly the chain's length, inverted once for each flop. It passed on
stitched netlists after placement and after a clock tree without repair (168
to 190 s), and on the routed netlist of run route-6 (205 s). It failed on bad
inputs:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the SI nets of two flops of chain 3 swapped
     - ``560 of 1159 bits wrong, first at edge 1144, the output follows the input after 742 edges``
   * - the SI of one flop of chain 5 cut
     - ``563 of 1159 bits wrong ... the output follows no delay``
   * - no netlist
     - ``FAIL no file``
   * - a 30 s time limit
     - ``FAIL verilator timed out after 28 s``

The simulation has two states and no delays, so it checks the connections
and polarity of the chains and leaves shift timing to the shift mode's static
timing.

Hand-off views read back
------------------------

``scripts/check_views.py`` (with ``flow/views_readback.tcl``) reads every view
that ``scripts/views.py`` writes in a tool that uses it: the abstract with each
model in OpenROAD on a wrapper instance, both SDC files against the netlist
and the SPEF, and the GDS in KLayout, and it times nine port arcs of each model
against the database (integration notes, Hand-off views). On the views of run
route-6 it passed (``runs/views_readback_route6.rst``). It failed on broken
copies of those views, one fault each:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``rcs.sdc`` with ``rej_ready`` renamed
     - ``FAIL rcs_sdc: 2 warnings of unmatched objects, first STA-0366 port 'rej_readx' not found.``
   * - ``rcs.lef`` without the pin ``hsel``
     - ``FAIL model_slow: port hsel has no pin in the abstract``, and the same at TT and FF
   * - ``rcs.gds`` without the label ``hsel``
     - ``FAIL rcs.gds has no label on 1 LEF signal pins, for example hsel``
   * - ``rcs_fast.lib`` without the pin ``hsel``
     - ORD-2002, ``no pin in the model`` and ``left open on u_rcs``, 3 problems

A bus bit that loses its pin group in a model still links, because the bus
type declares it, so the check fails then only if that bit is one of the nine
timed arcs. It matches a GDS label to its pin by name and position, not by
layer.
