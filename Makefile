# Builds both levels of the engine. Stage results go to build/LEVEL/.

SHELL := /bin/bash
.DEFAULT_GOAL := help

# SPEED GRADES
# The same layouts are signed off at two core clocks, 625 ps (the 1.6 GHz
# grade) and 678 ps (the specification's 1.475 GHz grade). The grades differ
# only in sign-off's constraints, design files and goals, so no stage of the
# build reads GRADE. A grade is its period in ps, and the 625 ps grade keeps
# the constraints without a suffix.
GRADES ?= 625 678
GRADE  ?= 625
GRADE_SUFFIX  = $(if $(filter 625,$(GRADE)),,.$(GRADE))
GRADE_TAG     = $(if $(filter 625,$(GRADE)),,-$(GRADE))
GRADE_MAP_SUFFIX = $(if $(filter 625,$(GRADE)),,_$(GRADE))
GRADE_DESIGNS = $(if $(filter 625,$(GRADE)),,build/grades/$(GRADE)/design.json build/grades/$(GRADE)/ske_tile.json)
export GRADE

include tools/tools.mk
include flow/common/platform.mk
include flow/ske_tile/rules.mk
-include flow/corvus_ske/rules.mk
-include checks/checks.mk
include flow/eco/eco.mk
include flow/corvus_ske_strip/rules.mk
include flow/corvus_ske_block/rules.mk

help:
	@echo "tile: make tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-abstract tile-equiv tile-signoff"
	@echo "top:  make top-synth top-floorplan top-place top-cts top-route top-eco top-final top-abstract top-equiv top-signoff"
	@echo "both: make flat-timing clock-tree ir-maps spares handoff signoff"
	@echo "1.8:  make eco-source eco-synth tile-metal-eco eco-handoff eco-signoff-grade eco-checks eco-leaf-timing eco-layouts eco-function eco-top-views eco-frozen-front"
	@echo "1.9:  make strip-synth strip-floorplan strip-place strip-cts strip-route strip-eco strip-final strip-abstract strip-bumps"
	@echo "      strip-signoff strip-signoff-grade strip-checks strip-period-table strip-layout strip-function strip-handoff"
	@echo "1.10: make tops-source tops-rtl-checks block-synth block-floorplan block-place block-cts block-route block-eco block-final"
	@echo "      block-abstract block-signoff block-signoff-grade block-checks block-layout block-function block-handoff"
	@echo "      tile-eco-checks signoff"

# HAND-OFF
# Release 1.7 in build/handoff, release 1.10's tile and 2:1 block in
# build/handoff/release_1_10 (flow/corvus_ske_block/rules.mk) and its strip
# in build/handoff/strip.
# Each level's final database (in the router's schema) and DEF (the portable
# form), GDS, LEF, Liberty, netlist, SPEF and SDC; the scripts and settings
# that generate each level's power grid and the top's bumps; and the per-rail
# drop maps of the last sign-off runs. A file that the flow has not written
# stops the target.
HANDOFF_DIR = build/handoff

TILE_HANDOFF = build/ske_tile/final/ske_tile.odb build/ske_tile/final/ske_tile.def \
	build/ske_tile/final/ske_tile.gds build/ske_tile/final/ske_tile.v \
	build/ske_tile/final/ske_tile.slow.spef build/ske_tile/final/ske_tile.typical.spef build/ske_tile/final/ske_tile.fast.spef \
	build/ske_tile/abstract/ske_tile.lef build/ske_tile/abstract/ske_tile_slow.lib \
	build/ske_tile/abstract/ske_tile_typical.lib build/ske_tile/abstract/ske_tile_fast.lib \
	constraints/ske_tile.func.sdc constraints/ske_tile.shift.sdc constraints/ske_tile.func.678.sdc

TOP_RELEASE = build/corvus_ske/final
TOP_HANDOFF = $(TOP_RELEASE)/corvus_ske.odb $(TOP_RELEASE)/corvus_ske.def \
	$(TOP_RELEASE)/corvus_ske.gds $(TOP_RELEASE)/corvus_ske.v \
	$(TOP_RELEASE)/corvus_ske.slow.spef $(TOP_RELEASE)/corvus_ske.typical.spef $(TOP_RELEASE)/corvus_ske.fast.spef \
	build/corvus_ske/abstract/corvus_ske.lef build/corvus_ske/abstract/corvus_ske_slow.lib \
	build/corvus_ske/abstract/corvus_ske_typical.lib build/corvus_ske/abstract/corvus_ske_fast.lib \
	constraints/corvus_ske.func.sdc constraints/corvus_ske.shift.sdc \
	constraints/corvus_ske.func.678.sdc constraints/corvus_ske.shift.678.sdc

# Grid of both levels: the shared strap settings, each level's grid script,
# and the generators of the points that feed each level's drop analysis (the
# tile's feed points under the top's M7 straps, the top's bumps) with what
# they wrote.
TILE_GRID_HANDOFF = flow/common/grid.tcl flow/ske_tile/pdn.tcl flow/ske_tile/ir_sources.py signoff/ske_tile.power.toml
TOP_GRID_HANDOFF  = flow/common/grid.tcl flow/corvus_ske/pdn.tcl flow/corvus_ske/bumps.py flow/corvus_ske/bumps.toml
IR_MAPS_HANDOFF   = $(foreach level,ske_tile corvus_ske ske_tile_678 corvus_ske_678,$(foreach net,VDD VSS,$(IR_MAP_DIR)/ir_$(level)_$(net).png))

handoff: tile-final tile-abstract top-final top-abstract spares
	@mkdir -p $(addprefix $(HANDOFF_DIR)/,ske_tile/grid corvus_ske/grid ir_maps)
	cp $(TILE_HANDOFF) $(TILE_SPARE_LIST) $(HANDOFF_DIR)/ske_tile/
	cp $(TOP_HANDOFF) $(TOP_SPARE_LIST) $(HANDOFF_DIR)/corvus_ske/
	cp $(TILE_GRID_HANDOFF) $(HANDOFF_DIR)/ske_tile/grid/
	cp $(TOP_GRID_HANDOFF) $(HANDOFF_DIR)/corvus_ske/grid/
	cp $(IR_MAPS_HANDOFF) $(HANDOFF_DIR)/ir_maps/
	$(MAKE) tile-metal-eco
	$(MAKE) block-handoff
	$(MAKE) strip-handoff

# SPARE CELLS
# Count of each level's free spares, those that no change has connected to
# logic, and the distance from every logic cell to the nearest cluster with a
# free spare, read from the final DEF, and the list of spares (name, master,
# place, used) for the hand-off.
# Releases 1.4 and 1.5 hold both to release 1.3's figures (9.6 um and 416
# spares in the tile, 19.8 um and 370 at the top), inside the
# specification's 15 um and 25 um.
TILE_SPARE_LIST = build/ske_tile/final/ske_tile.spares.csv
TOP_SPARE_LIST  = $(TOP_RELEASE)/corvus_ske.spares.csv

spares: tile-final top-final
	python3 checks/spares.py ske_tile build/ske_tile/final/ske_tile.def 9.6 416 \
	  --lef $(LEF_FILES) --list $(TILE_SPARE_LIST)
	python3 checks/spares.py corvus_ske $(TOP_RELEASE)/corvus_ske.def 19.8 370 \
	  --lef $(LEF_FILES) build/ske_tile/abstract/ske_tile.lef --list $(TOP_SPARE_LIST)

# SIGN-OFF OF BOTH LEVELS
# The tile first, because the top's levels check reads the tile's verdict.
# SIGNOFF_FLAGS go to both runs. SIGNOFF_FLAGS=--release gives the release
# runs, which compare their figures with runs/signoff.csv, so the record is
# written in runs of its own (SIGNOFF_FLAGS=--record).
# Releases 1.4 and 1.5 hold the SLVT share to release 1.3's 18.7%, below
# the specification's 28%.
SLVT_SHARE_LIMIT = 18.7

# The grades run side by side, each signing off release 1.8's tile and then
# release 1.10's 2:1 block and strip, with its lines marked by its period.
# Every layout is built before they start.
SIGNOFF_LAYOUTS = tile-metal-eco tile-metal-eco-abstract $(ECO_TILE_CONFIG) block-final block-abstract strip-final strip-abstract \
  $(foreach grade,$(GRADES),$(ECO_WORK)/grades/$(grade)/ske_tile.json \
  $(BLOCK_DIR)/grades/$(grade)/design.json $(STRIP_DIR)/grades/$(grade)/design.json)

signoff:
	$(MAKE) $(SIGNOFF_LAYOUTS)
	@set -o pipefail; pids=; for grade in $(GRADES); do \
	  { $(MAKE) --no-print-directory signoff-one-grade GRADE=$$grade SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' 2>&1 \
	    | sed -u "s/^/$$grade ps: /"; } & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	$(MAKE) tile-eco-checks
	$(MAKE) tops-rtl-checks
	$(MAKE) block-checks
	$(MAKE) strip-checks

signoff-one-grade:
	$(MAKE) --no-print-directory eco-tile-signoff SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'
	python3 checks/ir_map.py --full-scale 4.2 --pixel 0.25 $(ECO_TILE_RUN)/ir $(IR_MAP_DIR)/ir_ske_tile_1_8$(GRADE_MAP_SUFFIX)
	$(MAKE) --no-print-directory block-signoff-grade SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'
	$(MAKE) --no-print-directory strip-signoff-grade SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'

# The frozen design's own whole runs, release 1.7 of both grades. make
# signoff leaves them out, because the ECO stage rebuilds the release and
# holds its DEFs to the checksums of these runs.
signoff-base: handoff
	@set -e; for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory signoff-grade GRADE=$$grade SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'; \
	done
	checks/scan_shift.sh $(TOP_RELEASE)/corvus_ske.v build/ske_tile/final/ske_tile.v
	checks/reset_x.sh
	checks/clock_gates.sh
	checks/accumulators.sh
	checks/filter_taps.sh
	checks/score_slot.sh

# One grade of both levels, with the own checks that read its runs or its
# constraints. The checks of the layouts alone are run again in each grade.
signoff-grade: $(GRADE_DESIGNS)
	$(MAKE) tile-signoff SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'
	$(MAKE) top-signoff SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'
	$(MAKE) flat-timing clock-tree
	python3 checks/vt_share.py build/ske_tile/final/ske_tile.v $(TOP_RELEASE)/corvus_ske.v $(SLVT_SHARE_LIMIT)
	python3 checks/latency.py $(TOP_RELEASE)/corvus_ske.v build/ske_tile/final/ske_tile.v
	python3 flow/check_floorplan.py --level both
	$(MAKE) spares
	python3 checks/ir_sum.py build/signoff/ske_tile$(GRADE_TAG)/report.json build/signoff/corvus_ske$(GRADE_TAG)/report.json
	$(MAKE) ir-maps

# DESIGN FILES OF A GRADE
# The design files with the core clock at the grade's period, so that the
# benches and the workload run at its clock. The grade's name gives the
# period (678 is 0.678 ns).
build/grades/%/design.json: design.json constraints/corvus_ske.func.%.sdc flow/common/grade_design.py
	@mkdir -p $(dir $@)
	python3 flow/common/grade_design.py $< 0.$* $@ constraints/corvus_ske.func.$*.sdc

build/grades/%/ske_tile.json: designs/ske_tile.json constraints/ske_tile.func.%.sdc flow/common/grade_design.py
	@mkdir -p $(dir $@)
	python3 flow/common/grade_design.py $< 0.$* $@ constraints/ske_tile.func.$*.sdc

# DROP MAPS
# Per-rail maps of each level's static drop at the workload's power, from
# the sign-off runs' drop results, drawn red at the level's share of the
# limit (tile 0.6%, top 1.8% of 0.7 V). The pictures are generated files.
IR_MAP_DIR  = doc/images
IR_TILE_RUN = build/signoff/ske_tile$(GRADE_TAG)
IR_TOP_RUN  = build/signoff/corvus_ske$(GRADE_TAG)
IR_MAP_NAME =

ir-maps:
	python3 checks/ir_map.py --full-scale 4.2 --pixel 0.25 $(IR_TILE_RUN)/ir $(IR_MAP_DIR)/ir_ske_tile$(IR_MAP_NAME)$(GRADE_MAP_SUFFIX)
	python3 checks/ir_map.py --full-scale 12.6 $(IR_TOP_RUN)/ir $(IR_MAP_DIR)/ir_corvus_ske$(IR_MAP_NAME)$(GRADE_MAP_SUFFIX)

.PHONY: help handoff signoff signoff-one-grade signoff-base signoff-grade ir-maps spares
