# METAL-ONLY ECO
# A functional change, made in the RTL, goes into the released layout on its
# spare cells: the RTL is synthesized again, flow/eco/patch.py finds the
# changed registers' fan-in and maps its new gates onto the nearest free
# spares, and the router rewires and reroutes only the touched nets. Cells,
# fill and every other mask below the metal stay as released.

# RELEASED LAYOUT
# Rebuilt from the release commit's sources, which give it byte for byte, and
# checked against the DEF checksums of the release runs. A rebuild that
# differs (another tool version, say) stops the stage.
# Release 1.6 is the full build of commit 0c0b4ff.
ECO_BASE_COMMIT ?= 0c0b4ff
ECO_BASE_SOURCE  = build/eco_base/$(ECO_BASE_COMMIT)
ECO_BASE_BUILD   = $(ECO_BASE_SOURCE)/build
ECO_BASE_DONE    = $(ECO_BASE_SOURCE)/built

$(ECO_BASE_DONE):
	@echo "released layout from $(ECO_BASE_COMMIT)"
	@rm -rf $(ECO_BASE_SOURCE) && mkdir -p $(ECO_BASE_SOURCE)
	@git archive $(ECO_BASE_COMMIT) | tar -x -C $(ECO_BASE_SOURCE)
	@env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME="$(FLOW_HOME)" PYTHON_EXE="$(PYTHON_EXE)" \
	  $(MAKE) --no-print-directory -C $(ECO_BASE_SOURCE) tile-final tile-abstract top-final top-abstract > $(ECO_BASE_SOURCE)/build.log 2>&1 \
	  || { tail -20 $(ECO_BASE_SOURCE)/build.log; exit 1; }
	@cd $(ECO_BASE_SOURCE) && md5sum -c $(CURDIR)/flow/eco/release.md5
	@touch $@

eco-base: $(ECO_BASE_DONE)

# CHANGE OF FUNCTION
# The frozen sources stay as they are, so that make still rebuilds the
# release. Release 1.8's change (valid-mode sums) is a patch on them that is
# applied to a copy: the RTL, the model, the bench and its cases, the design
# files, the specification and the interface. Its synthesis and its design
# files for sign-off read the copy alone.
ECO_CHANGE       = eco/valid_mode.patch
ECO_WORK         = build/eco
ECO_SOURCE       = $(ECO_WORK)/source
ECO_SOURCE_FILES = $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*.hex) tb/pending \
  tests/cases/README.rst tests/test_model.py design.json designs/ske_tile.json doc/specification.rst doc/interface.rst)
ECO_SOURCE_DONE  = $(ECO_SOURCE)/patched

$(ECO_WORK)/source.sha: FORCE
	$(call content_stamp,$@,$(ECO_CHANGE) $(ECO_SOURCE_FILES),)

$(ECO_SOURCE_DONE): $(ECO_WORK)/source.sha
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@tar -cf - $(ECO_SOURCE_FILES) | tar -xf - -C $(ECO_SOURCE)
	@patch -s -p1 -F0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_CHANGE) \
	  || { echo "FAIL eco source: $(ECO_CHANGE) does not apply to the frozen sources"; exit 1; }
	@echo "eco source: $(ECO_CHANGE) applied in $(ECO_SOURCE)"
	@touch $@

eco-source: $(ECO_SOURCE_DONE)

# The tile's synthesis, run on the copy into a folder of its own.
ECO_TILE_DIR     = $(ECO_WORK)/ske_tile
ECO_TILE_NETLIST = $(ECO_TILE_DIR)/synth/ske_tile.v

eco-synth: $(ECO_SOURCE_DONE)
	@$(MAKE) --no-print-directory tile-synth TILE_DIR=$(ECO_TILE_DIR) TILE_RTL='$(addprefix $(ECO_SOURCE)/,$(TILE_RTL))'

# DESIGN FILES OF THE CHANGED DESIGN
# As the grades' own, with the sources taken from the copy.
ECO_DESIGNS = $(ECO_WORK)/grades/$(GRADE)/design.json $(ECO_WORK)/grades/$(GRADE)/ske_tile.json

$(ECO_WORK)/grades/%/design.json: $(ECO_SOURCE_DONE) flow/common/grade_design.py
	@mkdir -p $(dir $@)
	python3 flow/common/grade_design.py --source $(ECO_SOURCE) $(ECO_SOURCE)/design.json 0.$* $@ \
	  constraints/corvus_ske.func$(if $(filter 625,$*),,.$*).sdc

$(ECO_WORK)/grades/%/ske_tile.json: $(ECO_SOURCE_DONE) flow/common/grade_design.py
	@mkdir -p $(dir $@)
	python3 flow/common/grade_design.py --source $(ECO_SOURCE) $(ECO_SOURCE)/designs/ske_tile.json 0.$* $@ \
	  constraints/ske_tile.func$(if $(filter 625,$*),,.$*).sdc

.PHONY: eco-source eco-synth

# RELEASE 1.10
# Both tops of release 1.10 take the mend of the resets' phase, a patch
# applied after release 1.8's to a copy of its own. The tile's sources are
# the same in both copies, so release 1.8's tile serves both tops.
RESET_CHANGE     = eco/reset_phase.patch
TOPS_CHANGES     = $(ECO_CHANGE) $(RESET_CHANGE)
TOPS_SOURCE      = $(ECO_WORK)/source_1_10
TOPS_SOURCE_DONE = $(TOPS_SOURCE)/patched

$(ECO_WORK)/source_1_10.sha: FORCE
	$(call content_stamp,$@,$(TOPS_CHANGES) $(ECO_SOURCE_FILES),)

$(TOPS_SOURCE_DONE): $(ECO_WORK)/source_1_10.sha
	@rm -rf $(TOPS_SOURCE) && mkdir -p $(TOPS_SOURCE)
	@tar -cf - $(ECO_SOURCE_FILES) | tar -xf - -C $(TOPS_SOURCE)
	@for change in $(TOPS_CHANGES); do \
	  patch -s -p1 -F0 --no-backup-if-mismatch -d $(TOPS_SOURCE) < $$change \
	  || { echo "FAIL tops source: $$change does not apply after the ones before it"; exit 1; }; \
	done
	@echo "tops source: $(TOPS_CHANGES) applied in $(TOPS_SOURCE)"
	@touch $@

tops-source: $(TOPS_SOURCE_DONE)

# The RTL checks on the tops' sources.
tops-rtl-checks: $(TOPS_SOURCE_DONE)
	checks/filter_taps.sh $(TOPS_SOURCE)/rtl 4
	python3 -m pytest -q $(TOPS_SOURCE)/tests/test_model.py
	checks/frozen_front.sh $(TOPS_SOURCE) $(ECO_FRONT)
	checks/reset_x.sh $(TOPS_SOURCE)/rtl
	checks/clock_gates.sh $(TOPS_SOURCE)/rtl
	checks/accumulators.sh $(TOPS_SOURCE)/rtl
	checks/score_slot.sh $(TOPS_SOURCE)/rtl
	checks/reset_phase.sh $(TOPS_SOURCE)/rtl 625
	checks/reset_phase.sh $(TOPS_SOURCE)/rtl 678

.PHONY: tops-source tops-rtl-checks

# PATCH
# $(call eco_patch,LEVEL,NEW_NETLIST[,MORE FLAGS])
# A new register is stitched into the scan chain of its clock leaf. 16,384
# vectors: with 4,096, a decode cover of the ID read (three old nets) held on
# the sample and failed the self-check's fresh vectors.
ECO_PATCH_FLAGS = --hold scan_en=0 --ignore 'output scan_out*' --vectors 16384 --stitch

define eco_patch
	@mkdir -p build/$(1)/metal_eco
	python3 flow/eco/patch.py --old $(ECO_BASE_BUILD)/$(1)/final/$(1).v --new $(2) \
	  --def $(ECO_BASE_BUILD)/$(1)/final/$(1).def --liberty '$(SLOW_LIB_FILES)' --top $(1) \
	  --out build/$(1)/metal_eco/patch $(ECO_PATCH_FLAGS) $(3)
endef

# SIGN-OFF
# The level's own configuration, pointed at the patched layout and the
# resynthesized netlist, with a [frozen] section whose start is the release.
# $(call eco_signoff_config,LEVEL)
define eco_signoff_config
	python3 flow/eco/signoff_config.py signoff/$(1).toml $(ECO_BASE_BUILD) build/$(1)/metal_eco > build/$(1)/metal_eco/$(1).toml
endef

ECO_SIGNOFF_CHECKS = frozen,equiv,rtl,routing,antenna,slack

# TILE
# A compare of the tile's 8-bit slot count with a constant shows in about one
# vector of 4,096, too few to tell which net a moved pin must take, so the
# tile's patch runs on 65,536 (half a minute).
# The patch reads the released tile's slacks at 625 ps, the tighter grade,
# so that its spares sit on late paths and a new register joins only an
# ungated leaf whose paths keep 20 ps.
TILE_ECO_TIMING = build/ske_tile/metal_eco/timing/base_timing.txt

$(TILE_ECO_TIMING): $(ECO_BASE_DONE) flow/eco/timing.tcl
	@mkdir -p $(dir $@)
	@$(TILE_LAYOUT_ENV) CORNERS=slow INPUT_DB=$(ECO_BASE_BUILD)/ske_tile/final/ske_tile.odb \
	TIMING_SPEF_DIR=$(ECO_BASE_BUILD)/ske_tile/final TIMING_OUT=$@.tmp \
	$(PNR) flow/eco/timing.tcl > $(dir $@)timing.log 2>&1 || { tail -20 $(dir $@)timing.log; exit 1; }
	@mv $@.tmp $@
	@echo "release timing of the tile at 625 ps: $$(grep -c '^net ' $@) nets, $$(grep -c '^required ' $@) endpoints"

tile-metal-eco: ECO_PATCH_FLAGS += --vectors 65536
tile-metal-eco: $(ECO_BASE_DONE) eco-synth $(TILE_ECO_TIMING)
	$(call eco_patch,ske_tile,$(ECO_TILE_NETLIST),--timing $(TILE_ECO_TIMING))
	@$(TILE_LAYOUT_ENV) $(TILE_BACKEND_ENV) INPUT_DB=$(ECO_BASE_BUILD)/ske_tile/final/ske_tile.odb \
	RESULTS_DIR=build/ske_tile/metal_eco PATCH_FILE=build/ske_tile/metal_eco/patch/patch.txt \
	ECO_SIGNAL_LAYERS=$(TILE_SIGNAL_LAYERS) ECO_CLOCK_LAYERS=$(TILE_CLOCK_LAYERS) ECO_FILL_CELLS='$(TILE_FILL_CELLS)' \
	PHYSICAL_CELLS='TAPCELL* DECAP* FILLER*' \
	$(PNR) -log build/ske_tile/metal_eco/apply.log flow/eco/apply.tcl > /dev/null 2>&1 \
	|| { tail -20 build/ske_tile/metal_eco/apply.log; exit 1; }
	@grep "^metal eco:" build/ske_tile/metal_eco/apply.log
	@$(TILE_GDS_ENV) $(TILE_GDS_PYTHON) flow/ske_tile/gds.py build/ske_tile/metal_eco/ske_tile.def \
	  build/ske_tile/metal_eco/ske_tile.gds $(KLAYOUT_TECH_FILE) > build/ske_tile/metal_eco/gds.log 2>&1 \
	  || { tail -20 build/ske_tile/metal_eco/gds.log; exit 1; }
	$(call eco_signoff_config,ske_tile)

tile-metal-eco-signoff: tile-metal-eco
	signoff run build/ske_tile/metal_eco/ske_tile.toml --only $(ECO_SIGNOFF_CHECKS) --out build/signoff/ske_tile_metal_eco

# TOP
# The tiles stay as released, so their views come from the release too.
# The tiles stay as released: the tile built here must be the released one,
# and its views and GDS then serve the top, as sign-off's levels check wants.
# The release's slacks steer the patch's decodes and spares off late nets.
ECO_TOP_BASE = METAL_ECO_START=$(ECO_BASE_BUILD)/corvus_ske/final \
  TILE_ABSTRACT=build/ske_tile/abstract TILE_GDS=build/ske_tile/final/ske_tile.gds

top-metal-eco: $(ECO_BASE_DONE) tile-final tile-abstract top-synth
	@cmp build/ske_tile/final/ske_tile.def $(ECO_BASE_BUILD)/ske_tile/final/ske_tile.def \
	  || { echo "FAIL metal eco: the tile built here is not the one of $(ECO_BASE_COMMIT)"; exit 1; }
	$(TOP_FLOW) metal-eco-timing $(ECO_TOP_BASE)
	$(call eco_patch,corvus_ske,build/corvus_ske/synth/corvus_ske.v,--timing build/corvus_ske/metal_eco/patch/base_timing.txt)
	$(TOP_FLOW) metal-eco $(ECO_TOP_BASE)
	$(call eco_signoff_config,corvus_ske)

top-metal-eco-signoff: top-metal-eco
	signoff run build/corvus_ske/metal_eco/corvus_ske.toml --only $(ECO_SIGNOFF_CHECKS) --out build/signoff/corvus_ske_metal_eco

# UNCHANGED RTL
# While the RTL is the released one, the patch is empty and the stage must
# give the released top's DEF byte for byte.
top-metal-eco-unchanged: top-metal-eco
	@cmp build/corvus_ske/metal_eco/corvus_ske.def $(ECO_BASE_BUILD)/corvus_ske/final/corvus_ske.def \
	  && echo "PASS metal eco: the RTL of $(ECO_BASE_COMMIT) gives the released top's DEF" \
	  || { echo "FAIL metal eco: the DEF differs from the release"; exit 1; }

.PHONY: top-metal-eco-unchanged eco-base tile-metal-eco tile-metal-eco-signoff top-metal-eco top-metal-eco-signoff

include flow/eco/tile.mk
include flow/eco/signoff.mk

# LEAF TIMING
# The new register's leaf before and after the change, and its paths into
# the hypotheses' gated tone_valid registers, at SS and FF, with each
# grade's constraints.
ECO_LEAF     = clknet_leaf_27_clk
ECO_REGISTER = spare_c12_flop_2
ECO_TARGETS  = gen_hyp*.u_hypothesis.tone_valid*/D

eco-leaf-timing:
	@mkdir -p $(TILE_ECO_DIR)/timing
	@for grade in $(GRADES); do \
	  sdc=constraints/ske_tile.func$$( [ $$grade = 625 ] || echo .$$grade ).sdc; \
	  for side in release change; do \
	    if [ $$side = release ]; then db=$(ECO_BASE_BUILD)/ske_tile/final/ske_tile.odb; spef=$(ECO_BASE_BUILD)/ske_tile/final; register=; \
	    else db=$(TILE_ECO_DIR)/ske_tile.odb; spef=$(TILE_ECO_DIR); register=$(ECO_REGISTER); fi; \
	    log=$(TILE_ECO_DIR)/timing/leaf_$${side}_$$grade.log; \
	    $(TILE_LAYOUT_ENV) SDC_FILE=$$sdc INPUT_DB=$$db TIMING_SPEF_DIR=$$spef ECO_LEAF=$(ECO_LEAF) \
	    ECO_REGISTER=$$register ECO_TARGETS='$(ECO_TARGETS)' $(PNR) flow/eco/leaf_timing.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	    grep -h '^\(leaf timing\|new register\):' $$log | sed "s/^/$$grade ps, $$side: /"; \
	  done; \
	done

.PHONY: eco-leaf-timing
