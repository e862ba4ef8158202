include flow/common/platform.mk
include tools/tools.mk
include flow/corvus_ske/config.mk

# VARIANTS
# The 2:1 top is corvus_ske. A variant of the same module with its own
# layout (the strip, corvus_ske_strip) builds in build/TOP_NAME and takes its
# scripts from TOP_VARIANT first: a script of that folder stands in for the
# 2:1's of the same name, and the 2:1's serve for the rest.
TOP_NAME ?= corvus_ske
TOP_VARIANT ?=
TOP_DIR = build/$(TOP_NAME)
PYTHON ?= python3
TOP_SCRIPTS = flow/corvus_ske
top_script = $(firstword $(if $(TOP_VARIANT),$(wildcard $(TOP_VARIANT)/$(1))) $(TOP_SCRIPTS)/$(1))
space := $(subst ,, )
# Settings of a variant's scripts, which the 2:1's stamps leave out.
VARIANT_SETTINGS = $(if $(RING_PIN_X),$(space)ring_pin_x=$(RING_PIN_X))
COMMON_SCRIPTS = flow/common/load.tcl flow/common/scan.tcl flow/common/grid.tcl flow/common/spares.tcl

# SYNTHESIS
SYNTH_DIR = $(TOP_DIR)/synth
SYNTH_OUT = $(SYNTH_DIR)/$(DESIGN_NAME).v

synth: $(SYNTH_OUT)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call content_stamp,$@,$(VERILOG_FILES) $(SDC_FILE) tools/synth.tcl $(SYNTH_BLACKBOX_LIB_FILES),$(DONT_USE_CELLS) $(SYNTH_BLACKBOXES) $(SYNTH_LIB_FILES)$(if $(SYNTH_PARAMETERS),$(space)$(SYNTH_PARAMETERS)))

$(SYNTH_OUT): $(SYNTH_DIR)/inputs.sha
	SYNTH_NETLIST=$@ SYNTH_REPORTS_DIR=$(SYNTH_DIR)/reports \
	  /usr/bin/time -f 'synthesis: %e s, %M kB' $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@tail -1 $(SYNTH_DIR)/synth.log

# FLOORPLAN
FLOORPLAN_DIR = $(TOP_DIR)/floorplan
FLOORPLAN_OUT = $(FLOORPLAN_DIR)/2_floorplan.odb
# A variant names any further file that its floorplan script reads.
FLOORPLAN_INPUTS ?=
FLOORPLAN_SCRIPTS = $(call top_script,floorplan.tcl) $(call top_script,pdn.tcl) $(COMMON_SCRIPTS) $(FLOORPLAN_INPUTS)

floorplan: $(FLOORPLAN_OUT)

$(FLOORPLAN_DIR)/inputs.sha: FORCE $(SYNTH_OUT) $(TILE_ABSTRACT)/ske_tile.lef
	$(call content_stamp,$@,$(SYNTH_OUT) $(SDC_FILE) $(LEF_FILES) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(FLOORPLAN_SCRIPTS),$(DONT_USE_CELLS) $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y) $(IO_PLACER_H) $(IO_PLACER_V)$(VARIANT_SETTINGS))

$(FLOORPLAN_OUT): $(FLOORPLAN_DIR)/inputs.sha
	INPUT_NETLIST=$(SYNTH_OUT) RESULTS_DIR=$(FLOORPLAN_DIR) \
	  /usr/bin/time -f 'floorplan: %e s, %M kB' $(PNR) $(call top_script,floorplan.tcl) > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
	  || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@tail -1 $(FLOORPLAN_DIR)/floorplan.log

# PLACEMENT
PLACE_DIR = $(TOP_DIR)/place
PLACE_OUT = $(PLACE_DIR)/3_place.odb
PLACE_SCRIPTS = $(foreach script,place.tcl regions.tcl scan_stitch.tcl,$(call top_script,$(script))) $(COMMON_SCRIPTS)

place: $(PLACE_OUT)

$(PLACE_DIR)/inputs.sha: FORCE $(FLOORPLAN_OUT)
	$(call content_stamp,$@,$(FLOORPLAN_OUT) $(SDC_FILE) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(PLACE_SCRIPTS),$(DONT_USE_CELLS) $(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(TNS_END_PERCENT)$(VARIANT_SETTINGS))

$(PLACE_OUT): $(PLACE_DIR)/inputs.sha
	INPUT_DB=$(FLOORPLAN_OUT) RESULTS_DIR=$(PLACE_DIR) \
	  /usr/bin/time -f 'placement: %e s, %M kB' $(PNR) $(call top_script,place.tcl) > $(PLACE_DIR)/place.log 2>&1 \
	  || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@tail -1 $(PLACE_DIR)/place.log

# CLOCK TREE
CTS_DIR = $(TOP_DIR)/cts
CTS_OUT = $(CTS_DIR)/4_cts.odb
CTS_SETTINGS = $(DONT_USE_CELLS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CTS_LAYERS) \
  $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_MAX_SKEW) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(TNS_END_PERCENT)

cts: $(CTS_OUT)

$(CTS_DIR)/inputs.sha: FORCE $(PLACE_OUT)
	$(call content_stamp,$@,$(PLACE_OUT) $(SDC_FILE) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(call top_script,cts.tcl) $(COMMON_SCRIPTS),$(CTS_SETTINGS))

$(CTS_OUT): $(CTS_DIR)/inputs.sha
	INPUT_DB=$(PLACE_OUT) RESULTS_DIR=$(CTS_DIR) \
	  /usr/bin/time -f 'clock tree: %e s, %M kB' $(PNR) $(call top_script,cts.tcl) > $(CTS_DIR)/cts.log 2>&1 \
	  || { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	@tail -1 $(CTS_DIR)/cts.log

# ROUTING
# Global routing and its repair are judged before the detailed route starts.
ROUTE_DIR = $(TOP_DIR)/route
GRT_OUT = $(ROUTE_DIR)/5_1_grt.odb
ROUTE_OUT = $(ROUTE_DIR)/5_route.odb
ROUTE_SETTINGS = $(CTS_SETTINGS) $(ROUTING_LAYER_ADJUSTMENT) $(FILL_CELLS)

route: $(ROUTE_OUT)

$(ROUTE_DIR)/inputs.sha: FORCE $(CTS_OUT)
	$(call content_stamp,$@,$(CTS_OUT) $(SDC_FILE) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(call top_script,global_route.tcl) $(COMMON_SCRIPTS),$(ROUTE_SETTINGS))

$(GRT_OUT): $(ROUTE_DIR)/inputs.sha
	INPUT_DB=$(CTS_OUT) RESULTS_DIR=$(ROUTE_DIR) \
	  /usr/bin/time -f 'global route: %e s, %M kB' $(PNR) $(call top_script,global_route.tcl) > $(ROUTE_DIR)/global_route.log 2>&1 \
	  || { tail -20 $(ROUTE_DIR)/global_route.log; exit 1; }
	@grep "^global_route:\|^repaired:\|overflow" $(ROUTE_DIR)/global_route.log; tail -1 $(ROUTE_DIR)/global_route.log

$(ROUTE_DIR)/detail.sha: FORCE $(GRT_OUT)
	$(call content_stamp,$@,$(GRT_OUT) $(call top_script,detail_route.tcl) flow/common/extract.tcl $(ROUTER_HOOK),$(ROUTE_SETTINGS))

$(ROUTE_OUT): $(ROUTE_DIR)/detail.sha
	INPUT_DB=$(GRT_OUT) GUIDE_FILE=$(ROUTE_DIR)/5_1_grt.guide RESULTS_DIR=$(ROUTE_DIR) \
	  /usr/bin/time -f 'detailed route: %e s, %M kB' $(PNR) $(call top_script,detail_route.tcl) > $(ROUTE_DIR)/detail_route.log 2>&1 \
	  || { tail -20 $(ROUTE_DIR)/detail_route.log; exit 1; }
	@grep "violations\|faults\|^routed:" $(ROUTE_DIR)/detail_route.log; tail -1 $(ROUTE_DIR)/detail_route.log

# ECO
# Hold that misses only on the extracted route is repaired on the routed
# database, and only the changed nets are routed again.
ECO_DIR = $(TOP_DIR)/eco
ECO_OUT = $(ECO_DIR)/5_eco.odb
ECO_SETTINGS = $(ROUTE_SETTINGS) $(ECO_HOLD_MARGIN)

eco: $(ECO_OUT)

$(ECO_DIR)/inputs.sha: FORCE $(ROUTE_OUT)
	$(call content_stamp,$@,$(ROUTE_OUT) $(SDC_FILE) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(call top_script,eco.tcl) $(ECO_REPAIR_HOOK) $(ROUTER_HOOK) flow/common/extract.tcl $(COMMON_SCRIPTS),$(ECO_SETTINGS))

$(ECO_OUT): $(ECO_DIR)/inputs.sha
	INPUT_DB=$(ROUTE_OUT) RESULTS_DIR=$(ECO_DIR) \
	  /usr/bin/time -f 'eco: %e s, %M kB' $(PNR) $(call top_script,eco.tcl) > $(ECO_DIR)/eco.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	@grep "^before_eco:\|^after_eco:\|^eco:\|violations\|faults" $(ECO_DIR)/eco.log; tail -1 $(ECO_DIR)/eco.log

# FINAL
# Netlist, DEF and database, and the GDS merged from the DEF, the kit's cell
# layouts and the tile's own GDS.
FINAL_DIR = $(TOP_DIR)/final
FINAL_OUT = $(FINAL_DIR)/$(DESIGN_NAME).gds
TILE_GDS = build/ske_tile/final/ske_tile.gds
GDS_PYTHON ?= $(PYTHON_EXE)
FINAL_PICTURE = doc/images/$(TOP_NAME).png

final: $(FINAL_OUT)

$(FINAL_DIR)/inputs.sha: FORCE $(ECO_OUT)
	$(call content_stamp,$@,$(ECO_OUT) $(SDC_FILE) $(TILE_GDS) $(call top_script,final.tcl) $(TOP_SCRIPTS)/gds.py,$(PHYSICAL_CELLS) $(SPEF_CORNERS) $(GDS_FILES))

$(FINAL_OUT): $(FINAL_DIR)/inputs.sha
	INPUT_DB=$(ECO_OUT) RESULTS_DIR=$(FINAL_DIR) \
	  /usr/bin/time -f 'final: %e s, %M kB' $(PNR) $(call top_script,final.tcl) > $(FINAL_DIR)/final.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/final.log; exit 1; }
	@grep "^final:" $(FINAL_DIR)/final.log
	GDS_LEF_FILES='$(TECH_LEF) $(LEF_FILES)' GDS_CELL_FILES='$(GDS_FILES) $(TILE_GDS)' \
	  $(GDS_PYTHON) $(TOP_SCRIPTS)/gds.py $(FINAL_DIR)/$(DESIGN_NAME).def $(FINAL_DIR)/partial.gds $(KLAYOUT_TECH_FILE) \
	  > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	@mv $(FINAL_DIR)/partial.gds $@
	@cat $(FINAL_DIR)/gds.log
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def PICTURE_PNG=$(FINAL_PICTURE) \
	  $(PICTURE) $(TOP_SCRIPTS)/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }


# METAL-ONLY ECO
# The patch of flow/eco/patch.py on the released database (see
# flow/eco/eco.mk, which passes the start and the tile's released views).
METAL_ECO_DIR = $(TOP_DIR)/metal_eco

metal-eco:
	@mkdir -p $(METAL_ECO_DIR)
	INPUT_DB=$(METAL_ECO_START)/$(DESIGN_NAME).odb RESULTS_DIR=$(METAL_ECO_DIR) PATCH_FILE=$(METAL_ECO_DIR)/patch/patch.txt \
	ECO_SIGNAL_LAYERS=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) ECO_CLOCK_LAYERS=$(CTS_LAYERS) ECO_FILL_CELLS='$(FILL_CELLS)' \
	  /usr/bin/time -f 'metal eco: %e s, %M kB' $(PNR) flow/eco/apply.tcl > $(METAL_ECO_DIR)/apply.log 2>&1 \
	  || { tail -20 $(METAL_ECO_DIR)/apply.log; exit 1; }
	@grep "^metal eco:" $(METAL_ECO_DIR)/apply.log
	GDS_LEF_FILES='$(TECH_LEF) $(LEF_FILES)' GDS_CELL_FILES='$(GDS_FILES) $(TILE_GDS)' \
	  $(GDS_PYTHON) $(TOP_SCRIPTS)/gds.py $(METAL_ECO_DIR)/$(DESIGN_NAME).def $(METAL_ECO_DIR)/$(DESIGN_NAME).gds $(KLAYOUT_TECH_FILE) \
	  > $(METAL_ECO_DIR)/gds.log 2>&1 || { tail -20 $(METAL_ECO_DIR)/gds.log; exit 1; }
	@cat $(METAL_ECO_DIR)/gds.log

# Setup slack and arrival of every net of the release at the slow corner,
# for the patch program's choice of nets and spares.
metal-eco-timing:
	@mkdir -p $(METAL_ECO_DIR)/patch
	CORNERS=slow INPUT_DB=$(METAL_ECO_START)/$(DESIGN_NAME).odb TIMING_SPEF_DIR=$(METAL_ECO_START) \
	TIMING_OUT=$(METAL_ECO_DIR)/patch/base_timing.txt \
	  $(PNR) flow/eco/timing.tcl > $(METAL_ECO_DIR)/timing.log 2>&1 \
	  || { tail -20 $(METAL_ECO_DIR)/timing.log; exit 1; }
	@echo "release timing: $$(grep -c '^net ' $(METAL_ECO_DIR)/patch/base_timing.txt) nets, $$(grep -c '^required ' $(METAL_ECO_DIR)/patch/base_timing.txt) endpoints"

# RELEASE VIEWS
# Since release 1.3 the released top is the metal-only ECO of release 1.2,
# so its parasitics, reports, chip views and picture come from the patched
# database. The final script writes the netlist and DEF again from it.
METAL_ECO_ABSTRACT = $(METAL_ECO_DIR)/abstract

metal-eco-views:
	INPUT_DB=$(METAL_ECO_DIR)/$(DESIGN_NAME).odb RESULTS_DIR=$(METAL_ECO_DIR) \
	  $(PNR) $(TOP_SCRIPTS)/final.tcl > $(METAL_ECO_DIR)/final.log 2>&1 \
	  || { tail -20 $(METAL_ECO_DIR)/final.log; exit 1; }
	@grep "^final: .* corner" $(METAL_ECO_DIR)/final.log
	@mkdir -p $(METAL_ECO_ABSTRACT)
	@for corner in $(ABSTRACT_CORNERS); do \
	  CORNERS=$$corner TIMING_VIEW=1 INPUT_DB=$(METAL_ECO_DIR)/$(DESIGN_NAME).odb ABSTRACT_DIR=$(METAL_ECO_ABSTRACT) \
	  ABSTRACT_SPEF=$(METAL_ECO_DIR)/$(DESIGN_NAME).$$corner.spef \
	  $(PNR) -log $(METAL_ECO_ABSTRACT)/$$corner.log $(TOP_SCRIPTS)/abstract.tcl > /dev/null 2>&1 \
	  || { tail -20 $(METAL_ECO_ABSTRACT)/$$corner.log; exit 1; }; \
	done
	PICTURE_DEF=$(METAL_ECO_DIR)/$(DESIGN_NAME).def PICTURE_PNG=$(FINAL_PICTURE) \
	  $(PICTURE) $(TOP_SCRIPTS)/picture.tcl > $(METAL_ECO_DIR)/picture.log 2>&1 \
	  || { tail -20 $(METAL_ECO_DIR)/picture.log; exit 1; }

.PHONY: metal-eco metal-eco-timing metal-eco-views

# VIEWS FOR THE CHIP
# LEF and a Liberty view for each corner, each corner in a session of its
# own, from the final database and the top's parasitics of that corner.
ABSTRACT_DIR = $(TOP_DIR)/abstract
ABSTRACT_OUT = $(ABSTRACT_DIR)/$(DESIGN_NAME).lef
ABSTRACT_CORNERS = slow fast typical
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_ABSTRACT)/ske_tile_typical.lib

abstract: $(ABSTRACT_OUT)

$(ABSTRACT_DIR)/inputs.sha: FORCE $(FINAL_OUT)
	$(call content_stamp,$@,$(FINAL_DIR)/$(DESIGN_NAME).odb $(foreach corner,$(ABSTRACT_CORNERS),$(FINAL_DIR)/$(DESIGN_NAME).$(corner).spef) $(SDC_FILE) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(TYPICAL_LIB_FILES) $(TOP_SCRIPTS)/abstract.tcl $(COMMON_SCRIPTS),$(ABSTRACT_CORNERS))

$(ABSTRACT_OUT): $(ABSTRACT_DIR)/inputs.sha
	@for corner in $(ABSTRACT_CORNERS); do \
	  CORNERS=$$corner TIMING_VIEW=1 INPUT_DB=$(FINAL_DIR)/$(DESIGN_NAME).odb ABSTRACT_DIR=$(ABSTRACT_DIR) \
	  ABSTRACT_SPEF=$(FINAL_DIR)/$(DESIGN_NAME).$$corner.spef \
	  $(PNR) -log $(ABSTRACT_DIR)/$$corner.log $(TOP_SCRIPTS)/abstract.tcl > /dev/null 2>&1 \
	  || { tail -20 $(ABSTRACT_DIR)/$$corner.log; exit 1; }; \
	done
	@ls $(ABSTRACT_DIR)/*.lib $(ABSTRACT_OUT)

# SIGN-OFF
# The whole run reads the final DEF and GDS. It takes most of the machine's
# memory, so nothing else large should run beside it.
SIGNOFF_CORES ?= $(NUM_CORES)
GRADE         ?= 625
GRADE_TAG     = $(if $(filter 625,$(GRADE)),,-$(GRADE))

signoff:
	signoff run signoff/$(TOP_NAME).toml -D grade=$(GRADE) -D tag=$(GRADE_TAG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP_NAME)$(GRADE_TAG)

# BUMPS
# The supply bumps as the sign-off configuration's power sources. The file is
# committed and made again whenever the die or the M9 straps move. The grid's
# origin is BUMP_ORIGIN, in um from the die's centre (x y).
BUMP_ORIGIN ?= 0 0
BUMPS_FILE = $(firstword $(TOP_VARIANT) $(TOP_SCRIPTS))/bumps.toml

bumps: $(FLOORPLAN_OUT)
	$(PYTHON) $(TOP_SCRIPTS)/bumps.py --def $(FLOORPLAN_DIR)/2_floorplan.def --origin $(BUMP_ORIGIN) --output $(BUMPS_FILE)

# PICTURE
PICTURE_OUT = doc/images/$(TOP_NAME)_placed.png

picture: $(PLACE_OUT)
	@mkdir -p $(dir $(PICTURE_OUT))
	PICTURE_DEF=$(PLACE_DIR)/3_place.def PICTURE_PNG=$(PICTURE_OUT) \
	  $(PICTURE) $(TOP_SCRIPTS)/picture.tcl > $(PLACE_DIR)/picture.log 2>&1

# CHECKS
FLOORPLAN_CHECK_LEVEL ?= top
check: $(PLACE_OUT)
	$(PYTHON) flow/check_floorplan.py --level $(FLOORPLAN_CHECK_LEVEL)

.PHONY: synth floorplan place cts route eco final abstract signoff bumps picture check

# A script of one's own on a saved stage: make -f flow/corvus_ske/flow.mk run-script SCRIPT=file INPUT_DB=file
run-script:
	$(PNR) $(SCRIPT)

.PHONY: run-script
