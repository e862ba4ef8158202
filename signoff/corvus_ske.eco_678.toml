# RELEASE 1.8, valid-mode sums by a metal-only change, 1.475 GHz grade
# The design file is the patched sources' with the core clock at 0.678 ns,
# written by make (flow/common/grade_design.py --source).
design = "build/eco/grades/678/design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/corvus_ske.func.678.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corvus_ske.shift.678.sdc"]

# GOALS
# Release 1.7's goals of the grade.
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
