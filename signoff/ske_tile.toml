include = ["signoff/ske_tile.limits.toml", "signoff/ske_tile.power.toml"]
design = "designs/ske_tile.json"

[files]
synth = "build/ske_tile/synth/ske_tile.v"
def = "build/ske_tile/final/ske_tile.def"
gds = "build/ske_tile/final/ske_tile.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ske_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ske_tile.shift.sdc"]

# TILE PORTS, against the spine registers of the top
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed netlist, and the RTL ties scan_out low"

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

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
