# KIT
export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# The first Vt named gives the flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
include $(PLATFORM_DIR)/config.mk

# The platform sets its own list, so it is replaced here. DFFHQx4 has no scan
# twin, so every flop is built as DFFHQN and swapped for SDFH later. Flops
# stay LVT.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LEF_FILES      = $(SC_LEF) $(ADDITIONAL_LEFS)

# CONTENT STAMPS
# A stage runs again when the content of its inputs or its settings changes,
# not when a file is only touched. $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); printf '%s\n' '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed inputs: $(1)"; fi
endef

.PHONY: FORCE
FORCE:
