set ::clock_tree_built 1
source flow/common/load.tcl
set_propagated_clock [all_clocks]

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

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
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.rpt
  report_checks -path_delay max -corner slow -group_path_count 100 -format end > $reports/$stage.setup_ends.rpt
  report_checks -path_delay min -corner fast -group_path_count 100 -format end > $reports/$stage.hold_ends.rpt
  foreach line [split [string trim [exec cat $reports/$stage.summary.rpt]] "\n"] {
    puts "$stage: $line"
  }
}

# M8 and M9 carry only the supply mesh.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# GLOBAL ROUTE
# A gcell edge that stays a track over is left to the detailed router, so
# the global route does not stop on it (one edge, one track, in the last
# run).
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage global_route
file delete $reports/latency.rpt
foreach corner $::env(CORNERS) {
  report_clock_latency -corner $corner -include_internal_latency -digits 1 >> $reports/latency.rpt
}

# REPAIR
# None here. The placement's repair holds the nets' electrical limits, and
# the misses that only the extracted route shows are repaired in the ECO
# stage. While the tiles blocked M6, every repair tried on the global routes
# (repair_design alone too) left the incremental route with tens of
# thousands of overflows in the spine.

# FILL
# Decaps and fillers go in ahead of detailed routing, so that the router sees
# them and none is squeezed in beside a finished wire.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# SAVE
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_guides $::env(RESULTS_DIR)/5_1_grt.guide
