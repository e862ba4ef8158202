# ECO ON THE ROUTED TOP
# Setup and hold are repaired on the extracted parasitics of the routed
# database, to the margins that sign-off needs beyond the flow's own
# extraction: cells are added or resized, and only the nets that they touch
# are routed again.
# The repair itself is the tool's hook (ECO_REPAIR_HOOK, see tools/), which
# reads ECO_HOLD_MARGIN and SETUP_SLACK_MARGIN.
set ::clock_tree_built 1
source flow/common/load.tcl
source $::env(ROUTER_HOOK)
set_propagated_clock [all_clocks]

source flow/common/extract.tcl
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_LAYERS)

proc report_stage {stage} {
  set reports $::env(RESULTS_DIR)/reports
  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/$stage.setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/$stage.hold.rpt
  report_worst_slack -max > $reports/$stage.summary.rpt
  report_tns -max >> $reports/$stage.summary.rpt
  report_worst_slack -min >> $reports/$stage.summary.rpt
  report_tns -min >> $reports/$stage.summary.rpt
  report_design_area >> $reports/$stage.summary.rpt
  foreach line [split [string trim [exec cat $reports/$stage.summary.rpt]] "\n"] {
    puts "$stage: $line"
  }
}

# BEFORE
# The port budgets take as reference the register nearest to the clock's
# mean arrival, which the SDC finds only once the tree is propagated and
# extracted: read before that, a ring input's budget came from a register
# 20 ps later than sign-off's, and its hold miss went unrepaired.
time_extracted $::env(RESULTS_DIR)/before_eco.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage before_eco
set cells_before [llength [[ord::get_db_block] getInsts]]

# REPAIR
# Fillers make room for the new cells and come back after the route.
# Hold is repaired at the SDC's uncertainty on both clocks. The ring's
# registers stand within 4 ps of clock arrival (regions.tcl), so a
# reference register that sign-off's extraction takes in place of the
# flow's moves the ring inputs' budgets by less than ECO_HOLD_MARGIN.
remove_fillers
source $::env(ECO_REPAIR_HOOK)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# CHECKS
drt::check_drc -output_file $reports/drc_check.rpt
puts "router violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/drc_check.rpt]]]"
puts "wiring faults [wiring_faults]"

# SAVE
write_db $::env(RESULTS_DIR)/5_eco.odb
write_def $::env(RESULTS_DIR)/5_eco.def

# AFTER
# The timer holds the repair's own parasitics: extract again.
time_extracted $::env(RESULTS_DIR)/after_eco.spef
report_stage after_eco
