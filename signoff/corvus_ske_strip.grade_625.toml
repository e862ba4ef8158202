# STRIP, 1.6 GHz grade
# The design file is the tops' sources' with the core clock at
# 0.625 ns and SKE_ROW_HALVES=1, written by make (flow/common/grade_design.py
# --source --define). Modes and goals are release 1.8's of the grade.
design = "build/corvus_ske_strip/grades/625/design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/corvus_ske.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corvus_ske.shift.sdc"]

# GOALS
# Release 1.7's goals of the grade.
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
