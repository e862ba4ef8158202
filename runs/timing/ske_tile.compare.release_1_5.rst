Tile setup slack at SS in ps, router and sign-off at fdfa550
========================================================================

The 20 worst endpoints of the router's own timing (router), the router's timer with
sign-off's parasitics (router, sign-off RC) and sign-off's slack of the same endpoint. The
difference is sign-off less router, and what is left of it with sign-off's parasitics follows; the last three columns split the change from the router's
parasitics to sign-off's into launch clock, data path and capture clock with its margins.

========================================  ========  ======  ===================  ==========  =====================  ============  ====  =============
endpoint                                  sign-off  router  router, sign-off RC  difference  left with sign-off RC  launch clock  data  capture clock
========================================  ========  ======  ===================  ==========  =====================  ============  ====  =============
gen_hyp[3].u_hypothesis.qf_odd[4]             18.5    14.6                 18.4        +3.9                   +0.1          -0.8  -4.6           -1.6
u_front.lag_diff_0[14]                        18.8    14.6                 18.4        +4.2                   +0.3          -1.4  -3.4           -1.0
gen_hyp[1].u_hypothesis.q_lag_diff[18]        19.3    16.2                 19.2        +3.1                   +0.1          -0.7  -3.7           -1.4
gen_hyp[2].u_hypothesis.prod_odd[1][13]       23.6    16.7                 23.2        +6.9                   +0.4          -0.8  -6.8           -1.1
gen_hyp[2].u_hypothesis.q_lag_diff[16]        25.4    16.7                 21.0        +8.8                   +4.4          -0.6  -4.9           -1.1
gen_hyp[2].u_hypothesis.prod_odd[1][11]       23.8    16.9                 23.4        +7.0                   +0.4          -0.8  -6.8           -1.1
gen_hyp[2].u_hypothesis.q_lag_diff[12]        25.8    16.9                 21.4        +8.9                   +4.4          -0.6  -5.1           -1.2
gen_hyp[4].u_hypothesis.q_lag_diff[14]        20.0    17.0                 19.8        +3.0                   +0.2          -0.6  -3.7           -1.6
gen_hyp[4].u_hypothesis.prod_even[1][14]      20.9    17.2                 20.8        +3.7                   +0.1          -1.3  -3.5           -1.4
gen_hyp[0].u_hypothesis.qf_odd[5]             23.1    17.3                 22.6        +5.8                   +0.4          -0.6  -6.2           -1.4
gen_hyp[2].u_hypothesis.q_lag_diff[18]        21.9    17.3                 21.6        +4.6                   +0.4          -0.6  -4.8           -1.2
gen_hyp[2].u_hypothesis.q_lag_diff[17]        22.9    17.5                 22.8        +5.4                   +0.1          -0.6  +1.7           +6.6
gen_hyp[0].u_hypothesis.qf_odd[6]             23.2    17.5                 22.8        +5.7                   +0.5          -0.6  -6.1           -1.4
u_front.lag_diff_0[15]                        20.6    17.6                 20.2        +3.0                   +0.3          -1.4  -2.2           -1.0
gen_hyp[0].u_hypothesis.qf_odd[2]             23.4    17.7                 23.0        +5.8                   +0.4          -0.6  -6.1           -1.3
gen_hyp[3].u_hypothesis.prod_odd[0][13]       21.0    17.7                 20.9        +3.2                   +0.1          -1.0  +3.6           +5.6
gen_hyp[0].u_hypothesis.qf_odd[7]             23.5    17.8                 23.1        +5.8                   +0.4          -0.6  -6.1           -1.4
gen_hyp[0].u_hypothesis.qf_odd[3]             23.7    17.8                 23.3        +6.0                   +0.4          -0.6  -6.3           -1.3
gen_hyp[1].u_hypothesis.qf_even[1]            23.5    17.8                 23.1        +5.8                   +0.5          -0.7  -6.1           -1.5
u_front.lag_diff_0[11]                        20.5    17.8                 20.4        +2.7                   +0.0          -1.4  -2.2           -1.0
========================================  ========  ======  ===================  ==========  =====================  ============  ====  =============

Sign-off reads +5.2 ps on average (+2.7 to +8.9 ps) against the router, and +0.7 ps (+0.0 to +4.4 ps) against the router's timer with its parasitics.
