Flat against hierarchical synthesis
===================================

The first placements missed setup at SS by 309 ps (place-3), and the worst
paths were 28 to 32 cells deep: a 4 x 24 partial product, the lanes' 41-bit
sum and the window's commit compare. The adders are mapped as Kogge-Stone
networks and ``ADDER_MAP_FILE`` is empty, so we looked at the mapping. In the
flat netlist the commit path runs through nine MAJx2 cells in a row: the final
ABC pass over the one flattened network rebuilt the prefix networks as carry
chains. Mapped one module at a time, the same RTL keeps its prefix trees.

We synthesized the RTL of commit 90ed926 in a scratch checkout with several
settings and timed each netlist with OpenSTA at SS, ideal clocks and no wires
(core_clk paths only):

.. list-table::
   :header-rows: 1

   * - setting
     - core WNS
     - commit path
     - lane products
     - lane sum
   * - flow as committed (``SYNTH_ARGS = -noabc``)
     - -105.2 ps
     - -65.4 ps, 32 cells
     - -105.2 ps, 32 cells
     - -75.7 ps, 32 cells
   * - ``SYNTH_ARGS`` empty
     - -52.1 ps
     - +6.9 ps, 29 cells
     - -52.1 ps, 29 cells
     - -6.4 ps, 28 cells
   * - Brent-Kung carry networks
     - -17.7 ps
     - -5.7 ps, 28 cells
     - -17.7 ps, 30 cells
     - +9.6 ps, 28 cells
   * - ``-booth``
     - -100.9 ps
     - -29.6 ps, 29 cells
     - -100.9 ps, 32 cells
     - -45.2 ps, 30 cells
   * - ``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 3000``
     - +227.0 ps
     - +402.9 ps, 18 cells
     - +294.7 ps, 23 cells
     - +321.9 ps, 21 cells

Only the hierarchical run changed the depth. We placed it and the flat
Brent-Kung netlist. Both first stopped in the power grid
(``[ERROR PDN-0179] Unable to repair all channels``): 2% more cell area rounded
the outline up one 2.16 um step, to 204.12 x 136.08 um. With
``CORE_UTILIZATION = 55``, which gives the committed 200.88 x 133.92 um core,
they placed as follows (run hier-1 in the run table)::

    cells 60684 (flops 9625, buffers 4721), taps and endcaps 4508, macros 8
    slow: setup WNS -145.3 ps, TNS -8903.4 ps, hold WNS 32.5 ps
    fast: setup WNS -67.8 ps, TNS -4040.3 ps, hold WNS -11.2 ps
    -145.3    3     u_egress.tx_data[0]$_DFFE_PP_/QN    tx_data[0]
    -44.1     17    u_merge.m_seq[1]$_DFFE_PP_/QN       u_merge.m_order[92]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at SS
     - worst core path
     - buffers
   * - place-3 (flat)
     - -308.8 ps
     - -308.8 ps, commit compare
     - 7,082
   * - hier-1 (hierarchical)
     - -145.3 ps (egress outputs, before the clock tree)
     - -44.1 ps, merge output
     - 4,721
   * - flat, Brent-Kung
     - -744.4 ps
     - -243.4 ps, commit compare
     -

The hierarchical netlist brings the core paths within the 53 ps of the
placement target. The egress outputs are judged only once ``tx_clk`` and the
egress flops share their leaf net after the clock tree.

Adopted
-------

The flow now maps hierarchically (``SYNTH_HIERARCHICAL = 1``,
``SYNTH_MINIMUM_KEEP_SIZE = 3000``) through the project's own synthesis
script, flow/synth.tcl, which runs the stock script and then flattens the
mapped modules in Yosys. The netlist therefore keeps the dotted instance
names of a flat run (``u_window.final_q[37]$_DFF_P_``), and the constraints,
the crossing list and the floorplan scripts match it unchanged.

The power-grid failure came from the outline, not from the cell area. The
register files are 34.212 um tall, which is off the 2.16 um placement grid, so
the two that stand against the north edge stop 0.348 um short of it::

    [WARNING PDN-0178] Remaining channel (13.2000, 137.8920) - (29.5200, 138.2490) on M5 for nets: VSS
    [WARNING PDN-0178] Remaining channel (175.2000, 137.8920) - (191.5200, 138.2490) on M5 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

The macro grid took its halo from the row halo (0.54 um), which left that
sliver to the core grid. With a halo of 1.08 um on every side of the macro
grid the same floorplan passed (tried on the failing database in a scratch
session at 0.54, 0.81 and 1.08 um; only 1.08 passed). The outline hook is
unchanged and rounds to 204.12 x 136.08 um at 54.1%.

Run place-4 is the committed flow, placed with 8 threads::

    cells 60543 (flops 9625, buffers 4788), taps and endcaps 4556, macros 8
    cell area 8932.3 um2, core 204.12 x 136.08 um
    slow: setup WNS -145.4 ps, TNS -8855.6 ps, hold WNS 32.3 ps
    fast: setup WNS -67.8 ps, TNS -4079.2 ps, hold WNS -11.3 ps
    -145.4    3     u_egress.tx_data[5]$_DFFE_PP_/QN                             tx_data[5]
    -132.0    3     u_egress.tx_tag[0]$_SDFF_PN0_/QN                             tx_valid
    4.2       17    u_window.cur_slack_q[18]$_DFFE_PP_/QN                        u_window.final_q[37]$_DFF_P_/D
    8.2       18    u_ingress_a.head_order[4]$_DFFE_PP_/QN                       u_merge.m_order[75]$_DFFE_PP_/D

Every path between registers now meets setup at SS with placement
parasitics; the worst is +4.2 ps. The only failing endpoints are the 67 egress
outputs, which are judged against ``tx_clk`` at its pin. Before the clock tree
that clock is ideal at the pin while the data carry the flops' clock-to-output
and the wire to the east edge, so these paths are settled by the forwarded
clock after the tree and not at placement. ``signoff run --early`` on the placed
database passed (lock, placement, constrained, exceptions, sdc), as did the
floorplan check apart from the chains, which are not stitched yet. A sign-off
run of the crossings alone, pointed at the placed database instead of the
final one, passed all 9 entries of the crossing list on the new names.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at SS
     - worst path between registers
     - hold WNS at FF
     - placed cells
   * - place-3 (flat)
     - -308.8 ps
     - -308.8 ps
     - -9.7 ps
     - 60,439
   * - place-4 (hierarchical)
     - -145.4 ps (egress outputs)
     - +4.2 ps
     - -11.3 ps
     - 60,543
