Release 1.4, attempt 1, routed before its repair
================================================

Written by flow/power_breakdown.py from build/power/so_a1_base/report.json and the files beside it; do not edit.

Sign-off's figures
------------------

=========================  ======
figure                     mW
=========================  ======
power_mw                   225.75
internal_power_mw          107.04
switching_power_mw         48.53
leakage_power_mw           0.18
clock_power_mw             40.42
sequential_power_mw        57.66
combinational_power_mw     25.47
macro_power_mw             102.20
power_mw - macro_power_mw  123.55
=========================  ======

Data-flow groups
----------------

============================  ========  ========  =========  =======  ======================
group                         total mW  internal  switching  leakage  in registers and gates
============================  ========  ========  =========  =======  ======================
clock tree                    39.14     14.66     24.48      0.000    0.00
SRAM macros                   32.20     31.91     0.10       0.182    0.00
front end                     20.25     12.05     8.20       0.000    10.84
engines                       13.10     8.78      4.32       0.000    8.84
frequency bus                 6.77      2.71      4.06       0.000    3.18
unit group 6                  5.36      4.22      1.14       0.000    4.08
unit group 4                  5.11      4.19      0.92       0.000    4.09
unit group 3                  5.10      4.16      0.94       0.000    4.10
unit group 7                  4.90      4.17      0.73       0.000    4.04
unit group 0                  4.90      4.12      0.78       0.000    4.05
unit group 5                  4.88      4.14      0.74       0.000    4.07
unit group 1                  4.82      4.13      0.70       0.000    4.08
unit group 2                  4.79      4.13      0.66       0.000    4.04
capture controller and store  3.19      2.86      0.33       0.000    2.79
register file and bridge      0.80      0.76      0.04       0.000    0.74
unattributed                  0.43      0.05      0.38       0.000    0.00
scan outputs                  0.01      0.00      0.00       0.000    0.00
sum of the table              155.75    107.04    48.53      0.183    58.94
added for each SRAM           70.00
============================  ========  ========  =========  =======  ======================

SRAMs by pin (typical-only model)
---------------------------------

========  ======  =====  =====  ==========  =======  =================
macro     words   clk0   clk1   other pins  leakage  added by sign-off
========  ======  =====  =====  ==========  =======  =================
u_hist0   32x256  1.918  0.000  0.014       0.010    5.000
u_hist1   32x256  1.918  0.000  0.013       0.010    5.000
u_hist2   32x256  1.918  0.000  0.010       0.010    5.000
u_hist3   32x256  1.918  0.000  0.016       0.010    5.000
u_hist4   32x256  1.918  0.000  0.012       0.010    5.000
u_hist5   32x256  1.918  0.000  0.014       0.010    5.000
u_hist6   32x256  1.918  0.000  0.011       0.010    5.000
u_hist7   32x256  1.918  0.000  0.012       0.010    5.000
u_store0  32x512  2.762  0.000  0.000       0.018    5.000
u_store1  32x512  2.762  0.000  0.000       0.018    5.000
u_store2  32x512  2.762  0.000  0.000       0.018    5.000
u_store3  32x512  2.762  0.000  0.000       0.018    5.000
u_store4  32x512  2.762  0.000  0.000       0.018    5.000
u_store5  32x512  2.762  0.000  0.000       0.018    5.000
all               31.91  0.00   0.10        0.18     70.00
========  ======  =====  =====  ==========  =======  =================

A channel unit by stage, summed over 32 units
--------------------------------------------------

=========================  =====  ==========
stage                      mW     flip-flops
=========================  =====  ==========
input register             12.79  2272
gate                       12.68  1760
adder tree                 6.55   1568
accumulator                2.63   640
restart control            1.82   384
slicer                     1.67   1184
unit clock gate            0.50   0
quarter sums               0.45   2560
other                      0.41   0
symbol sum and difference  0.35   2112
=========================  =====  ==========

Register groups of 8 bits or more, the 60 with most power
----------------------------------------------------

===================================  ====  =====  ==============  ==============  ===========
register group                       bits  mW     changes, lower  changes, upper  enable high
===================================  ====  =====  ==============  ==============  ===========
g_unit[*].u_unit.input_freq[2]       512   2.579  0.457           1.000
g_unit[*].u_unit.input_freq[3]       512   2.568  0.457           1.000
g_unit[*].u_unit.input_freq[0]       512   2.567  0.456           1.000
g_unit[*].u_unit.accumulator         640   2.556  0.064           0.140
g_unit[*].u_unit.input_freq[1]       512   2.555  0.456           1.000
g_unit[*].u_unit.lane_sum            480   1.929  0.063           0.118
g_unit[*].u_unit.pair_low            448   1.795  0.060           0.128
g_unit[*].u_unit.pair_high           448   1.794  0.060           0.120
g_unit[*].u_unit.gated[0]            416   1.672  0.061           0.139
g_unit[*].u_unit.gated[3]            416   1.670  0.060           0.132
g_unit[*].u_unit.gated[2]            416   1.670  0.060           0.130
g_unit[*].u_unit.gated[1]            416   1.669  0.061           0.130
g_unit[*].u_unit.write_delay         224   1.054  0.000           0.000
g_unit[*].u_unit.input_valid         128   0.602  0.000           0.000
g_unit[*].u_unit.stream_age          96    0.451  0.000           0.000
u_freq_bus.g_group[1].regional_freq  64    0.442  0.457           1.000
u_freq_bus.g_group[2].regional_freq  64    0.403  0.457           1.000
u_freq_bus.g_group[5].regional_freq  64    0.397  0.457           1.000
u_freq_bus.g_group[3].regional_freq  64    0.384  0.457           1.000
u_freq_bus.g_group[7].regional_freq  64    0.363  0.457           1.000
u_fe_diff.root_freq                  64    0.347  0.457           1.000
u_freq_bus.g_group[4].regional_freq  64    0.325  0.457           1.000
u_fe_input.out_q                     48    0.321  0.474           1.000
u_freq_bus.g_group[0].regional_freq  64    0.318  0.457           1.000
u_freq_bus.g_group[6].regional_freq  64    0.311  0.457           1.000
g_unit[*].u_unit.lane_mark_phase     64    0.309  0.040           0.060
g_unit[*].u_unit.input_mark_phase    64    0.308  0.040           0.060
g_unit[*].u_unit.gate_mark_phase     64    0.308  0.040           0.060
g_unit[*].u_unit.pair_mark_phase     64    0.308  0.040           0.060
u_fe_input.out_i                     44    0.302  0.475           1.000
u_hist2.rdata                        32    0.243  0.302           1.000
u_hist6.rdata                        32    0.238  0.300           1.000
u_hist5.rdata                        32    0.235  0.299           1.000
u_hist1.rdata                        32    0.226  0.300           1.000
u_corr0.ram_wdata                    32    0.225  0.356           1.000
u_hist3.rdata                        32    0.219  0.301           1.000
u_hist7.rdata                        32    0.219  0.300           1.000
u_corr1.stage5_span                  47    0.217  0.301           1.000
u_corr1.ram_addr                     32    0.206  0.393           1.000
u_fe_input.loop_q                    28    0.206  0.542           1.000
u_hist0.rdata                        32    0.204  0.299           1.000
u_hist4.rdata                        32    0.203  0.301           1.000
u_fe_input.loop_i                    28    0.203  0.541           1.000
u_corr1.ram_wdata                    32    0.203  0.307           1.000
u_corr0.ram_addr                     32    0.199  0.405           1.000
u_corr0.stage5_span                  47    0.199  0.279           1.000
u_corr1.stage6_difference            40    0.191  0.191           1.000
g_unit[*].u_unit.lane_mark           32    0.182  0.080           0.080
u_corr0.stage6_difference            40    0.176  0.114           1.000
u_corr1.stage4_current_word          32    0.175  0.307           1.000
g_unit[*].u_unit.difference_done     32    0.173  0.080           0.080
u_corr0.stage4_current_word          32    0.172  0.356           1.000
g_unit[*].u_unit.quarter_done        32    0.170  0.080           0.080
g_unit[*].u_unit.half_done           32    0.165  0.080           0.080
u_cap_ctrl.read_word                 32    0.164  0.000           0.005
g_unit[*].u_unit.gate_mark           32    0.160  0.080           0.080
g_unit[*].u_unit.input_mark          32    0.160  0.080           0.080
g_unit[*].u_unit.pair_mark           32    0.160  0.080           0.080
u_cap_ctrl.timestamp                 32    0.158  0.000           0.001
u_store5.rdata                       32    0.158  0.000           0.000
===================================  ====  =====  ==============  ==============  ===========
