# TILE ECO INTO THE TOP
# A metal-only change of the tile changes all eight copies. The ECO'd tile
# gets its parasitics and its abstract views the way the release got them,
# its LEF pins are compared with the released abstract's, and the released
# top's layout is merged again with the ECO'd tile's GDS. The top's own
# cells and wires stay as released, so its DEF is the released one.
TILE_ECO_DIR      = build/ske_tile/metal_eco
TILE_ECO_ABSTRACT = $(TILE_ECO_DIR)/abstract
TOP_MERGE_DIR     = build/corvus_ske/tile_eco_merge
TOP_MERGE_GDS     = $(TOP_MERGE_DIR)/corvus_ske.gds
TOP_MERGE_CONFIG  = $(TOP_MERGE_DIR)/corvus_ske.toml
TOP_MERGE_CHECKS  = drc,lvs,slack

$(TILE_ECO_DIR)/ske_tile.odb $(TILE_ECO_DIR)/ske_tile.gds:
	@echo "no ECO'd tile in $(TILE_ECO_DIR): run make tile-metal-eco first"; exit 1

# PARASITICS
$(TILE_ECO_DIR)/ske_tile.slow.spef: $(TILE_ECO_DIR)/ske_tile.odb flow/eco/parasitics.tcl
	@$(TILE_LAYOUT_ENV) INPUT_DB=$< RESULTS_DIR=$(TILE_ECO_DIR) SPEF_CORNERS='$(TILE_ABSTRACT_CORNERS)' \
	$(PNR) -log $(TILE_ECO_DIR)/parasitics.log flow/eco/parasitics.tcl > /dev/null 2>&1 \
	|| { tail -20 $(TILE_ECO_DIR)/parasitics.log; exit 1; }

# ABSTRACT
# As tile-abstract: one corner a session, without driving cells, from the
# ECO'd database and its own parasitics.
$(TILE_ECO_ABSTRACT)/ske_tile.lef: $(TILE_ECO_DIR)/ske_tile.slow.spef flow/ske_tile/abstract.tcl
	@mkdir -p $(TILE_ECO_ABSTRACT)
	@for corner in $(TILE_ABSTRACT_CORNERS); do \
	  $(TILE_LAYOUT_ENV) CORNERS=$$corner TYPICAL_LIB_FILES='$(TC_NLDM_LIB_FILES)' TIMING_VIEW=1 \
	  INPUT_DB=$(TILE_ECO_DIR)/ske_tile.odb ABSTRACT_DIR=$(TILE_ECO_ABSTRACT) \
	  ABSTRACT_SPEF=$(TILE_ECO_DIR)/ske_tile.$$corner.spef \
	  $(PNR) -log $(TILE_ECO_ABSTRACT)/$$corner.log flow/ske_tile/abstract.tcl > /dev/null 2>&1 \
	  || { tail -20 $(TILE_ECO_ABSTRACT)/$$corner.log; exit 1; }; \
	done

# PINS
# The top was laid out against the released pins.
$(TILE_ECO_ABSTRACT)/pins.checked: $(TILE_ECO_ABSTRACT)/ske_tile.lef flow/eco/lef_pins.py
	@rm -f $@
	python3 flow/eco/lef_pins.py $(ECO_BASE_BUILD)/ske_tile/abstract/ske_tile.lef $<
	@touch $@

tile-metal-eco-abstract: $(TILE_ECO_ABSTRACT)/pins.checked

# TOP MERGE
$(TOP_MERGE_GDS): $(TILE_ECO_ABSTRACT)/pins.checked $(TILE_ECO_DIR)/ske_tile.gds flow/corvus_ske/gds.py
	@mkdir -p $(TOP_MERGE_DIR)
	@GDS_LEF_FILES='$(TECH_LEF) $(LEF_FILES) $(TILE_ECO_ABSTRACT)/ske_tile.lef' \
	GDS_CELL_FILES='$(GDS_FILES) $(TILE_ECO_DIR)/ske_tile.gds' \
	$(TILE_GDS_PYTHON) flow/corvus_ske/gds.py $(ECO_BASE_BUILD)/corvus_ske/final/corvus_ske.def $(TOP_MERGE_DIR)/partial.gds \
	  $(KLAYOUT_TECH_FILE) > $(TOP_MERGE_DIR)/gds.log 2>&1 || { tail -20 $(TOP_MERGE_DIR)/gds.log; exit 1; }
	@mv $(TOP_MERGE_DIR)/partial.gds $@
	@cat $(TOP_MERGE_DIR)/gds.log

$(TOP_MERGE_CONFIG): $(TOP_MERGE_GDS) signoff/corvus_ske.toml flow/eco/merge_config.py
	python3 flow/eco/merge_config.py signoff/corvus_ske.toml $(ECO_BASE_BUILD) $(TILE_ECO_DIR) $(TOP_MERGE_GDS) > $@.new
	@mv $@.new $@

tile-metal-eco-top-merge: $(TOP_MERGE_CONFIG)

# SIGN-OFF OF THE MERGED TOP
# Its DRC takes most of the run and many GB, so no other top run goes beside it.
tile-metal-eco-top-signoff: $(TOP_MERGE_CONFIG)
	signoff run $(TOP_MERGE_CONFIG) --only $(TOP_MERGE_CHECKS) -j $(NUM_CORES) --out build/signoff/corvus_ske_tile_eco_merge

.PHONY: tile-metal-eco-abstract tile-metal-eco-top-merge tile-metal-eco-top-signoff

# CHECKS OF THE TILE ALONE
# Release 1.8's tile serves both tops of release 1.10: its scan chains, its
# free spares and its masks, which may differ from the release's in metal
# and via layers only.
.PHONY: tile-eco-scan-shift tile-eco-spares tile-eco-masks tile-eco-checks
tile-eco-scan-shift:
	checks/scan_shift.sh $(TILE_ECO_DIR)/ske_tile.v

tile-eco-spares:
	python3 checks/spares.py ske_tile $(TILE_ECO_DIR)/ske_tile.def 9.6 416 --lef $(LEF_FILES) \
	  --list $(TILE_ECO_DIR)/ske_tile.spares.csv

tile-eco-masks:
	$(PYTHON_EXE) checks/gds_layers.py $(ECO_BASE_BUILD)/ske_tile/final/ske_tile.gds $(TILE_ECO_DIR)/ske_tile.gds \
	  --allow $(ECO_METAL_LAYERS)

tile-eco-checks: tile-eco-scan-shift tile-eco-spares tile-eco-masks
