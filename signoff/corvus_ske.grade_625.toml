design = "design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/corvus_ske.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corvus_ske.shift.sdc"]

# RELEASE 1.5, the 1.6 GHz grade
# The period holds the grade: the locked 0.678 ns is only the longest
# allowed. Energy per search at most 5% above release 1.4's 458,020 pJ
# (151.061 mW x 0.678 ns x 4,472 cycles), so that a higher power and a
# longer search both count. Setup at SS with 15 ps in hand, as in release
# 1.4, since flat timing reads up to 14.8 ps below the top alone.
[[goal]]
figure = "period_ns"
max = 0.625

[[goal]]
figure = "energy_per_search_pj"
value = "power_mw * period_ns * bench_search_cycles"
max = 480920

[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.0
