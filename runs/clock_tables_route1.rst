.. Written by scripts/check_clocks.py on the final database of run route-1 (flow of commit 2379588), with the flow's SPEF.

Clock and skew tables
=====================

Database build/flow/results/asap7/rcs/base/6_final.odb, parasitics from build/flow/results/asap7/rcs/base/6_final.spef, propagated clocks. Figures are late arrivals in ps with the SDC's derates and driving cells, from one openroad session per corner.

Rx clock insertion, pin to capture flops
----------------------------------------

======  ====  ====  ====  =====  ======
corner  lane  min   max   limit  result
======  ====  ====  ====  =====  ======
SS      rxa   50.9  54.2  150    PASS
SS      rxb   71.8  77.3  150    PASS
FF      rxa   27.5  31.0  150    PASS
FF      rxb   34.5  40.1  150    PASS
======  ====  ====  ====  =====  ======

Capture-flop skew
-----------------

======  ====  ====  =====  ======
corner  lane  skew  limit  result
======  ====  ====  =====  ======
SS      rxa   3.3   20     PASS
SS      rxb   5.6   20     PASS
FF      rxa   3.4   20     PASS
FF      rxb   5.7   20     PASS
======  ====  ====  =====  ======

Pin-to-flop data delay spread
-----------------------------

======  ====  ===================  ===================  ======  =====  ======
corner  lane  shortest             longest              spread  limit  result
======  ====  ===================  ===================  ======  =====  ======
SS      rxa   31.9 (rxa_data[22])  43.1 (rxa_data[3])   11.2    60     PASS
SS      rxb   34.4 (rxb_valid)     45.6 (rxb_data[22])  11.2    60     PASS
FF      rxa   14.5 (rxa_data[22])  20.7 (rxa_data[3])   6.1     60     PASS
FF      rxb   15.8 (rxb_valid)     22.2 (rxb_data[22])  6.3     60     PASS
======  ====  ===================  ===================  ======  =====  ======

Capture flops
-------------

============  ========  =======  ========  =======
input         SS clock  SS data  FF clock  FF data
============  ========  =======  ========  =======
rxa_data[0]   52.5      42.1     29.4      20.2
rxa_data[1]   52.4      41.5     29.2      19.7
rxa_data[2]   53.3      39.7     30.1      18.9
rxa_data[3]   52.6      43.1     29.4      20.7
rxa_data[4]   51.9      40.5     28.6      19.3
rxa_data[5]   52.3      40.2     29.1      19.1
rxa_data[6]   52.4      38.8     29.2      18.3
rxa_data[7]   52.5      40.5     29.4      19.1
rxa_data[8]   53.2      36.7     30.0      17.2
rxa_data[9]   53.6      38.6     30.4      18.1
rxa_data[10]  53.1      37.0     29.9      17.3
rxa_data[11]  54.0      35.8     30.9      16.6
rxa_data[12]  54.0      37.3     30.9      17.4
rxa_data[13]  53.7      35.6     30.6      16.5
rxa_data[14]  54.0      34.6     30.8      15.9
rxa_data[15]  53.8      37.3     30.6      17.5
rxa_data[16]  52.4      39.3     29.2      18.5
rxa_data[17]  53.3      35.1     30.1      16.2
rxa_data[18]  52.3      38.3     29.1      18.1
rxa_data[19]  52.2      34.8     28.9      16.0
rxa_data[20]  54.2      32.7     31.0      14.9
rxa_data[21]  54.2      31.9     31.0      14.5
rxa_data[22]  54.1      31.9     31.0      14.5
rxa_data[23]  52.0      33.6     28.8      15.4
rxa_data[24]  52.1      33.6     28.9      15.4
rxa_data[25]  52.6      36.9     29.4      17.1
rxa_data[26]  52.3      32.9     29.1      15.0
rxa_data[27]  54.0      32.2     30.8      14.7
rxa_data[28]  53.4      32.4     30.2      14.8
rxa_data[29]  50.9      33.7     27.5      15.4
rxa_data[30]  52.5      34.2     29.2      15.7
rxa_data[31]  53.6      32.8     30.4      15.0
rxa_valid     53.6      32.2     30.5      14.7
rxa_tag[0]    53.8      32.3     30.6      14.7
rxa_tag[1]    53.8      32.6     30.6      14.9
rxb_data[0]   77.3      39.4     40.1      18.5
rxb_data[1]   74.8      40.9     37.7      19.4
rxb_data[2]   74.7      34.6     37.7      16.0
rxb_data[3]   77.1      37.5     39.9      17.5
rxb_data[4]   72.2      43.1     35.0      20.6
rxb_data[5]   77.3      41.3     40.1      19.6
rxb_data[6]   77.3      38.2     40.1      18.0
rxb_data[7]   74.7      42.5     37.6      20.4
rxb_data[8]   77.0      37.5     39.8      17.6
rxb_data[9]   72.2      45.0     35.0      21.8
rxb_data[10]  72.2      40.4     34.9      18.9
rxb_data[11]  77.2      39.3     40.0      18.4
rxb_data[12]  74.7      39.6     37.6      18.6
rxb_data[13]  71.9      37.1     34.6      17.2
rxb_data[14]  77.2      37.2     40.0      17.3
rxb_data[15]  72.1      39.9     34.9      18.7
rxb_data[16]  76.7      36.3     39.5      16.9
rxb_data[17]  76.9      36.4     39.7      16.9
rxb_data[18]  74.6      43.7     37.5      21.1
rxb_data[19]  75.9      38.7     38.8      18.1
rxb_data[20]  77.0      42.8     39.8      20.7
rxb_data[21]  74.3      41.8     37.2      20.2
rxb_data[22]  74.7      45.6     37.6      22.2
rxb_data[23]  76.4      36.4     39.2      17.1
rxb_data[24]  73.8      39.7     36.7      18.9
rxb_data[25]  71.9      41.0     34.6      19.7
rxb_data[26]  76.2      39.0     39.0      18.3
rxb_data[27]  74.9      39.8     37.8      18.7
rxb_data[28]  76.2      37.4     39.0      17.5
rxb_data[29]  75.8      38.9     38.6      18.2
rxb_data[30]  72.2      41.5     35.0      19.7
rxb_data[31]  71.8      41.0     34.5      19.4
rxb_valid     73.5      34.4     36.3      15.8
rxb_tag[0]    73.6      35.5     36.4      16.4
rxb_tag[1]    73.6      35.1     36.4      16.3
============  ========  =======  ========  =======

Egress outputs against tx_clk at its pin
----------------------------------------

Each figure is the output's arrival less tx_clk's rising arrival at its pin, for a rising and a falling output; the window is 40 ps either side.

===========  =======  =======  =======  =======  ======
output       SS rise  SS fall  FF rise  FF fall  result
===========  =======  =======  =======  =======  ======
tx_data[0]   -6.7     -9.2     -1.9     -1.6     PASS
tx_data[1]   -6.7     -9.3     -2.0     -1.7     PASS
tx_data[2]   -7.7     -10.2    -2.6     -2.3     PASS
tx_data[3]   -7.3     -9.8     -2.3     -2.0     PASS
tx_data[4]   -7.7     -10.2    -2.6     -2.3     PASS
tx_data[5]   -6.7     -9.2     -2.1     -1.8     PASS
tx_data[6]   -5.8     -8.4     -1.7     -1.4     PASS
tx_data[7]   -6.5     -9.1     -2.0     -1.8     PASS
tx_data[8]   -5.7     -8.3     -1.7     -1.4     PASS
tx_data[9]   -6.1     -8.7     -1.9     -1.6     PASS
tx_data[10]  -4.8     -7.5     -1.1     -0.9     PASS
tx_data[11]  -5.5     -8.2     -1.7     -1.4     PASS
tx_data[12]  -6.2     -8.9     -2.1     -1.9     PASS
tx_data[13]  -6.4     -9.1     -2.4     -2.1     PASS
tx_data[14]  -5.4     -8.1     -1.9     -1.6     PASS
tx_data[15]  -8.2     -10.6    -3.5     -3.2     PASS
tx_data[16]  -8.1     -10.7    -3.5     -3.3     PASS
tx_data[17]  -8.3     -10.7    -3.8     -3.5     PASS
tx_data[18]  -8.8     -11.3    -4.1     -3.9     PASS
tx_data[19]  -8.8     -11.4    -4.2     -3.9     PASS
tx_data[20]  -10.3    -12.7    -5.2     -4.9     PASS
tx_data[21]  -10.6    -13.1    -5.5     -5.2     PASS
tx_data[22]  -11.0    -13.4    -5.9     -5.6     PASS
tx_data[23]  -11.2    -13.7    -6.2     -5.9     PASS
tx_data[24]  -11.4    -13.9    -6.5     -6.1     PASS
tx_data[25]  -11.2    -13.7    -6.4     -6.1     PASS
tx_data[26]  -12.2    -14.6    -7.2     -6.9     PASS
tx_data[27]  -12.5    -14.9    -7.6     -7.2     PASS
tx_data[28]  -12.5    -15.0    -7.8     -7.4     PASS
tx_data[29]  -12.5    -15.0    -7.9     -7.5     PASS
tx_data[30]  -13.3    -15.8    -8.5     -8.1     PASS
tx_data[31]  -13.7    -16.2    -8.9     -8.5     PASS
tx_data[32]  -14.2    -16.7    -9.4     -9.0     PASS
tx_data[33]  -14.8    -17.3    -10.0    -9.6     PASS
tx_data[34]  -14.0    -16.5    -9.4     -9.0     PASS
tx_data[35]  -14.1    -16.6    -9.4     -9.0     PASS
tx_data[36]  -13.5    -15.9    -8.8     -8.4     PASS
tx_data[37]  -13.6    -16.0    -8.8     -8.4     PASS
tx_data[38]  -12.9    -15.3    -8.1     -7.8     PASS
tx_data[39]  -12.9    -15.4    -8.0     -7.6     PASS
tx_data[40]  -12.4    -14.9    -7.5     -7.2     PASS
tx_data[41]  -11.6    -14.1    -6.9     -6.5     PASS
tx_data[42]  -12.0    -14.4    -7.0     -6.6     PASS
tx_data[43]  -12.0    -14.5    -6.8     -6.5     PASS
tx_data[44]  -11.5    -14.0    -6.4     -6.1     PASS
tx_data[45]  -11.0    -13.5    -5.9     -5.6     PASS
tx_data[46]  -10.4    -12.9    -5.5     -5.2     PASS
tx_data[47]  -10.8    -13.3    -5.7     -5.4     PASS
tx_data[48]  -10.5    -13.0    -5.3     -5.0     PASS
tx_data[49]  -10.5    -13.0    -5.3     -4.9     PASS
tx_data[50]  -10.1    -12.6    -4.9     -4.6     PASS
tx_data[51]  -10.1    -12.6    -4.9     -4.6     PASS
tx_data[52]  -9.4     -11.9    -4.4     -4.1     PASS
tx_data[53]  -9.5     -12.0    -4.4     -4.1     PASS
tx_data[54]  -8.9     -11.3    -4.0     -3.7     PASS
tx_data[55]  -9.1     -11.6    -4.0     -3.7     PASS
tx_data[56]  -9.2     -11.6    -4.0     -3.7     PASS
tx_data[57]  -8.9     -11.4    -3.8     -3.5     PASS
tx_data[58]  -9.1     -11.6    -3.9     -3.6     PASS
tx_data[59]  -9.1     -11.6    -3.8     -3.5     PASS
tx_data[60]  -9.0     -11.5    -3.8     -3.5     PASS
tx_data[61]  -8.7     -11.2    -3.5     -3.2     PASS
tx_data[62]  -8.9     -11.4    -3.6     -3.3     PASS
tx_data[63]  -8.9     -11.4    -3.6     -3.3     PASS
tx_valid     -5.3     -7.8     -1.5     -1.3     PASS
tx_tag[0]    -5.4     -7.9     -1.6     -1.4     PASS
tx_tag[1]    -7.8     -10.3    -2.8     -2.5     PASS
===========  =======  =======  =======  =======  ======

======  ==============  ============  ===========
corner  tx_clk arrival  worst offset  output
======  ==============  ============  ===========
SS      419.5           -17.3         tx_data[33]
FF      253.9           -10.0         tx_data[33]
======  ==============  ============  ===========

core_clk insertion and skew
---------------------------

Insertion limit 350 ps, skew limit 80 ps, over every flop and the 10 macro clock pins.

======  =====  ==============  ===================================================  =====================================================  ================  =====  ===========
corner  flops  macro pins      earliest                                             latest                                                 insertion result  skew   skew result
======  =====  ==============  ===================================================  =====================================================  ================  =====  ===========
SS      9135   292.8 to 315.3  269.8 (u_window.g_entry[5].base_q[1]$_DFFE_PP_/CLK)  399.1 (u_window.g_entry[13].base_q[11]$_DFFE_PP_/CLK)  FAIL              129.4  FAIL
FF      9135   181.2 to 196.5  159.8 (u_window.g_entry[4].base_q[7]$_DFFE_PP_/CLK)  271.5 (u_window.g_entry[13].base_q[11]$_DFFE_PP_/CLK)  PASS              111.7  FAIL
======  =====  ==============  ===================================================  =====================================================  ================  =====  ===========

Threshold voltage and utilization
---------------------------------

Taps, fillers and decaps are left out of both figures.

=====================  =======================================================  =====  ========
figure                 value                                                    limit  result
=====================  =======================================================  =====  ========
SLVT cells             0 of 68875, 0.0%                                         32%    PASS
LVT, RVT, other cells  20062, 48813, 0
utilization            59.9% (9898 um2 cells, 6742 um2 macros, 27777 um2 core)         reported
=====================  =======================================================  =====  ========
