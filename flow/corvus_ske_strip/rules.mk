# STRIP TOP
# Release 1.9's derivative: the module corvus_ske laid out as one row of
# eight tiles, signed off as corvus_ske_strip. It is built from release 1.8's
# sources (the patched copy in build/eco/source) with ROW_HALVES = 1, which
# regroups the spine's quarters by row half, around release 1.8's tile (the
# metal-only ECO's views and GDS, byte for byte). The stages are the 2:1
# top's (flow/corvus_ske/flow.mk) in build/corvus_ske_strip, with the
# floorplan, the placement regions and the placement script of
# flow/corvus_ske_strip. Nothing here changes the 2:1's stages or stamps.
STRIP_NAME          = corvus_ske_strip
STRIP_DIR           = build/$(STRIP_NAME)
STRIP_TILE_ABSTRACT ?= $(TILE_ECO_ABSTRACT)
STRIP_TILE_GDS      ?= $(TILE_ECO_DIR)/ske_tile.gds
STRIP_RTL           = $(addprefix $(ECO_SOURCE)/,$(sort $(wildcard rtl/*.sv)))
STRIP_SETTINGS      = flow/corvus_ske_strip/settings.mk
include $(STRIP_SETTINGS)

STRIP_FLOW = $(TOP_FLOW) TOP_NAME=$(STRIP_NAME) TOP_VARIANT=flow/corvus_ske_strip \
  TILE_ABSTRACT=$(STRIP_TILE_ABSTRACT) TILE_GDS=$(STRIP_TILE_GDS) VERILOG_FILES='$(STRIP_RTL)' \
  SYNTH_PARAMETERS='$(STRIP_PARAMETERS)' RING_PIN_X=$(STRIP_RING_PIN_X) BUMP_ORIGIN='$(STRIP_BUMP_ORIGIN)' \
  NUM_CORES=$(STRIP_CORES) FLOORPLAN_CHECK_LEVEL=strip

# Every stage reads release 1.8's tile views and the patched sources.
STRIP_INPUTS = $(ECO_SOURCE_DONE) $(STRIP_TILE_ABSTRACT)/ske_tile.lef

.PHONY: strip-synth strip-floorplan strip-place strip-cts strip-route strip-eco strip-final strip-abstract \
  strip-bumps strip-picture strip-check
strip-synth strip-floorplan strip-place strip-cts strip-route strip-eco strip-final strip-abstract: $(STRIP_INPUTS)
	$(STRIP_FLOW) $(patsubst strip-%,%,$@)

strip-bumps strip-picture strip-check: $(STRIP_INPUTS)
	$(STRIP_FLOW) $(patsubst strip-%,%,$@)
