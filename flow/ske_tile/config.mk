# FLOORPLAN
# The tile is square at 69.12 um, 32 steps of 2.16 um (each a whole number of
# rows, sites and M1 to M5 tracks), within the locked outline goal of
# 4,860 um2. The side is set here, not derived from the cell area, because
# a smaller netlist would otherwise shrink the tile and the top and still
# pass the outline goals. At the specification's start of 68% the tile holds
# at most 3,248.8 um2 of cells, scan flops and spares included.
TILE_CORE_SIDE      ?= 69.12
TILE_CORE_SIZE_STEP ?= 2.16

# PLACEMENT
TILE_PLACE_DENSITY ?= 0.76

# LAYERS
# Signals and the clock route on M2 to M5. M6 holds only the supply straps,
# which are the tile's supply pins, so that the top can route its horizontal
# wires on M6 across the tiles between them: the 12 um spine alone is too
# narrow for what crosses the die.
TILE_SIGNAL_LAYERS      ?= M2-M5
TILE_CLOCK_LAYERS       ?= M4-M5

# CLOCK TREE
# Clock buffers are LVT, and the skew bound is the tile's share of the clock
# budget. The same bound makes the tree balance the gated branches against
# the free one.
TILE_CTS_ROOT_BUFFER    ?= BUFx12_ASAP7_75t_L
TILE_CTS_BUFFERS        ?= BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L
TILE_CTS_MAX_SKEW       ?= 60
TILE_CTS_OPTIONS        ?=
# Sites kept free beside each clock buffer, so that no two of them draw
# their current from one stretch of rail.
TILE_CLOCK_BUFFER_PADDING ?= 10

# REPAIR MARGINS
# Setup 5 ps, which the spare clusters' obstacles take from the routed
# paths. The SLVT cells that this margin adds end on 18 ps of slack or more,
# but leakage at TT is 0.05 mW of the tile's workload power, so the Vt mix
# (flow/common/platform.mk) and this margin cost no power worth the release's
# setup target. Hold 5 ps, since flat timing reads hold inside a tile 4 to
# 6 ps worse than alone. Its buffers draw about 1% of the tile's power.
TILE_SETUP_SLACK_MARGIN ?= 5
TILE_HOLD_SLACK_MARGIN  ?= 5

# ROUTING
# Decaps fill the larger gaps and fillers the rest, before detailed routing.
# Each Vt has its own, since a gap takes the implant of its neighbours.
TILE_ROUTING_LAYER_ADJUSTMENT ?= 0.25
TILE_FILL_CELLS ?= $(foreach vt,L R SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
