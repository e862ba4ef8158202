# KIT
export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# The first Vt named gives the flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# The platform appends the other Vts' files to its lists with +=. A make
# called from this one gets the lists from the environment with those files
# already in them, and would append them again (25 slow libraries in place
# of 15), which changes every stamp that holds a list and rebuilds the
# level. The lists are therefore dropped when they come from the
# environment, and built once here whatever the caller exported.
PLATFORM_LISTS = ADDITIONAL_LEFS ADDITIONAL_LIBS ADDITIONAL_GDS ADDITIONAL_SITES \
	BC_NLDM_DFF_LIB_FILE BC_CCS_DFF_LIB_FILE WC_NLDM_DFF_LIB_FILE TC_NLDM_DFF_LIB_FILE \
	BC_NLDM_LIB_FILES BC_CCS_LIB_FILES WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES \
	GDS_FILES FILL_CELLS LIB_FILES DB_FILES
$(foreach v,$(PLATFORM_LISTS),$(if $(filter environment%,$(origin $(v))),$(eval undefine $(v))))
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
# The new stamp is written under the shell's own name first, so that makes of
# the two grades running side by side can stamp the same inputs.
define content_stamp
	@mkdir -p $(dir $(1)); new=$(1).new.$$$$; \
	{ sha256sum $(2); printf '%s\n' '$(3)'; } | sha256sum > $$new; \
	if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "changed inputs: $(1)"; fi
endef

.PHONY: FORCE
FORCE:
