# The design file is the tile's own with its clock at 0.678 ns, written by
# make before the run (flow/common/grade_design.py), so that the workload
# runs at this grade's clock.
design = "build/grades/678/ske_tile.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ske_tile.func.678.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ske_tile.shift.sdc"]

# RELEASE 1.7, the 1.475 GHz grade
# The specification's period. Power at TT on the workload at most release
# 1.4's 18.502 mW, the part that this grade replaces. Setup at SS with 15 ps
# in hand, as in the 625 ps grade.
[[goal]]
figure = "period_ns"
max = 0.678

[[goal]]
figure = "power_mw"
max = 18.502

[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# Same layouts as the 625 ps grade, so the same bound on the final
# utilization, read again by this grade's run.
[[goal]]
figure = "utilisation_pct"
max = 71.0
