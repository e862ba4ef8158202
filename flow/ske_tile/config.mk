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
# Setup 12 ps. The router read the 20 worst endpoints of release 1.5 between
# 2.7 and 8.9 ps below sign-off, because its extraction gives about 12% more
# net capacitance than sign-off's on the same DEF (make timing-compare), so
# repair aims at the 15 ps goal less the smallest of those differences. The
# Vt recovery below then keeps 15 ps in the router's own timing on every
# path that it slows, which is what holds the goal at sign-off. Hold 5 ps,
# since flat timing reads hold inside a tile 4 to 6 ps worse than alone, and
# the router's hold read within 1 ps of sign-off's in release 1.5.
TILE_SETUP_SLACK_MARGIN ?= 12
TILE_HOLD_SLACK_MARGIN  ?= 5

# VT RECOVERY
# SLVT cells become LVT only where every path through them keeps 15 ps in
# the router's timing, the sign-off goal itself, and hold keeps its margin.
# The recovery brings many paths to that margin at once, and on those the
# router read as little as 2.2 ps below sign-off (12.0 against 14.2 ps in a
# trial at a 12 ps margin).
TILE_VT_SLACK_MARGIN ?= 15

# ROUTING
# Decaps fill the larger gaps and fillers the rest, before detailed routing.
# Each Vt has its own, since a gap takes the implant of its neighbours. The
# Vt recovery comes after the fill, so a filler can stand beside a cell of
# another Vt. The kit's deck only checks that the Vt layers do not overlap.
TILE_ROUTING_LAYER_ADJUSTMENT ?= 0.25
TILE_FILL_CELLS ?= $(foreach vt,L R SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
