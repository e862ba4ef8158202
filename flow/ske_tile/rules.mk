# TILE
TILE_DIR           ?= build/ske_tile
TILE_RTL           = $(addprefix rtl/,ske_pkg.sv ske_tile.sv ske_tile_front.sv ske_hypothesis.sv ske_magnitude.sv \
                       ske_tile_report.sv ske_clock_gate.sv ske_sync.sv ske_reset_sync.sv)
TILE_SDC           = constraints/ske_tile.func.sdc
# Left empty, the RTL's default of HYPS_PER_TILE holds.
TILE_HYPS_PER_TILE ?=
TILE_PARAMETERS    = $(if $(TILE_HYPS_PER_TILE),HYPS_PER_TILE=$(TILE_HYPS_PER_TILE))

# SYNTHESIS
# The estimate carries the flow's derate, and a price on leaky Vts holds the
# SLVT share under its limit.
TILE_SYNTH_FIGURES  ?= derate 0.05 leak_price 0.08
TILE_NETLIST        = $(TILE_DIR)/synth/ske_tile.v
TILE_SYNTH_SETTINGS = $(TILE_PARAMETERS) $(TILE_SYNTH_FIGURES) $(SLOW_LIB_FILES) $(DONT_USE_CELLS)

$(TILE_DIR)/synth/inputs.sha: FORCE
	$(call content_stamp,$@,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl,$(TILE_SYNTH_SETTINGS))

$(TILE_NETLIST): $(TILE_DIR)/synth/inputs.sha
	@echo "synthesis of ske_tile $(TILE_PARAMETERS)"
	@DESIGN_NAME=ske_tile VERILOG_FILES='$(TILE_RTL)' SDC_FILE=$(TILE_SDC) \
	SYNTH_PARAMETERS='$(TILE_PARAMETERS)' SYNTH_FIGURES='$(TILE_SYNTH_FIGURES)' \
	SYNTH_LIB_FILES='$(SLOW_LIB_FILES)' SYNTH_LEF_FILES='$(LEF_FILES)' \
	SYNTH_NETLIST=$@.tmp SYNTH_REPORTS_DIR=$(TILE_DIR)/synth/reports \
	$(SYNTH) > $(TILE_DIR)/synth/synth.log 2>&1 || { tail -20 $(TILE_DIR)/synth/synth.log; exit 1; }
	mv $@.tmp $@

tile-synth: $(TILE_NETLIST)


# LAYOUT
# The settings of each stage are in config.mk.
include flow/ske_tile/config.mk

# Every stage reads the settings below from the environment, as ORFS
# variables, and writes its database to its own folder.
TILE_LAYOUT_ENV = DESIGN_NAME=ske_tile SDC_FILE=$(TILE_SDC) TILE_SIGNAL_LAYERS=$(TILE_SIGNAL_LAYERS) \
	CORE_SIDE=$(TILE_CORE_SIDE) CORE_SIZE_STEP=$(TILE_CORE_SIZE_STEP) \
	PLACE_DENSITY=$(TILE_PLACE_DENSITY)
TILE_LAYOUT_SETTINGS  = $(TILE_LAYOUT_ENV) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(LEF_FILES) $(DONT_USE_CELLS)
TILE_COMMON_SCRIPTS   = flow/common/load.tcl flow/common/scan.tcl flow/common/grid.tcl flow/common/spares.tcl

# FLOORPLAN
TILE_FLOORPLAN = $(TILE_DIR)/floorplan/ske_tile.odb

$(TILE_DIR)/floorplan/inputs.sha: $(TILE_NETLIST) FORCE
	$(call content_stamp,$@,$(TILE_NETLIST) $(TILE_SDC) $(TILE_COMMON_SCRIPTS) flow/ske_tile/floorplan.tcl flow/ske_tile/pdn.tcl,$(TILE_LAYOUT_SETTINGS))

$(TILE_FLOORPLAN): $(TILE_DIR)/floorplan/inputs.sha
	@echo "floorplan of ske_tile"
	@$(TILE_LAYOUT_ENV) INPUT_NETLIST=$(TILE_NETLIST) STAGE_DIR=$(TILE_DIR)/floorplan \
	$(PNR) -log $(TILE_DIR)/floorplan/floorplan.log flow/ske_tile/floorplan.tcl > /dev/null 2>&1 \
	|| { tail -20 $(TILE_DIR)/floorplan/floorplan.log; exit 1; }
	@grep "^tile:" $(TILE_DIR)/floorplan/floorplan.log

tile-floorplan: $(TILE_FLOORPLAN)

# PLACEMENT
TILE_PLACED = $(TILE_DIR)/place/ske_tile.odb

$(TILE_DIR)/place/inputs.sha: $(TILE_FLOORPLAN) FORCE
	$(call content_stamp,$@,$(TILE_FLOORPLAN) $(TILE_SDC) $(TILE_COMMON_SCRIPTS) $(ROUTER_HOOK) flow/ske_tile/place.tcl,$(TILE_LAYOUT_SETTINGS))

$(TILE_PLACED): $(TILE_DIR)/place/inputs.sha
	@echo "placement of ske_tile"
	@$(TILE_LAYOUT_ENV) INPUT_DB=$(TILE_FLOORPLAN) STAGE_DIR=$(TILE_DIR)/place \
	$(PNR) -log $(TILE_DIR)/place/place.log flow/ske_tile/place.tcl > /dev/null 2>&1 \
	|| { tail -20 $(TILE_DIR)/place/place.log; exit 1; }
	@grep "^tile:" $(TILE_DIR)/place/place.log

tile-place: $(TILE_PLACED)

# BACK END
TILE_BACKEND_ENV = TILE_CLOCK_LAYERS=$(TILE_CLOCK_LAYERS) \
	CTS_ROOT_BUFFER=$(TILE_CTS_ROOT_BUFFER) CTS_BUFFERS='$(TILE_CTS_BUFFERS)' CTS_MAX_SKEW=$(TILE_CTS_MAX_SKEW) CTS_OPTIONS='$(TILE_CTS_OPTIONS)' CLOCK_BUFFER_PADDING=$(TILE_CLOCK_BUFFER_PADDING) \
	SETUP_SLACK_MARGIN=$(TILE_SETUP_SLACK_MARGIN) HOLD_SLACK_MARGIN=$(TILE_HOLD_SLACK_MARGIN) VT_SLACK_MARGIN=$(TILE_VT_SLACK_MARGIN)
TILE_BACKEND_SETTINGS   = $(TILE_LAYOUT_SETTINGS) $(TILE_BACKEND_ENV)

# CLOCK TREE
TILE_CTS = $(TILE_DIR)/cts/ske_tile.odb

$(TILE_DIR)/cts/inputs.sha: $(TILE_PLACED) FORCE
	$(call content_stamp,$@,$(TILE_PLACED) $(TILE_SDC) flow/common/load.tcl $(ROUTER_HOOK) flow/ske_tile/cts.tcl,$(TILE_BACKEND_SETTINGS))

$(TILE_CTS): $(TILE_DIR)/cts/inputs.sha
	@echo "clock tree of ske_tile"
	@$(TILE_LAYOUT_ENV) $(TILE_BACKEND_ENV) INPUT_DB=$(TILE_PLACED) STAGE_DIR=$(TILE_DIR)/cts \
	$(PNR) -log $(TILE_DIR)/cts/cts.log flow/ske_tile/cts.tcl > /dev/null 2>&1 \
	|| { tail -20 $(TILE_DIR)/cts/cts.log; exit 1; }
	@grep "^tile:" $(TILE_DIR)/cts/cts.log

tile-cts: $(TILE_CTS)

# ROUTING
TILE_ROUTED = $(TILE_DIR)/route/ske_tile.odb
TILE_ROUTE_ENV  = ROUTING_LAYER_ADJUSTMENT=$(TILE_ROUTING_LAYER_ADJUSTMENT) TILE_FILL_CELLS='$(TILE_FILL_CELLS)'

$(TILE_DIR)/route/inputs.sha: $(TILE_CTS) FORCE
	$(call content_stamp,$@,$(TILE_CTS) $(TILE_SDC) flow/common/load.tcl flow/common/extract.tcl $(ROUTER_HOOK) flow/ske_tile/route.tcl,$(TILE_BACKEND_SETTINGS) $(TILE_ROUTE_ENV))

$(TILE_ROUTED): $(TILE_DIR)/route/inputs.sha
	@echo "routing of ske_tile"
	@$(TILE_LAYOUT_ENV) $(TILE_BACKEND_ENV) $(TILE_ROUTE_ENV) INPUT_DB=$(TILE_CTS) STAGE_DIR=$(TILE_DIR)/route \
	$(PNR) -log $(TILE_DIR)/route/route.log flow/ske_tile/route.tcl > /dev/null 2>&1 \
	|| { tail -20 $(TILE_DIR)/route/route.log; exit 1; }
	@grep "^tile:\|overflow" $(TILE_DIR)/route/route.log

tile-route: $(TILE_ROUTED)

# VT RECOVERY
# SLVT cells with slack to spare become LVT on the routed database, timed
# with the routing stage's extracted parasitics.
TILE_VT = $(TILE_DIR)/vt/ske_tile.odb

$(TILE_DIR)/vt/inputs.sha: $(TILE_ROUTED) FORCE
	$(call content_stamp,$@,$(TILE_ROUTED) $(TILE_DIR)/route/ske_tile.spef $(TILE_SDC) flow/common/load.tcl flow/ske_tile/vt.tcl,$(TILE_BACKEND_SETTINGS))

$(TILE_VT): $(TILE_DIR)/vt/inputs.sha
	@echo "vt recovery of ske_tile"
	@$(TILE_LAYOUT_ENV) $(TILE_BACKEND_ENV) INPUT_DB=$(TILE_ROUTED) INPUT_SPEF=$(TILE_DIR)/route/ske_tile.spef STAGE_DIR=$(TILE_DIR)/vt \
	$(PNR) -log $(TILE_DIR)/vt/vt.log flow/ske_tile/vt.tcl > /dev/null 2>&1 \
	|| { tail -20 $(TILE_DIR)/vt/vt.log; exit 1; }
	@grep "^tile:" $(TILE_DIR)/vt/vt.log

tile-vt: $(TILE_VT)

# FINAL
# Netlist, DEF, parasitics of each corner and the GDS, merged from the DEF
# and the kit's cell layouts.
TILE_FINAL      = $(TILE_DIR)/final/ske_tile.gds
TILE_FINAL_ENV  = PHYSICAL_CELLS='TAPCELL* DECAP* FILLER*' SPEF_CORNERS='slow fast typical'
TILE_GDS_PYTHON ?= $(PYTHON_EXE)
TILE_GDS_ENV    = GDS_LEF_FILES='$(TECH_LEF) $(LEF_FILES)' GDS_CELL_FILES='$(GDS_FILES)'

$(TILE_DIR)/final/inputs.sha: $(TILE_VT) FORCE
	$(call content_stamp,$@,$(TILE_VT) $(TILE_SDC) flow/common/load.tcl flow/ske_tile/final.tcl flow/ske_tile/gds.py,$(TILE_BACKEND_SETTINGS) $(TILE_FINAL_ENV) $(TILE_GDS_ENV))

$(TILE_FINAL): $(TILE_DIR)/final/inputs.sha
	@echo "final views of ske_tile"
	@$(TILE_LAYOUT_ENV) $(TILE_BACKEND_ENV) $(TILE_FINAL_ENV) INPUT_DB=$(TILE_VT) STAGE_DIR=$(TILE_DIR)/final \
	$(PNR) -log $(TILE_DIR)/final/final.log flow/ske_tile/final.tcl > /dev/null 2>&1 \
	|| { tail -20 $(TILE_DIR)/final/final.log; exit 1; }
	@grep "^tile:" $(TILE_DIR)/final/final.log
	@$(TILE_GDS_ENV) $(TILE_GDS_PYTHON) flow/ske_tile/gds.py $(TILE_DIR)/final/ske_tile.def $(TILE_DIR)/final/partial.gds $(KLAYOUT_TECH_FILE) \
	> $(TILE_DIR)/final/gds.log 2>&1 || { tail -20 $(TILE_DIR)/final/gds.log; exit 1; }
	@mv $(TILE_DIR)/final/partial.gds $@
	@cat $(TILE_DIR)/final/gds.log

TILE_FINAL_PICTURE = doc/images/ske_tile.png

$(TILE_FINAL_PICTURE): $(TILE_FINAL) flow/ske_tile/picture.tcl
	@INPUT_DEF=$(TILE_DIR)/final/ske_tile.def IMAGE_FILE=$@ \
	$(PICTURE) flow/ske_tile/picture.tcl > $(TILE_DIR)/final/picture.log 2>&1 \
	|| { tail -20 $(TILE_DIR)/final/picture.log; exit 1; }

tile-final: $(TILE_FINAL) $(TILE_FINAL_PICTURE)

# SUPPLY SOURCES
# The sign-off's drop analysis feeds the tile where the top's M7 straps
# cross its M6 straps. Run again when the grid or the side changes.
TILE_POWER_SOURCES = signoff/ske_tile.power.toml

tile-ir-sources: $(TILE_FINAL)
	@python3 flow/ske_tile/ir_sources.py flow/common/grid.tcl $(TILE_DIR)/final/ske_tile.def $(TILE_POWER_SOURCES)

.PHONY: tile-ir-sources

# EQUIVALENCE
# The final netlist against the RTL, in functional mode. The scan outputs,
# which the RTL ties low, are left out of both sides.
TILE_EQUIV = $(TILE_DIR)/equiv/proved

$(TILE_EQUIV): $(TILE_FINAL) $(TILE_RTL) tools/equiv.mk tools/equiv.job tools/equiv_ports.py
	@echo "equivalence of ske_tile's final netlist with its RTL"
	$(call equiv_run,$(TILE_DIR)/equiv,ske_tile,$(TILE_RTL),$(TILE_DIR)/final/ske_tile.v,scan_out,scan_en:0)
	@touch $@

tile-equiv: $(TILE_EQUIV)

# SIGN-OFF
# The whole run of one speed grade (GRADE), on the final views and the drop
# sources that follow them.
# It takes about 8 minutes, so nothing else large should run beside it.
tile-signoff: $(TILE_FINAL) $(TILE_ABSTRACT) $(GRADE_DESIGNS)
	signoff run signoff/ske_tile.toml -D grade=$(GRADE) -D tag=$(GRADE_TAG) $(SIGNOFF_FLAGS) --out build/signoff/ske_tile$(GRADE_TAG)

.PHONY: tile-signoff

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-vt tile-final tile-equiv tile-abstract tile-picture

# A script of one's own on a saved stage: make tile-script SCRIPT=x.tcl STAGE=place
STAGE ?= place
tile-script:
	@$(TILE_LAYOUT_ENV) INPUT_DB=$(TILE_DIR)/$(STAGE)/ske_tile.odb STAGE_DIR=$(TILE_DIR)/$(STAGE) $(PNR) $(SCRIPT)

.PHONY: tile-script

# ABSTRACT
# LEF and one Liberty view a corner, for the top, from the routed tile with
# its extracted parasitics. TILE_ABSTRACT_SOURCE=$(TILE_PLACED) gives an early
# one from the placement.
TILE_ABSTRACT_SOURCE  ?= $(TILE_DIR)/final/ske_tile.odb
TILE_ABSTRACT_CORNERS = slow fast typical
TILE_ABSTRACT         = $(TILE_DIR)/abstract/ske_tile.lef
TILE_ABSTRACT_SPEF    = $(if $(filter $(TILE_DIR)/final/%,$(TILE_ABSTRACT_SOURCE)),$(TILE_DIR)/final/ske_tile.$$corner.spef)

$(TILE_DIR)/abstract/inputs.sha: $(if $(TILE_ABSTRACT_SPEF),$(TILE_FINAL),$(TILE_ABSTRACT_SOURCE)) FORCE
	$(call content_stamp,$@,$(TILE_ABSTRACT_SOURCE) $(TILE_SDC) flow/common/load.tcl flow/ske_tile/abstract.tcl,$(TILE_LAYOUT_SETTINGS) $(TILE_ABSTRACT_CORNERS))

$(TILE_ABSTRACT): $(TILE_DIR)/abstract/inputs.sha
	@echo "abstract of ske_tile from $(TILE_ABSTRACT_SOURCE)"
	@for corner in $(TILE_ABSTRACT_CORNERS); do \
	  $(TILE_LAYOUT_ENV) CORNERS=$$corner TYPICAL_LIB_FILES='$(TC_NLDM_LIB_FILES)' TIMING_VIEW=1 \
	  INPUT_DB=$(TILE_ABSTRACT_SOURCE) ABSTRACT_DIR=$(TILE_DIR)/abstract \
	  $(if $(TILE_ABSTRACT_SPEF),ABSTRACT_SPEF=$(TILE_ABSTRACT_SPEF)) \
	  $(PNR) -log $(TILE_DIR)/abstract/$$corner.log flow/ske_tile/abstract.tcl > /dev/null 2>&1 \
	  || { tail -20 $(TILE_DIR)/abstract/$$corner.log; exit 1; }; \
	done

tile-abstract: $(TILE_ABSTRACT)

# DROP
# The tile's own grid at the slow corner, with every input toggling at the
# given rate. Drop scales with power, so the result is read per W/mm2.
TILE_IR_SETTINGS = IR_CORNER=slow IR_VOLTAGE=0.63 IR_INPUT_ACTIVITY=0.2

$(TILE_DIR)/ir/inputs.sha: $(TILE_PLACED) FORCE
	$(call content_stamp,$@,$(TILE_PLACED) $(TILE_SDC) flow/common/load.tcl flow/common/grid.tcl flow/ske_tile/ir.tcl,$(TILE_LAYOUT_SETTINGS) $(TILE_IR_SETTINGS))

$(TILE_DIR)/ir/ir.log: $(TILE_DIR)/ir/inputs.sha
	@echo "drop of ske_tile's grid"
	@$(TILE_LAYOUT_ENV) $(TILE_IR_SETTINGS) INPUT_DB=$(TILE_PLACED) STAGE_DIR=$(TILE_DIR)/ir \
	$(PNR) -log $(TILE_DIR)/ir/ir.log.tmp flow/ske_tile/ir.tcl > /dev/null 2>&1 \
	|| { tail -20 $(TILE_DIR)/ir/ir.log.tmp; exit 1; }
	@mv $(TILE_DIR)/ir/ir.log.tmp $@
	@grep "^tile:\|^Net\|Total power\|Worstcase IR\|Percentage" $@

tile-ir: $(TILE_DIR)/ir/ir.log

.PHONY: tile-ir

# PICTURE
TILE_PICTURE = doc/images/ske_tile_placed.png

$(TILE_PICTURE): $(TILE_PLACED) flow/ske_tile/picture.tcl
	@mkdir -p $(dir $@)
	@INPUT_DEF=$(TILE_DIR)/place/ske_tile.def IMAGE_FILE=$@ \
	$(PICTURE) flow/ske_tile/picture.tcl > $(TILE_DIR)/place/picture.log 2>&1 \
	|| { tail -20 $(TILE_DIR)/place/picture.log; exit 1; }

tile-picture: $(TILE_PICTURE)
