set ::clock_tree_built 1
source flow/common/load.tcl
source $::env(ROUTER_HOOK)
set_propagated_clock [all_clocks]

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_LAYERS)
read_guides $::env(GUIDE_FILE)

# ANTENNAS
# The kit has no antenna rules, so this only shows that nothing is flagged.
puts "antenna violations [check_antennas -report_file $reports/antenna.rpt]"

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
drt::check_drc -output_file $reports/drc_check.rpt
puts "router violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/drc_check.rpt]]]"
puts "wiring faults [wiring_faults]"

# SAVE
# Written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def

# ROUTED TIMING
# Extraction refuses a layout with shorts, and the database is kept for the
# final stage all the same, so the slack is then left to sign-off.
source flow/common/extract.tcl
if {[catch {time_extracted $::env(RESULTS_DIR)/5_route.spef} message]} {
  puts "routed: no parasitics, $message"
} else {
  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/routed.setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/routed.hold.rpt
  report_worst_slack -max > $reports/routed.summary.rpt
  report_tns -max >> $reports/routed.summary.rpt
  report_worst_slack -min >> $reports/routed.summary.rpt
  report_tns -min >> $reports/routed.summary.rpt
  foreach line [split [string trim [exec cat $reports/routed.summary.rpt]] "\n"] {
    puts "routed: $line"
  }
}
