# Simulator runs of the checks in checks/. A check writes its file list and
# calls a target, for example
#   make -s -f tools/sim.mk rtl-sim SIM_FILES=LIST.f SIM_TOP=TOP SIM_LOG=LOG
# and passes run-time plusargs as SIM_PLUSARGS='+NAME=VALUE ...'.

SIMULATOR    ?= poppy
SIM_SEED     ?= 1
SIM_THREADS  ?= 2
SIM_ARGS     ?=
SIM_DEFINES  ?=
SIM_PLUSARGS ?=

# RTL
# Four states, every register from X.
RTL_SIM = $(SIMULATOR) sim --threads $(SIM_THREADS) --seed $(SIM_SEED)

# GATE LEVEL
# The kit's cell models run without their specify blocks, so the netlist runs
# with zero delay and no timing checks.
GATE_SIM = $(SIMULATOR) sim -nospecify --threads $(SIM_THREADS) --seed $(SIM_SEED) \
           $(addprefix -D,$(SIM_DEFINES))

rtl-sim:
	$(RTL_SIM) -f $(SIM_FILES) --top $(SIM_TOP) $(SIM_ARGS) $(SIM_PLUSARGS) > $(SIM_LOG) 2>&1

gate-sim:
	$(GATE_SIM) -f $(SIM_FILES) --top $(SIM_TOP) $(SIM_ARGS) $(SIM_PLUSARGS) > $(SIM_LOG) 2>&1

.PHONY: rtl-sim gate-sim
