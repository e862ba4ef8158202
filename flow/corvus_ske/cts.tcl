source flow/common/load.tcl

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_LAYERS)
# The platform's clock wire value is far above that of M5, where the tree
# runs.
set_wire_rc -clock -layer M5

# CLOCK TREE
# The builder takes the clock from the south-west pin to the die centre and
# balances the top's registers, the clock gates' branches included, against
# the tiles' own insertion delay, which their Liberty views carry on the
# clock pin. A trunk of placed buffers with trees on its tap and the gated
# nets took 260 ps to reach the centre and left the gated branches 360 ps
# apart, so the builder makes the whole tree.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW)
report_cts -out_file $reports/cts.rpt

# PORT BUDGETS
# The port delays count from the mean arrival at the registers once the tree
# is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
file delete $reports/latency.rpt
foreach corner $::env(CORNERS) {
  report_clock_latency -corner $corner -include_internal_latency -digits 1 >> $reports/latency.rpt
}
report_clock_skew -digits 1 > $reports/skew.rpt
report_clock_skew -hold -digits 1 >> $reports/skew.rpt

# Arrival at each tile's clock pin, before the tile's own tree, over both
# corners.
set channel [open $reports/tile_pins.rpt w]
foreach pin [get_pins u_tile_*/clk] {
  puts $channel [format "%s min %.1f max %.1f" [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $channel

report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/hold_fast.rpt
report_worst_slack -max > $reports/summary.rpt
report_tns -max >> $reports/summary.rpt
report_worst_slack -min >> $reports/summary.rpt
report_tns -min >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area >> $reports/summary.rpt
report_cell_usage > $reports/cell_usage.rpt
puts [exec cat $reports/summary.rpt $reports/latency.rpt $reports/skew.rpt $reports/tile_pins.rpt]

# SAVE
write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
