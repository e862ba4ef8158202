# FLAT CHECKS
# Both levels' final netlists and parasitics, timed as one design by the
# router. In the file patterns, CORNER stands for slow, fast or typical and
# MODE for func or shift.
CHECKS_WORK       ?= build/checks
FLAT_WORK         ?= $(CHECKS_WORK)/flat$(GRADE_TAG)
FLAT_TOP_DESIGN   ?= corvus_ske
FLAT_TILE_DESIGN  ?= ske_tile
FLAT_TILE_NETLIST ?= build/ske_tile/final/ske_tile.v
FLAT_TILE_SPEF    ?= build/ske_tile/final/ske_tile.CORNER.spef
FLAT_TOP_NETLIST  ?= build/corvus_ske/final/corvus_ske.v
FLAT_TOP_SPEF     ?= build/corvus_ske/final/corvus_ske.CORNER.spef
FLAT_SDC          ?= constraints/corvus_ske.MODE$(GRADE_SUFFIX).sdc
FLAT_MODES        ?= func shift
FLAT_CLOCK        ?= clk

# Only the first corner is judged.
CLOCK_TREE_CORNERS    ?= typical slow
CLOCK_INSERTION_LIMIT ?= 650
CLOCK_TILE_SKEW_LIMIT ?= 60
CLOCK_SKEW_LIMIT      ?= 120

FLAT_ENV = TECH_LEF='$(TECH_LEF)' LEF_FILES='$(LEF_FILES)' \
	SLOW_LIB_FILES='$(SLOW_LIB_FILES)' FAST_LIB_FILES='$(FAST_LIB_FILES)' TYPICAL_LIB_FILES='$(TC_NLDM_LIB_FILES)' \
	FLAT_TOP=$(FLAT_TOP_DESIGN) FLAT_TILE=$(FLAT_TILE_DESIGN) \
	FLAT_TILE_NETLIST='$(FLAT_TILE_NETLIST)' FLAT_TILE_SPEF='$(FLAT_TILE_SPEF)' \
	FLAT_TOP_NETLIST='$(FLAT_TOP_NETLIST)' FLAT_TOP_SPEF='$(FLAT_TOP_SPEF)' \
	FLAT_SDC='$(FLAT_SDC)' FLAT_CLOCK=$(FLAT_CLOCK) FLAT_REPORTS=$(FLAT_WORK) FLAT_TIMER_HOOK='$(FLAT_TIMER_HOOK)'

# $(call flat_session,LABEL,LOG,SETTINGS,SCRIPT): runs one session of the
# router into $(FLAT_WORK)/LOG.log and prints its result lines. A session that
# stops without a FAIL line of its own gets one here, so that a check which
# cannot run fails.
define flat_session
log=$(FLAT_WORK)/$(2).log; \
if $(FLAT_ENV) $(3) $(PNR) $(4) > $$log 2>&1; then \
  grep -h '^\(PASS\|clock tree\) ' $$log || { status=1; echo "FAIL $(1): no result, see $$log"; }; \
else \
  status=1; \
  grep -h '^\(PASS\|FAIL\|clock tree\) ' $$log; \
  reason=$$(grep -m1 '^\[ERROR' $$log || grep -m1 '^Error' $$log); \
  grep -q '^FAIL ' $$log || echo "FAIL $(1): stopped$${reason:+ ($$reason)}, see $$log"; \
fi
endef

.PHONY: flat-timing clock-tree
flat-timing:
	@mkdir -p $(FLAT_WORK)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  $(call flat_session,flat timing $$mode,timing.$$mode,FLAT_MODE=$$mode,checks/flat_timing.tcl); \
	done; \
	exit $$status

clock-tree:
	@mkdir -p $(FLAT_WORK)
	@status=0; \
	for corner in $(CLOCK_TREE_CORNERS); do \
	  $(call flat_session,clock tree $$corner,clock_tree.$$corner,FLAT_CORNER=$$corner CLOCK_TREE_CORNER=$(firstword $(CLOCK_TREE_CORNERS)) \
	    CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_TILE_SKEW_LIMIT=$(CLOCK_TILE_SKEW_LIMIT) \
	    CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT),checks/clock_tree.tcl); \
	done; \
	exit $$status

# JOINT INPUT SWITCHING
# The router's timer can time the inputs of a gate that carry one signal as
# switching together. Each session times the accumulator loops and the
# enables of their high-bit clock gates at the slow corner with that model
# as loaded, on and off, in these designs:
# - the tile from its database and from its netlist,
# - the tile's netlist under a one-instance top, once for each name in
#   JOINT_COPIES,
# - both levels, as the flat checks load them.
# All read the tile's extracted parasitics. The shared-input count reads the
# tile's final netlist. Every session reports the worst loop, the worst
# enable and the worst of both. Figures only, no verdict.
JOINT_WORK      ?= $(CHECKS_WORK)/joint
JOINT_TILE_DB   ?= build/ske_tile/final/ske_tile.odb
JOINT_COPIES    ?= u_tile_4 u_tile_7
JOINT_ENDPOINT  ?= gen_hyp[4].u_hypothesis.acc_a[39]$$_SDFF*/D
JOINT_ENDPOINTS ?= *u_hypothesis.acc_a*/D *u_hypothesis.acc_b*/D
JOINT_ENABLES   ?= *u_hypothesis.u_high_a_gate*/ENA *u_hypothesis.u_high_b_gate*/ENA
JOINT_CONE      ?= u_hypothesis\.acc_[ab]\[

JOINT_ENV = $(FLAT_ENV) FLAT_TIMER_HOOK= FLAT_REPORTS=$(JOINT_WORK) JOINT_REPORTS=$(JOINT_WORK) \
	JOINT_TILE_DB=$(JOINT_TILE_DB) SDC_FILE=$(TILE_SDC) \
	JOINT_ENDPOINT='$(JOINT_ENDPOINT)' JOINT_ENDPOINTS='$(JOINT_ENDPOINTS)' JOINT_ENABLES='$(JOINT_ENABLES)'

# joint-switching-placed times the placed tile alike, before the clock tree:
# the netlist and parasitics estimated from the placement, in the tile's
# own session and under each of the eight copy names.
JOINT_PLACED_DB     ?= build/ske_tile/place/ske_tile.odb
JOINT_PLACED_WORK   ?= $(JOINT_WORK)/placed
JOINT_PLACED_COPIES ?= u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7
JOINT_PLACED_ENV = $(FLAT_ENV) FLAT_TIMER_HOOK= JOINT_REPORTS=$(JOINT_PLACED_WORK) \
	JOINT_TILE_DB=$(JOINT_PLACED_DB) SDC_FILE=$(TILE_SDC) JOINT_IDEAL_CLOCK=1 \
	FLAT_TILE_NETLIST=$(JOINT_PLACED_WORK)/ske_tile.v FLAT_TILE_SPEF=$(JOINT_PLACED_WORK)/ske_tile.CORNER.spef \
	JOINT_ENDPOINT='$(JOINT_ENDPOINT)' JOINT_ENDPOINTS='$(JOINT_ENDPOINTS)' JOINT_ENABLES='$(JOINT_ENABLES)'

.PHONY: joint-switching joint-switching-placed
joint-switching-placed:
	@mkdir -p $(JOINT_PLACED_WORK)
	@status=0; \
	for view in estimate tile-db $(addprefix copy:,$(JOINT_PLACED_COPIES)); do \
	  log=$(JOINT_PLACED_WORK)/$${view/:/.}.log; \
	  if $(JOINT_PLACED_ENV) JOINT_VIEW=$${view%%:*} JOINT_COPY=$${view#*:} $(PNR) $(JOINT_SWITCHING_HOOK) > $$log 2>&1 \
	    && grep -q '^joint ' $$log; then \
	    grep '^joint ' $$log; \
	  else \
	    status=1; \
	    grep -h '^FAIL ' $$log || echo "FAIL joint switching $$view: stopped, see $$log"; \
	    [ $$view != estimate ] || exit 1; \
	  fi; \
	done; \
	exit $$status

joint-switching:
	@mkdir -p $(JOINT_WORK)
	@status=0; \
	log=$(JOINT_WORK)/shared_inputs.log; \
	if python3 checks/shared_inputs.py $(FLAT_TILE_NETLIST) --cone '$(JOINT_CONE)' --list > $$log 2>&1; then \
	  grep '^shared inputs' $$log; \
	else \
	  status=1; tail -1 $$log; \
	fi; \
	for view in tile-db tile-verilog $(addprefix copy:,$(JOINT_COPIES)) flat; do \
	  log=$(JOINT_WORK)/$${view/:/.}.log; \
	  if $(JOINT_ENV) JOINT_VIEW=$${view%%:*} JOINT_COPY=$${view#*:} $(PNR) $(JOINT_SWITCHING_HOOK) > $$log 2>&1 \
	    && grep -q '^joint ' $$log; then \
	    grep '^joint ' $$log; \
	  else \
	    status=1; \
	    grep -h '^FAIL ' $$log || echo "FAIL joint switching $$view: stopped, see $$log"; \
	  fi; \
	done; \
	exit $$status

# POWER BREAKDOWN
# Sign-off's power check of each level, the tile first, into POWER_WORK,
# then the tables in POWER_RUNS: by class and by unit, and the registers
# that are clocked at every edge while their data seldom changes. A second
# pass of the router's timer gives each register's clock pin power.
# power-tables and power-static-registers read the runs that are there.
POWER_WORK   ?= build/power
POWER_RUNS   ?= runs/power
POWER_COMMIT  = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- checks || echo ' with uncommitted checks')
POWER_LEVELS  = ske_tile corvus_ske
POWER_LIBS_ske_tile   = $(TC_NLDM_LIB_FILES)
POWER_LIBS_corvus_ske = $(TC_NLDM_LIB_FILES) build/ske_tile/abstract/ske_tile_typical.lib
POWER_LEFS_ske_tile   = $(TECH_LEF) $(LEF_FILES)
POWER_LEFS_corvus_ske = $(TECH_LEF) $(LEF_FILES) build/ske_tile/abstract/ske_tile.lef
POWER_MACRO_ske_tile   =
POWER_MACRO_corvus_ske = --macro build/ske_tile/final/ske_tile.v --tile-report $(POWER_WORK)/ske_tile$(GRADE_TAG)/report.json

.PHONY: power-signoff power-breakdown power-tables power-static-registers
power-signoff: $(GRADE_DESIGNS)
	@mkdir -p $(POWER_WORK)
	@for level in $(POWER_LEVELS); do \
	  signoff run signoff/$$level.toml -D grade=$(GRADE) -D tag=$(GRADE_TAG) --only power --out $(POWER_WORK)/$$level$(GRADE_TAG) > $(POWER_WORK)/$$level$(GRADE_TAG).log 2>&1; \
	  grep -h '^\(PASS\|FAIL\|figures\)' $(POWER_WORK)/$$level$(GRADE_TAG).log; \
	  grep -q '^figures: power_mw=' $(POWER_WORK)/$$level$(GRADE_TAG).log || { echo "FAIL power $$level: no figure, see $(POWER_WORK)/$$level$(GRADE_TAG).log"; exit 1; }; \
	done

power-breakdown: power-signoff
	@$(MAKE) --no-print-directory power-tables power-static-registers

power-tables:
	@mkdir -p $(POWER_RUNS)
	@$(foreach level,$(POWER_LEVELS), \
	  POWER_LIBS='$(POWER_LIBS_$(level))' POWER_LEFS='$(POWER_LEFS_$(level))' \
	  POWER_DEF=build/$(level)/final/$(level).def POWER_SPEF=$(POWER_WORK)/$(level)$(GRADE_TAG)/parasitics/TT.spef \
	  POWER_ACTIVITY=$(POWER_WORK)/$(level)$(GRADE_TAG)/activity/activity.tcl POWER_TABLE=$(POWER_WORK)/$(level)$(GRADE_TAG).pass.tsv \
	  $(PNR) checks/power_pass.tcl > $(POWER_WORK)/$(level)$(GRADE_TAG).pass.log 2>&1 \
	  || { grep -h '^FAIL\|^Error\|^\[ERROR' $(POWER_WORK)/$(level)$(GRADE_TAG).pass.log; echo "FAIL power pass $(level): see $(POWER_WORK)/$(level)$(GRADE_TAG).pass.log"; exit 1; }; \
	  python3 checks/power_breakdown.py $(level) build/$(level)/final/$(level).v $(POWER_WORK)/$(level)$(GRADE_TAG) \
	    $(POWER_WORK)/$(level)$(GRADE_TAG).pass.tsv $(POWER_RUNS)/$(level).txt --commit '$(POWER_COMMIT)' $(POWER_MACRO_$(level)) || exit 1;)

power-static-registers:
	@mkdir -p $(POWER_RUNS)
	@$(foreach level,$(POWER_LEVELS), \
	  python3 checks/static_registers.py $(level) $(POWER_WORK)/$(level)$(GRADE_TAG) $(POWER_RUNS)/$(level).static.txt \
	    --commit '$(POWER_COMMIT)' || exit 1;)

# SLVT CELLS OF THE TILE
# The current tile against a build of release 1.1 (commit b83329f, make
# tile-final in a worktree of its own, its build folder linked or named by
# SLVT_BASE_DIR). Both are timed at the slow corner with the tile's SDC,
# which has not changed since.
SLVT_DIR      ?= build/ske_tile/final
SLVT_BASE_DIR ?= build/release_1_1/ske_tile/final
SLVT_WORK     ?= $(CHECKS_WORK)/slvt
SLVT_ENV = SLVT_LIBS='$(SLOW_LIB_FILES)' SLVT_LEFS='$(TECH_LEF) $(LEF_FILES)' SLVT_SDC=$(TILE_SDC)

.PHONY: slvt-report
slvt-report:
	@mkdir -p $(SLVT_WORK) $(POWER_RUNS)
	@$(foreach release,current:$(SLVT_DIR) base:$(SLVT_BASE_DIR), \
	  $(SLVT_ENV) SLVT_DEF=$(lastword $(subst :, ,$(release)))/ske_tile.def \
	  SLVT_SPEF=$(lastword $(subst :, ,$(release)))/ske_tile.slow.spef SLVT_TABLE=$(SLVT_WORK)/$(firstword $(subst :, ,$(release))).tsv \
	  $(PNR) checks/slvt_slack.tcl > $(SLVT_WORK)/$(firstword $(subst :, ,$(release))).log 2>&1 \
	  && grep -h '^slvt slack' $(SLVT_WORK)/$(firstword $(subst :, ,$(release))).log \
	  || { grep -h '^FAIL\|^Error\|^\[ERROR' $(SLVT_WORK)/$(firstword $(subst :, ,$(release))).log; \
	       echo "FAIL slvt slack $(firstword $(subst :, ,$(release))): see $(SLVT_WORK)/$(firstword $(subst :, ,$(release))).log"; exit 1; };)
	@python3 checks/slvt_report.py $(SLVT_DIR)/ske_tile.v $(SLVT_WORK)/current.tsv \
	  $(SLVT_BASE_DIR)/ske_tile.v $(SLVT_WORK)/base.tsv $(POWER_RUNS)/ske_tile.slvt.txt --commit '$(POWER_COMMIT)'

# HOLD BUFFERS OF THE TOP
# The hold buffers of the top's full build, grouped by the start and end of
# their cones, and the worst hold paths from the sample inputs at the fast
# corner, with the buffers and with them removed in the timer's session.
HOLD_DIR  ?= build/corvus_ske/final
HOLD_WORK ?= $(CHECKS_WORK)/hold
HOLD_ENV = HOLD_LIBS='$(FAST_LIB_FILES) build/ske_tile/abstract/ske_tile_fast.lib' \
	HOLD_LEFS='$(TECH_LEF) $(LEF_FILES) build/ske_tile/abstract/ske_tile.lef' \
	HOLD_DEF=$(HOLD_DIR)/corvus_ske.def HOLD_SPEF=$(HOLD_DIR)/corvus_ske.fast.spef \
	HOLD_SDC=constraints/corvus_ske.func.sdc HOLD_BUFFERS=$(HOLD_WORK)/buffers.tsv HOLD_REPORT=$(HOLD_WORK)/paths.rpt

.PHONY: hold-buffers
hold-buffers:
	@mkdir -p $(HOLD_WORK) $(POWER_RUNS)
	@python3 checks/hold_buffers.py $(HOLD_DIR)/corvus_ske.v build/ske_tile/final/ske_tile.v $(HOLD_WORK)/groups.txt \
	  --commit '$(POWER_COMMIT)' --list $(HOLD_WORK)/buffers.tsv > /dev/null
	@$(HOLD_ENV) $(PNR) checks/hold_paths.tcl > $(HOLD_WORK)/paths.log 2>&1 \
	  && grep -h '^hold paths' $(HOLD_WORK)/paths.log | tee $(HOLD_WORK)/slacks.txt \
	  || { grep -h '^FAIL\|^Error\|^\[ERROR' $(HOLD_WORK)/paths.log; echo "FAIL hold paths: see $(HOLD_WORK)/paths.log"; exit 1; }
	@python3 checks/hold_buffers.py $(HOLD_DIR)/corvus_ske.v build/ske_tile/final/ske_tile.v $(POWER_RUNS)/corvus_ske.hold.txt \
	  --commit '$(POWER_COMMIT)' --paths $(HOLD_WORK)/slacks.txt --paths $(HOLD_WORK)/paths.rpt

# FAILING ENDPOINTS AT THE PERIOD
# Each level's placed database (placement parasitics, ideal clock) and its
# final layout (extracted at the slow corner, propagated clock), timed in
# mode func with the current constraints, and the failing endpoints counted
# by unit and path class (checks/period_table.py). PERIOD_BUILD names the
# build folder of the layouts, for example that of release 1.4 rebuilt at
# its commit, so that the constraints of the new period time the old
# layout.
PERIOD_BUILD ?= build
PERIOD_WORK  ?= $(CHECKS_WORK)/period$(GRADE_TAG)
PERIOD_OUT   ?= runs/timing
PERIOD_LABEL ?= current
PERIOD_NOTE  ?= layouts of $(PERIOD_BUILD), constraints of the checkout
# Endpoints below this slack in ps are listed (0: the failing ones).
PERIOD_BELOW ?= 0
PERIOD_TILE_ENV = PERIOD_LIBS='$(SLOW_LIB_FILES)' PERIOD_LEFS='$(TECH_LEF) $(LEF_FILES)' \
	PERIOD_SDC=constraints/ske_tile.func$(GRADE_SUFFIX).sdc
PERIOD_TOP_ENV = PERIOD_LIBS='$(SLOW_LIB_FILES) $(PERIOD_BUILD)/ske_tile/abstract/ske_tile_slow.lib' \
	PERIOD_LEFS='$(TECH_LEF) $(LEF_FILES) $(PERIOD_BUILD)/ske_tile/abstract/ske_tile.lef' \
	PERIOD_SDC=constraints/corvus_ske.func$(GRADE_SUFFIX).sdc

# $(call period_session,NAME,SETTINGS): one timer session into
# $(PERIOD_WORK)/NAME.rpt; a session without its result line fails.
define period_session
$(2) PERIOD_REPORT=$(PERIOD_WORK)/$(1).rpt PERIOD_SLACK_MAX=$(PERIOD_BELOW) SIGNOFF_MODE=func $(PNR) checks/period_paths.tcl > $(PERIOD_WORK)/$(1).log 2>&1 \
  && grep -h '^period paths' $(PERIOD_WORK)/$(1).log | sed 's/^/$(GRADE) ps $(1): /' \
  || { grep -h '^FAIL\|^Error\|^\[ERROR' $(PERIOD_WORK)/$(1).log; echo "FAIL period paths $(1): see $(PERIOD_WORK)/$(1).log"; exit 1; }
endef

# Each speed grade in turn, with its own constraints, into tables named
# after the label and the grade's period.
.PHONY: period-table period-table-grade
period-table:
	@set -e; for grade in $(GRADES); do $(MAKE) --no-print-directory period-table-grade GRADE=$$grade; done

period-table-grade:
	@mkdir -p $(PERIOD_WORK) $(PERIOD_OUT)
	@$(call period_session,tile_placed,$(PERIOD_TILE_ENV) PERIOD_DB=$(PERIOD_BUILD)/ske_tile/place/ske_tile.odb)
	@$(call period_session,tile_routed,$(PERIOD_TILE_ENV) PERIOD_DEF=$(PERIOD_BUILD)/ske_tile/final/ske_tile.def \
	  PERIOD_SPEF=$(PERIOD_BUILD)/ske_tile/final/ske_tile.slow.spef)
	@$(call period_session,top_placed,$(PERIOD_TOP_ENV) PERIOD_DB=$(PERIOD_BUILD)/corvus_ske/place/3_place.odb)
	@$(call period_session,top_routed,$(PERIOD_TOP_ENV) PERIOD_DEF=$(PERIOD_BUILD)/corvus_ske/final/corvus_ske.def \
	  PERIOD_SPEF=$(PERIOD_BUILD)/corvus_ske/final/corvus_ske.slow.spef)
	@python3 checks/period_table.py tile $(PERIOD_WORK)/tile_placed.rpt:placed $(PERIOD_WORK)/tile_routed.rpt:routed \
	  --out $(PERIOD_OUT)/ske_tile.$(PERIOD_LABEL)_at_$(GRADE).rst --note '$(PERIOD_NOTE), core clock $(GRADE) ps' --below $(PERIOD_BELOW)
	@python3 checks/period_table.py top $(PERIOD_WORK)/top_placed.rpt:placed $(PERIOD_WORK)/top_routed.rpt:routed \
	  --out $(PERIOD_OUT)/corvus_ske.$(PERIOD_LABEL)_at_$(GRADE).rst --note '$(PERIOD_NOTE), core clock $(GRADE) ps' --below $(PERIOD_BELOW)

# CLOCK ARRIVAL AT THE TOP'S REGISTERS
# Arrival of ARRIVAL_CLOCK at each of its registers in the top's final
# layout, one corner a session with that corner's parasitics, as the port
# budget helper measures it, and the register from which the clock's port
# budgets count (checks/clock_arrival.tcl). The flow and sign-off extract
# apart, so where the registers spread, each may take another reference.
# Figures only, no verdict.
ARRIVAL_DIR     ?= build/corvus_ske/final
ARRIVAL_WORK    ?= $(CHECKS_WORK)/arrival
ARRIVAL_CLOCK   ?= ring_clk
ARRIVAL_CORNERS ?= slow fast
ARRIVAL_LIBS_slow = $(SLOW_LIB_FILES) build/ske_tile/abstract/ske_tile_slow.lib
ARRIVAL_LIBS_fast = $(FAST_LIB_FILES) build/ske_tile/abstract/ske_tile_fast.lib
ARRIVAL_ENV = ARRIVAL_LEFS='$(TECH_LEF) $(LEF_FILES) build/ske_tile/abstract/ske_tile.lef' \
	ARRIVAL_DEF=$(ARRIVAL_DIR)/corvus_ske.def ARRIVAL_SDC=constraints/corvus_ske.func$(GRADE_SUFFIX).sdc ARRIVAL_CLOCK=$(ARRIVAL_CLOCK)

.PHONY: clock-arrival
clock-arrival:
	@mkdir -p $(ARRIVAL_WORK)
	@$(foreach corner,$(ARRIVAL_CORNERS),log=$(ARRIVAL_WORK)/$(ARRIVAL_CLOCK).$(corner).log; \
	  $(ARRIVAL_ENV) ARRIVAL_CORNER=$(corner) ARRIVAL_SPEF=$(ARRIVAL_DIR)/corvus_ske.$(corner).spef \
	  ARRIVAL_LIBS='$(ARRIVAL_LIBS_$(corner))' \
	  ARRIVAL_REPORT=$(ARRIVAL_WORK)/$(ARRIVAL_CLOCK).$(corner).rpt SIGNOFF_MODE=func $(PNR) checks/clock_arrival.tcl > $$log 2>&1 \
	  && grep -h '^clock arrival' $$log \
	  || { grep -h '^FAIL\|^Error\|^\[ERROR' $$log; echo "FAIL clock arrival $(corner): see $$log"; exit 1; };)

# TILE AREA TABLE
# Cell area of the tile by unit and cell class, at synthesis and after
# placement repair, with the registers of each group counted. Figures only,
# no verdict.
AREA_BUILD ?= build
AREA_OUT   ?= runs/area
AREA_LABEL ?= current
AREA_CORE  ?= 4777.5744

.PHONY: area-table
area-table: tile-place
	@mkdir -p $(AREA_OUT)
	@python3 checks/area_table.py $(AREA_OUT)/ske_tile.$(AREA_LABEL).rst \
	  --stage synthesis $(AREA_BUILD)/ske_tile/synth/ske_tile.v \
	  --stage "after placement repair" $(AREA_BUILD)/ske_tile/place/ske_tile.v \
	  --lef $(LEF_FILES) --core $(AREA_CORE) --commit "$$(git rev-parse --short HEAD)"

# FLOW AND SIGN-OFF TIMING OF THE TILE
# The worst setup endpoints of the tile's final layout at the slow corner,
# timed by the router's timer with the flow's parasitics and again with
# those of a sign-off run, beside sign-off's own slack of each endpoint
# (checks/timing_compare.py). COMPARE_SIGNOFF is that run's folder.
COMPARE_SIGNOFF ?= build/signoff/ske_tile$(GRADE_TAG)
COMPARE_WORK    ?= $(CHECKS_WORK)/compare
COMPARE_COUNT   ?= 20
# Paths timed in each session, enough to hold the worst endpoints of both.
COMPARE_PATHS   ?= 400
COMPARE_LABEL   ?= current
COMPARE_ENV = COMPARE_LIBS='$(SLOW_LIB_FILES)' COMPARE_DB=build/ske_tile/final/ske_tile.odb COMPARE_SDC=constraints/ske_tile.func$(GRADE_SUFFIX).sdc \
	COMPARE_PATHS=$(COMPARE_PATHS)

.PHONY: timing-compare
timing-compare:
	@mkdir -p $(COMPARE_WORK)
	@for source in flow signoff; do \
	  if [ $$source = flow ]; then spef=build/ske_tile/final/ske_tile.slow.spef; else spef=$(COMPARE_SIGNOFF)/parasitics/SS.spef; fi; \
	  $(COMPARE_ENV) COMPARE_SPEF=$$spef COMPARE_REPORT=$(COMPARE_WORK)/$$source.rpt \
	  $(PNR) checks/timing_compare.tcl > $(COMPARE_WORK)/$$source.log 2>&1 \
	  && grep -h '^timing compare' $(COMPARE_WORK)/$$source.log \
	  || { grep -h '^FAIL\|^Error\|^\[ERROR' $(COMPARE_WORK)/$$source.log; echo "FAIL timing compare: see $(COMPARE_WORK)/$$source.log"; exit 1; }; \
	done
	@python3 checks/timing_compare.py $(COMPARE_WORK)/flow.rpt $(COMPARE_WORK)/signoff.rpt \
	  $(COMPARE_SIGNOFF)/timing/func/SS/sta.tsv --out runs/timing/ske_tile.compare.$(COMPARE_LABEL).rst \
	  --count $(COMPARE_COUNT) --commit "$$(git rev-parse --short HEAD)"

# VT RECOVERY GUARD
# The tile's Vt recovery stage as it stands, on the routed tile and in the
# environment of its rule, once for each fault put under it
# (checks/vt_stop.tcl), each into its own folder. A fault passes only when
# the stage prints the floors and both of its result lines, then stops with
# its guard's message and a non-zero status on the side that the fault
# breaks, and writes no database: lost-undo must stop on setup, hold-loss on
# hold with setup still on its floor. VT_STOP_FAULTS=none leaves the stage
# sound, so the trial fails.
VT_STOP_WORK   ?= $(CHECKS_WORK)/vt_stop
VT_STOP_FAULTS ?= lost-undo hold-loss
VT_STOP_NUMBER  = -?[0-9.e+-]+
VT_STOP_GUARD   = vt recovery: worst slack fell to setup $(VT_STOP_NUMBER), hold $(VT_STOP_NUMBER)

# Side of the stop, from the floors line and the guard's message joined by |:
# setup when its slack fell under its floor, else hold when that did.
VT_STOP_SIDE = awk -F'|' '!match($$1, /^setup -?[0-9.]+, hold -?[0-9.]+$$/) || !match($$2, /fell to setup -?[0-9.e+-]+, hold -?[0-9.e+-]+$$/) { exit } \
	{ split($$1, floor, /[ ,]+/); split(substr($$2, RSTART), fell, /[ ,]+/); print (fell[4] < floor[2]) ? "setup" : (fell[6] < floor[4]) ? "hold" : "neither" }'

.PHONY: vt-stop-trial
vt-stop-trial:
	@rm -rf $(VT_STOP_WORK)
	@status=0; \
	for fault in $(VT_STOP_FAULTS); do \
	  case $$fault in lost-undo) side=setup;; hold-loss) side=hold;; *) side=none;; esac; \
	  work=$(VT_STOP_WORK)/$$fault; log=$$work/vt.log; \
	  mkdir -p $$work; \
	  $(TILE_LAYOUT_ENV) $(TILE_BACKEND_ENV) INPUT_DB=$(TILE_ROUTED) INPUT_SPEF=$(TILE_DIR)/route/ske_tile.spef \
	  STAGE_DIR=$$work VT_STOP_FAULT=$$fault $(PNR) checks/vt_stop.tcl > $$log 2>&1; \
	  exit_status=$$?; \
	  grep -h '^\(tile: vt recovery\|vt stop trial\): ' $$log; \
	  results=$$(grep -c '^tile: vt recovery: ' $$log); \
	  floors=$$(grep -m1 '^vt stop trial: floors ' $$log | sed 's/^vt stop trial: floors //'); \
	  last=$$(tail -1 $$log); \
	  stopped=$$(echo "$$floors|$$last" | $(VT_STOP_SIDE)); \
	  if [ $$exit_status -ne 0 ] && [ "$$results" = 2 ] && echo "$$last" | grep -Eq '^Error: .*$(VT_STOP_GUARD)$$' \
	    && [ "$$stopped" = $$side ] && [ ! -e $$work/ske_tile.odb ]; then \
	    echo "PASS vt stop trial: fault $$fault, stopped on $$side (floors $$floors), exit status $$exit_status, $$last"; \
	  else \
	    status=1; \
	    echo "FAIL vt stop trial: fault $$fault, exit status $$exit_status, $${results:-no} result lines, floors $${floors:-none}, stop side $${stopped:-unread} ($$side due), last line: $${last:-none}, see $$log"; \
	  fi; \
	done; \
	exit $$status

# TIMING VIEWS OF THE 678 PS GRADE
# Each level's timing views written again from its final database with the
# 678 ps constraints, one corner a session, and compared byte for byte with
# the views of the build, which the 625 ps constraints write. Equal views
# let both grades share them, at the top and in the hand-off. The top's
# sessions run in its own flow's environment, through its run-script
# target. grade-views-compare compares the views that are there, so that
# GRADE_VIEW_TILE_RELEASED and GRADE_VIEW_TOP_RELEASED can name other
# folders.
GRADE_VIEW_WORK ?= $(CHECKS_WORK)/views-678
GRADE_VIEW_TILE_RELEASED ?= $(TILE_DIR)/abstract
GRADE_VIEW_TOP_RELEASED  ?= build/corvus_ske/abstract
GRADE_VIEW_TOP_CORNERS = slow fast typical

.PHONY: grade-views grade-views-compare
grade-views: tile-abstract top-abstract
	@mkdir -p $(GRADE_VIEW_WORK)
	@rm -f $(GRADE_VIEW_WORK)/*.lib
	@for corner in $(TILE_ABSTRACT_CORNERS); do \
	  $(TILE_LAYOUT_ENV) SDC_FILE=constraints/ske_tile.func.678.sdc CORNERS=$$corner TYPICAL_LIB_FILES='$(TC_NLDM_LIB_FILES)' TIMING_VIEW=1 \
	  INPUT_DB=$(TILE_DIR)/final/ske_tile.odb ABSTRACT_DIR=$(GRADE_VIEW_WORK) ABSTRACT_SPEF=$(TILE_DIR)/final/ske_tile.$$corner.spef \
	  $(PNR) -log $(GRADE_VIEW_WORK)/ske_tile.$$corner.log flow/ske_tile/abstract.tcl > /dev/null 2>&1 \
	  || { tail -20 $(GRADE_VIEW_WORK)/ske_tile.$$corner.log; echo "FAIL grade views: ske_tile_$$corner.lib not written"; exit 1; }; \
	done
	@for corner in $(GRADE_VIEW_TOP_CORNERS); do \
	  $(TOP_FLOW) run-script SCRIPT=flow/corvus_ske/abstract.tcl NUM_CORES=$(NUM_CORES) SDC_FILE=constraints/corvus_ske.func.678.sdc \
	    CORNERS=$$corner TIMING_VIEW=1 INPUT_DB=$(TOP_RELEASE)/corvus_ske.odb ABSTRACT_DIR=$(GRADE_VIEW_WORK) \
	    ABSTRACT_SPEF=$(TOP_RELEASE)/corvus_ske.$$corner.spef > $(GRADE_VIEW_WORK)/corvus_ske.$$corner.log 2>&1 \
	  || { tail -20 $(GRADE_VIEW_WORK)/corvus_ske.$$corner.log; echo "FAIL grade views: corvus_ske_$$corner.lib not written"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory grade-views-compare

grade-views-compare:
	@status=0; \
	for view in $(foreach corner,$(TILE_ABSTRACT_CORNERS),$(GRADE_VIEW_TILE_RELEASED)/ske_tile_$(corner).lib) \
	  $(foreach corner,$(GRADE_VIEW_TOP_CORNERS),$(GRADE_VIEW_TOP_RELEASED)/corvus_ske_$(corner).lib); do \
	  written=$(GRADE_VIEW_WORK)/$$(basename $$view); \
	  if [ ! -s $$written ] || [ ! -s $$view ]; then \
	    status=1; echo "FAIL grade views: $$(basename $$view) missing in $(GRADE_VIEW_WORK) or $$(dirname $$view)"; \
	  elif cmp -s $$written $$view; then \
	    echo "PASS grade views: $$(basename $$view) equal at 625 and 678 ps"; \
	  else \
	    status=1; echo "FAIL grade views: $$(basename $$view) differs at 678 ps ($$(diff $$written $$view | grep -c '^[<>]') lines)"; \
	    diff $$written $$view | head -20; \
	  fi; \
	done; \
	exit $$status
