# 2:1 BLOCK, 1.475 GHz grade
# The design file is the tops' sources' with the core clock at 0.678 ns,
# written by make (flow/common/grade_design.py --source). Modes and goals
# are release 1.8's of the grade.
design = "build/corvus_ske_block/grades/678/design.json"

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
