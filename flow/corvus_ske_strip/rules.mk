# STRIP TOP
# Release 1.9's derivative: the module corvus_ske laid out as one row of
# eight tiles, signed off as corvus_ske_strip. Since release 1.10 it is built
# from the tops' sources (the copy in build/eco/source_1_10, release 1.8's
# with the mend of the resets' phase) with ROW_HALVES = 1, which
# regroups the spine's quarters by row half, around release 1.8's tile (the
# metal-only ECO's views and GDS, byte for byte). The stages are the 2:1
# top's (flow/corvus_ske/flow.mk) in build/corvus_ske_strip, with the
# floorplan, the placement regions and the placement script of
# flow/corvus_ske_strip. Nothing here changes the 2:1's stages or stamps.
STRIP_NAME          = corvus_ske_strip
STRIP_DIR           = build/$(STRIP_NAME)
STRIP_TILE_ABSTRACT ?= $(TILE_ECO_ABSTRACT)
STRIP_TILE_GDS      ?= $(TILE_ECO_DIR)/ske_tile.gds
STRIP_RTL           = $(addprefix $(TOPS_SOURCE)/,$(sort $(wildcard rtl/*.sv)))
STRIP_SETTINGS      = flow/corvus_ske_strip/settings.mk
include $(STRIP_SETTINGS)

# Pin places of release 1.9's strip (written by flow/common/pin_places.py).
STRIP_PIN_PLACES = flow/corvus_ske_strip/pins.tcl

STRIP_FLOW = $(TOP_FLOW) TOP_NAME=$(STRIP_NAME) TOP_VARIANT=flow/corvus_ske_strip \
  TILE_ABSTRACT=$(STRIP_TILE_ABSTRACT) TILE_GDS=$(STRIP_TILE_GDS) VERILOG_FILES='$(STRIP_RTL)' \
  SYNTH_PARAMETERS='$(STRIP_PARAMETERS)' RING_PIN_X=$(STRIP_RING_PIN_X) BUMP_ORIGIN='$(STRIP_BUMP_ORIGIN)' \
  NUM_CORES=$(STRIP_CORES) SETUP_SLACK_MARGIN=$(STRIP_SETUP_MARGIN) FLOORPLAN_CHECK_LEVEL=strip \
  PIN_PLACES=$(STRIP_PIN_PLACES) FLOORPLAN_INPUTS=$(STRIP_PIN_PLACES)

# Every stage reads release 1.8's tile views and the tops' sources.
STRIP_INPUTS = $(TOPS_SOURCE_DONE) $(STRIP_TILE_ABSTRACT)/ske_tile.lef

.PHONY: strip-synth strip-floorplan strip-place strip-cts strip-route strip-eco strip-final strip-abstract \
  strip-bumps strip-picture strip-check
strip-synth strip-floorplan strip-place strip-cts strip-route strip-eco strip-final strip-abstract: $(STRIP_INPUTS)
	$(STRIP_FLOW) $(patsubst strip-%,%,$@)

strip-bumps strip-picture strip-check: $(STRIP_INPUTS)
	$(STRIP_FLOW) $(patsubst strip-%,%,$@)

# SETUP BY PATH CLASS
# The strip's placed database, and its final layout once there is one, timed
# at the grade's period in mode func and its endpoints below STRIP_PERIOD_BELOW
# ps counted by unit and class (checks/period_table.py).
STRIP_PERIOD_BELOW ?= 0
STRIP_PERIOD_LABEL ?= current
STRIP_PERIOD_ENV = PERIOD_LIBS='$(SLOW_LIB_FILES) $(STRIP_TILE_ABSTRACT)/ske_tile_slow.lib' \
  PERIOD_LEFS='$(TECH_LEF) $(LEF_FILES) $(STRIP_TILE_ABSTRACT)/ske_tile.lef' \
  PERIOD_SDC=constraints/corvus_ske.func$(GRADE_SUFFIX).sdc PERIOD_BELOW=$(STRIP_PERIOD_BELOW)

.PHONY: strip-period-table strip-period-table-grade
strip-period-table:
	@set -e; for grade in $(GRADES); do $(MAKE) --no-print-directory strip-period-table-grade GRADE=$$grade; done

strip-period-table-grade: PERIOD_WORK = $(CHECKS_WORK)/strip_period$(GRADE_TAG)
strip-period-table-grade: PERIOD_BELOW = $(STRIP_PERIOD_BELOW)
strip-period-table-grade:
	@mkdir -p $(PERIOD_WORK) $(PERIOD_OUT)
	@$(call period_session,strip_placed,$(STRIP_PERIOD_ENV) PERIOD_DB=$(STRIP_DIR)/place/3_place.odb)
	@if [ -f $(STRIP_DIR)/final/corvus_ske.def ]; then \
	  $(call period_session,strip_routed,$(STRIP_PERIOD_ENV) PERIOD_DEF=$(STRIP_DIR)/final/corvus_ske.def \
	    PERIOD_SPEF=$(STRIP_DIR)/final/corvus_ske.slow.spef); \
	  reports="$(PERIOD_WORK)/strip_placed.rpt:placed $(PERIOD_WORK)/strip_routed.rpt:routed"; \
	else reports="$(PERIOD_WORK)/strip_placed.rpt:placed"; fi; \
	python3 checks/period_table.py top $$reports --below $(STRIP_PERIOD_BELOW) \
	  --out $(PERIOD_OUT)/$(STRIP_NAME).$(STRIP_PERIOD_LABEL)_at_$(GRADE).rst --note 'strip layouts of build, core clock $(GRADE) ps'

# DESIGN FILES
# The tops' design file at the grade's clock, with the macro that sets
# ROW_HALVES for the RTL and the bench.
STRIP_DESIGNS = $(STRIP_DIR)/grades/$(GRADE)/design.json

$(STRIP_DIR)/grades/%/design.json: $(TOPS_SOURCE_DONE) flow/common/grade_design.py $(STRIP_SETTINGS)
	@mkdir -p $(dir $@)
	python3 flow/common/grade_design.py --source $(TOPS_SOURCE) $(addprefix --define ,$(STRIP_DEFINES)) \
	  $(TOPS_SOURCE)/design.json 0.$* $@ constraints/corvus_ske.func$(if $(filter 625,$*),,.$*).sdc

# SIGN-OFF
# Each grade against release 1.8's tile run of the same grade.
STRIP_RUN     = build/signoff/$(STRIP_NAME)$(GRADE_TAG)
STRIP_FINAL   = $(STRIP_DIR)/final
STRIP_NETLIST = $(STRIP_FINAL)/corvus_ske.v

.PHONY: strip-signoff strip-signoff-grade strip-checks strip-equiv strip-scan-shift strip-spares strip-reset-paths strip-pin-places strip-ir-maps strip-layout \
  strip-digests strip-function strip-script
strip-signoff: strip-final $(STRIP_DESIGNS)
	$(STRIP_FLOW) signoff SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' GRADE=$(GRADE)

# OWN CHECKS OF ONE GRADE
# Flat timing and the clock tree on release 1.8's tile inside the strip,
# then the checks that read the grade's runs.
STRIP_FLAT = FLAT_WORK=$(CHECKS_WORK)/flat_strip$(GRADE_TAG) \
  FLAT_TILE_NETLIST=$(TILE_ECO_DIR)/ske_tile.v FLAT_TILE_SPEF=$(TILE_ECO_DIR)/ske_tile.CORNER.spef \
  FLAT_TOP_NETLIST=$(STRIP_NETLIST) FLAT_TOP_SPEF=$(STRIP_FINAL)/corvus_ske.CORNER.spef

strip-signoff-grade: $(STRIP_DESIGNS)
	$(MAKE) strip-signoff SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'
	$(MAKE) flat-timing clock-tree $(STRIP_FLAT)
	python3 checks/vt_share.py $(TILE_ECO_DIR)/ske_tile.v $(STRIP_NETLIST) $(SLVT_SHARE_LIMIT)
	python3 checks/latency.py $(STRIP_NETLIST) $(TILE_ECO_DIR)/ske_tile.v
	python3 checks/ir_sum.py $(ECO_TILE_RUN)/report.json $(STRIP_RUN)/report.json
	$(MAKE) strip-ir-maps

# Drop maps of both rails at the grade's workload power, drawn as the 2:1's.
strip-ir-maps:
	python3 checks/ir_map.py --full-scale 12.6 $(STRIP_RUN)/ir $(IR_MAP_DIR)/ir_$(STRIP_NAME)$(GRADE_MAP_SUFFIX)

# OWN CHECKS OF BOTH GRADES
# Scan shift through every chain, the free spares and their reach, the
# floorplan, and the final netlist against the RTL with the same switch.
strip-scan-shift:
	checks/scan_shift.sh $(STRIP_NETLIST) $(TILE_ECO_DIR)/ske_tile.v

strip-spares:
	python3 checks/spares.py corvus_ske $(STRIP_FINAL)/corvus_ske.def 19.8 370 --lef $(LEF_FILES) \
	  $(TILE_ECO_ABSTRACT)/ske_tile.lef --list $(STRIP_FINAL)/corvus_ske.spares.csv

strip-equiv: EQUIV_DEFINES = $(STRIP_DEFINES)
strip-equiv: strip-final
	@echo "equivalence of the strip's final netlist with the tops' RTL, $(STRIP_DEFINES)"
	$(call equiv_run,$(STRIP_DIR)/equiv,corvus_ske,$(STRIP_RTL),$(STRIP_NETLIST),scan_out,scan_en:0,ske_tile,clk ring_clk,dont_care)

strip-reset-paths:
	python3 checks/reset_paths.py $(STRIP_NETLIST)

strip-pin-places:
	python3 flow/common/pin_places.py $(STRIP_FINAL)/corvus_ske.def --check $(STRIP_PIN_PLACES)

strip-checks: strip-scan-shift strip-spares strip-check strip-equiv strip-sample-arrival strip-reset-paths strip-pin-places

# LANDING CHECK
# CI builds the strip to its final stage and holds the DEF to the record
# run's checksum.
STRIP_DIGESTS = flow/corvus_ske_strip/release_1_10.digest

strip-layout:
	python3 flow/eco/layout_digest.py --check $(STRIP_DIGESTS)

strip-digests:
	@{ echo "# generated by flow/eco/layout_digest.py at the record run of release 1.10"; \
	  python3 flow/eco/layout_digest.py $(STRIP_FINAL)/corvus_ske.def $(STRIP_FINAL)/corvus_ske.gds; } > $(STRIP_DIGESTS).new
	@mv $(STRIP_DIGESTS).new $(STRIP_DIGESTS)
	@cat $(STRIP_DIGESTS)

# A script of one's own on a saved stage: make strip-script SCRIPT=file INPUT_DB=file
strip-script:
	$(STRIP_FLOW) run-script SCRIPT=$(SCRIPT) INPUT_DB=$(INPUT_DB)

# The patched bench on the strip's RTL, through sign-off's design and bench
# checks.
strip-function: $(STRIP_DESIGNS)
	signoff run signoff/$(STRIP_NAME).toml -D grade=$(GRADE) -D tag=$(GRADE_TAG) --only lock,design,bench \
	  --out build/signoff/$(STRIP_NAME)-function$(GRADE_TAG)

# HAND-OFF
# The strip's database, DEF, GDS, netlist, parasitics, LEF, timing views and
# constraints, its grid and bump settings with the generator, the spares
# list and the drop maps of both grades. Release 1.8's tile is in
# build/handoff/release_1_8.
STRIP_HANDOFF_DIR = $(HANDOFF_DIR)/strip
STRIP_HANDOFF = $(addprefix $(STRIP_FINAL)/corvus_ske.,odb def gds v slow.spef typical.spef fast.spef) \
  $(STRIP_DIR)/abstract/corvus_ske.lef $(addprefix $(STRIP_DIR)/abstract/corvus_ske_,slow.lib typical.lib fast.lib) \
  constraints/corvus_ske.func.sdc constraints/corvus_ske.shift.sdc \
  constraints/corvus_ske.func.678.sdc constraints/corvus_ske.shift.678.sdc
STRIP_GRID_HANDOFF = flow/common/grid.tcl flow/corvus_ske/pdn.tcl flow/corvus_ske/bumps.py \
  flow/corvus_ske_strip/bumps.toml $(STRIP_SETTINGS)
STRIP_IR_MAPS = $(foreach grade,$(GRADES),$(foreach net,VDD VSS,\
  $(IR_MAP_DIR)/ir_$(STRIP_NAME)$(if $(filter 625,$(grade)),,_$(grade))_$(net).png))

.PHONY: strip-handoff
strip-handoff: strip-final strip-abstract strip-spares
	@mkdir -p $(STRIP_HANDOFF_DIR)/grid $(STRIP_HANDOFF_DIR)/ir_maps
	cp $(STRIP_HANDOFF) $(STRIP_FINAL)/corvus_ske.spares.csv $(STRIP_HANDOFF_DIR)/
	cp $(STRIP_GRID_HANDOFF) $(STRIP_HANDOFF_DIR)/grid/
	cp $(STRIP_IR_MAPS) $(STRIP_HANDOFF_DIR)/ir_maps/

# SAMPLE REGISTERS ON THE TREE
# The sample port's registers within STRIP_SAMPLE_ARRIVAL ps of the mean
# arrival of the core clock at every corner, since the sample port's budgets
# count from that mean and its paths are the tightest at 625 ps.
STRIP_SAMPLE_ARRIVAL ?= 65

.PHONY: strip-sample-arrival
strip-sample-arrival:
	@for corner in slow typical fast; do \
	  $(STRIP_FLOW) run-script SCRIPT=flow/corvus_ske_strip/sample_arrival.tcl INPUT_DB=$(STRIP_FINAL)/corvus_ske.odb \
	    CORNERS=$$corner ARRIVAL_SPEF_DIR=$(STRIP_FINAL) SAMPLE_ARRIVAL_LIMIT=$(STRIP_SAMPLE_ARRIVAL) \
	    TYPICAL_LIB_FILES='$(TC_NLDM_LIB_FILES) $(STRIP_TILE_ABSTRACT)/ske_tile_typical.lib' \
	    > $(STRIP_FINAL)/sample_arrival.$$corner.log 2>&1; \
	  grep -h '^sample arrival\|^PASS\|^FAIL' $(STRIP_FINAL)/sample_arrival.$$corner.log \
	    || { echo "FAIL sample arrival $$corner: no result, see $(STRIP_FINAL)/sample_arrival.$$corner.log"; exit 1; }; \
	  grep -q '^PASS' $(STRIP_FINAL)/sample_arrival.$$corner.log || exit 1; \
	done

# CLOCK TREE AFTER ITS STAGE AND AFTER ROUTING
# Arrival at the tiles' clock pins and at the top's registers at TT and SS:
# on the tree stage's database with placement estimates, and on the final
# layout with each corner's extracted parasitics. Figures only; the flat
# clock tree check judges the final tree.
.PHONY: strip-tree
strip-tree:
	@for corner in typical slow; do \
	  $(STRIP_FLOW) run-script SCRIPT=flow/corvus_ske_strip/tree_report.tcl INPUT_DB=$(STRIP_DIR)/cts/4_cts.odb \
	    CORNERS=$$corner TYPICAL_LIB_FILES='$(TC_NLDM_LIB_FILES) $(STRIP_TILE_ABSTRACT)/ske_tile_typical.lib' \
	    > $(STRIP_DIR)/cts/tree.$$corner.log 2>&1; \
	  grep -h '^tree' $(STRIP_DIR)/cts/tree.$$corner.log | sed 's/^tree/after the tree stage,/' \
	    || { echo "FAIL tree report: see $(STRIP_DIR)/cts/tree.$$corner.log"; exit 1; }; \
	  $(STRIP_FLOW) run-script SCRIPT=flow/corvus_ske_strip/tree_report.tcl INPUT_DB=$(STRIP_FINAL)/corvus_ske.odb \
	    CORNERS=$$corner TREE_SPEF=$(STRIP_FINAL)/corvus_ske.$$corner.spef \
	    TYPICAL_LIB_FILES='$(TC_NLDM_LIB_FILES) $(STRIP_TILE_ABSTRACT)/ske_tile_typical.lib' \
	    > $(STRIP_FINAL)/tree.$$corner.log 2>&1; \
	  grep -h '^tree' $(STRIP_FINAL)/tree.$$corner.log | sed 's/^tree/after routing,/' \
	    || { echo "FAIL tree report: see $(STRIP_FINAL)/tree.$$corner.log"; exit 1; }; \
	done
