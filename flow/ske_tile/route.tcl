set ::clock_tree_built 1
source flow/common/load.tcl
source $::env(ROUTER_HOOK)
price_clock_power
set_propagated_clock [all_clocks]

set reports $::env(STAGE_DIR)/reports
file mkdir $reports

proc report_stage {stage} {
    set reports $::env(STAGE_DIR)/reports
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/$stage.hold.rpt
    report_worst_slack -max > $reports/$stage.summary.rpt
    report_tns >> $reports/$stage.summary.rpt
    report_worst_slack -min >> $reports/$stage.summary.rpt
    report_design_area >> $reports/$stage.summary.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.rpt
    foreach line [split [string trim [exec cat $reports/$stage.summary.rpt]] "\n"] {
        puts "tile: $stage: $line"
    }
}

set_routing_layers -signal $::env(TILE_SIGNAL_LAYERS) -clock $::env(TILE_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(TILE_SIGNAL_LAYERS) $::env(ROUTING_LAYER_ADJUSTMENT)

# GLOBAL ROUTE
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# REPAIR
close_reachable_ends
repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage repaired

# FILL
# Decaps and fillers go in ahead of detailed routing, so that the router sees
# them and none is squeezed in beside a finished wire.
filler_placement $::env(TILE_FILL_CELLS)
global_connect
check_placement

# ANTENNAS
# The kit has no antenna rules, so this only proves that nothing is flagged.
puts "tile: antenna violations [check_antennas -report_file $reports/antenna.rpt]"

# DETAILED ROUTE
lassign [split $::env(TILE_SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
drt::check_drc -output_file $reports/drc_check.rpt
puts "tile: router violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/drc_check.rpt]]]"
puts "tile: wiring faults [wiring_faults]"

# RESULTS
# Written before extraction, which drops the router's patches.
write_db $::env(STAGE_DIR)/ske_tile.odb
write_def $::env(STAGE_DIR)/ske_tile.def

# ROUTED TIMING
source flow/common/extract.tcl
time_extracted $::env(STAGE_DIR)/ske_tile.spef
report_stage detailed_route
