source flow/common/load.tcl
source flow/common/scan.tcl
source $::env(ROUTER_HOOK)
price_clock_power

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

set_routing_layers -signal $::env(TILE_SIGNAL_LAYERS) -clock $::env(TILE_SIGNAL_LAYERS)
# The platform's clock wire value is far above that of M5, where the tree
# will run.
set_wire_rc -clock -layer M5

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN STITCH
# Eight chains in horizontal bands, each from scan_in[k] to scan_out[k].
set chain_count 8
set chains [scan_order_bands [scan_flops] $chain_count 5.0]
for {set k 0} {$k < $chain_count} {incr k} {
    set head [[$block findBTerm "scan_in\[$k\]"] getNet]
    set chain [scan_fix_tail [lindex $chains $k] {*.meta*}]
    scan_stitch $head $chain "scan_out\[$k\]" BUFx2_ASAP7_75t_L
    puts "tile: chain $k has [llength $chain] flops"
}

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# New cells take their supplies.
global_connect

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/hold.rpt
report_worst_slack -max > $reports/summary.rpt
report_tns >> $reports/summary.rpt
report_worst_slack -min >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
foreach line [split [string trim [exec cat $reports/summary.rpt]] "\n"] {
    puts "tile: $line"
}

# RESULTS
write_db $::env(STAGE_DIR)/ske_tile.odb
write_def $::env(STAGE_DIR)/ske_tile.def
write_verilog $::env(STAGE_DIR)/ske_tile.v
