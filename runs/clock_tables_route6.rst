.. Written by scripts/check_clocks.py on the final database of run route-6 (flow of commit 5447c29), with the flow's SPEF.

Clock and skew tables
=====================

Database build/flow/results/asap7/rcs/base/6_final.odb, parasitics from build/flow/results/asap7/rcs/base/6_final.spef, propagated clocks. Figures are late arrivals in ps with the SDC's derates and driving cells, from one openroad session per corner.

Rx clock insertion, pin to capture flops
----------------------------------------

======  ====  ====  ====  =====  ======
corner  lane  min   max   limit  result
======  ====  ====  ====  =====  ======
SS      rxa   50.0  55.4  150    PASS
SS      rxb   65.8  70.9  150    PASS
FF      rxa   26.9  32.4  150    PASS
FF      rxb   31.8  36.9  150    PASS
======  ====  ====  ====  =====  ======

Capture-flop skew
-----------------

======  ====  ====  =====  ======
corner  lane  skew  limit  result
======  ====  ====  =====  ======
SS      rxa   5.5   20     PASS
SS      rxb   5.1   20     PASS
FF      rxa   5.5   20     PASS
FF      rxb   5.2   20     PASS
======  ====  ====  =====  ======

Pin-to-flop data delay spread
-----------------------------

======  ====  ===================  ===================  ======  =====  ======
corner  lane  shortest             longest              spread  limit  result
======  ====  ===================  ===================  ======  =====  ======
SS      rxa   24.6 (rxa_data[28])  27.9 (rxa_data[12])  3.2     60     PASS
SS      rxb   25.1 (rxb_data[12])  34.8 (rxb_data[25])  9.8     60     PASS
FF      rxa   12.2 (rxa_data[28])  14.0 (rxa_data[12])  1.7     60     PASS
FF      rxb   12.5 (rxb_data[12])  17.8 (rxb_data[25])  5.3     60     PASS
======  ====  ===================  ===================  ======  =====  ======

Capture flops
-------------

============  ========  =======  ========  =======
input         SS clock  SS data  FF clock  FF data
============  ========  =======  ========  =======
rxa_data[0]   51.9      25.9     28.9      12.9
rxa_data[1]   53.1      25.4     30.0      12.7
rxa_data[2]   53.1      25.1     30.0      12.5
rxa_data[3]   54.1      25.8     31.0      12.8
rxa_data[4]   53.6      25.4     30.6      12.6
rxa_data[5]   54.2      26.0     31.2      13.0
rxa_data[6]   52.4      25.5     29.4      12.7
rxa_data[7]   54.6      26.6     31.6      13.3
rxa_data[8]   54.9      25.9     31.8      12.9
rxa_data[9]   54.8      26.4     31.7      13.1
rxa_data[10]  55.0      27.1     32.0      13.6
rxa_data[11]  51.3      25.1     28.3      12.5
rxa_data[12]  55.4      27.9     32.4      14.0
rxa_data[13]  55.2      26.2     32.2      13.0
rxa_data[14]  55.4      26.6     32.4      13.3
rxa_data[15]  55.4      26.6     32.4      13.2
rxa_data[16]  55.4      26.4     32.4      13.1
rxa_data[17]  50.0      25.3     26.9      12.5
rxa_data[18]  50.3      25.1     27.3      12.5
rxa_data[19]  50.0      25.6     26.9      12.7
rxa_data[20]  50.5      25.3     27.5      12.6
rxa_data[21]  51.0      25.3     28.0      12.6
rxa_data[22]  51.5      25.3     28.5      12.6
rxa_data[23]  51.9      25.0     29.0      12.4
rxa_data[24]  52.0      25.0     29.0      12.4
rxa_data[25]  51.8      25.4     28.8      12.6
rxa_data[26]  51.9      25.4     28.9      12.6
rxa_data[27]  52.1      25.0     29.1      12.5
rxa_data[28]  52.3      24.6     29.3      12.2
rxa_data[29]  51.8      25.3     28.8      12.5
rxa_data[30]  52.4      24.9     29.4      12.4
rxa_data[31]  52.3      25.3     29.3      12.6
rxa_valid     52.5      24.8     29.5      12.3
rxa_tag[0]    52.5      25.4     29.5      12.6
rxa_tag[1]    52.5      25.2     29.5      12.5
rxb_data[0]   70.6      26.8     36.7      13.3
rxb_data[1]   70.1      25.6     36.2      12.7
rxb_data[2]   70.6      26.4     36.7      13.1
rxb_data[3]   70.7      26.1     36.8      13.0
rxb_data[4]   70.9      26.5     36.9      13.2
rxb_data[5]   70.8      27.0     36.9      13.5
rxb_data[6]   65.8      27.3     31.8      13.7
rxb_data[7]   69.0      26.9     35.1      13.3
rxb_data[8]   70.0      25.6     36.1      12.7
rxb_data[9]   69.6      26.1     35.7      13.0
rxb_data[10]  69.9      25.6     36.0      12.7
rxb_data[11]  69.3      25.9     35.4      12.9
rxb_data[12]  69.7      25.1     35.8      12.5
rxb_data[13]  67.6      26.4     33.7      13.2
rxb_data[14]  68.4      26.3     34.6      13.1
rxb_data[15]  66.7      27.8     32.7      13.9
rxb_data[16]  69.6      25.4     35.8      12.7
rxb_data[17]  69.6      26.0     35.8      13.0
rxb_data[18]  70.7      31.3     36.7      15.9
rxb_data[19]  67.5      27.1     33.6      13.6
rxb_data[20]  70.7      32.5     36.8      16.6
rxb_data[21]  70.2      29.5     36.3      14.9
rxb_data[22]  69.8      27.1     35.9      13.6
rxb_data[23]  70.8      30.2     36.9      15.3
rxb_data[24]  70.6      34.0     36.7      17.4
rxb_data[25]  70.7      34.8     36.8      17.8
rxb_data[26]  70.9      31.7     36.9      16.1
rxb_data[27]  68.0      28.4     34.1      14.3
rxb_data[28]  67.6      28.6     33.7      14.3
rxb_data[29]  68.6      27.8     34.7      14.0
rxb_data[30]  69.0      26.8     35.1      13.4
rxb_data[31]  68.4      27.4     34.5      13.7
rxb_valid     69.1      25.9     35.2      12.8
rxb_tag[0]    69.4      27.5     35.5      13.8
rxb_tag[1]    69.6      25.9     35.6      12.9
============  ========  =======  ========  =======

Egress outputs against tx_clk at its pin
----------------------------------------

Each figure is the output's arrival less tx_clk's rising arrival at its pin, for a rising and a falling output; the window is 40 ps either side.

===========  =======  =======  =======  =======  ======
output       SS rise  SS fall  FF rise  FF fall  result
===========  =======  =======  =======  =======  ======
tx_data[0]   -11.8    -14.3    -4.1     -3.8     PASS
tx_data[1]   -11.4    -13.9    -3.8     -3.6     PASS
tx_data[2]   -11.2    -13.7    -3.8     -3.5     PASS
tx_data[3]   -11.8    -14.3    -4.1     -3.8     PASS
tx_data[4]   -9.7     -12.4    -3.6     -3.3     PASS
tx_data[5]   -9.9     -12.6    -3.7     -3.4     PASS
tx_data[6]   -9.7     -12.4    -3.6     -3.4     PASS
tx_data[7]   -10.0    -12.7    -3.8     -3.5     PASS
tx_data[8]   -9.8     -12.5    -3.8     -3.5     PASS
tx_data[9]   -9.8     -12.4    -3.8     -3.6     PASS
tx_data[10]  -9.6     -12.2    -3.8     -3.6     PASS
tx_data[11]  -10.2    -12.9    -4.2     -3.9     PASS
tx_data[12]  -10.3    -12.9    -4.3     -4.0     PASS
tx_data[13]  -10.9    -13.5    -4.7     -4.4     PASS
tx_data[14]  -10.7    -13.3    -4.6     -4.4     PASS
tx_data[15]  -10.9    -13.5    -4.9     -4.6     PASS
tx_data[16]  -11.1    -13.8    -5.0     -4.8     PASS
tx_data[17]  -10.8    -13.1    -5.0     -4.6     PASS
tx_data[18]  -10.9    -13.2    -5.2     -4.7     PASS
tx_data[19]  -11.2    -13.5    -5.5     -5.0     PASS
tx_data[20]  -10.6    -13.0    -5.5     -5.2     PASS
tx_data[21]  -10.8    -13.2    -5.8     -5.5     PASS
tx_data[22]  -10.9    -13.3    -6.1     -5.7     PASS
tx_data[23]  -11.1    -13.6    -6.4     -6.0     PASS
tx_data[24]  -11.4    -13.9    -6.7     -6.4     PASS
tx_data[25]  -11.8    -14.3    -7.0     -6.7     PASS
tx_data[26]  -12.2    -14.7    -7.4     -7.0     PASS
tx_data[27]  -12.3    -14.7    -7.7     -7.3     PASS
tx_data[28]  -10.1    -12.3    -7.2     -6.7     PASS
tx_data[29]  -9.8     -12.1    -7.2     -6.7     PASS
tx_data[30]  -9.9     -12.1    -7.5     -7.0     PASS
tx_data[31]  -10.7    -12.9    -8.1     -7.6     PASS
tx_data[32]  -11.0    -13.2    -8.5     -8.0     PASS
tx_data[33]  -11.3    -13.5    -8.9     -8.4     PASS
tx_data[34]  -11.6    -13.8    -8.9     -8.4     PASS
tx_data[35]  -10.9    -13.2    -8.4     -7.9     PASS
tx_data[36]  -10.7    -12.9    -8.0     -7.5     PASS
tx_data[37]  -10.7    -12.9    -7.9     -7.4     PASS
tx_data[38]  -9.9     -12.1    -7.3     -6.8     PASS
tx_data[39]  -9.6     -11.9    -7.0     -6.5     PASS
tx_data[40]  -12.4    -14.9    -7.7     -7.3     PASS
tx_data[41]  -12.0    -14.5    -7.3     -6.9     PASS
tx_data[42]  -12.2    -14.6    -7.2     -6.9     PASS
tx_data[43]  -11.6    -14.0    -6.8     -6.4     PASS
tx_data[44]  -11.6    -14.0    -6.6     -6.2     PASS
tx_data[45]  -11.1    -13.6    -6.2     -5.9     PASS
tx_data[46]  -11.1    -13.5    -6.1     -5.8     PASS
tx_data[47]  -10.9    -13.4    -5.9     -5.5     PASS
tx_data[48]  -10.6    -13.1    -5.6     -5.2     PASS
tx_data[49]  -11.2    -13.5    -5.4     -5.0     PASS
tx_data[50]  -10.8    -13.1    -5.1     -4.7     PASS
tx_data[51]  -11.2    -13.5    -5.2     -4.8     PASS
tx_data[52]  -11.1    -13.4    -5.1     -4.6     PASS
tx_data[53]  -10.9    -13.2    -4.9     -4.5     PASS
tx_data[54]  -11.1    -13.7    -4.8     -4.6     PASS
tx_data[55]  -10.9    -13.6    -4.7     -4.5     PASS
tx_data[56]  -11.0    -13.6    -4.7     -4.4     PASS
tx_data[57]  -11.0    -13.6    -4.6     -4.4     PASS
tx_data[58]  -10.6    -13.2    -4.4     -4.1     PASS
tx_data[59]  -10.6    -13.2    -4.3     -4.0     PASS
tx_data[60]  -10.3    -12.9    -4.1     -3.8     PASS
tx_data[61]  -10.2    -12.9    -4.1     -3.8     PASS
tx_data[62]  -10.3    -13.0    -4.1     -3.8     PASS
tx_data[63]  -10.4    -13.0    -4.1     -3.8     PASS
tx_valid     -10.1    -12.8    -3.9     -3.7     PASS
tx_tag[0]    -10.4    -13.0    -4.0     -3.8     PASS
tx_tag[1]    -10.5    -13.2    -4.1     -3.8     PASS
===========  =======  =======  =======  =======  ======

======  ==============  ============  ===========
corner  tx_clk arrival  worst offset  output
======  ==============  ============  ===========
SS      384.3           -14.9         tx_data[40]
FF      229.9           -8.9          tx_data[34]
======  ==============  ============  ===========

core_clk insertion and skew
---------------------------

Insertion limit 350 ps, skew limit 80 ps, over every flop and the 10 macro clock pins.

======  =====  ==============  ===============================================  ========================================  ================  ====  ===========
corner  flops  macro pins      earliest                                         latest                                    insertion result  skew  skew result
======  =====  ==============  ===============================================  ========================================  ================  ====  ===========
SS      9136   276.0 to 299.7  244.7 (u_merge.m_order[12]$_DFFE_PP_/CLK)        301.6 (u_ahb.tbl_wdata[107]$_DFF_P_/CLK)  PASS              56.9  PASS
FF      9136   169.8 to 193.8  148.8 (u_dispatch.rob_wr_order[12]$_DFF_P_/CLK)  193.8 (u_table.u_bank3.u_ram/clk)         PASS              45.0  PASS
======  =====  ==============  ===============================================  ========================================  ================  ====  ===========

core_clk latency budget by level
--------------------------------

Port and trunk run from the core_clk pin to the tree's root buffer, root is that buffer and its net, tree is every further buffer with its net (their count in brackets), last cell is the gate copy or leaf buffer that drives the sink, and leaf net its wire.

======  ========  ============================================  ==============  ====  =========  ==========================  ========  =========
corner  sink      pin                                           port and trunk  root  tree       last cell                   leaf net  insertion
======  ========  ============================================  ==============  ====  =========  ==========================  ========  =========
SS      earliest  u_merge.m_order[12]$_DFFE_PP_/CLK             31.7            40.7  146.3 (5)  25.2 (BUFx6f_ASAP7_75t_L)   0.9       244.7
SS      median    g_lane[0].u_lane.res_record[51]$_DFF_P_/CLK   31.7            43.8  166.0 (5)  36.9 (ICGx8DC_ASAP7_75t_R)  0.5       278.9
SS      latest    u_ahb.tbl_wdata[107]$_DFF_P_/CLK              31.7            43.8  185.8 (5)  37.6 (ICGx8DC_ASAP7_75t_R)  2.7       301.6
SS      macro     u_table.u_bank3.u_ram/clk                     31.7            43.8  187.4 (5)  34.3 (BUFx16f_ASAP7_75t_L)  2.5       299.7
FF      earliest  u_merge.m_order[12]$_DFFE_PP_/CLK             18.3            23.6  92.2 (5)   13.7 (BUFx6f_ASAP7_75t_L)   1.0       148.8
FF      median    u_window.g_entry[13].upper_q[12]$_DFF_P_/CLK  18.3            26.4  103.5 (5)  17.6 (ICGx8DC_ASAP7_75t_R)  2.5       168.3
FF      latest    u_ahb.tbl_wdata[107]$_DFF_P_/CLK              18.3            26.4  126.1 (5)  18.4 (ICGx8DC_ASAP7_75t_R)  2.8       192.1
FF      macro     u_table.u_bank3.u_ram/clk                     18.3            26.4  127.2 (5)  19.4 (BUFx16f_ASAP7_75t_L)  2.4       193.8
======  ========  ============================================  ==============  ====  =========  ==========================  ========  =========

Threshold voltage and utilization
---------------------------------

Taps, fillers and decaps are left out of both figures.

=====================  =======================================================  =====  ========
figure                 value                                                    limit  result
=====================  =======================================================  =====  ========
SLVT cells             10295 of 63596, 16.2%                                    32%    PASS
LVT, RVT, other cells  15774, 37527, 0
utilization            59.0% (9657 um2 cells, 6742 um2 macros, 27777 um2 core)         reported
=====================  =======================================================  =====  ========
