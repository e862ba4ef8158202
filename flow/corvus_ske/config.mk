# DESIGN
export DESIGN_NAME = corvus_ske
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/corvus_ske.func.sdc
export NUM_CORES = 6

# HARDENED TILE
TILE_ABSTRACT = build/ske_tile/abstract
export ADDITIONAL_LEFS += $(TILE_ABSTRACT)/ske_tile.lef
export SLOW_LIB_FILES += $(TILE_ABSTRACT)/ske_tile_slow.lib
export FAST_LIB_FILES += $(TILE_ABSTRACT)/ske_tile_fast.lib

# SYNTHESIS
# Flops stay LVT, the first flavour, so that the scan swap keeps them LVT.
export DONT_USE_CELLS += DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
export SYNTH_BLACKBOXES = ske_tile
export SYNTH_LIB_FILES = $(WC_NLDM_LIB_FILES)
export SYNTH_BLACKBOX_LIB_FILES = $(wildcard $(TILE_ABSTRACT)/ske_tile_slow.lib)
export SYNTH_LEF_FILES = $(filter-out $(TILE_ABSTRACT)/%,$(LEF_FILES)) $(wildcard $(TILE_ABSTRACT)/ske_tile.lef)

# FLOORPLAN
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export TNS_END_PERCENT = 100

# CLOCK TREE
# Clock buffers are LVT, like the flops. The skew bound covers the whole
# hierarchy, tiles' internal insertion included.
export CTS_LAYERS        = M4-M6
export CTS_ROOT_BUFFER   = BUFx12_ASAP7_75t_L
export CTS_BUFFERS       = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_MAX_SKEW      = 60

# REPAIR MARGINS
# Release 1.4 wants 15 ps of setup at SS, and with the tile back at its
# 69.12 um outline the top's flow left the skew word's path from the fit on
# 0.8 ps at a margin of 0, so the tree's and the ECO's repairs aim at 15 ps.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN  = 5

# ROUTING
# The global router sees every track. While the tiles blocked M6, the spine
# channel carried every horizontal wire between the tile rows, and any
# reserve on its layers left it overflowing (0.15: 14,000 overflows, 0: 361).
# With M6 open over the tiles the route at 0 ends with one track over on one
# gcell edge and the detailed route with no violation, so it is kept.
# Decaps fill the larger gaps and fillers the rest, each in every Vt, since a
# gap takes the implant of its neighbours.
export ROUTING_LAYER_ADJUSTMENT = 0.0
export FILL_CELLS = $(foreach vt,L R SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))

# ECO
# Hold margin of the repair on the extracted route.
export ECO_HOLD_MARGIN = 8

# FINAL
export PHYSICAL_CELLS = TAPCELL* DECAP* FILLER*
export SPEF_CORNERS = slow fast typical
