.. Written by scripts/check_views.py on the views of run route-6 (release 1.0), at commit 95bbaa4.

Hand-off views read back
========================

Written by scripts/check_views.py from build/views. Each model is timed on a wrapper instance and the database as rcs.v with rcs.spef and rcs_model.sdc at the same corner, both with 0 ps input slew, 10 fF on every output, no derate and no uncertainty. A clock-to-output figure is the latest arrival at the pin after the clock edge at the block's pin, a setup figure the clock period less the worst setup slack from the pin at zero input delay. Differences over 25 ps are flagged.

============================  =======  ==========  =============  ===============
arc                           corner   model (ps)  database (ps)  difference (ps)
============================  =======  ==========  =============  ===============
core_clk to tx_clk, rise      slow     335.9       336.6          -0.7
core_clk to tx_data[0]        slow     324.8       325.3          -0.5
core_clk to rej_data[0]       slow     389.6       391.1          -1.5
hclk to hrdata[0]             slow     276.2       277.1          -0.9
core_clk to scan_out[0]       slow     484.4       485.2          -0.8
rxa_data[0] setup to rxa_clk  slow     14.3        14.3           +0.0
rxb_data[0] setup to rxb_clk  slow     10.4        10.4           +0.0
hwdata[0] setup to hclk       slow     190.7       190.7          +0.0
scan_in[0] setup to core_clk  slow     -100.4      -100.4         -0.0
core_clk to tx_clk, rise      typical  254.7       255.4          -0.6
core_clk to tx_data[0]        typical  247.8       248.3          -0.5
core_clk to rej_data[0]       typical  286.0       287.4          -1.4
hclk to hrdata[0]             typical  197.0       197.8          -0.9
core_clk to scan_out[0]       typical  351.2       351.9          -0.8
rxa_data[0] setup to rxa_clk  typical  7.5         7.5            +0.0
rxb_data[0] setup to rxb_clk  typical  3.6         3.6            +0.0
hwdata[0] setup to hclk       typical  119.6       119.6          +0.0
scan_in[0] setup to core_clk  typical  -85.6       -85.6          -0.0
core_clk to tx_clk, rise      fast     208.2       208.8          -0.6
core_clk to tx_data[0]        fast     204.7       205.2          -0.5
core_clk to rej_data[0]       fast     227.3       228.6          -1.4
hclk to hrdata[0]             fast     152.4       153.3          -0.9
core_clk to scan_out[0]       fast     276.2       277.0          -0.8
rxa_data[0] setup to rxa_clk  fast     5.0         5.0            +0.0
rxb_data[0] setup to rxb_clk  fast     1.1         1.1            +0.0
hwdata[0] setup to hclk       fast     81.7        81.7           +0.0
scan_in[0] setup to core_clk  fast     -73.2       -73.2          -0.0
============================  =======  ==========  =============  ===============

Passed with 0 problems.
