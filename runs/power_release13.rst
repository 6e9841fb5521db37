Release 1.3
===========

Written by flow/power_breakdown.py from build/signoff/upland_rx_lenbound/report.json and the files beside it; do not edit.

Sign-off's figures
------------------

=========================  ======
figure                     mW
=========================  ======
power_mw                   301.02
internal_power_mw          171.52
switching_power_mw         59.32
leakage_power_mw           0.18
clock_power_mw             51.73
sequential_power_mw        90.32
combinational_power_mw     24.87
macro_power_mw             134.10
power_mw - macro_power_mw  166.92
=========================  ======

Data-flow groups
----------------

============================  ========  ========  =========  =======  ======================
group                         total mW  internal  switching  leakage  in registers and gates
============================  ========  ========  =========  =======  ======================
SRAM macros                   64.10     63.83     0.09       0.182    0.00
clock tree                    51.26     15.30     35.96      0.000    0.00
front end                     20.57     12.21     8.36       0.000    10.89
engines                       16.60     12.37     4.23       0.000    12.34
unit group 3                  7.92      6.77      1.15       0.000    6.68
unit group 4                  7.64      6.78      0.86       0.000    6.68
unit group 5                  7.50      6.74      0.76       0.000    6.67
unit group 6                  7.48      6.73      0.75       0.000    6.65
unit group 1                  7.47      6.73      0.74       0.000    6.66
unit group 0                  7.40      6.74      0.66       0.000    6.64
unit group 2                  7.38      6.72      0.66       0.000    6.62
unit group 7                  7.37      6.76      0.62       0.000    6.64
frequency bus                 6.68      2.69      3.99       0.000    3.27
register file and bridge      6.08      6.04      0.04       0.000    6.05
capture controller and store  4.73      4.51      0.21       0.000    4.45
spares                        0.57      0.57      0.00       0.000    0.57
unattributed                  0.27      0.03      0.23       0.000    0.00
sum of the table              231.02    171.52    59.32      0.183    90.79
added for each SRAM           70.00
============================  ========  ========  =========  =======  ======================

SRAMs by pin (typical-only model)
---------------------------------

========  ======  =====  =====  ==========  =======  =================
macro     words   clk0   clk1   other pins  leakage  added by sign-off
========  ======  =====  =====  ==========  =======  =================
u_hist0   32x256  1.918  1.918  0.012       0.010    5.000
u_hist1   32x256  1.918  1.918  0.015       0.010    5.000
u_hist2   32x256  1.918  1.918  0.011       0.010    5.000
u_hist3   32x256  1.918  1.918  0.013       0.010    5.000
u_hist4   32x256  1.918  1.918  0.011       0.010    5.000
u_hist5   32x256  1.918  1.918  0.010       0.010    5.000
u_hist6   32x256  1.918  1.918  0.011       0.010    5.000
u_hist7   32x256  1.918  1.918  0.010       0.010    5.000
u_store0  32x512  2.762  2.762  0.000       0.018    5.000
u_store1  32x512  2.762  2.762  -0.000      0.018    5.000
u_store2  32x512  2.762  2.762  -0.000      0.018    5.000
u_store3  32x512  2.762  2.762  -0.000      0.018    5.000
u_store4  32x512  2.762  2.762  -0.000      0.018    5.000
u_store5  32x512  2.762  2.762  -0.000      0.018    5.000
all               31.91  31.91  0.09        0.18     70.00
========  ======  =====  =====  ==========  =======  =================

A channel unit by stage, summed over 32 units
--------------------------------------------------

=========================  =====  ==========
stage                      mW     flip-flops
=========================  =====  ==========
input register             12.37  2272
gate                       12.26  1760
quarter sums               10.51  2560
symbol sum and difference  8.38   2112
adder tree                 6.55   1568
slicer                     5.19   1184
accumulator                2.63   640
restart control            1.81   384
unit clock gate            0.47   0
=========================  =====  ==========

Register groups of 8 bits or more, the 60 with most power
----------------------------------------------------

===================================  ====  =====  ==============  ==============  =======================
register group                       bits  mW     changes, lower  changes, upper  enable high
===================================  ====  =====  ==============  ==============  =======================
g_unit[*].u_unit.estimate            896   3.551  0.003           0.012           0.040 (difference_done)
g_unit[*].u_unit.difference          768   3.044  0.005           0.017           0.040 (half_done)
g_unit[*].u_unit.older_half          672   2.662  0.003           0.008           0.040 (quarter_done)
g_unit[*].u_unit.newer_half          672   2.662  0.003           0.008           0.040 (quarter_done)
g_unit[*].u_unit.input_freq[3]       512   2.577  0.457           1.000
g_unit[*].u_unit.input_freq[2]       512   2.565  0.457           1.000
g_unit[*].u_unit.accumulator         640   2.555  0.064           0.140
g_unit[*].u_unit.input_freq[0]       512   2.553  0.456           1.000
g_unit[*].u_unit.input_freq[1]       512   2.547  0.456           1.000
g_unit[*].u_unit.quarter_sum         640   2.536  0.003           0.007           0.040 (lane_mark)
g_unit[*].u_unit.held_sum[1]         640   2.536  0.003           0.007           0.040 (lane_mark)
g_unit[*].u_unit.held_sum[0]         640   2.536  0.003           0.007           0.040 (lane_mark)
g_unit[*].u_unit.held_sum[2]         640   2.536  0.003           0.007           0.040 (lane_mark)
u_regfile.unit_center                512   2.417  0.000           0.001
g_unit[*].u_unit.lane_sum            480   1.926  0.063           0.118
g_unit[*].u_unit.pair_low            448   1.794  0.060           0.128
g_unit[*].u_unit.pair_high           448   1.794  0.060           0.120
g_unit[*].u_unit.gated[0]            416   1.673  0.061           0.139
g_unit[*].u_unit.gated[3]            416   1.671  0.060           0.132
g_unit[*].u_unit.gated[1]            416   1.670  0.061           0.130
g_unit[*].u_unit.gated[2]            416   1.670  0.060           0.130
g_unit[*].u_unit.write_delay         224   1.053  0.000           0.000
u_regfile.unit_channel               192   0.907  0.000           0.000
g_unit[*].u_unit.input_valid         128   0.602  0.000           0.000
u_regfile.access_address             128   0.594  0.000           0.000
g_unit[*].u_unit.stream_age          96    0.451  0.000           0.000
u_freq_bus.g_group[2].regional_freq  64    0.431  0.457           1.000
u_freq_bus.g_group[7].regional_freq  64    0.404  0.457           1.000
u_freq_bus.g_group[1].regional_freq  64    0.403  0.457           1.000
u_freq_bus.g_group[5].regional_freq  64    0.401  0.457           1.000
u_freq_bus.g_group[3].regional_freq  64    0.374  0.457           1.000
u_freq_bus.g_group[0].regional_freq  64    0.355  0.457           1.000
u_freq_bus.g_group[6].regional_freq  64    0.342  0.457           1.000
u_fe_input.out_q                     48    0.338  0.474           1.000
u_freq_bus.g_group[4].regional_freq  64    0.334  0.457           1.000
u_fe_diff.root_freq                  64    0.322  0.457           1.000
u_fe_input.out_i                     44    0.316  0.475           1.000
g_unit[*].u_unit.pair_mark_phase     64    0.309  0.040           0.060
g_unit[*].u_unit.lane_mark_phase     64    0.308  0.040           0.060
g_unit[*].u_unit.gate_mark_phase     64    0.308  0.040           0.060
g_unit[*].u_unit.input_mark_phase    64    0.308  0.040           0.060
u_regfile.unit_aa_select             64    0.302  0.000           0.000
u_pkt_store.ram_addr                 54    0.266  0.001           0.001
u_hist2.rdata                        32    0.240  0.302           1.000
u_hist6.rdata                        32    0.226  0.300           1.000
u_hist1.rdata                        32    0.222  0.300           1.000
u_hist3.rdata                        32    0.216  0.301           1.000
u_corr0.ram_wdata                    32    0.213  0.356           1.000
u_hist7.rdata                        32    0.212  0.300           1.000
u_hist5.rdata                        32    0.209  0.299           1.000
u_corr1.ram_wdata                    32    0.205  0.307           1.000
u_corr1.ram_addr                     32    0.205  0.393           1.000
u_corr0.ram_addr                     32    0.203  0.405           1.000
u_corr0.stage5_span                  47    0.200  0.279           1.000
u_hist4.rdata                        32    0.200  0.301           1.000
u_corr1.stage5_span                  47    0.200  0.301           1.000
u_hist0.rdata                        32    0.198  0.299           1.000
u_fe_input.loop_i                    28    0.194  0.541           1.000
g_unit[*].u_unit.difference_done     32    0.193  0.080           0.080
u_fe_input.loop_q                    28    0.191  0.542           1.000
===================================  ====  =====  ==============  ==============  =======================
