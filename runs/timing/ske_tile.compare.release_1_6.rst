Tile setup slack at SS in ps, router and sign-off at 0c0b4ff
========================================================================

The 20 worst endpoints of the router's own timing (router), the router's timer with
sign-off's parasitics (router, sign-off RC) and sign-off's slack of the same endpoint. The
difference is sign-off less router, and what is left of it with sign-off's parasitics follows; the last three columns split the change from the router's
parasitics to sign-off's into launch clock, data path and capture clock with its margins.

==========================================  ========  ======  ===================  ==========  =====================  ============  =====  =============
endpoint                                    sign-off  router  router, sign-off RC  difference  left with sign-off RC  launch clock  data   capture clock
==========================================  ========  ======  ===================  ==========  =====================  ============  =====  =============
gen_hyp[3].u_hypothesis.q_square_diff[15]       18.3    15.0                 18.2        +3.3                   +0.1          -0.8   -4.2           -1.8
gen_hyp[1].u_hypothesis.low_carry_odd           19.8    15.0                 19.4        +4.7                   +0.4          -1.0   -4.5           -1.2
gen_hyp[3].u_hypothesis.tree_carry_even[2]      21.2    15.0                 20.5        +6.2                   +0.7          -1.0   -6.2           -1.7
gen_hyp[3].u_hypothesis.q_square_diff[19]       17.8    15.0                 17.7        +2.7                   +0.1          -0.8   -3.6           -1.8
gen_hyp[4].u_hypothesis.qf_odd[3]               19.2    15.1                 19.1        +4.1                   +0.1          -0.7   -4.7           -1.4
u_magnitude.remainder[23]$_DFFE_PP_             19.3    15.1                 19.2        +4.2                   +0.1          -0.7   -4.9           -1.5
gen_hyp[3].u_hypothesis.tree_carry_even[4]      19.3    15.1                 19.0        +4.2                   +0.2          -1.0   -4.7           -1.7
gen_hyp[4].u_hypothesis.tree_sum_odd[0]         19.6    15.1                 19.4        +4.5                   +0.2          -0.7   -5.1           -1.5
gen_hyp[2].u_hypothesis.qf_odd[8]               18.9    15.1                 18.7        +3.8                   +0.2          -0.8   -4.3           -1.5
gen_hyp[0].u_hypothesis.low_carry_odd           18.4    15.1                 18.2        +3.3                   +0.2          -0.8   +2.1           +4.4
gen_hyp[2].u_hypothesis.tree_sum_even[1]        18.4    15.1                 18.0        +3.3                   +0.4          -0.8   -3.6           -1.5
gen_hyp[4].u_hypothesis.tree_sum_even[2]        20.2    15.1                 19.5        +5.1                   +0.7         -64.9  +59.0           -1.5
gen_hyp[3].u_hypothesis.tree_carry_even[6]      19.0    15.1                 18.6        +3.9                   +0.4          -1.0   -4.2           -1.7
gen_hyp[4].u_hypothesis.tree_sum_even[5]        20.6    15.1                 20.2        +5.6                   +0.4          -0.7   -5.7           -1.3
gen_hyp[0].u_hypothesis.tree_sum_odd[2]         19.0    15.1                 18.8        +3.9                   +0.2          -0.8   -4.6           -1.7
gen_hyp[4].u_hypothesis.q_lag_diff[19]          18.1    15.1                 18.0        +3.0                   +0.1          -0.7   -3.8           -1.6
u_magnitude.square_high[27]$_DFFE_PP_           19.2    15.1                 18.8        +4.0                   +0.4          -0.7   -4.3           -1.3
gen_hyp[4].u_hypothesis.tree_carry_odd[5]       19.1    15.1                 18.8        +4.0                   +0.4          -0.7   -4.4           -1.5
gen_hyp[3].u_hypothesis.q_lag_diff[15]          17.7    15.1                 17.3        +2.6                   +0.4          -0.8   +4.5           +5.8
gen_hyp[0].u_hypothesis.tree_sum_even[3]        19.6    15.1                 19.2        +4.5                   +0.4          -0.8   -4.9           -1.6
==========================================  ========  ======  ===================  ==========  =====================  ============  =====  =============

Sign-off reads +4.1 ps on average (+2.6 to +6.2 ps) against the router, and +0.3 ps (+0.1 to +0.7 ps) against the router's timer with its parasitics.
