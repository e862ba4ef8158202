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

# RELEASE 1.4
# Five percent below release 1.3's power at TT on the workload (19.860 mW),
# and setup at SS with 15 ps in hand.
[[goal]]
figure = "power_mw"
max = 18.87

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
