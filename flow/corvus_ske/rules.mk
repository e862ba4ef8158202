# TOP LEVEL
# The top's stages run in a make of their own, so that its ORFS settings
# stay apart from the tile's.
TOP_FLOW = $(MAKE) --no-print-directory -f flow/corvus_ske/flow.mk

.PHONY: top-synth top-floorplan top-place top-picture top-check
top-synth:
	$(TOP_FLOW) synth

top-floorplan:
	$(TOP_FLOW) floorplan

top-place:
	$(TOP_FLOW) place

top-picture:
	$(TOP_FLOW) picture

top-check:
	$(TOP_FLOW) check
