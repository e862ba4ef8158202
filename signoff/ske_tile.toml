include = ["signoff/ske_tile.limits.toml", "signoff/ske_tile.power.toml", "signoff/ske_tile.grade_$grade.toml"]
name = "ske_tile$tag"

# SPEED GRADE
# Both grades sign off the same layouts. 625 is the 1.6 GHz grade,
# named without a tag as before, and 678 the specification's 1.475 GHz
# grade (-D grade=678 -D tag=-678). Each grade's file holds its design
# file, modes and goals.
[vars]
grade = "625"
tag = ""

[files]
synth = "build/ske_tile/synth/ske_tile.v"
def = "build/ske_tile/final/ske_tile.def"
gds = "build/ske_tile/final/ske_tile.gds"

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

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
