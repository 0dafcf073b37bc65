.. Written by scripts/check_clocks.py on the final database of run route-3 (flow of commit 467ae8b), with the flow's SPEF.

Clock and skew tables
=====================

Database build/flow/results/asap7/rcs/base/6_final.odb, parasitics from build/flow/results/asap7/rcs/base/6_final.spef, propagated clocks. Figures are late arrivals in ps with the SDC's derates and driving cells, from one openroad session per corner.

Rx clock insertion, pin to capture flops
----------------------------------------

======  ====  ====  ====  =====  ======
corner  lane  min   max   limit  result
======  ====  ====  ====  =====  ======
SS      rxa   49.9  54.0  150    PASS
SS      rxb   65.7  70.8  150    PASS
FF      rxa   27.0  31.0  150    PASS
FF      rxb   32.7  37.6  150    PASS
======  ====  ====  ====  =====  ======

Capture-flop skew
-----------------

======  ====  ====  =====  ======
corner  lane  skew  limit  result
======  ====  ====  =====  ======
SS      rxa   4.0   20     PASS
SS      rxb   5.1   20     PASS
FF      rxa   4.0   20     PASS
FF      rxb   4.9   20     PASS
======  ====  ====  =====  ======

Pin-to-flop data delay spread
-----------------------------

======  ====  ===================  ===================  ======  =====  ======
corner  lane  shortest             longest              spread  limit  result
======  ====  ===================  ===================  ======  =====  ======
SS      rxa   24.8 (rxa_data[27])  28.7 (rxa_data[1])   3.9     60     PASS
SS      rxb   25.0 (rxb_data[7])   38.2 (rxb_data[23])  13.2    60     PASS
FF      rxa   12.3 (rxa_data[27])  14.4 (rxa_data[1])   2.1     60     PASS
FF      rxb   12.4 (rxb_data[7])   19.8 (rxb_data[23])  7.4     60     PASS
======  ====  ===================  ===================  ======  =====  ======

Capture flops
-------------

============  ========  =======  ========  =======
input         SS clock  SS data  FF clock  FF data
============  ========  =======  ========  =======
rxa_data[0]   52.2      26.6     29.4      13.3
rxa_data[1]   54.0      28.7     31.0      14.4
rxa_data[2]   53.3      25.9     30.4      12.9
rxa_data[3]   53.5      25.1     30.6      12.5
rxa_data[4]   53.6      25.5     30.7      12.6
rxa_data[5]   53.5      25.2     30.5      12.5
rxa_data[6]   53.4      25.6     30.5      12.7
rxa_data[7]   54.0      26.5     31.0      13.2
rxa_data[8]   53.1      24.9     30.2      12.4
rxa_data[9]   53.1      25.0     30.1      12.4
rxa_data[10]  52.9      24.9     30.0      12.4
rxa_data[11]  52.4      25.2     29.5      12.5
rxa_data[12]  52.2      25.4     29.3      12.6
rxa_data[13]  52.2      25.1     29.4      12.5
rxa_data[14]  51.5      25.4     28.6      12.6
rxa_data[15]  51.2      25.5     28.3      12.7
rxa_data[16]  50.8      25.3     27.9      12.5
rxa_data[17]  49.9      25.7     27.0      12.8
rxa_data[18]  50.3      26.0     27.4      12.9
rxa_data[19]  52.1      26.2     29.2      13.1
rxa_data[20]  51.2      26.1     28.3      13.0
rxa_data[21]  50.5      25.9     27.6      12.9
rxa_data[22]  51.1      25.4     28.2      12.6
rxa_data[23]  50.0      26.3     27.0      13.1
rxa_data[24]  51.1      25.5     28.2      12.7
rxa_data[25]  51.1      24.9     28.2      12.4
rxa_data[26]  51.1      25.1     28.2      12.4
rxa_data[27]  51.1      24.8     28.2      12.3
rxa_data[28]  51.5      25.2     28.7      12.5
rxa_data[29]  52.1      25.2     29.2      12.5
rxa_data[30]  51.9      25.6     29.1      12.7
rxa_data[31]  52.0      25.4     29.1      12.7
rxa_valid     51.9      25.0     29.0      12.4
rxa_tag[0]    52.2      25.5     29.3      12.7
rxa_tag[1]    52.2      25.6     29.3      12.7
rxb_data[0]   68.2      25.3     35.2      12.6
rxb_data[1]   67.7      26.4     34.7      13.1
rxb_data[2]   67.5      25.3     34.5      12.6
rxb_data[3]   67.5      26.1     34.5      13.0
rxb_data[4]   67.1      25.5     34.1      12.7
rxb_data[5]   67.5      25.9     34.5      12.9
rxb_data[6]   67.2      26.2     34.2      13.0
rxb_data[7]   67.4      25.0     34.4      12.4
rxb_data[8]   67.3      26.2     34.4      13.1
rxb_data[9]   67.6      25.4     34.6      12.6
rxb_data[10]  68.5      25.6     35.4      12.7
rxb_data[11]  67.6      25.2     34.6      12.5
rxb_data[12]  67.4      26.8     34.5      13.3
rxb_data[13]  67.6      26.3     34.6      13.1
rxb_data[14]  67.8      27.8     34.8      13.9
rxb_data[15]  69.0      25.7     35.8      12.8
rxb_data[16]  68.5      28.6     35.5      14.4
rxb_data[17]  69.5      36.5     36.4      18.8
rxb_data[18]  69.5      37.3     36.5      19.2
rxb_data[19]  65.7      30.0     32.7      15.1
rxb_data[20]  68.8      32.4     35.8      16.5
rxb_data[21]  69.3      33.6     36.3      17.4
rxb_data[22]  69.4      31.7     36.3      16.2
rxb_data[23]  69.4      38.2     36.4      19.8
rxb_data[24]  69.3      29.2     36.3      14.8
rxb_data[25]  69.0      29.4     35.9      14.9
rxb_data[26]  68.3      29.9     35.2      15.1
rxb_data[27]  68.8      28.9     35.8      14.6
rxb_data[28]  67.9      30.9     34.9      15.7
rxb_data[29]  69.1      31.1     36.1      15.9
rxb_data[30]  69.6      26.8     36.4      13.4
rxb_data[31]  69.2      28.0     36.0      14.1
rxb_valid     70.7      28.4     37.5      14.3
rxb_tag[0]    70.8      31.2     37.6      15.8
rxb_tag[1]    70.8      31.7     37.6      16.1
============  ========  =======  ========  =======

Egress outputs against tx_clk at its pin
----------------------------------------

Each figure is the output's arrival less tx_clk's rising arrival at its pin, for a rising and a falling output; the window is 40 ps either side.

===========  =======  =======  =======  =======  ======
output       SS rise  SS fall  FF rise  FF fall  result
===========  =======  =======  =======  =======  ======
tx_data[0]   -9.8     -12.4    -3.6     -3.3     PASS
tx_data[1]   -9.5     -12.2    -3.5     -3.2     PASS
tx_data[2]   -9.6     -12.3    -3.5     -3.3     PASS
tx_data[3]   -9.7     -12.4    -3.6     -3.4     PASS
tx_data[4]   -9.8     -12.5    -3.7     -3.4     PASS
tx_data[5]   -9.9     -12.5    -3.7     -3.5     PASS
tx_data[6]   -10.0    -12.6    -3.8     -3.6     PASS
tx_data[7]   -10.0    -12.6    -3.9     -3.6     PASS
tx_data[8]   -10.2    -12.8    -4.0     -3.8     PASS
tx_data[9]   -10.3    -13.0    -4.2     -3.9     PASS
tx_data[10]  -10.5    -13.1    -4.3     -4.1     PASS
tx_data[11]  -10.2    -12.9    -4.2     -4.0     PASS
tx_data[12]  -10.5    -13.1    -4.4     -4.2     PASS
tx_data[13]  -10.7    -13.3    -4.6     -4.4     PASS
tx_data[14]  -10.5    -13.2    -4.7     -4.4     PASS
tx_data[15]  -11.7    -14.3    -5.3     -5.1     PASS
tx_data[16]  -11.0    -13.7    -5.1     -4.8     PASS
tx_data[17]  -11.2    -13.9    -5.3     -5.0     PASS
tx_data[18]  -11.5    -14.1    -5.5     -5.3     PASS
tx_data[19]  -11.1    -13.8    -5.5     -5.3     PASS
tx_data[20]  -11.3    -14.0    -5.7     -5.5     PASS
tx_data[21]  -12.0    -14.7    -6.2     -6.0     PASS
tx_data[22]  -12.7    -15.3    -6.7     -6.4     PASS
tx_data[23]  -12.7    -15.3    -6.9     -6.6     PASS
tx_data[24]  -13.2    -15.8    -7.3     -7.0     PASS
tx_data[25]  -13.4    -16.0    -7.5     -7.2     PASS
tx_data[26]  -13.6    -16.3    -7.9     -7.6     PASS
tx_data[27]  -14.4    -17.0    -8.5     -8.2     PASS
tx_data[28]  -14.6    -17.2    -8.8     -8.5     PASS
tx_data[29]  -14.9    -17.5    -9.0     -8.7     PASS
tx_data[30]  -15.2    -17.8    -9.4     -9.1     PASS
tx_data[31]  -15.7    -18.3    -9.9     -9.6     PASS
tx_data[32]  -16.1    -18.8    -10.4    -10.1    PASS
tx_data[33]  -16.5    -19.1    -10.8    -10.5    PASS
tx_data[34]  -16.3    -18.9    -10.6    -10.3    PASS
tx_data[35]  -16.1    -18.7    -10.3    -9.9     PASS
tx_data[36]  -15.5    -18.1    -9.8     -9.4     PASS
tx_data[37]  -15.5    -18.1    -9.6     -9.3     PASS
tx_data[38]  -15.1    -17.7    -9.2     -8.9     PASS
tx_data[39]  -14.7    -17.3    -8.8     -8.5     PASS
tx_data[40]  -14.4    -17.0    -8.5     -8.2     PASS
tx_data[41]  -13.9    -16.5    -8.0     -7.7     PASS
tx_data[42]  -14.0    -16.6    -7.9     -7.6     PASS
tx_data[43]  -13.5    -16.1    -7.5     -7.2     PASS
tx_data[44]  -13.2    -15.9    -7.2     -6.9     PASS
tx_data[45]  -13.2    -15.8    -7.0     -6.7     PASS
tx_data[46]  -12.9    -15.5    -6.8     -6.5     PASS
tx_data[47]  -12.6    -15.2    -6.5     -6.2     PASS
tx_data[48]  -12.6    -15.2    -6.4     -6.1     PASS
tx_data[49]  -12.4    -15.0    -6.2     -5.9     PASS
tx_data[50]  -12.1    -14.7    -5.9     -5.6     PASS
tx_data[51]  -11.9    -14.6    -5.8     -5.5     PASS
tx_data[52]  -11.8    -14.4    -5.6     -5.3     PASS
tx_data[53]  -11.4    -14.0    -5.3     -5.0     PASS
tx_data[54]  -11.6    -14.2    -5.2     -5.0     PASS
tx_data[55]  -11.3    -13.9    -5.1     -4.8     PASS
tx_data[56]  -11.2    -13.9    -5.0     -4.7     PASS
tx_data[57]  -11.0    -13.7    -4.8     -4.6     PASS
tx_data[58]  -10.9    -13.6    -4.7     -4.5     PASS
tx_data[59]  -10.8    -13.5    -4.6     -4.4     PASS
tx_data[60]  -10.8    -13.4    -4.5     -4.3     PASS
tx_data[61]  -10.6    -13.2    -4.4     -4.2     PASS
tx_data[62]  -10.9    -13.5    -4.6     -4.3     PASS
tx_data[63]  -10.9    -13.6    -4.6     -4.3     PASS
tx_valid     -5.9     -8.8     -1.7     -1.6     PASS
tx_tag[0]    -5.8     -8.7     -1.6     -1.5     PASS
tx_tag[1]    -10.9    -13.5    -4.5     -4.2     PASS
===========  =======  =======  =======  =======  ======

======  ==============  ============  ===========
corner  tx_clk arrival  worst offset  output
======  ==============  ============  ===========
SS      430.7           -19.1         tx_data[33]
FF      257.2           -10.8         tx_data[33]
======  ==============  ============  ===========

core_clk insertion and skew
---------------------------

Insertion limit 350 ps, skew limit 80 ps, over every flop and the 10 macro clock pins.

======  =====  ==============  ====================================================  ====================================================  ================  ====  ===========
corner  flops  macro pins      earliest                                              latest                                                insertion result  skew  skew result
======  =====  ==============  ====================================================  ====================================================  ================  ====  ===========
SS      9135   304.5 to 325.3  277.5 (u_ingress_b.next_order[122]$_DFFE_PP_/CLK)     336.4 (g_lane[2].u_lane.res_record[117]$_DFF_P_/CLK)  PASS              59.0  PASS
FF      9135   188.2 to 207.8  167.3 (u_window.g_entry[6].base_q[21]$_DFFE_PP_/CLK)  216.7 (g_lane[2].u_lane.res_record[117]$_DFF_P_/CLK)  PASS              49.4  PASS
======  =====  ==============  ====================================================  ====================================================  ================  ====  ===========

Threshold voltage and utilization
---------------------------------

Taps, fillers and decaps are left out of both figures.

=====================  ========================================================  =====  ========
figure                 value                                                     limit  result
=====================  ========================================================  =====  ========
SLVT cells             10356 of 69692, 14.9%                                     32%    PASS
LVT, RVT, other cells  15829, 43507, 0
utilization            60.7% (10122 um2 cells, 6742 um2 macros, 27777 um2 core)         reported
=====================  ========================================================  =====  ========
