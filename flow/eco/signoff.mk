# SIGN-OFF OF THE CHANGED DESIGN
# Release 1.8 is the frozen design with its change of function made in
# metal: the ECO'd tile in all eight places of the released top. Each level
# has one configuration for both grades, written from its own with the
# run's name, the ECO's grade files (signoff/LEVEL.eco_GRADE.toml) and a
# [frozen] section that starts from the released DEF.
ECO_TAG         = -1.8
ECO_TILE_CONFIG = $(TILE_ECO_DIR)/ske_tile.release.toml
ECO_TOP_CONFIG  = $(TOP_MERGE_DIR)/corvus_ske.release.toml
ECO_TILE_RUN    = build/signoff/ske_tile$(ECO_TAG)$(GRADE_TAG)
ECO_TOP_RUN     = build/signoff/corvus_ske$(ECO_TAG)$(GRADE_TAG)
ECO_TOP_FINAL   = $(ECO_BASE_BUILD)/corvus_ske/final
ECO_TOP_NETLIST = $(ECO_TOP_FINAL)/corvus_ske.v

$(ECO_TILE_CONFIG): $(TILE_ECO_DIR)/ske_tile.odb signoff/ske_tile.toml flow/eco/signoff_config.py
	python3 flow/eco/signoff_config.py signoff/ske_tile.toml $(ECO_BASE_BUILD) $(TILE_ECO_DIR) \
	  --name 'ske_tile$(ECO_TAG)$$tag' --grades 'signoff/ske_tile.eco_$$grade.toml' --synth $(ECO_TILE_NETLIST) > $@.new
	@mv $@.new $@

$(ECO_TOP_CONFIG): $(TOP_MERGE_GDS) signoff/corvus_ske.toml flow/eco/merge_config.py
	python3 flow/eco/merge_config.py signoff/corvus_ske.toml $(ECO_BASE_BUILD) $(TILE_ECO_DIR) $(TOP_MERGE_GDS) \
	  --name 'corvus_ske$(ECO_TAG)$$tag' --grades 'signoff/corvus_ske.eco_$$grade.toml' \
	  --tile-report 'build/signoff/ske_tile$(ECO_TAG)$$tag/report.json' > $@.new
	@mv $@.new $@

eco-tile-signoff: $(ECO_DESIGNS) $(ECO_TILE_CONFIG)
	signoff run $(ECO_TILE_CONFIG) -D grade=$(GRADE) -D tag=$(GRADE_TAG) $(SIGNOFF_FLAGS) --out $(ECO_TILE_RUN)

eco-top-signoff: $(ECO_DESIGNS) $(ECO_TOP_CONFIG)
	signoff run $(ECO_TOP_CONFIG) -D grade=$(GRADE) -D tag=$(GRADE_TAG) $(SIGNOFF_FLAGS) --out $(ECO_TOP_RUN)

# TOP VIEWS WITH THE CHANGED TILE
# The released top's LEF and timing views written again, one corner a
# session as the release's, from its database and parasitics with the
# ECO'd tile's views in place of the released tile's, and compared with the
# released ones. These are the ones handed off.
ECO_TOP_VIEWS = $(TOP_MERGE_DIR)/abstract
ECO_TOP_VIEW_CORNERS = slow fast typical

$(ECO_TOP_VIEWS)/corvus_ske.lef: $(TILE_ECO_ABSTRACT)/pins.checked $(ECO_BASE_DONE) flow/corvus_ske/abstract.tcl
	@mkdir -p $(ECO_TOP_VIEWS)
	@for corner in $(ECO_TOP_VIEW_CORNERS); do \
	  $(TOP_FLOW) run-script SCRIPT=flow/corvus_ske/abstract.tcl TILE_ABSTRACT=$(TILE_ECO_ABSTRACT) \
	    CORNERS=$$corner TIMING_VIEW=1 INPUT_DB=$(ECO_TOP_FINAL)/corvus_ske.odb ABSTRACT_DIR=$(ECO_TOP_VIEWS) \
	    ABSTRACT_SPEF=$(ECO_TOP_FINAL)/corvus_ske.$$corner.spef > $(ECO_TOP_VIEWS)/$$corner.log 2>&1 \
	  || { tail -20 $(ECO_TOP_VIEWS)/$$corner.log; echo "FAIL top views: corvus_ske_$$corner.lib not written"; exit 1; }; \
	done

eco-top-views: $(ECO_TOP_VIEWS)/corvus_ske.lef
	@python3 checks/view_compare.py $(ECO_BASE_BUILD)/corvus_ske/abstract $(ECO_TOP_VIEWS) corvus_ske.lef \
	  $(foreach corner,$(ECO_TOP_VIEW_CORNERS),corvus_ske_$(corner).lib)

# HAND-OFF OF THE CHANGED DESIGN
# The ECO'd tile with its own parasitics and views, and the released top
# with the GDS merged from it and its views written with the ECO'd tile's.
# The top's netlist, DEF and parasitics are the release's, since none of
# its cells or wires changed.
ECO_HANDOFF_DIR = $(HANDOFF_DIR)/release_1_8
ECO_TILE_HANDOFF = $(addprefix $(TILE_ECO_DIR)/ske_tile.,odb def gds v slow.spef typical.spef fast.spef) \
  $(TILE_ECO_ABSTRACT)/ske_tile.lef $(addprefix $(TILE_ECO_ABSTRACT)/ske_tile_,slow.lib typical.lib fast.lib) \
  constraints/ske_tile.func.sdc constraints/ske_tile.shift.sdc constraints/ske_tile.func.678.sdc
ECO_TOP_HANDOFF = $(addprefix $(ECO_TOP_FINAL)/corvus_ske.,odb def v slow.spef typical.spef fast.spef) $(TOP_MERGE_GDS) \
  $(ECO_TOP_VIEWS)/corvus_ske.lef $(addprefix $(ECO_TOP_VIEWS)/corvus_ske_,slow.lib typical.lib fast.lib) \
  constraints/corvus_ske.func.sdc constraints/corvus_ske.shift.sdc \
  constraints/corvus_ske.func.678.sdc constraints/corvus_ske.shift.678.sdc

ECO_IR_MAPS = $(foreach level,ske_tile_1_8 corvus_ske_1_8 ske_tile_1_8_678 corvus_ske_1_8_678,$(foreach net,VDD VSS,$(IR_MAP_DIR)/ir_$(level)_$(net).png))

eco-handoff: tile-metal-eco
	$(MAKE) tile-metal-eco-abstract $(ECO_TILE_CONFIG) $(ECO_TOP_CONFIG)
	$(MAKE) eco-top-views
	@mkdir -p $(ECO_HANDOFF_DIR)/ske_tile $(ECO_HANDOFF_DIR)/corvus_ske
	cp $(ECO_TILE_HANDOFF) $(ECO_HANDOFF_DIR)/ske_tile/
	cp $(ECO_TOP_HANDOFF) $(ECO_HANDOFF_DIR)/corvus_ske/
	@mkdir -p $(ECO_HANDOFF_DIR)/ir_maps
	cp $(ECO_IR_MAPS) $(ECO_HANDOFF_DIR)/ir_maps/

# OWN CHECKS OF ONE GRADE
# Flat timing and the clock tree on the ECO'd tile's netlist and parasitics
# inside the released top, then the checks that read the grade's runs.
ECO_FLAT = FLAT_WORK=$(CHECKS_WORK)/flat$(ECO_TAG)$(GRADE_TAG) \
  FLAT_TILE_NETLIST=$(TILE_ECO_DIR)/ske_tile.v FLAT_TILE_SPEF=$(TILE_ECO_DIR)/ske_tile.CORNER.spef \
  FLAT_TOP_NETLIST=$(ECO_TOP_NETLIST) FLAT_TOP_SPEF=$(ECO_TOP_FINAL)/corvus_ske.CORNER.spef

eco-signoff-grade: $(ECO_DESIGNS)
	$(MAKE) eco-tile-signoff SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'
	$(MAKE) eco-top-signoff SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'
	$(MAKE) flat-timing clock-tree $(ECO_FLAT)
	python3 checks/vt_share.py $(TILE_ECO_DIR)/ske_tile.v $(ECO_TOP_NETLIST) $(SLVT_SHARE_LIMIT)
	python3 checks/latency.py $(ECO_TOP_NETLIST) $(TILE_ECO_DIR)/ske_tile.v
	python3 checks/ir_sum.py $(ECO_TILE_RUN)/report.json $(ECO_TOP_RUN)/report.json
	$(MAKE) ir-maps IR_TILE_RUN=$(ECO_TILE_RUN) IR_TOP_RUN=$(ECO_TOP_RUN) IR_MAP_NAME=_1_8

# OWN CHECKS OF BOTH GRADES
# Scan shift through every chain of the changed netlists, the spares left
# free on the changed DEFs, the masks (metal and via layers only), and the
# RTL checks on the patched sources.
ECO_METAL_LAYERS = 19/0 20/0 30/0 40/0 50/0 60/0 70/0 80/0 90/0 21/0 25/0 35/0 45/0 55/0 65/0 75/0 85/0

eco-scan-shift:
	checks/scan_shift.sh $(TILE_ECO_DIR)/ske_tile.v
	checks/scan_shift.sh $(ECO_TOP_NETLIST) $(TILE_ECO_DIR)/ske_tile.v

eco-spares:
	python3 checks/spares.py ske_tile $(TILE_ECO_DIR)/ske_tile.def 9.6 416 --lef $(LEF_FILES) \
	  --list $(TILE_ECO_DIR)/ske_tile.spares.csv
	python3 checks/spares.py corvus_ske $(ECO_TOP_FINAL)/corvus_ske.def 19.8 370 --lef $(LEF_FILES) \
	  $(TILE_ECO_ABSTRACT)/ske_tile.lef --list $(TOP_MERGE_DIR)/corvus_ske.spares.csv

eco-masks:
	$(PYTHON_EXE) checks/gds_layers.py $(ECO_BASE_BUILD)/ske_tile/final/ske_tile.gds $(TILE_ECO_DIR)/ske_tile.gds \
	  --allow $(ECO_METAL_LAYERS)
	$(PYTHON_EXE) checks/gds_layers.py $(ECO_TOP_FINAL)/corvus_ske.gds $(TOP_MERGE_GDS) --allow $(ECO_METAL_LAYERS)

eco-filter-taps: $(ECO_SOURCE_DONE)
	checks/filter_taps.sh $(ECO_SOURCE)/rtl 4

eco-model-tests: $(ECO_SOURCE_DONE)
	python3 -m pytest -q $(ECO_SOURCE)/tests/test_model.py

# The patched bench's valid_mode run must fail with the frozen front in
# place of the patched one (ECO_FRONT names another front to try).
ECO_FRONT ?= rtl/ske_tile_front.sv

eco-frozen-front: $(ECO_SOURCE_DONE)
	checks/frozen_front.sh $(ECO_SOURCE) $(ECO_FRONT)

eco-rtl-checks: $(ECO_SOURCE_DONE) eco-filter-taps eco-model-tests eco-frozen-front
	checks/reset_x.sh $(ECO_SOURCE)/rtl
	checks/clock_gates.sh $(ECO_SOURCE)/rtl
	checks/accumulators.sh $(ECO_SOURCE)/rtl
	checks/score_slot.sh $(ECO_SOURCE)/rtl

eco-checks: eco-scan-shift eco-spares eco-masks eco-rtl-checks

# LANDING CHECKS
# CI runs the stage on the patch and holds the changed tile's DEF and GDS
# and the merged top's GDS to the digests of the record run, then runs the
# bench on the patched sources at 625 ps.
ECO_DIGESTS = flow/eco/release_1_8.digest
ECO_DIGESTED = $(TILE_ECO_DIR)/ske_tile.def $(TILE_ECO_DIR)/ske_tile.gds $(TOP_MERGE_GDS)

eco-layouts:
	python3 flow/eco/layout_digest.py --check $(ECO_DIGESTS)

eco-digests:
	@{ echo "# generated by flow/eco/layout_digest.py at the record run of release 1.8"; \
	  python3 flow/eco/layout_digest.py $(ECO_DIGESTED); } > $(ECO_DIGESTS).new
	@mv $(ECO_DIGESTS).new $(ECO_DIGESTS)
	@cat $(ECO_DIGESTS)

eco-function: $(ECO_DESIGNS) $(ECO_TILE_CONFIG)
	signoff run $(ECO_TILE_CONFIG) -D grade=$(GRADE) -D tag=$(GRADE_TAG) --only lock,design,bench \
	  --out build/signoff/ske_tile$(ECO_TAG)-function$(GRADE_TAG)

.PHONY: eco-handoff eco-tile-signoff eco-top-signoff eco-signoff-grade eco-checks eco-scan-shift eco-spares eco-masks \
  eco-rtl-checks eco-filter-taps eco-model-tests eco-frozen-front eco-layouts eco-digests eco-function eco-top-views
