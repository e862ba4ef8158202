# TOP LEVEL
# The top's stages run in a make of their own with a clean environment, so
# that its ORFS settings stay apart from the tile's and the platform's lists
# are not built twice.
TOP_FLOW = env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME="$(FLOW_HOME)" PYTHON_EXE="$(PYTHON_EXE)" $(MAKE) --no-print-directory -f flow/corvus_ske/flow.mk

# Every stage reads the tile's abstract, so a changed tile is abstracted
# first. Built apart, a 625 ps top once read the 678 ps tile's timing view.
.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final top-abstract top-equiv top-signoff top-bumps top-picture top-check
top-synth: tile-abstract
	$(TOP_FLOW) synth

top-floorplan: tile-abstract
	$(TOP_FLOW) floorplan

top-place: tile-abstract
	$(TOP_FLOW) place

top-cts: tile-abstract
	$(TOP_FLOW) cts

top-route: tile-abstract
	$(TOP_FLOW) route

top-eco: tile-abstract
	$(TOP_FLOW) eco

top-final: tile-abstract
	$(TOP_FLOW) final

top-abstract: tile-abstract
	$(TOP_FLOW) abstract

top-signoff: top-final top-abstract $(GRADE_DESIGNS)
	$(TOP_FLOW) signoff SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' GRADE=$(GRADE)

top-bumps:
	$(TOP_FLOW) bumps

top-picture:
	$(TOP_FLOW) picture

top-check:
	$(TOP_FLOW) check

# EQUIVALENCE
# The final netlist against the RTL, in functional mode, with the tiles
# compared at their pins on both sides. The scan outputs, which the RTL ties
# low, are left out of both sides. Both clocks are listed. An x of the RTL
# may take any value: four reads of the 40-entry enable and score arrays can
# pass their end from index registers that the search keeps below 40, and
# with such an x held free the check finds no relation between the
# registers and gives no answer.
TOP_RTL = $(sort $(wildcard rtl/*.sv))

top-equiv: top-final
	@echo "equivalence of corvus_ske's released netlist with its RTL"
	$(call equiv_run,build/corvus_ske/equiv,corvus_ske,$(TOP_RTL),build/corvus_ske/final/corvus_ske.v,scan_out,scan_en:0,ske_tile,clk ring_clk,dont_care)
