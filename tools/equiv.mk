# Equivalence of a level's final netlist with its RTL. A level's rules call
#   $(call equiv_run,FOLDER,TOP,RTL FILES,NETLIST,REMOVED PORTS,HELD INPUTS[,BLACK BOXES[,CLOCKS[,GOLDEN X]]])
# with HELD INPUTS as name:value pairs, for example scan_en:0. Black boxes
# (hardened blocks) are compared at their pins on both sides. CLOCKS default
# to clk; with more than one, the clocking rule is off, so crossings and
# glitches are left to sign-off's crossings check. GOLDEN X is free (the
# netlist agrees whatever an x of the RTL holds, the default) or dont_care
# (an x of the RTL may be any value, as synthesis reads it).

EQUIV_BUDGET_S ?= 1800
EQUIV_LIBS     ?= $(SLOW_LIB_FILES)
# Macros of the RTL side, NAME=VALUE (the strip's SKE_ROW_HALVES=1).
EQUIV_DEFINES  ?=

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)

# The checker refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with its inputs in in/ below.
equiv_clocks = $(or $(strip $(1)),clk)
equiv_inputs = $(if $(strip $(1)),\n  - ['in/ref.v'$(equiv_comma) 'in/ref.v.boxes']\n  - ['in/net.v'$(equiv_comma) 'in/ref.v.boxes'], [in/ref.v$(equiv_comma) in/net.v])
equiv_control = $(if $(word 2,$(call equiv_clocks,$(1))),control_rule: off,)

define equiv_run
	@rm -rf $(1)/in $(1)/job.yaml $(1)/equiv.log && mkdir -p $(1)/in
	@$(GATESYN) ref --top $(2) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(5)) $(addprefix --blackbox ,$(7)) \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(addprefix -D,$(EQUIV_DEFINES)) $(3) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	@python3 tools/equiv_ports.py $(4) $(1)/in/net.v $(5)
	@sed -e "s|@TOP@|$(2)|g" \
	  -e "s|@LIBS@|$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(EQUIV_LIBS)))|" \
	  -e "s|@CONSTANTS@|$(subst :,:$(equiv_space),$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(6))))|" \
	  -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(NUM_CORES)|" \
	  -e "s|@INPUTS@|$(call equiv_inputs,$(7))|" \
	  -e "s|@CLOCKS@|$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(call equiv_clocks,$(8))))|" \
	  -e "s|@CONTROL@|$(call equiv_control,$(8))|" \
	  -e "s|@GOLDEN_X@|$(or $(strip $(9)),free)|" \
	  tools/equiv.job > $(1)/job.yaml
	@cd $$(realpath $(1)) && $(EQUIVALENCE_CHECK) --config job.yaml > equiv.log 2>&1; \
	status=$$?; tail -5 equiv.log; \
	if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef
