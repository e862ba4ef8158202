# Tools of the flow. Nothing outside this folder names them.

# Threads of each tool. The tile's signed-off layout was built at 8 and a
# clean checkout rebuilds it byte for byte at 8 (the top pins its own 6 in
# its config.mk), so the default is 8.
export NUM_CORES ?= 8

# SYNTHESIS
GATESYN ?= gatesyn
SYNTH    = $(GATESYN) tools/synth.tcl

# PLACE AND ROUTE
OPENROAD_EXE ?= /usr/local/bin/laypnr
PNR           = $(OPENROAD_EXE) -exit -no_splash -no_init -threads $(NUM_CORES)

# PICTURES
# The router draws no picture, so the open tool reads the DEF for it.
OPENROAD_VIEWER ?= openroad
PICTURE          = QT_QPA_PLATFORM=offscreen $(OPENROAD_VIEWER) -exit -no_splash -no_init

# The router's own commands that the layout scripts call.
export ROUTER_HOOK ?= tools/router.tcl

# The top's ECO stage repairs the routed database with the router's own
# command.
export ECO_REPAIR_HOOK ?= tools/eco_repair.tcl

# Timer settings of the flat checks.
export FLAT_TIMER_HOOK ?= tools/flat_timer.tcl

# Probe of the timer's joint input switching on the accumulator loops
# (make joint-switching).
JOINT_SWITCHING_HOOK ?= tools/joint_switching.tcl

# SIMULATION AND EQUIVALENCE
SIMULATOR         ?= poppy
EQUIVALENCE_CHECK ?= eqcheck
include tools/equiv.mk

# The port budget helper that the SDC files source.
export SDC_HELPER_DIR ?= /opt/signoff
