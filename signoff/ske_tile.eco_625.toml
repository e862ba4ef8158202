# RELEASE 1.8, valid-mode sums by a metal-only change, 1.6 GHz grade
# The design file is the patched sources' tile file with the core clock at
# 0.625 ns, written by make (flow/common/grade_design.py --source), so that the
# bench, the workload and the equivalence check read the changed RTL.
design = "build/eco/grades/625/ske_tile.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ske_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ske_tile.shift.sdc"]

# GOALS
# Release 1.7's goals of the grade. The change adds one register and six
# gates on spares, so the final utilization is held where it was.
[[goal]]
figure = "period_ns"
max = 0.625

[[goal]]
figure = "power_mw"
max = 21.07

[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "utilisation_pct"
max = 71.0
