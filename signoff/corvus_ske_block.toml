include = ["signoff/corvus_ske.limits.toml", "flow/corvus_ske/bumps.toml", "signoff/corvus_ske_block.grade_$grade.toml"]
name = "corvus_ske-1.10$tag"

# 2:1 BLOCK
# Release 1.10's 2:1 top, laid out again around release 1.8's tile from the
# tops' sources. Both grades sign off the same layout, each against the
# tile's release 1.8 run of the same grade (-D grade=678 -D tag=-678 for the
# 1.475 GHz grade). Below the tile, this file equals the 2:1 top's.
[vars]
grade = "625"
tag = ""

[files]
synth = "build/corvus_ske_block/synth/corvus_ske.v"
def = "build/corvus_ske_block/final/corvus_ske.def"
gds = "build/corvus_ske_block/final/corvus_ske.gds"

# HARDENED TILE
[[macro]]
name = "ske_tile"
lef = "build/ske_tile/metal_eco/abstract/ske_tile.lef"
gds = "build/ske_tile/metal_eco/ske_tile.gds"
lib = { slow = "build/ske_tile/metal_eco/abstract/ske_tile_slow.lib", fast = "build/ske_tile/metal_eco/abstract/ske_tile_fast.lib", typical = "build/ske_tile/metal_eco/abstract/ske_tile_typical.lib" }
report = "build/signoff/ske_tile-1.8$tag/report.json"

# PORTS THE LOCKED LIMITS LEAVE OPEN
[[timing.port]]
name = "smp_ready"
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = "skw_ready"
modes = ["func"]
input_pct = [0, 40]

# Scan ports keep their delays in mode func, so that the layout repairs hold
# on them: 40% of the core period each way, and half the ring period on
# chain 8.
[[timing.port]]
name = "scan_*8]"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["func"]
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
reason = "the top's own scan segments and chain 8 are stitched into the placed netlist"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.acknowledge", "u_ring_bridge.request"]
reason = "four-phase handshake of the ring bridge, each level taken by a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.rst_n"]
reason = "core reset, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_bridge_reset_sync.meta", "u_bridge_reset_sync.rst_n", "u_ring_reset_sync.meta", "u_ring_reset_sync.rst_n"]
reason = "ring reset, asserted at once and released through a synchronizer in each clock domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.answer_status", "u_ring_bridge.answer_data"]
to = ["u_ring_bridge.response_status", "u_ring_bridge.response_data"]
reason = "the answer is held while the acknowledge is high, and the ring half loads it only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.request_write", "u_ring_bridge.request_address", "u_ring_bridge.request_data"]
reason = "the request word is held until the acknowledge returns, and the core half acts on it only once the synchronized request is seen"

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
