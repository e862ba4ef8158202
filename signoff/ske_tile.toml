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

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
