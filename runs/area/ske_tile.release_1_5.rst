Tile cell area by unit and cell class (um2) at e56da9a
============================================================

synthesis
---------

=====================  =========  ==========  ===========  ===========  ============  ============  =====================  ==========  ======  =====  ======  ======
unit                   registers  scan muxes  clock gates  adder cells  AND-OR gates  simple gates  buffers and inverters  clock tree  spares  other  total   share
=====================  =========  ==========  ===========  ===========  ============  ============  =====================  ==========  ======  =====  ======  ======
front                      153.8        38.3          0.0         32.4          65.5          14.9                   18.0         0.0     0.0    0.0   322.9    9.2%
hyp0 FIR                    43.2        10.8          0.0         74.8          80.1          28.8                   15.9         0.0     0.0    0.0   253.6    7.3%
hyp0 accumulators           68.0        17.0          0.0         40.3          69.0          29.0                   17.5         0.0     0.0    0.0   240.7    6.9%
hyp1 FIR                    43.2        10.8          0.0         74.3          80.7          28.4                   14.9         0.0     0.0    0.0   252.3    7.2%
hyp1 accumulators           68.0        17.0          0.0         41.5          67.6          28.9                   18.1         0.0     0.0    0.0   241.0    6.9%
hyp2 FIR                    43.2        10.8          0.0         71.5          81.1          29.1                   15.9         0.0     0.0    0.0   251.6    7.2%
hyp2 accumulators           68.0        17.0          0.0         41.1          67.3          28.8                   17.8         0.0     0.0    0.0   239.8    6.9%
hyp3 FIR                    43.2        10.8          0.0         72.3          80.4          28.6                   16.1         0.0     0.0    0.0   251.5    7.2%
hyp3 accumulators           68.0        17.0          0.0         41.4          67.3          29.1                   17.8         0.0     0.0    0.0   240.5    6.9%
hyp4 FIR                    43.2        10.8          0.0         74.4          81.2          28.3                   15.2         0.0     0.0    0.0   253.1    7.2%
hyp4 accumulators           68.0        17.0          0.0         41.8          66.6          29.3                   18.5         0.0     0.0    0.0   241.2    6.9%
magnitude                  177.6        44.4          0.0         44.8         190.7          43.6                   37.2         0.0     0.0    0.0   538.3   15.4%
report                      15.2         3.8          0.0          0.6          13.8           3.0                    4.7         0.0     0.0    0.0    41.0    1.2%
coefficient registers       65.6        16.3          0.0          0.7          21.0           1.0                    7.2         0.0     0.0    0.0   111.9    3.2%
clock gates                  0.0         0.0          6.0          0.7           4.4           3.9                    1.9         0.0     0.0    0.0    17.0    0.5%
other                        0.3         0.1          0.0          0.0           0.0           0.0                    0.6         0.0     0.0    0.0     1.0    0.0%
total                      968.3       241.7          6.0        652.6        1036.7         354.7                  237.4         0.0     0.0    0.0  3497.5  100.0%
=====================  =========  ==========  ===========  ===========  ============  ============  =====================  ==========  ======  =====  ======  ======

Cells 3497.5 um2 without taps and endcaps (0.0 um2), 73.2% of the 4777.6 um2 core.

=====================================  =====  =====
register group                         flops  area
=====================================  =====  =====
gen_hyp[*].u_hypothesis.prod_even        320  116.6
gen_hyp[*].u_hypothesis.prod_odd         320  116.6
u_front.q_window                         200   73.3
gen_hyp[*].u_hypothesis.acc_b            200   72.9
gen_hyp[*].u_hypothesis.acc_a            200   72.9
gen_hyp[*].u_hypothesis.taps             160   58.9
u_magnitude.scores                       160   58.3
gen_hyp[*].u_hypothesis.tone_b           105   38.3
gen_hyp[*].u_hypothesis.q_lag_diff       105   38.3
gen_hyp[*].u_hypothesis.tone_a           100   36.4
gen_hyp[*].u_hypothesis.q_square_diff    100   36.4
gen_hyp[*].u_hypothesis.square_even       95   34.6
gen_hyp[*].u_hypothesis.square_odd        95   34.6
u_magnitude.radicand                      60   21.9
gen_hyp[*].u_hypothesis.qf_step           55   20.0
gen_hyp[*].u_hypothesis.qf_even_late      50   18.4
gen_hyp[*].u_hypothesis.qf_even           50   18.3
gen_hyp[*].u_hypothesis.qf_odd            50   18.3
gen_hyp[*].u_hypothesis.qf_last           50   18.2
u_magnitude.partial_b                     35   12.8
u_magnitude.partial_a                     35   12.8
u_front.in_coef_data                      35   12.8
u_magnitude.remainder                     34   12.4
u_magnitude.root_3p1                      34   12.4
u_magnitude.square_high                   34   12.4
u_magnitude.square_low                    33   12.0
u_report.score_data                       32   11.7
u_magnitude.root                          32   11.7
u_magnitude.mult_b                        32   11.7
u_magnitude.mult_a                        32   11.7
u_magnitude.staged_b                      32   11.7
u_magnitude.staged_a                      32   11.7
u_front.i_window                          32   11.7
u_front.lag_diff_0                        16    5.8
u_front.lag_diff_1                        16    5.8
u_front.lag_diff_2                        16    5.8
u_front.lag_diff_3                        16    5.8
u_front.square_diff_0                     16    5.8
u_front.square_diff_1                     16    5.8
u_front.square_diff_2                     16    5.8
u_front.square_diff_3                     16    5.8
u_front.i_stage3                          16    5.8
u_front.i_stage2                          16    5.8
u_front.in_q                              16    5.8
u_front.in_i                              16    5.8
u_front.square_now_even                   15    5.5
u_front.square_now_odd                    15    5.5
u_front.square_prev_odd                   15    5.5
gen_hyp[*].u_hypothesis.i_delay           10    3.7
u_front.step_odd                           9    3.3
u_front.step_even                          9    3.3
u_front.i_even_late                        8    2.9
u_front.i_odd_late                         8    2.9
u_report.wait_count                        8    2.9
u_front.stage_valid                        6    2.2
u_report.score_index                       6    2.2
u_front.stage_last                         6    2.2
u_front.in_coef_index                      6    2.2
u_front.first_index                        6    2.2
u_front.stage_first                        5    1.8
gen_hyp[*].u_hypothesis.enabled            5    1.8
gen_hyp[*].u_hypothesis.acc_restart        5    1.8
gen_hyp[*].u_hypothesis.tone_valid         5    1.8
u_magnitude.square_step                    4    1.5
u_magnitude.root_step                      4    1.5
u_magnitude.digit_b                        3    1.1
u_magnitude.square_hyp                     3    1.1
u_report.sent_hyp                          3    1.1
u_magnitude.digit_a                        3    1.1
u_magnitude.root_hyp                       3    1.1
reset_n                                    1    0.4
u_report.sending                           1    0.4
u_report.waiting                           1    0.4
u_front.in_last                            1    0.4
u_front.in_valid                           1    0.4
u_front.in_first                           1    0.4
u_front.window_open                        1    0.4
u_magnitude.root_busy                      1    0.4
u_magnitude.square_ready                   1    0.4
u_magnitude.start_late                     1    0.4
u_magnitude.square_run                     1    0.4
u_front.in_coef_valid                      1    0.4
u_report.score_valid                       1    0.4
u_front.window_end                         1    0.4
u_front.pipe_busy                          1    0.4
=====================================  =====  =====

after placement repair
----------------------

=====================  =========  ==========  ===========  ===========  ============  ============  =====================  ==========  ======  =====  ======  ======
unit                   registers  scan muxes  clock gates  adder cells  AND-OR gates  simple gates  buffers and inverters  clock tree  spares  other  total   share
=====================  =========  ==========  ===========  ===========  ============  ============  =====================  ==========  ======  =====  ======  ======
front                      153.8        38.3          0.0         32.8          65.6          14.9                   29.5         0.0     0.0    0.0   335.0    9.2%
hyp0 FIR                    43.2        10.8          0.0         76.4          80.2          29.0                   17.3         0.0     0.0    0.0   256.9    7.1%
hyp0 accumulators           68.0        17.0          0.0         40.6          69.0          29.1                   19.5         0.0     0.0    0.0   243.1    6.7%
hyp1 FIR                    43.2        10.8          0.0         75.8          80.7          28.6                   16.2         0.0     0.0    0.0   255.4    7.0%
hyp1 accumulators           68.0        17.0          0.0         41.9          67.7          29.1                   20.7         0.0     0.0    0.0   244.3    6.7%
hyp2 FIR                    43.2        10.8          0.0         73.1          81.2          29.3                   17.2         0.0     0.0    0.0   254.7    7.0%
hyp2 accumulators           68.0        17.0          0.0         41.5          67.2          28.9                   19.8         0.0     0.0    0.0   242.4    6.7%
hyp3 FIR                    43.2        10.8          0.0         73.7          80.5          28.9                   17.3         0.0     0.0    0.0   254.5    7.0%
hyp3 accumulators           68.0        17.0          0.0         41.9          67.3          29.1                   19.9         0.0     0.0    0.0   243.3    6.7%
hyp4 FIR                    43.2        10.8          0.0         76.2          81.3          29.0                   16.9         0.0     0.0    0.0   257.4    7.1%
hyp4 accumulators           68.0        17.0          0.0         42.4          66.7          29.6                   20.5         0.0     0.0    0.0   244.2    6.7%
magnitude                  177.6        44.4          0.0         45.2         190.7          43.7                   44.1         0.0     0.0    0.0   545.6   15.0%
report                      15.2         3.8          0.0          0.6          13.8           3.0                    8.4         0.0     0.0    0.0    44.7    1.2%
coefficient registers       65.6        16.3          0.0          0.8          21.0           1.0                   15.6         0.0     0.0    0.0   120.2    3.3%
clock gates                  0.0         0.0          6.0          0.8           4.4           3.8                    2.6         0.0     0.0    0.0    17.6    0.5%
other                        0.3         0.1          0.0          0.0           0.0           0.0                    2.0         0.0    72.1    0.0    74.4    2.0%
total                      968.3       241.7          6.0        663.7        1037.3         357.1                  287.4         0.0    72.1    0.0  3633.7  100.0%
=====================  =========  ==========  ===========  ===========  ============  ============  =====================  ==========  ======  =====  ======  ======

Cells 3633.7 um2 without taps and endcaps (22.5 um2), 76.1% of the 4777.6 um2 core.

=====================================  =====  =====
register group                         flops  area
=====================================  =====  =====
gen_hyp[*].u_hypothesis.prod_even        320  116.6
gen_hyp[*].u_hypothesis.prod_odd         320  116.6
u_front.q_window                         200   73.3
gen_hyp[*].u_hypothesis.acc_a            200   72.9
gen_hyp[*].u_hypothesis.acc_b            200   72.9
gen_hyp[*].u_hypothesis.taps             160   58.9
u_magnitude.scores                       160   58.3
gen_hyp[*].u_hypothesis.q_lag_diff       105   38.3
gen_hyp[*].u_hypothesis.tone_b           105   38.3
gen_hyp[*].u_hypothesis.q_square_diff    100   36.4
gen_hyp[*].u_hypothesis.tone_a           100   36.4
gen_hyp[*].u_hypothesis.square_even       95   34.6
gen_hyp[*].u_hypothesis.square_odd        95   34.6
u_magnitude.radicand                      60   21.9
gen_hyp[*].u_hypothesis.qf_step           55   20.0
gen_hyp[*].u_hypothesis.qf_even_late      50   18.4
gen_hyp[*].u_hypothesis.qf_even           50   18.3
gen_hyp[*].u_hypothesis.qf_odd            50   18.3
gen_hyp[*].u_hypothesis.qf_last           50   18.2
u_front.in_coef_data                      35   12.8
u_magnitude.partial_a                     35   12.8
u_magnitude.partial_b                     35   12.8
u_magnitude.remainder                     34   12.4
u_magnitude.root_3p1                      34   12.4
u_magnitude.square_high                   34   12.4
u_magnitude.square_low                    33   12.0
u_front.i_window                          32   11.7
u_magnitude.mult_a                        32   11.7
u_magnitude.mult_b                        32   11.7
u_magnitude.root                          32   11.7
u_magnitude.staged_a                      32   11.7
u_magnitude.staged_b                      32   11.7
u_report.score_data                       32   11.7
u_front.i_stage2                          16    5.8
u_front.i_stage3                          16    5.8
u_front.in_i                              16    5.8
u_front.in_q                              16    5.8
u_front.lag_diff_0                        16    5.8
u_front.lag_diff_1                        16    5.8
u_front.lag_diff_2                        16    5.8
u_front.lag_diff_3                        16    5.8
u_front.square_diff_0                     16    5.8
u_front.square_diff_1                     16    5.8
u_front.square_diff_2                     16    5.8
u_front.square_diff_3                     16    5.8
u_front.square_now_even                   15    5.5
u_front.square_now_odd                    15    5.5
u_front.square_prev_odd                   15    5.5
gen_hyp[*].u_hypothesis.i_delay           10    3.7
u_front.step_even                          9    3.3
u_front.step_odd                           9    3.3
u_front.i_even_late                        8    2.9
u_front.i_odd_late                         8    2.9
u_report.wait_count                        8    2.9
u_front.stage_valid                        6    2.2
u_front.first_index                        6    2.2
u_front.in_coef_index                      6    2.2
u_front.stage_last                         6    2.2
u_report.score_index                       6    2.2
gen_hyp[*].u_hypothesis.acc_restart        5    1.8
gen_hyp[*].u_hypothesis.enabled            5    1.8
gen_hyp[*].u_hypothesis.tone_valid         5    1.8
u_front.stage_first                        5    1.8
u_magnitude.root_step                      4    1.5
u_magnitude.square_step                    4    1.5
u_magnitude.digit_b                        3    1.1
u_magnitude.square_hyp                     3    1.1
u_magnitude.digit_a                        3    1.1
u_magnitude.root_hyp                       3    1.1
u_report.sent_hyp                          3    1.1
reset_n                                    1    0.4
u_front.in_coef_valid                      1    0.4
u_front.in_first                           1    0.4
u_front.in_last                            1    0.4
u_front.in_valid                           1    0.4
u_front.pipe_busy                          1    0.4
u_front.window_end                         1    0.4
u_front.window_open                        1    0.4
u_magnitude.root_busy                      1    0.4
u_magnitude.square_ready                   1    0.4
u_magnitude.square_run                     1    0.4
u_magnitude.start_late                     1    0.4
u_report.score_valid                       1    0.4
u_report.sending                           1    0.4
u_report.waiting                           1    0.4
=====================================  =====  =====
