design = "designs/ske_tile.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ske_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ske_tile.shift.sdc"]

# RELEASE 1.5, the 1.6 GHz grade
# The period holds the grade: the locked 0.678 ns is only the longest
# allowed. Power at TT on the workload at 625 ps at most release 1.4's
# 18.502 mW scaled by 678/625, plus 5%. Setup at SS with 15 ps in hand, as
# in release 1.4, since flat timing reads 6.8 ps below the tile alone.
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

# RELEASE 1.6, area recovery
# The final utilization (every cell but fill) must fall by at least as many
# points as the start, less one. Release 1.5 started at 74.7% and ended at
# 78.5%; release 1.6 starts at 66.3%, so the final may be at most
# 78.5 - (74.7 - 66.3) + 1 = 71.1%, held here at 71.0%. The start itself is
# held at 68% by the floorplan check, since sign-off has no such figure.
[[goal]]
figure = "utilisation_pct"
max = 71.0
