run,stage,n_lanes,cells,cell_area_um2,start_utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,record
place-1,detailed placement,4,58527,8398.7,52.8,-426.2,-123554.0,-11.3,-,-,place_first.rst
place-2,detailed placement,4,58835,8776.4,54.0,-317.7,-143405.4,-8.4,-,-,place_first.rst
place-3,detailed placement,4,60439,8868.2,54.8,-308.8,-97992.6,-9.7,0,-,dr10_bank_row.rst
central-row,detailed placement,4,60908,8909.2,54.8,-451.5,-120008.1,-10.8,0,-,dr10_bank_row.rst
place-3-repair,placement timing repair (not in the flow),4,60847,8939.7,54.8,-141.4,-24623.0,0.1,-,-,place_first.rst
hier-1,detailed placement,4,60684,8932.5,-,-145.3,-8903.4,-11.2,-,-,synth_hierarchy.rst
place-4,detailed placement,4,60543,8932.3,54.1,-145.4,-8855.6,-11.3,-,-,synth_hierarchy.rst
place-5,detailed placement,4,60490,8928.9,54.1,-155.6,-9326.5,-11.2,-,-,own_checks.rst
place-6,detailed placement,4,60478,8927.9,54.1,-156.0,-9349.7,-10.6,-,-,route_first.rst
route-1,GDS and whole sign-off,4,-,9898.1,54.1,-296.2,-42380.0,-55.7,0,201,route_first.rst
route-2,GDS and whole sign-off,4,68839,9760.0,53.8,-31.9,-265.8,8.1,0,0,route_second.rst
route-3,GDS and whole sign-off,4,69692,10121.9,53.8,-2.3,-4.5,-1.5,0,0,route_third.rst
route-4,GDS and whole sign-off,4,69604,10110.9,53.8,1.7,0.0,1.8,0,2,route_fourth.rst
route-5,GDS and whole sign-off,4,63638,9665.1,53.8,1.6,0.0,1.6,0,2,route_fifth.rst
route-6,GDS and whole sign-off,4,63596,9657.3,53.8,1.7,0.0,1.9,0,0,route_sixth.rst
route-7,GDS and whole sign-off,4,63596,9657.3,53.8,1.8,0.0,1.8,0,0,release_1_0.rst
release-1.0,route-6 database: whole sign-off and release bars,4,63596,9657.3,53.8,1.7,0.0,1.9,0,0,release_1_0.rst
route-8,GDS and whole sign-off,4,63602,9659.0,53.8,1.8,0.0,1.8,0,0,route_eighth.rst
route-9,GDS and whole sign-off,4,63602,9659.0,53.8,1.8,0.0,1.8,0,0,route_eighth.rst
route-10,GDS and sign-off of the base under the sell-only ECO,4,63602,9659.0,53.8,1.8,0.0,1.8,0,0,route_eighth.rst
eco-0,sell-only ECO edits and placement on the base's global-route database (trial),4,-,-,53.8,-,-,-,-,-,eco_sell_only.rst
eco-1,sell-only ECO on route-10: detailed route stopped at DRT-1231,4,-,-,53.8,-,-,-,-,-,eco_sell_only.rst
eco-2,sell-only ECO on route-10: routed in two rounds; results overwritten by a rebuild,4,-,-,53.8,-,-,-,-,1376,eco_sell_only.rst
eco-3,sell-only ECO on route-10: routed with 1376 router markers; netlist unreadable (net and cell names equal),4,-,-,53.8,-,-,-,-,1376,eco_sell_only.rst
eco-4,sell-only ECO on route-10: SIGNOFF PASS at rcs_sell_only; 109 cells added; 557 nets rerouted; 1261 incremental-router markers none in the written layout,4,63711,9677.3,53.8,1.8,0.0,1.8,0,0,eco_sell_only.rst
eco-5,sell-only ECO repeated from route-10's database: the same routed and final databases; netlist; DEF; SPEF and chain list as eco-4,4,63711,9677.3,53.8,-,-,-,0,-,eco_sell_only.rst
eco-6,sell-only ECO on route-10 with the cleaned-up runner: the same results as eco-5,4,63711,9677.3,53.8,-,-,-,0,-,eco_sell_only.rst
route-11,make signoff of fa2c250 stopped after the base sign-off: base equals route-10 byte for byte; SIGNOFF PASS at rcs,4,63602,9659.0,53.8,1.8,0.0,1.8,0,0,eco_lane_counters.rst
eco-7,sell-only ECO with the shared procedures on route-11's base: the same routed and final databases as eco-4,4,63711,9677.3,53.8,-,-,-,0,-,eco_lane_counters.rst
lc-0,lane-counter ECO edit and placement steps on route-11's tree database: 72 cells legalized; no route,4,-,-,53.8,-,-,-,-,-,eco_lane_counters.rst
lc-1,lane-counter ECO on eco-7: 72 cells added; 165 nets rerouted; router 0; SIGNOFF FAIL at rcs_lane_counters (slew 322.8 ps on two new gates; rtl finds no partner for tx_valid); equiv; bench and gatesim pass,4,63783,9683.7,53.8,1.8,0.0,1.8,0,0,eco_lane_counters.rst
lc-2,lane-counter ECO on eco-7 with the settle buffers and tx_valid register renamed: 74 cells added; 167 nets rerouted; router 0; SIGNOFF PASS at rcs_lane_counters (29 passed),4,63785,9683.9,53.8,1.8,0.0,1.8,0,0,eco_lane_counters.rst
lc-3,lane-counter ECO repeated from eco-7 (make eco-repeat): every result equal to lc-2 byte for byte,4,63785,9683.9,53.8,-,-,-,0,-,eco_lane_counters.rst
