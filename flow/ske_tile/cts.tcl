source flow/common/load.tcl
source $::env(ROUTER_HOOK)
price_clock_power

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

set_routing_layers -signal $::env(TILE_SIGNAL_LAYERS) -clock $::env(TILE_CLOCK_LAYERS)
# The platform's clock wire value is far above that of M5, where the tree
# runs.
set_wire_rc -clock -layer M5

# CLOCK TREE
# The skew bound also makes the tree balance the six gated branches against
# the free one, instead of spending skew on timing.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -max_skew $::env(CTS_MAX_SKEW) {*}$::env(CTS_OPTIONS)
report_cts -out_file $reports/cts.rpt

# PORT BUDGETS
# The port delays count from the mean arrival at the flops once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# REPAIR
# Ends that can meet are closed even while others miss, so that the
# misses left are the few that the RTL has to mend.
close_reachable_ends
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)

# CLOCK BUFFER SPACING
# Two leaf buffers legalized side by side share one stretch of rail, and at
# 625 ps such a pair drew the tile's worst drop (4.22 mV, over its 0.6%).
# Each clock buffer keeps CLOCK_BUFFER_PADDING sites free on either side.
set_placement_padding -instances [get_cells clkbuf_*] \
    -left $::env(CLOCK_BUFFER_PADDING) -right $::env(CLOCK_BUFFER_PADDING)
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
file delete $reports/latency.rpt
foreach corner $::env(CORNERS) {
    report_clock_latency -corner $corner -digits 1 >> $reports/latency.rpt
}
report_clock_skew -digits 1 > $reports/skew.rpt
report_clock_skew -hold -digits 1 >> $reports/skew.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/hold.rpt
report_worst_slack -max > $reports/summary.rpt
report_tns >> $reports/summary.rpt
report_worst_slack -min >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
foreach line [split [string trim [exec cat $reports/summary.rpt $reports/latency.rpt $reports/skew.rpt]] "\n"] {
    puts "tile: $line"
}

# RESULTS
write_db $::env(STAGE_DIR)/ske_tile.odb
write_def $::env(STAGE_DIR)/ske_tile.def
