.. Written by scripts/check_clocks.py on the final database of run route-5 (flow of commit d675291), with the flow's SPEF.

Clock and skew tables
=====================

Database build/flow/results/asap7/rcs/base/6_final.odb, parasitics from build/flow/results/asap7/rcs/base/6_final.spef, propagated clocks. Figures are late arrivals in ps with the SDC's derates and driving cells, from one openroad session per corner.

Rx clock insertion, pin to capture flops
----------------------------------------

======  ====  ====  ====  =====  ======
corner  lane  min   max   limit  result
======  ====  ====  ====  =====  ======
SS      rxa   49.3  52.8  150    PASS
SS      rxb   64.0  72.2  150    PASS
FF      rxa   26.5  30.2  150    PASS
FF      rxb   31.1  39.5  150    PASS
======  ====  ====  ====  =====  ======

Capture-flop skew
-----------------

======  ====  ====  =====  ======
corner  lane  skew  limit  result
======  ====  ====  =====  ======
SS      rxa   3.6   20     PASS
SS      rxb   8.2   20     PASS
FF      rxa   3.7   20     PASS
FF      rxb   8.4   20     PASS
======  ====  ====  =====  ======

Pin-to-flop data delay spread
-----------------------------

======  ====  ===================  ===================  ======  =====  ======
corner  lane  shortest             longest              spread  limit  result
======  ====  ===================  ===================  ======  =====  ======
SS      rxa   24.6 (rxa_data[26])  28.5 (rxa_data[7])   3.9     60     PASS
SS      rxb   24.9 (rxb_data[9])   37.3 (rxb_data[18])  12.4    60     PASS
FF      rxa   12.2 (rxa_data[26])  14.2 (rxa_data[7])   2.0     60     PASS
FF      rxb   12.4 (rxb_data[9])   19.2 (rxb_data[18])  6.9     60     PASS
======  ====  ===================  ===================  ======  =====  ======

Capture flops
-------------

============  ========  =======  ========  =======
input         SS clock  SS data  FF clock  FF data
============  ========  =======  ========  =======
rxa_data[0]   51.0      26.6     28.3      13.3
rxa_data[1]   50.5      27.1     27.8      13.5
rxa_data[2]   51.6      26.4     28.9      13.2
rxa_data[3]   51.5      25.9     28.9      12.9
rxa_data[4]   51.6      25.6     29.0      12.7
rxa_data[5]   51.4      25.3     28.7      12.6
rxa_data[6]   51.5      25.1     28.8      12.5
rxa_data[7]   51.2      28.5     28.6      14.2
rxa_data[8]   51.2      26.1     28.5      12.9
rxa_data[9]   51.3      25.1     28.6      12.5
rxa_data[10]  51.1      26.5     28.4      13.2
rxa_data[11]  50.8      25.5     28.1      12.7
rxa_data[12]  51.0      25.0     28.4      12.4
rxa_data[13]  50.3      25.5     27.6      12.7
rxa_data[14]  51.0      25.0     28.3      12.4
rxa_data[15]  49.7      25.5     26.9      12.7
rxa_data[16]  51.1      27.7     28.4      13.8
rxa_data[17]  49.8      25.1     27.1      12.5
rxa_data[18]  49.3      26.0     26.5      13.0
rxa_data[19]  49.6      25.1     26.8      12.4
rxa_data[20]  50.4      25.2     27.7      12.5
rxa_data[21]  50.4      25.2     27.8      12.5
rxa_data[22]  50.5      25.6     27.9      12.7
rxa_data[23]  50.8      25.3     28.1      12.6
rxa_data[24]  51.5      25.1     28.8      12.5
rxa_data[25]  51.9      24.8     29.2      12.3
rxa_data[26]  52.1      24.6     29.4      12.2
rxa_data[27]  52.2      24.6     29.6      12.2
rxa_data[28]  52.5      24.9     29.9      12.4
rxa_data[29]  52.5      24.7     29.8      12.2
rxa_data[30]  52.5      24.7     29.8      12.3
rxa_data[31]  52.7      25.3     30.0      12.6
rxa_valid     52.8      25.2     30.1      12.5
rxa_tag[0]    52.8      25.7     30.1      12.8
rxa_tag[1]    52.8      25.3     30.2      12.5
rxb_data[0]   72.0      29.3     39.3      14.8
rxb_data[1]   72.2      28.9     39.5      14.5
rxb_data[2]   72.2      28.8     39.5      14.4
rxb_data[3]   72.1      26.9     39.4      13.5
rxb_data[4]   72.1      30.7     39.5      15.4
rxb_data[5]   69.5      25.1     36.6      12.5
rxb_data[6]   70.2      25.8     37.2      12.8
rxb_data[7]   69.2      25.3     36.2      12.6
rxb_data[8]   68.9      25.0     35.9      12.4
rxb_data[9]   68.9      24.9     36.0      12.4
rxb_data[10]  67.9      25.3     35.0      12.6
rxb_data[11]  68.2      25.2     35.2      12.5
rxb_data[12]  67.6      25.7     34.7      12.8
rxb_data[13]  65.5      26.4     32.7      13.1
rxb_data[14]  64.0      27.7     31.1      13.9
rxb_data[15]  65.8      25.9     33.0      12.9
rxb_data[16]  66.6      26.2     33.8      13.0
rxb_data[17]  68.8      27.5     35.8      13.8
rxb_data[18]  72.0      37.3     39.3      19.2
rxb_data[19]  67.1      25.4     34.3      12.6
rxb_data[20]  72.0      37.1     39.3      19.1
rxb_data[21]  71.6      35.9     38.8      18.4
rxb_data[22]  68.9      27.3     35.9      13.7
rxb_data[23]  71.3      35.3     38.5      18.1
rxb_data[24]  70.8      33.3     38.0      17.1
rxb_data[25]  72.0      32.1     39.3      16.6
rxb_data[26]  71.8      35.5     39.1      18.5
rxb_data[27]  67.9      25.8     34.9      12.9
rxb_data[28]  67.6      26.0     34.7      12.9
rxb_data[29]  68.0      25.8     35.1      12.8
rxb_data[30]  68.1      26.1     35.2      13.0
rxb_data[31]  68.3      26.2     35.3      13.0
rxb_valid     68.3      26.0     35.3      12.9
rxb_tag[0]    68.4      28.1     35.4      14.1
rxb_tag[1]    68.3      26.2     35.4      13.1
============  ========  =======  ========  =======

Egress outputs against tx_clk at its pin
----------------------------------------

Each figure is the output's arrival less tx_clk's rising arrival at its pin, for a rising and a falling output; the window is 40 ps either side.

===========  =======  =======  =======  =======  ======
output       SS rise  SS fall  FF rise  FF fall  result
===========  =======  =======  =======  =======  ======
tx_data[0]   -9.6     -12.2    -3.4     -3.2     PASS
tx_data[1]   -11.9    -14.4    -4.1     -3.8     PASS
tx_data[2]   -11.8    -14.3    -4.0     -3.8     PASS
tx_data[3]   -9.8     -12.4    -3.6     -3.3     PASS
tx_data[4]   -9.7     -12.3    -3.5     -3.3     PASS
tx_data[5]   -9.9     -12.5    -3.7     -3.4     PASS
tx_data[6]   -9.9     -12.5    -3.7     -3.5     PASS
tx_data[7]   -10.3    -12.9    -3.9     -3.7     PASS
tx_data[8]   -9.9     -12.5    -3.8     -3.6     PASS
tx_data[9]   -9.9     -12.5    -3.9     -3.6     PASS
tx_data[10]  -10.1    -12.8    -4.1     -3.8     PASS
tx_data[11]  -10.1    -12.8    -4.1     -3.8     PASS
tx_data[12]  -10.2    -12.9    -4.2     -4.0     PASS
tx_data[13]  -10.3    -13.0    -4.4     -4.1     PASS
tx_data[14]  -10.6    -13.3    -4.6     -4.4     PASS
tx_data[15]  -10.6    -13.3    -4.7     -4.5     PASS
tx_data[16]  -10.9    -13.5    -4.9     -4.7     PASS
tx_data[17]  -10.7    -13.0    -5.0     -4.5     PASS
tx_data[18]  -11.1    -13.4    -5.3     -4.9     PASS
tx_data[19]  -10.9    -13.2    -5.3     -4.9     PASS
tx_data[20]  -10.9    -13.1    -5.4     -5.0     PASS
tx_data[21]  -10.5    -12.9    -5.7     -5.3     PASS
tx_data[22]  -11.0    -13.5    -6.1     -5.8     PASS
tx_data[23]  -11.4    -13.8    -6.5     -6.1     PASS
tx_data[24]  -11.6    -14.0    -6.8     -6.4     PASS
tx_data[25]  -11.9    -14.3    -7.0     -6.7     PASS
tx_data[26]  -11.9    -14.4    -7.3     -6.9     PASS
tx_data[27]  -12.3    -14.8    -7.7     -7.3     PASS
tx_data[28]  -12.7    -15.2    -8.1     -7.7     PASS
tx_data[29]  -12.6    -15.0    -8.1     -7.8     PASS
tx_data[30]  -10.3    -12.5    -7.7     -7.1     PASS
tx_data[31]  -10.5    -12.7    -8.0     -7.5     PASS
tx_data[32]  -11.1    -13.3    -8.6     -8.0     PASS
tx_data[33]  -11.5    -13.7    -9.0     -8.4     PASS
tx_data[34]  -11.4    -13.7    -8.9     -8.3     PASS
tx_data[35]  -11.3    -13.5    -8.6     -8.0     PASS
tx_data[36]  -10.4    -12.6    -7.7     -7.1     PASS
tx_data[37]  -9.7     -12.0    -7.0     -6.5     PASS
tx_data[38]  -12.2    -14.6    -7.5     -7.1     PASS
tx_data[39]  -11.7    -14.2    -6.8     -6.5     PASS
tx_data[40]  -10.9    -13.4    -6.0     -5.6     PASS
tx_data[41]  -10.6    -13.0    -5.6     -5.3     PASS
tx_data[42]  -10.5    -13.0    -5.4     -5.1     PASS
tx_data[43]  -11.2    -13.5    -5.3     -4.9     PASS
tx_data[44]  -11.0    -13.3    -5.1     -4.6     PASS
tx_data[45]  -10.6    -12.9    -4.7     -4.3     PASS
tx_data[46]  -11.1    -13.7    -4.9     -4.6     PASS
tx_data[47]  -11.0    -13.7    -4.7     -4.5     PASS
tx_data[48]  -10.6    -13.3    -4.4     -4.1     PASS
tx_data[49]  -10.7    -13.3    -4.3     -4.0     PASS
tx_data[50]  -10.0    -12.7    -3.9     -3.6     PASS
tx_data[51]  -10.2    -12.8    -3.9     -3.6     PASS
tx_data[52]  -9.8     -12.5    -3.6     -3.3     PASS
tx_data[53]  -9.7     -12.4    -3.4     -3.2     PASS
tx_data[54]  -9.7     -12.3    -3.3     -3.0     PASS
tx_data[55]  -9.5     -12.1    -3.1     -2.9     PASS
tx_data[56]  -9.5     -12.2    -3.1     -2.8     PASS
tx_data[57]  -9.4     -12.0    -2.9     -2.7     PASS
tx_data[58]  -11.6    -14.1    -3.5     -3.2     PASS
tx_data[59]  -11.8    -14.3    -3.5     -3.2     PASS
tx_data[60]  -11.2    -13.7    -3.2     -2.9     PASS
tx_data[61]  -11.4    -13.9    -3.2     -3.0     PASS
tx_data[62]  -11.4    -13.9    -3.2     -2.9     PASS
tx_data[63]  -11.3    -13.9    -3.2     -2.9     PASS
tx_valid     -11.4    -13.9    -3.1     -2.9     PASS
tx_tag[0]    -11.2    -13.7    -3.0     -2.8     PASS
tx_tag[1]    -11.3    -13.8    -3.1     -2.8     PASS
===========  =======  =======  =======  =======  ======

======  ==============  ============  ===========
corner  tx_clk arrival  worst offset  output
======  ==============  ============  ===========
SS      387.6           -15.2         tx_data[28]
FF      232.4           -9.0          tx_data[33]
======  ==============  ============  ===========

core_clk insertion and skew
---------------------------

Insertion limit 350 ps, skew limit 80 ps, over every flop and the 10 macro clock pins.

======  =====  ==============  =============================================  ========================================  ================  ====  ===========
corner  flops  macro pins      earliest                                       latest                                    insertion result  skew  skew result
======  =====  ==============  =============================================  ========================================  ================  ====  ===========
SS      9136   256.5 to 299.3  235.9 (u_window.cm_rob_idx[4]$_SDFF_PP1_/CLK)  303.4 (u_window.final_q[23]$_DFF_P_/CLK)  PASS              67.5  PASS
FF      9136   160.6 to 188.2  145.1 (u_window.cm_rob_idx[4]$_SDFF_PP1_/CLK)  188.2 (u_table.u_bank3.u_ram/clk)         PASS              43.1  PASS
======  =====  ==============  =============================================  ========================================  ================  ====  ===========

core_clk latency budget by level
--------------------------------

Port and trunk run from the core_clk pin to the tree's root buffer, root is that buffer and its net, tree is every further buffer with its net (their count in brackets), last cell is the gate copy or leaf buffer that drives the sink, and leaf net its wire.

======  ========  =============================================  ==============  ====  =========  ==========================  ========  =========
corner  sink      pin                                            port and trunk  root  tree       last cell                   leaf net  insertion
======  ========  =============================================  ==============  ====  =========  ==========================  ========  =========
SS      earliest  u_window.cm_rob_idx[4]$_SDFF_PP1_/CLK          29.4            44.4  139.5 (5)  22.6 (ICGx8DC_ASAP7_75t_R)  0.1       235.9
SS      median    u_window.g_entry[10].account_q[7]$_DFF_P_/CLK  29.4            44.4  169.1 (5)  33.6 (ICGx8DC_ASAP7_75t_R)  2.6       279.0
SS      latest    u_window.final_q[23]$_DFF_P_/CLK               29.4            44.4  180.8 (5)  38.8 (ICGx8DC_ASAP7_75t_R)  10.1      303.4
SS      macro     u_table.u_bank3.u_ram/clk                      29.4            42.3  190.6 (5)  34.5 (BUFx16f_ASAP7_75t_L)  2.5       299.3
FF      earliest  u_window.cm_rob_idx[4]$_SDFF_PP1_/CLK          16.6            27.8  88.7 (5)   11.9 (ICGx8DC_ASAP7_75t_R)  0.1       145.1
FF      median    g_lane[1].u_lane.product_0[1]$_DFF_P_/CLK      16.6            25.5  103.2 (5)  17.0 (ICGx8DC_ASAP7_75t_R)  7.7       170.0
FF      latest    u_window.final_q[23]$_DFF_P_/CLK               16.6            27.8  116.1 (5)  17.5 (ICGx8DC_ASAP7_75t_R)  10.2      188.2
FF      macro     u_table.u_bank3.u_ram/clk                      16.6            25.5  124.3 (5)  19.3 (BUFx16f_ASAP7_75t_L)  2.4       188.2
======  ========  =============================================  ==============  ====  =========  ==========================  ========  =========

Threshold voltage and utilization
---------------------------------

Taps, fillers and decaps are left out of both figures.

=====================  =======================================================  =====  ========
figure                 value                                                    limit  result
=====================  =======================================================  =====  ========
SLVT cells             10287 of 63638, 16.2%                                    32%    PASS
LVT, RVT, other cells  15844, 37507, 0
utilization            59.1% (9665 um2 cells, 6742 um2 macros, 27777 um2 core)         reported
=====================  =======================================================  =====  ========
