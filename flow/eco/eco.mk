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
	  $(MAKE) --no-print-directory -C $(ECO_BASE_SOURCE) tile-final tile-abstract top-final > $(ECO_BASE_SOURCE)/build.log 2>&1 \
	  || { tail -20 $(ECO_BASE_SOURCE)/build.log; exit 1; }
	@cd $(ECO_BASE_SOURCE) && md5sum -c $(CURDIR)/flow/eco/release.md5
	@touch $@

eco-base: $(ECO_BASE_DONE)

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
tile-metal-eco: ECO_PATCH_FLAGS += --vectors 65536
tile-metal-eco: $(ECO_BASE_DONE) tile-synth
	$(call eco_patch,ske_tile,$(TILE_NETLIST))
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
