# DESIGN
export DESIGN_NAME = corvus_ske
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/corvus_ske.func.sdc
export NUM_CORES = 4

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
