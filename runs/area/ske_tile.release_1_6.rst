Tile cell area by unit and cell class (um2) at cc36b12
============================================================

synthesis
---------

=====================  =========  ==========  ===========  ===========  ============  ============  =====================  ==========  ======  =====  ======  ======
unit                   registers  scan muxes  clock gates  adder cells  AND-OR gates  simple gates  buffers and inverters  clock tree  spares  other  total   share
=====================  =========  ==========  ===========  ===========  ============  ============  =====================  ==========  ======  =====  ======  ======
front                      142.9        35.6          0.0         31.7          63.2          15.7                   18.7         0.0     0.0    0.0   307.9    9.9%
hyp0 FIR                    20.4         5.1          0.0         81.5          78.1          12.5                   13.4         0.0     0.0    0.0   211.0    6.8%
hyp0 accumulators           59.5        14.9          0.0         46.5          63.1          24.2                   17.1         0.0     0.0    0.0   225.4    7.3%
hyp1 FIR                    20.4         5.1          0.0         85.6          76.3          12.2                   13.9         0.0     0.0    0.0   213.5    6.9%
hyp1 accumulators           59.6        14.9          0.0         40.2          70.3          27.1                   16.5         0.0     0.0    0.0   228.6    7.4%
hyp2 FIR                    20.4         5.1          0.0         83.0          74.3          12.8                   15.4         0.0     0.0    0.0   211.1    6.8%
hyp2 accumulators           59.6        14.9          0.0         39.3          69.6          28.0                   16.1         0.0     0.0    0.0   227.5    7.3%
hyp3 FIR                    20.4         5.1          0.0         82.4          74.2          11.5                   15.9         0.0     0.0    0.0   209.5    6.8%
hyp3 accumulators           59.5        14.9          0.0         39.8          69.6          27.8                   17.2         0.0     0.0    0.0   228.8    7.4%
hyp4 FIR                    20.4         5.1          0.0         86.1          73.5          11.5                   15.7         0.0     0.0    0.0   212.3    6.8%
hyp4 accumulators           59.5        14.9          0.0         36.2          67.8          29.4                   17.3         0.0     0.0    0.0   225.1    7.3%
magnitude                  120.2        30.0          0.0         51.8         148.1          44.8                   30.9         0.0     0.0    0.0   425.9   13.7%
report                      15.2         3.8          0.0          0.4          14.0           3.1                    6.8         0.0     0.0    0.0    43.3    1.4%
coefficient registers       65.6        16.3          0.0          0.9          20.8           1.9                    7.3         0.0     0.0    0.0   112.9    3.6%
clock gates                  0.0         0.0          6.0          0.9           4.3           3.6                    2.0         0.0     0.0    0.0    16.8    0.5%
other                        0.3         0.1          0.0          0.0           0.0           0.0                    0.6         0.0     0.1    0.0     1.0    0.0%
total                      744.1       185.7          6.0        706.3         967.0         266.3                  224.9         0.0     0.1    0.0  3100.4  100.0%
=====================  =========  ==========  ===========  ===========  ============  ============  =====================  ==========  ======  =====  ======  ======

Cells 3100.4 um2 without taps and endcaps (0.0 um2), 64.9% of the 4777.6 um2 core.

=======================================  =====  ====
register group                           flops  area
=======================================  =====  ====
u_front.q_window                           200  73.0
gen_hyp[*].u_hypothesis.acc_b              200  72.9
gen_hyp[*].u_hypothesis.acc_a              200  72.9
gen_hyp[*].u_hypothesis.taps               160  58.8
u_magnitude.early_scores                   128  46.7
gen_hyp[*].u_hypothesis.tone_b             105  38.3
gen_hyp[*].u_hypothesis.tone_a             100  36.4
gen_hyp[*].u_hypothesis.q_lag_diff         100  36.4
gen_hyp[*].u_hypothesis.q_square_diff      100  36.4
gen_hyp[*].u_hypothesis.tree_carry_even     60  21.9
gen_hyp[*].u_hypothesis.tree_sum_even       60  21.9
gen_hyp[*].u_hypothesis.tree_carry_odd      60  21.9
gen_hyp[*].u_hypothesis.tree_sum_odd        60  21.9
u_magnitude.radicand                        60  21.9
gen_hyp[*].u_hypothesis.qf_step             55  20.0
gen_hyp[*].u_hypothesis.qf_even_late        50  18.6
gen_hyp[*].u_hypothesis.qf_odd_late         50  18.3
gen_hyp[*].u_hypothesis.qf_even             50  18.2
gen_hyp[*].u_hypothesis.qf_last             50  18.2
gen_hyp[*].u_hypothesis.qf_odd              50  18.2
u_magnitude.square_high                     37  13.5
u_front.in_coef_data                        35  12.8
u_magnitude.square_low                      35  12.8
u_magnitude.remainder                       34  12.4
u_report.score_data                         32  11.7
u_magnitude.root                            32  11.7
u_magnitude.mult_b                          32  11.7
u_magnitude.mult_a                          32  11.7
u_front.i_window                            32  11.7
u_front.lag_diff_0                          16   5.8
u_front.lag_diff_1                          16   5.8
u_front.lag_diff_2                          16   5.8
u_front.lag_diff_3                          16   5.8
u_front.square_diff_0                       16   5.8
u_front.square_diff_1                       16   5.8
u_front.square_diff_2                       16   5.8
u_front.square_diff_3                       16   5.8
u_front.i_stage3                            16   5.8
u_front.i_stage2                            16   5.8
u_front.in_q                                16   5.8
u_front.in_i                                16   5.8
gen_hyp[*].u_hypothesis.i_delay             10   3.7
u_front.step_odd                             9   3.3
u_front.step_even                            9   3.3
u_front.i_even_late                          8   3.0
u_front.i_odd_late                           8   3.0
u_front.i_next_late                          8   2.9
u_report.wait_count                          8   2.9
u_front.stage_valid                          6   2.2
u_front.first_index                          6   2.2
u_report.score_index                         6   2.2
u_front.stage_last                           6   2.2
u_front.in_coef_index                        6   2.2
u_magnitude.digit                            5   1.8
u_front.stage_first                          5   1.8
gen_hyp[*].u_hypothesis.enabled              5   1.8
gen_hyp[*].u_hypothesis.acc_restart          5   1.8
gen_hyp[*].u_hypothesis.tone_valid           5   1.8
gen_hyp[*].u_hypothesis.low_carry_even       5   1.8
gen_hyp[*].u_hypothesis.low_carry_odd        5   1.8
u_magnitude.square_step                      4   1.5
u_magnitude.root_step                        4   1.5
u_report.sent_hyp                            3   1.1
u_magnitude.square_hyp                       3   1.1
u_magnitude.root_hyp                         3   1.1
reset_n                                      1   0.4
u_report.sending                             1   0.4
u_report.waiting                             1   0.4
u_front.in_last                              1   0.4
u_front.in_valid                             1   0.4
u_front.in_first                             1   0.4
u_front.window_open                          1   0.4
u_magnitude.root_busy                        1   0.4
u_magnitude.square_ready                     1   0.4
u_front.window_end                           1   0.4
u_magnitude.square_run                       1   0.4
u_front.in_coef_valid                        1   0.4
u_report.score_valid                         1   0.4
u_front.pipe_busy                            1   0.4
=======================================  =====  ====

after placement repair
----------------------

=====================  =========  ==========  ===========  ===========  ============  ============  =====================  ==========  ======  =====  ======  ======
unit                   registers  scan muxes  clock gates  adder cells  AND-OR gates  simple gates  buffers and inverters  clock tree  spares  other  total   share
=====================  =========  ==========  ===========  ===========  ============  ============  =====================  ==========  ======  =====  ======  ======
front                      142.9        35.6          0.0         31.9          63.2          16.0                   34.0         0.0     0.0    0.0   323.7    9.9%
hyp0 FIR                    20.4         5.1          0.0         82.9          78.3          12.8                   19.6         0.0     0.0    0.0   219.1    6.7%
hyp0 accumulators           59.5        14.9          0.0         47.0          63.2          24.5                   20.5         0.0     0.0    0.0   229.5    7.0%
hyp1 FIR                    20.4         5.1          0.0         87.1          76.5          12.5                   20.7         0.0     0.0    0.0   222.3    6.8%
hyp1 accumulators           59.6        14.9          0.0         41.1          70.3          27.4                   18.7         0.0     0.0    0.0   232.1    7.1%
hyp2 FIR                    20.4         5.1          0.0         84.3          74.5          13.1                   21.7         0.0     0.0    0.0   219.1    6.7%
hyp2 accumulators           59.6        14.9          0.0         39.9          69.6          28.2                   18.5         0.0     0.0    0.0   230.6    7.0%
hyp3 FIR                    20.4         5.1          0.0         83.5          74.4          11.8                   21.7         0.0     0.0    0.0   217.0    6.6%
hyp3 accumulators           59.5        14.9          0.0         40.5          69.6          28.0                   20.0         0.0     0.0    0.0   232.5    7.1%
hyp4 FIR                    20.4         5.1          0.0         87.4          73.6          11.8                   23.0         0.0     0.0    0.0   221.4    6.8%
hyp4 accumulators           59.5        14.9          0.0         36.6          67.9          29.7                   20.0         0.0     0.0    0.0   228.6    7.0%
magnitude                  120.2        30.0          0.0         53.0         148.4          44.8                   38.3         0.0     0.0    0.0   434.7   13.3%
report                      15.2         3.8          0.0          0.4          14.0           3.2                   10.3         0.0     0.0    0.0    46.8    1.4%
coefficient registers       65.6        16.3          0.0          0.9          20.8           2.0                   20.0         0.0     0.0    0.0   125.6    3.8%
clock gates                  0.0         0.0          6.0          0.9           4.3           3.6                    3.1         0.0     0.0    0.0    18.0    0.5%
other                        0.3         0.1          0.0          0.0           0.0           0.0                    1.9         0.0    71.9    0.0    74.2    2.3%
total                      744.1       185.7          6.0        717.5         968.6         269.3                  312.0         0.0    71.9    0.0  3275.1  100.0%
=====================  =========  ==========  ===========  ===========  ============  ============  =====================  ==========  ======  =====  ======  ======

Cells 3275.1 um2 without taps and endcaps (22.5 um2), 68.6% of the 4777.6 um2 core.

=======================================  =====  ====
register group                           flops  area
=======================================  =====  ====
u_front.q_window                           200  73.0
gen_hyp[*].u_hypothesis.acc_a              200  72.9
gen_hyp[*].u_hypothesis.acc_b              200  72.9
gen_hyp[*].u_hypothesis.taps               160  58.8
u_magnitude.early_scores                   128  46.7
gen_hyp[*].u_hypothesis.tone_b             105  38.3
gen_hyp[*].u_hypothesis.q_lag_diff         100  36.4
gen_hyp[*].u_hypothesis.q_square_diff      100  36.4
gen_hyp[*].u_hypothesis.tone_a             100  36.4
gen_hyp[*].u_hypothesis.tree_carry_even     60  21.9
gen_hyp[*].u_hypothesis.tree_carry_odd      60  21.9
gen_hyp[*].u_hypothesis.tree_sum_even       60  21.9
gen_hyp[*].u_hypothesis.tree_sum_odd        60  21.9
u_magnitude.radicand                        60  21.9
gen_hyp[*].u_hypothesis.qf_step             55  20.0
gen_hyp[*].u_hypothesis.qf_even_late        50  18.6
gen_hyp[*].u_hypothesis.qf_odd_late         50  18.3
gen_hyp[*].u_hypothesis.qf_even             50  18.2
gen_hyp[*].u_hypothesis.qf_last             50  18.2
gen_hyp[*].u_hypothesis.qf_odd              50  18.2
u_magnitude.square_high                     37  13.5
u_front.in_coef_data                        35  12.8
u_magnitude.square_low                      35  12.8
u_magnitude.remainder                       34  12.4
u_front.i_window                            32  11.7
u_magnitude.mult_a                          32  11.7
u_magnitude.mult_b                          32  11.7
u_magnitude.root                            32  11.7
u_report.score_data                         32  11.7
u_front.i_stage2                            16   5.8
u_front.i_stage3                            16   5.8
u_front.in_i                                16   5.8
u_front.in_q                                16   5.8
u_front.lag_diff_0                          16   5.8
u_front.lag_diff_1                          16   5.8
u_front.lag_diff_2                          16   5.8
u_front.lag_diff_3                          16   5.8
u_front.square_diff_0                       16   5.8
u_front.square_diff_1                       16   5.8
u_front.square_diff_2                       16   5.8
u_front.square_diff_3                       16   5.8
gen_hyp[*].u_hypothesis.i_delay             10   3.7
u_front.step_even                            9   3.3
u_front.step_odd                             9   3.3
u_front.i_even_late                          8   3.0
u_front.i_odd_late                           8   3.0
u_front.i_next_late                          8   2.9
u_report.wait_count                          8   2.9
u_front.stage_valid                          6   2.2
u_front.first_index                          6   2.2
u_front.in_coef_index                        6   2.2
u_front.stage_last                           6   2.2
u_report.score_index                         6   2.2
u_magnitude.digit                            5   1.8
gen_hyp[*].u_hypothesis.acc_restart          5   1.8
gen_hyp[*].u_hypothesis.enabled              5   1.8
gen_hyp[*].u_hypothesis.low_carry_even       5   1.8
gen_hyp[*].u_hypothesis.low_carry_odd        5   1.8
gen_hyp[*].u_hypothesis.tone_valid           5   1.8
u_front.stage_first                          5   1.8
u_magnitude.square_step                      4   1.5
u_magnitude.root_step                        4   1.5
u_magnitude.root_hyp                         3   1.1
u_magnitude.square_hyp                       3   1.1
u_report.sent_hyp                            3   1.1
reset_n                                      1   0.4
u_front.in_coef_valid                        1   0.4
u_front.in_first                             1   0.4
u_front.in_last                              1   0.4
u_front.in_valid                             1   0.4
u_front.pipe_busy                            1   0.4
u_front.window_end                           1   0.4
u_front.window_open                          1   0.4
u_magnitude.root_busy                        1   0.4
u_magnitude.square_ready                     1   0.4
u_magnitude.square_run                       1   0.4
u_report.score_valid                         1   0.4
u_report.sending                             1   0.4
u_report.waiting                             1   0.4
=======================================  =====  ====
