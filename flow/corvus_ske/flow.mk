include flow/common/platform.mk
include tools/tools.mk
include flow/corvus_ske/config.mk

TOP_DIR = build/corvus_ske
PYTHON ?= python3
TOP_SCRIPTS = flow/corvus_ske
COMMON_SCRIPTS = flow/common/load.tcl flow/common/scan.tcl flow/common/grid.tcl

# SYNTHESIS
SYNTH_DIR = $(TOP_DIR)/synth
SYNTH_OUT = $(SYNTH_DIR)/$(DESIGN_NAME).v

synth: $(SYNTH_OUT)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call content_stamp,$@,$(VERILOG_FILES) $(SDC_FILE) tools/synth.tcl $(SYNTH_BLACKBOX_LIB_FILES),$(DONT_USE_CELLS) $(SYNTH_BLACKBOXES) $(SYNTH_LIB_FILES))

$(SYNTH_OUT): $(SYNTH_DIR)/inputs.sha
	SYNTH_NETLIST=$@ SYNTH_REPORTS_DIR=$(SYNTH_DIR)/reports \
	  /usr/bin/time -f 'synthesis: %e s, %M kB' $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@tail -1 $(SYNTH_DIR)/synth.log

# FLOORPLAN
FLOORPLAN_DIR = $(TOP_DIR)/floorplan
FLOORPLAN_OUT = $(FLOORPLAN_DIR)/2_floorplan.odb
FLOORPLAN_SCRIPTS = $(addprefix $(TOP_SCRIPTS)/,floorplan.tcl pdn.tcl) $(COMMON_SCRIPTS)

floorplan: $(FLOORPLAN_OUT)

$(FLOORPLAN_DIR)/inputs.sha: FORCE $(SYNTH_OUT) $(TILE_ABSTRACT)/ske_tile.lef
	$(call content_stamp,$@,$(SYNTH_OUT) $(SDC_FILE) $(LEF_FILES) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(FLOORPLAN_SCRIPTS),$(DONT_USE_CELLS) $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y) $(IO_PLACER_H) $(IO_PLACER_V))

$(FLOORPLAN_OUT): $(FLOORPLAN_DIR)/inputs.sha
	INPUT_NETLIST=$(SYNTH_OUT) RESULTS_DIR=$(FLOORPLAN_DIR) \
	  /usr/bin/time -f 'floorplan: %e s, %M kB' $(PNR) $(TOP_SCRIPTS)/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
	  || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@tail -1 $(FLOORPLAN_DIR)/floorplan.log

# PLACEMENT
PLACE_DIR = $(TOP_DIR)/place
PLACE_OUT = $(PLACE_DIR)/3_place.odb
PLACE_SCRIPTS = $(addprefix $(TOP_SCRIPTS)/,place.tcl regions.tcl scan_stitch.tcl) $(COMMON_SCRIPTS)

place: $(PLACE_OUT)

$(PLACE_DIR)/inputs.sha: FORCE $(FLOORPLAN_OUT)
	$(call content_stamp,$@,$(FLOORPLAN_OUT) $(SDC_FILE) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(PLACE_SCRIPTS),$(DONT_USE_CELLS) $(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(TNS_END_PERCENT))

$(PLACE_OUT): $(PLACE_DIR)/inputs.sha
	INPUT_DB=$(FLOORPLAN_OUT) RESULTS_DIR=$(PLACE_DIR) \
	  /usr/bin/time -f 'placement: %e s, %M kB' $(PNR) $(TOP_SCRIPTS)/place.tcl > $(PLACE_DIR)/place.log 2>&1 \
	  || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@tail -1 $(PLACE_DIR)/place.log

# BUMPS
# The supply bumps as the sign-off configuration's power sources. The file is
# committed and made again whenever the die or the M9 straps move.
bumps: $(FLOORPLAN_OUT)
	$(PYTHON) $(TOP_SCRIPTS)/bumps.py --def $(FLOORPLAN_DIR)/2_floorplan.def --output $(TOP_SCRIPTS)/bumps.toml

# PICTURE
PICTURE_OUT = doc/images/corvus_ske_placed.png

picture: $(PLACE_OUT)
	@mkdir -p $(dir $(PICTURE_OUT))
	PICTURE_DEF=$(PLACE_DIR)/3_place.def PICTURE_PNG=$(PICTURE_OUT) \
	  $(PICTURE) $(TOP_SCRIPTS)/picture.tcl > $(PLACE_DIR)/picture.log 2>&1

# CHECKS
check: $(PLACE_OUT)
	$(PYTHON) flow/check_floorplan.py --level top

.PHONY: synth floorplan place bumps picture check

# A script of one's own on a saved stage: make -f flow/corvus_ske/flow.mk run-script SCRIPT=file INPUT_DB=file
run-script:
	$(PNR) $(SCRIPT)

.PHONY: run-script
