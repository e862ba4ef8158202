# The design file is design.json with the core clock at 0.678 ns, written by
# make before the run (flow/common/grade_design.py), so that the benches and
# the workload run at this grade's clock.
design = "build/grades/678/design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/corvus_ske.func.678.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corvus_ske.shift.678.sdc"]

# RELEASE 1.7, the 1.475 GHz grade
# The specification's period. Energy per search at most release 1.4's
# 458,020 pJ (151.061 mW x 0.678 ns x 4,472 cycles), the part that this
# grade replaces. Setup at SS with 15 ps in hand, as in the 625 ps grade.
[[goal]]
figure = "period_ns"
max = 0.678

[[goal]]
figure = "energy_per_search_pj"
value = "power_mw * period_ns * bench_search_cycles"
max = 458020

[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.0
