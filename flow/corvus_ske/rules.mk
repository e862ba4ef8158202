# TOP LEVEL
# The top's stages run in a make of their own with a clean environment, so
# that its ORFS settings stay apart from the tile's and the platform's lists
# are not built twice.
TOP_FLOW = env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME="$(FLOW_HOME)" PYTHON_EXE="$(PYTHON_EXE)" $(MAKE) --no-print-directory -f flow/corvus_ske/flow.mk

.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final top-signoff top-bumps top-picture top-check
top-synth:
	$(TOP_FLOW) synth

top-floorplan:
	$(TOP_FLOW) floorplan

top-place:
	$(TOP_FLOW) place

top-cts:
	$(TOP_FLOW) cts

top-route:
	$(TOP_FLOW) route

top-eco:
	$(TOP_FLOW) eco

top-final:
	$(TOP_FLOW) final

top-signoff:
	$(TOP_FLOW) signoff

top-bumps:
	$(TOP_FLOW) bumps

top-picture:
	$(TOP_FLOW) picture

top-check:
	$(TOP_FLOW) check
